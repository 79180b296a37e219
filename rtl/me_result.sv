// Result formatter
module me_result (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  test_mode,

  // block from the sequencer
  input  logic                  fmt_valid,
  output logic                  fmt_ready,
  input  logic [15:0]           fmt_tag,
  input  logic [1:0]            fmt_mask,
  input  logic                  fmt_row_start,
  input  logic [2:0]            fmt_errors,
  input  logic [15:0]           fmt_intra,
  input  logic [3:0][15:0]      fmt_q_intra,
  input  logic [15:0]           bias,
  input  logic [15:0]           backward_bias,

  // sub-pel results, read when fmt_valid and fmt_ready are high
  input  logic [1:0][7:0]       sp_hp_x,
  input  logic [1:0][7:0]       sp_hp_y,
  input  logic [1:0][15:0]      sp_sad,
  input  logic [1:0][3:0][7:0]  sp_q_hp_x,
  input  logic [1:0][3:0][7:0]  sp_q_hp_y,
  input  logic [1:0][3:0][15:0] sp_q_sad,
  input  logic [1:0][6:0]       sp_int_mv_x,
  input  logic [1:0][5:0]       sp_int_mv_y,
  input  logic [1:0][8:0]       sp_int_cost,
  input  logic [1:0][3:0][6:0]  sp_int_q_mv_x,
  input  logic [1:0][3:0][5:0]  sp_int_q_mv_y,
  input  logic [1:0][3:0][6:0]  sp_int_q_cost,

  // result stream
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,
  output logic                  res_last,

  // counters
  output logic                  sent,
  output logic                  sent_error,
  output logic                  busy
);

  localparam int LAST_WORD = 11;

  // buffer control
  logic       full;
  logic       take;
  logic       hint_load;
  logic       sending;
  logic [3:0] word;
  logic       word_last;
  logic       load;
  logic       out_valid;
  logic       out_last;
  logic       out_error;
  logic       error;

  assign fmt_ready = !full && rst_n;
  assign take      = fmt_valid && fmt_ready;
  assign load      = sending && (res_ready || !out_valid);

  // res_ready arrives late from across the channel, so it reaches the
  // control flops only through clock gate enables and the valid flop.
  logic       finish;
  logic       state_clk;
  logic       out_clk;
  logic [3:0] word_next;
  logic       word_next_last;

  assign finish         = load && word_last;
  assign word_next      = word_last ? 4'd0 : word + 4'd1;
  assign word_next_last = (word == 4'(LAST_WORD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      hint_load <= 1'b0;
    else
      hint_load <= take;
  end

  // set the buffer state on take and hint load, and clear it after the last word
  me_clock_gate u_cg_state (
    .clk       (clk),
    .enable    (take | hint_load | finish | ~rst_n),
    .test_mode (test_mode),
    .gclk      (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      full    <= 1'b0;
      sending <= 1'b0;
    end else begin
      full    <= take || hint_load;
      sending <= hint_load;
    end
  end

  // step the word counter with each loaded word
  me_clock_gate u_cg_out (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      word      <= 4'd0;
      word_last <= 1'b0;
    end else begin
      word      <= word_next;
      word_last <= word_next_last;
    end
  end

  // capture the block
  logic                 buffer_clk;
  logic [15:0]          tag;
  logic [1:0]           dir_mask;
  logic                 row_start;
  logic [2:0]           errors;
  logic [15:0]          intra;
  logic [3:0][15:0]     q_intra;
  logic [1:0][7:0]      hp_x;
  logic [1:0][7:0]      hp_y;
  logic [1:0][15:0]     sad;
  logic [1:0][3:0][7:0] q_hp_x;
  logic [1:0][3:0][7:0] q_hp_y;
  logic [1:0][3:0][15:0] q_sad;
  logic [1:0][6:0]      int_mv_x;
  logic [1:0][5:0]      int_mv_y;
  logic [1:0][8:0]      int_cost;
  logic [1:0][3:0][6:0] int_q_mv_x;
  logic [1:0][3:0][5:0] int_q_mv_y;
  logic [1:0][3:0][6:0] int_q_cost;

  me_clock_gate u_cg_buffer (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .test_mode (test_mode),
    .gclk      (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    tag        <= fmt_tag;
    dir_mask   <= fmt_mask;
    row_start  <= fmt_row_start;
    errors     <= fmt_errors;
    intra      <= fmt_intra;
    q_intra    <= fmt_q_intra;
    hp_x       <= sp_hp_x;
    hp_y       <= sp_hp_y;
    sad        <= sp_sad;
    q_hp_x     <= sp_q_hp_x;
    q_hp_y     <= sp_q_hp_y;
    q_sad      <= sp_q_sad;
    int_mv_x   <= sp_int_mv_x;
    int_mv_y   <= sp_int_mv_y;
    int_cost   <= sp_int_cost;
    int_q_mv_x <= sp_int_q_mv_x;
    int_q_mv_y <= sp_int_q_mv_y;
    int_q_cost <= sp_int_q_cost;
  end

  assign error = |errors;

  // choose the hints one cycle after capture
  logic             hint_clk;
  logic [16:0]      intra_biased;
  logic [3:0][16:0] q_intra_biased;
  logic [16:0]      bwd_biased;
  logic [3:0][16:0] q_bwd_biased;
  logic [1:0]       hint_any;
  logic [3:0][1:0]  q_hint_any;
  logic [1:0]       hint;
  logic [3:0][1:0]  q_hint;

  // Register the bias beside the adders. It comes from the register block
  // across the die, and one cycle of delay is not visible from the ring.
  logic [15:0] bias_q;

  always_ff @(posedge clk) begin
    bias_q <= bias;
  end

  assign intra_biased = 17'(intra) + 17'(bias_q);

  // The backward bias register is placed beside the adders, so it is used directly.
  assign bwd_biased = 17'(sad[1]) + 17'(backward_bias);

  me_hint u_hint (
    .mask         (dir_mask),
    .fwd_sad      (sad[0]),
    .bwd_biased   (bwd_biased),
    .intra_biased (intra_biased),
    .hint         (hint_any)
  );

  for (genvar q = 0; q < 4; q++) begin : g_q_hint
    assign q_intra_biased[q] = 17'(q_intra[q]) + 17'(bias_q);
    assign q_bwd_biased[q] = 17'(q_sad[1][q]) + 17'(backward_bias);

    me_hint u_hint (
      .mask         (dir_mask),
      .fwd_sad      (q_sad[0][q]),
      .bwd_biased   (q_bwd_biased[q]),
      .intra_biased (q_intra_biased[q]),
      .hint         (q_hint_any[q])
    );
  end

  me_clock_gate u_cg_hint (
    .clk       (clk),
    .enable    (hint_load | ~rst_n),
    .test_mode (test_mode),
    .gclk      (hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    hint   <= hint_any;
    q_hint <= q_hint_any;
  end

  // pack the words of both directions
  logic [1:0][4:0][63:0] dir_word;

  for (genvar r = 0; r < 2; r++) begin : g_dir
    assign dir_word[r][0] = {7'd0, int_cost[r],
                             {2{int_mv_y[r][5]}}, int_mv_y[r],
                             int_mv_x[r][6], int_mv_x[r],
                             sad[r], hp_y[r], hp_x[r]};

    for (genvar k = 0; k < 2; k++) begin : g_pair
      assign dir_word[r][1 + k] = {q_sad[r][2 * k + 1], q_hp_y[r][2 * k + 1], q_hp_x[r][2 * k + 1],
                                   q_sad[r][2 * k], q_hp_y[r][2 * k], q_hp_x[r][2 * k]};
      assign dir_word[r][3 + k] = {9'd0, int_q_cost[r][2 * k + 1],
                                   {2{int_q_mv_y[r][2 * k + 1][5]}}, int_q_mv_y[r][2 * k + 1],
                                   int_q_mv_x[r][2 * k + 1][6], int_q_mv_x[r][2 * k + 1],
                                   9'd0, int_q_cost[r][2 * k],
                                   {2{int_q_mv_y[r][2 * k][5]}}, int_q_mv_y[r][2 * k],
                                   int_q_mv_x[r][2 * k][6], int_q_mv_x[r][2 * k]};
    end
  end

  // select the next word
  logic [63:0] header;
  logic [63:0] next_word;
  logic        zero_word;

  assign header = {error ? 16'd0 : intra,
                   6'd0,
                   error ? 10'd0 : {q_hint[3], q_hint[2], q_hint[1], q_hint[0], hint},
                   10'd0,
                   errors,
                   row_start,
                   dir_mask,
                   tag};

  always_comb begin
    case (word)
      4'd0:    next_word = header;
      4'd1:    next_word = q_intra;
      4'd2:    next_word = dir_word[0][0];
      4'd3:    next_word = dir_word[0][1];
      4'd4:    next_word = dir_word[0][2];
      4'd5:    next_word = dir_word[0][3];
      4'd6:    next_word = dir_word[0][4];
      4'd7:    next_word = dir_word[1][0];
      4'd8:    next_word = dir_word[1][1];
      4'd9:    next_word = dir_word[1][2];
      4'd10:   next_word = dir_word[1][3];
      default: next_word = dir_word[1][4];
    endcase
  end

  // An error packet is its header alone, and a direction not searched is zero.
  assign zero_word = ((word != 4'd0) && error)
                  || ((word >= 4'd2) && (word <= 4'd6) && !dir_mask[0])
                  || ((word >= 4'd7) && !dir_mask[1]);

  // drive the stream from a register
  always_ff @(posedge out_clk) begin
    res_data <= zero_word ? 64'd0 : next_word;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_last  <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_last  <= word_last;
      out_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      sent       <= 1'b0;
      sent_error <= 1'b0;
    end else begin
      if (load)
        out_valid <= 1'b1;
      else if (res_ready)
        out_valid <= 1'b0;
      sent       <= out_valid && res_ready && out_last;
      sent_error <= out_valid && res_ready && out_last && out_error;
    end
  end

  assign res_valid = out_valid && port_rst_n;
  assign res_last  = out_last;
  assign busy      = full || out_valid;

endmodule
