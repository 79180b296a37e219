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
  output logic                bits_end,
  output logic                bits_l3_valid,
  output logic [5:0]          bits_l3_row,
  output logic [15:0]         bits_l3_data,
  output logic                bits_l2_valid,
  output logic [4:0]          bits_l2_row,
  output logic [7:0]          bits_l2_data,
  output logic                bits_l1_valid,
  output logic [3:0]          bits_l1_row,
  output logic [3:0]          bits_l1_data,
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
  logic        strip_valid;
  logic        strip_ref;
  logic        l3_valid;
  logic [5:0]  l3_row;
  logic [15:0] l3_bits;
  logic        l2_valid;
  logic [4:0]  l2_row;
  logic [7:0]  l2_bits;
  logic        l1_valid;
  logic [3:0]  l1_row;
  logic [3:0]  l1_bits;
  logic        end_valid;
  logic        c3_valid;
  logic [15:0] c3_bits;
  logic        c2_valid;
  logic [7:0]  c2_bits;
  logic        c1_valid;
  logic [3:0]  c1_bits;
  logic        c_done;
  logic        pipeline_busy;

  // Register current rows before the pipeline
  // The parser's take decision then drives only these flops, and not the
  // row history multiplexers.
  logic         cur_take;
  logic [3:0]   cur_index;
  logic [127:0] cur_data;
  logic         gclk_cur;

  me_clock_gate u_gate_cur (
    .clk       (clk),
    .enable    (cur_row_take | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_cur)
  );

  always_ff @(posedge gclk_cur) begin
    cur_index <= cur_row_index;
    cur_data <= cur_row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cur_take <= 1'b0;
    else
      cur_take <= cur_row_take;
  end

  me_bin_pipeline u_pipeline (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .nb_valid  (nb_valid),
    .nb_ref    (nb_ref),
    .nb_row    (nb_row),
    .nb_data   (nb_data),
    .cur_take  (cur_take),
    .cur_index (cur_index),
    .cur_data  (cur_data),
    .strip_valid (strip_valid),
    .strip_ref   (strip_ref),
    .l3_valid    (l3_valid),
    .l3_row      (l3_row),
    .l3_bits     (l3_bits),
    .l2_valid    (l2_valid),
    .l2_row      (l2_row),
    .l2_bits     (l2_bits),
    .l1_valid    (l1_valid),
    .l1_row      (l1_row),
    .l1_bits     (l1_bits),
    .end_valid   (end_valid),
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
  // The end beat of a reference comes with the flush beat of its last rows
  // and follows it. It repeats the row fields with every level invalid,
  // which keeps the entry multiplexers down to the flags.
  typedef struct packed {
    logic        last;
    logic        ref_index;
    logic        l3_valid;
    logic [5:0]  l3_row;
    logic [15:0] l3_data;
    logic        l2_valid;
    logic [4:0]  l2_row;
    logic [7:0]  l2_data;
    logic        l1_valid;
    logic [3:0]  l1_row;
    logic [3:0]  l1_data;
  } beat_t;

  beat_t [1:0] source;
  logic  [1:0] source_valid;

  assign source[0] = '{last: 1'b0, ref_index: strip_ref,
                       l3_valid: l3_valid, l3_row: l3_row, l3_data: l3_bits,
                       l2_valid: l2_valid, l2_row: l2_row, l2_data: l2_bits,
                       l1_valid: l1_valid, l1_row: l1_row, l1_data: l1_bits};
  assign source[1] = '{last: 1'b1, ref_index: strip_ref,
                       l3_valid: 1'b0, l3_row: l3_row, l3_data: l3_bits,
                       l2_valid: 1'b0, l2_row: l2_row, l2_data: l2_bits,
                       l1_valid: 1'b0, l1_row: l1_row, l1_data: l1_bits};
  assign source_valid = {end_valid, strip_valid};

  // Beat queue
  beat_t      queue [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [DEPTH-1:0]   read_select;
  logic [POINTER:0]   count;
  logic [1:0] pushes;
  logic       pop;

  assign pushes = 2'(source_valid[0]) + 2'(source_valid[1]);

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic [POINTER-1:0] position;
    logic [1:0] hit;
    beat_t      incoming;
    logic       gclk_entry;

    assign position = POINTER'(e) - write_pointer;
    assign hit[0] = source_valid[0] && (position == '0);
    assign hit[1] = source_valid[1] && (position == POINTER'(source_valid[0]));
    assign incoming = hit[0] ? source[0] : source[1];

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

  // Register the beat at the output
  // The search sees only flops, and bits_ready goes only into the output
  // and read pointer enables, so the queue multiplexer stays in this unit.
  beat_t head;
  logic  queue_valid;
  logic  pop_queue;
  logic  out_load;

  assign queue_valid = count != '0;
  assign out_load = !bits_valid || bits_ready;
  assign pop_queue = queue_valid && out_load;
  assign pop = bits_valid && bits_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bits_valid <= 1'b0;
    else if (out_load)
      bits_valid <= queue_valid;
  end

  logic gclk_out;

  me_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pop_queue | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_out)
  );

  // Select the oldest entry with a one-hot read pointer
  beat_t oldest;

  always_comb begin
    oldest = '0;
    for (int e = 0; e < DEPTH; e++)
      if (read_select[e])
        oldest = oldest | queue[e];
  end

  always_ff @(posedge gclk_out) begin
    head <= oldest;
  end

  assign bits_end = head.last;
  assign bits_ref = head.ref_index;
  assign bits_l3_valid = head.l3_valid;
  assign bits_l3_row = head.l3_row;
  assign bits_l3_data = head.l3_data;
  assign bits_l2_valid = head.l2_valid;
  assign bits_l2_row = head.l2_row;
  assign bits_l2_data = head.l2_data;
  assign bits_l1_valid = head.l1_valid;
  assign bits_l1_row = head.l1_row;
  assign bits_l1_data = head.l1_data;
  assign end_taken = pop && head.last;

  // Reserve queue room for every beat of an issued row
  // Every row but row 0 gives one beat, and row 63 also gives the flush beat
  // and the end beat of its strip.
  function automatic logic [1:0] row_beats(input logic [5:0] row);
    row_beats = 2'(row != 6'd0) + ((row == 6'd63) ? 2'd2 : 2'd0);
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
      2'd0: row_fits = 1'b1;
      2'd1: row_fits = reserved <= 5'(DEPTH - 1);
      default: row_fits = reserved <= 5'(DEPTH - 3);
    endcase
  end

  // Leave the slot after row 63 free for the flush of that reference
  assign row_ready = row_fits && !(nb_valid && (nb_row == 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      reserved <= 5'd0;
    end else begin
      write_pointer <= write_pointer + POINTER'(pushes);
      if (pop_queue)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + (POINTER + 1)'(pushes) - (POINTER + 1)'(pop_queue);
      reserved <= reserved_next;
    end
  end

  assign strip_idle = (reserved == 5'd0) && !pipeline_busy && !cur_take;
  assign binarizer_idle = strip_idle && !cur_valid;

endmodule
