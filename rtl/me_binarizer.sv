// Binarizer
module me_binarizer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // strip rows from the pixel store
  input  logic [5:0]          next_row,
  input  logic                row_issue,
  output logic                row_ready,
  input  logic                nb_valid,
  input  logic                nb_ref,
  input  logic [5:0]          nb_row,
  input  logic [191:0]        nb_data,

  // current rows
  input  logic                cur_row_take,
  input  logic [3:0]          cur_row_index,
  input  logic [127:0]        cur_row_data,
  input  logic                cur_row_buffer,

  // bits to the search
  output logic                bits_valid,
  input  logic                bits_ready,
  output logic                bits_ref,
  output logic [1:0]          bits_level,
  output logic [5:0]          bits_row,
  output logic [15:0]         bits_data,
  output logic                bits_end,
  output logic                cur_valid,
  output logic                cur_buf,
  output logic [255:0]        cur_bits3,
  output logic [63:0]         cur_bits2,
  output logic [15:0]         cur_bits1,

  output logic                end_taken,
  output logic                strip_idle,
  output logic                binarizer_idle
);

  localparam int DEPTH = 16;
  localparam int POINTER = $clog2(DEPTH);

  // Shared pipeline of strip and current rows
  logic        l3_valid;
  logic        l3_ref;
  logic [5:0]  l3_row;
  logic [15:0] l3_bits;
  logic        l2_valid;
  logic        l2_ref;
  logic [4:0]  l2_row;
  logic [7:0]  l2_bits;
  logic        l1_valid;
  logic        l1_ref;
  logic [3:0]  l1_row;
  logic [3:0]  l1_bits;
  logic        end_valid;
  logic        end_ref;
  logic        c3_valid;
  logic [15:0] c3_bits;
  logic        c2_valid;
  logic [7:0]  c2_bits;
  logic        c1_valid;
  logic [3:0]  c1_bits;
  logic        c_done;
  logic        pipeline_busy;

  me_bin_pipeline u_pipeline (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .nb_valid  (nb_valid),
    .nb_ref    (nb_ref),
    .nb_row    (nb_row),
    .nb_data   (nb_data),
    .cur_take  (cur_row_take),
    .cur_index (cur_row_index),
    .cur_data  (cur_row_data),
    .l3_valid  (l3_valid),
    .l3_ref    (l3_ref),
    .l3_row    (l3_row),
    .l3_bits   (l3_bits),
    .l2_valid  (l2_valid),
    .l2_ref    (l2_ref),
    .l2_row    (l2_row),
    .l2_bits   (l2_bits),
    .l1_valid  (l1_valid),
    .l1_ref    (l1_ref),
    .l1_row    (l1_row),
    .l1_bits   (l1_bits),
    .end_valid (end_valid),
    .end_ref   (end_ref),
    .c3_valid  (c3_valid),
    .c3_bits   (c3_bits),
    .c2_valid  (c2_valid),
    .c2_bits   (c2_bits),
    .c1_valid  (c1_valid),
    .c1_bits   (c1_bits),
    .c_done    (c_done),
    .busy      (pipeline_busy)
  );

  // Collect the current block, row 0 ending in the low bits
  logic gclk_bits3;
  logic gclk_bits2;
  logic held_buffer;

  me_clock_gate u_gate_bits3 (
    .clk       (clk),
    .enable    (c3_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_bits3)
  );

  me_clock_gate u_gate_bits2 (
    .clk       (clk),
    .enable    (c2_valid | c1_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_bits2)
  );

  always_ff @(posedge gclk_bits3) begin
    cur_bits3 <= {c3_bits, cur_bits3[255:16]};
  end

  always_ff @(posedge gclk_bits2) begin
    if (c2_valid)
      cur_bits2 <= {c2_bits, cur_bits2[63:8]};
    if (c1_valid)
      cur_bits1 <= {c1_bits, cur_bits1[15:4]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_buffer <= 1'b0;
      cur_valid <= 1'b0;
      cur_buf <= 1'b0;
    end else begin
      if (cur_row_take && (cur_row_index == 4'd0))
        held_buffer <= cur_row_buffer;
      cur_valid <= c_done;
      if (c_done)
        cur_buf <= held_buffer;
    end
  end

  // Beats of one cycle in push order
  // The end beat of a reference follows its last quarter row, and both
  // follow every earlier beat of that reference.
  typedef struct packed {
    logic        last;
    logic        ref_index;
    logic [1:0]  level;
    logic [5:0]  row;
    logic [15:0] data;
  } beat_t;

  beat_t [3:0] source;
  logic  [3:0] source_valid;

  assign source[0] = '{last: 1'b0, ref_index: l1_ref, level: 2'd1, row: 6'(l1_row), data: 16'(l1_bits)};
  assign source[1] = '{last: 1'b1, ref_index: end_ref, level: 2'd0, row: 6'd0, data: 16'd0};
  assign source[2] = '{last: 1'b0, ref_index: l2_ref, level: 2'd2, row: 6'(l2_row), data: 16'(l2_bits)};
  assign source[3] = '{last: 1'b0, ref_index: l3_ref, level: 2'd3, row: l3_row, data: l3_bits};
  assign source_valid = {l3_valid, l2_valid, end_valid, l1_valid};

  logic [3:0][2:0] offset;

  assign offset[0] = 3'd0;
  assign offset[1] = 3'(source_valid[0]);
  assign offset[2] = offset[1] + 3'(source_valid[1]);
  assign offset[3] = offset[2] + 3'(source_valid[2]);

  // Beat queue
  beat_t      queue [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [2:0] pushes;
  logic       pop;

  assign pushes = offset[3] + 3'(source_valid[3]);
  assign bits_valid = count != '0;
  assign pop = bits_valid && bits_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic [POINTER-1:0] position;
    logic [3:0] hit;
    beat_t      incoming;
    logic       gclk_entry;

    assign position = POINTER'(e) - write_pointer;

    for (genvar i = 0; i < 4; i++) begin : g_source
      assign hit[i] = source_valid[i] && (POINTER'(offset[i]) == position);
    end

    always_comb begin
      incoming = source[3];
      for (int i = 0; i < 3; i++) begin
        if (hit[i])
          incoming = source[i];
      end
    end

    me_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    ((|hit) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk_entry)
    );

    beat_t stored;

    always_ff @(posedge gclk_entry) begin
      stored <= incoming;
    end

    assign queue[e] = stored;
  end

  beat_t head;

  assign head = queue[read_pointer];
  assign bits_end = head.last;
  assign bits_ref = head.ref_index;
  assign bits_level = head.level;
  assign bits_row = head.row;
  assign bits_data = head.data;
  assign end_taken = pop && head.last;

  // Reserve queue room for every beat of an issued row
  function automatic logic [2:0] row_beats(input logic [5:0] row);
    row_beats = 3'(row != 6'd0) + 3'(row[0] && (row >= 6'd3)) + 3'((row[1:0] == 2'd3) && (row >= 6'd7)) +
                ((row == 6'd63) ? 3'd4 : 3'd0);
  endfunction

  logic [4:0] reserved;
  logic [4:0] reserved_next;

  always_comb begin
    reserved_next = reserved;
    if (row_issue)
      reserved_next = reserved_next + 5'(row_beats(next_row));
    if (pop)
      reserved_next = reserved_next - 5'd1;
  end

  // Compare the reservation with each possible need in parallel
  logic row_fits;

  always_comb begin
    case (row_beats(next_row))
      3'd0: row_fits = 1'b1;
      3'd1: row_fits = reserved <= 5'(DEPTH - 1);
      3'd2: row_fits = reserved <= 5'(DEPTH - 2);
      3'd3: row_fits = reserved <= 5'(DEPTH - 3);
      default: row_fits = reserved <= 5'(DEPTH - 7);
    endcase
  end

  // Leave the slot after row 63 free for the flush of that reference
  assign row_ready = row_fits && !(nb_valid && (nb_row == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= 5'd0;
    end else begin
      write_pointer <= write_pointer + POINTER'(pushes);
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER + 1)'(pushes) - (POINTER + 1)'(pop);
      reserved <= reserved_next;
    end
  end

  assign strip_idle = (reserved == 5'd0) && !pipeline_busy;
  assign binarizer_idle = strip_idle && !cur_valid;

endmodule
