// LV2 and LV3 window row feed
module me_search_feed (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic [2:0]         fill_slot,

  // level 2
  input  logic signed [5:0]  lv2_centre_x,
  input  logic signed [4:0]  lv2_centre_y,
  input  logic               lv2_read,
  input  logic [3:0]         lv2_offset,
  input  logic               lv2_capture,
  input  logic               lv2_load,
  output logic               lv2_ce,
  output logic [4:0]         lv2_addr,
  input  logic [45:0]        lv2_rd,

  // level 3
  input  logic signed [6:0]  lv3_centre_x,
  input  logic signed [5:0]  lv3_centre_y,
  input  logic               lv3_active,
  input  logic [4:0]         lv3_time,
  output logic               lv3_ce,
  output logic [6:0]         lv3_addr,
  input  logic [63:0]        lv3_rd,

  output logic [19:0]        row_bits
);

  // Read one half row per cycle
  logic [45:0] lv2_word;
  logic [5:0]  lv2_shift;
  logic [45:0] lv2_shifted;
  logic        lv2_gclk;

  // Drive a known address while idle, because the centre is unknown
  // before the first search.
  assign lv2_ce = enable & lv2_read;
  assign lv2_addr = lv2_ce ? 5'd10 + $unsigned(lv2_centre_y) + {1'b0, lv2_offset} : 5'd0;

  me_clock_gate u_gate_lv2 (
    .clk       (clk),
    .enable    ((enable & lv2_capture) | ~rst_n),
    .test_mode (test_mode),
    .gclk      (lv2_gclk)
  );

  always_ff @(posedge lv2_gclk) begin
    lv2_word <= lv2_rd;
  end

  // Register the shift, because the centre settles two cycles before the
  // first row is loaded
  always_ff @(posedge clk) begin
    lv2_shift <= 6'd17 + $unsigned(lv2_centre_x);
  end

  assign lv2_shifted = lv2_word >> lv2_shift;

  // Locate the LV3 span in rows, slots and bits
  // The span is registered, and the search reads level 3 two cycles after
  // it loads the centre.
  logic [6:0]  first_column;
  logic [5:0]  first_row;
  logic [3:0]  bit_offset;
  logic [2:0]  first_slot;
  logic        third_word;
  logic        late_start;
  logic [2:0]  groups;

  assign first_column = 7'd39 + $unsigned(lv3_centre_x);

  always_ff @(posedge clk) begin
    first_row <= 6'd22 + $unsigned(lv3_centre_y);
    bit_offset <= first_column[3:0];
    first_slot <= fill_slot + 3'd2 + first_column[6:4];
    third_word <= first_column[3:0] >= 4'd13;
  end

  assign late_start = first_row[1];
  assign groups = late_start ? 3'd6 : 3'd5;

  // Start reading two cycles earlier when the span begins at row 2 of a
  // word. Every centre is even, so the first row is 0 or 2 modulo 4, and
  // the early start keeps the broadcast rows of both references in step.
  logic       time_valid;
  logic [4:0] phase_time;
  logic [1:0] phase;
  logic [2:0] group;
  logic       read;

  assign time_valid = lv3_active & (late_start | (lv3_time >= 5'd2));
  assign phase_time = late_start ? lv3_time : lv3_time - 5'd2;
  assign phase = phase_time[1:0];
  assign group = phase_time[4:2];
  assign read = enable & time_valid & (phase != 2'd3) & (group < groups) &
                ((phase != 2'd2) | third_word);

  assign lv3_ce = read;
  assign lv3_addr = read ? {first_slot + {1'b0, phase}, first_row[5:2] + {1'b0, group}} : 7'd0;

  // Collect the words of one group of four rows
  logic       word_valid;
  logic [1:0] word_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= read;
  end

  always_ff @(posedge clk) begin
    word_select <= phase;
  end

  logic [3:0][15:0] word_west;
  logic [3:0][15:0] word_middle;
  logic [3:0][2:0]  word_east;

  for (genvar word = 0; word < 3; word++) begin : assemble
    logic gclk;

    me_clock_gate u_gate (
      .clk       (clk),
      .enable    ((word_valid & (word_select == 2'(word))) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    for (genvar row = 0; row < 4; row++) begin : row_part
      if (word == 0) begin : west
        always_ff @(posedge gclk) word_west[row] <= lv3_rd[16*row +: 16];
      end else if (word == 1) begin : middle
        always_ff @(posedge gclk) word_middle[row] <= lv3_rd[16*row +: 16];
      end else begin : east
        always_ff @(posedge gclk) word_east[row] <= lv3_rd[16*row +: 3];
      end
    end
  end

  // Align four rows of the group to the span
  logic             group_load;
  logic [3:0][19:0] group_rows;
  logic             group_gclk;

  assign group_load = enable & time_valid & (phase == 2'd0) & (group != 3'd0) & (group <= groups);

  me_clock_gate u_gate_group (
    .clk       (clk),
    .enable    (group_load | ~rst_n),
    .test_mode (test_mode),
    .gclk      (group_gclk)
  );

  for (genvar row = 0; row < 4; row++) begin : align
    logic [34:0] span;
    logic [34:0] shifted;

    assign span = {word_east[row], word_middle[row], word_west[row]};
    assign shifted = span >> bit_offset;

    always_ff @(posedge group_gclk) begin
      group_rows[row] <= shifted[19:0];
    end
  end

  // Load the broadcast row
  logic       lv3_load;
  logic [4:0] row_time;
  logic [1:0] group_row;
  logic       row_gclk;

  assign row_time = phase_time - 5'd5;
  assign lv3_load = enable & time_valid & (phase_time >= 5'd5) & (row_time[4:2] < groups);
  assign group_row = row_time[1:0];

  me_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (((enable & lv2_load) | lv3_load) | ~rst_n),
    .test_mode (test_mode),
    .gclk      (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_bits <= lv2_load ? {8'd0, lv2_shifted[11:0]} : group_rows[group_row];
  end

endmodule
