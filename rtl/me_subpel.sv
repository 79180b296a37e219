// Half-pel refinement sweep
module me_subpel (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // command, with the search results latched at start
  input  logic                  start,
  input  logic [1:0]            start_mask,
  input  logic                  start_buf,
  input  logic [1:0][6:0]       in_mv_x,
  input  logic [1:0][5:0]       in_mv_y,
  input  logic [1:0][8:0]       in_cost,
  input  logic [1:0][3:0][6:0]  in_q_mv_x,
  input  logic [1:0][3:0][5:0]  in_q_mv_y,
  input  logic [1:0][3:0][6:0]  in_q_cost,
  output logic                  busy,
  output logic                  done,

  // pixel reads, per reference
  output logic [1:0]            rd_req,
  output logic [1:0][5:0]       rd_row,
  output logic [1:0][3:0]       rd_col,
  input  logic [1:0][191:0]     rd_data,
  output logic [1:0][6:0]       fence_row,

  // current memory read port
  output logic                  cur_ce,
  output logic [5:0]            cur_addr,
  input  logic [63:0]           cur_rd,

  // results, held until the next start
  output logic [1:0]            mask,
  output logic [1:0][7:0]       hp_x,
  output logic [1:0][7:0]       hp_y,
  output logic [1:0][15:0]      sad,
  output logic [1:0][3:0][7:0]  q_hp_x,
  output logic [1:0][3:0][7:0]  q_hp_y,
  output logic [1:0][3:0][15:0] q_sad,
  output logic [1:0][6:0]       int_mv_x,
  output logic [1:0][5:0]       int_mv_y,
  output logic [1:0][8:0]       int_cost,
  output logic [1:0][3:0][6:0]  int_q_mv_x,
  output logic [1:0][3:0][5:0]  int_q_mv_y,
  output logic [1:0][3:0][6:0]  int_q_cost
);

  // Every reference row gets a slot of three cycles (phase 0 to 2). Slots 0
  // to 17 read rows 23+vy to 40+vy. Current row j is scored in phases 1 and
  // 2 of slot j+3 and phase 0 of slot j+4, with vertical offsets -1, 0, +1.
  // The last sum reaches the accumulators in phase 1 of slot 20.
  localparam int LAST_READ_SLOT = 17;
  localparam int ARGMIN_SLOT    = 20;
  localparam int LAST_RANK      = 8;

  // Return |a - b| less its sign bit. The sign is added back as a carry
  // further down the sum, which saves the second subtractor.
  function automatic logic [8:0] diff_ones(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return {difference[8], difference[7:0] ^ {8{difference[8]}}};
  endfunction

  // sweep control
  logic              active;
  logic [1:0]        phase;
  logic [4:0]        slot;
  logic signed [5:0] score_row;
  logic              reading;
  logic              rotate;
  logic              scoring;
  logic [1:0]        score_hy;
  logic              done_next;

  assign reading  = active && (slot <= 5'(LAST_READ_SLOT));
  assign rotate   = active && (phase == 2'd0) && (slot >= 5'd1) && (slot <= 5'(LAST_READ_SLOT + 1));
  assign scoring  = active && (score_row >= 6'sd0) && (score_row <= 6'sd15);

  // Offsets are coded 0, 1, 2 for -1, 0, +1.
  always_comb begin
    case (phase)
      2'd1:    score_hy = 2'd0;
      2'd2:    score_hy = 2'd1;
      default: score_hy = 2'd2;
    endcase
  end

  // step the slot and phase counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      phase     <= 2'd0;
      slot      <= 5'd0;
      score_row <= -6'sd4;
    end else if (start) begin
      active    <= 1'b1;
      phase     <= 2'd0;
      slot      <= 5'd0;
      score_row <= -6'sd4;
    end else if (active) begin
      if (phase == 2'd2) begin
        phase <= 2'd0;
        slot  <= slot + 5'd1;
      end else begin
        phase <= phase + 2'd1;
      end
      if (phase == 2'd0)
        score_row <= score_row + 6'sd1;
      if (done_next)
        active <= 1'b0;
    end
  end

  // latch the command
  logic [1:0] mask_q;
  logic       buf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 2'b00;
      buf_q  <= 1'b0;
    end else if (start) begin
      mask_q <= start_mask;
      buf_q  <= start_buf;
    end
  end

  assign mask = mask_q;
  assign busy = active;

  // current row reads, low word in phase 2 and high word in phase 0 ahead of use
  logic signed [5:0] next_row;
  logic              cur_lo_read;
  logic              cur_hi_read;
  logic              cur_lo_capture;
  logic              cur_hi_capture;

  assign next_row    = score_row + 6'sd1;
  assign cur_lo_read = active && (phase == 2'd2) && (next_row >= 6'sd0) && (next_row <= 6'sd15);
  assign cur_hi_read = active && (phase == 2'd0) && (next_row >= 6'sd0) && (next_row <= 6'sd15);
  assign cur_ce      = cur_lo_read || cur_hi_read;
  assign cur_addr    = {buf_q, next_row[3:0], cur_hi_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_lo_capture <= 1'b0;
      cur_hi_capture <= 1'b0;
    end else begin
      cur_lo_capture <= cur_lo_read;
      cur_hi_capture <= cur_hi_read;
    end
  end

  // capture the low half of the current row
  logic        cur_lo_clk;
  logic [63:0] cur_lo;

  me_clock_gate u_cg_cur_lo (
    .clk       (clk),
    .enable    (cur_lo_capture | ~rst_n),
    .test_mode (test_mode),
    .gclk      (cur_lo_clk)
  );

  always_ff @(posedge cur_lo_clk) begin
    cur_lo <= cur_rd;
  end

  // score pipeline control
  logic       p1_valid;
  logic [1:0] p1_hy;
  logic       p1_lower;
  logic       p1_first;
  logic       p2_valid;
  logic [1:0] p2_hy;
  logic       p2_lower;
  logic       p2_first;
  logic       p3_valid;
  logic [1:0] p3_hy;
  logic       p3_lower;
  logic       p3_first;
  logic       p4_valid;
  logic [1:0] p4_hy;
  logic       p4_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= scoring;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_hy    <= score_hy;
    p1_lower <= score_row[3];
    p1_first <= (score_row[2:0] == 3'd0);
    p2_hy    <= p1_hy;
    p2_lower <= p1_lower;
    p2_first <= p1_first;
    p3_hy    <= p2_hy;
    p3_lower <= p2_lower;
    p3_first <= p2_first;
    p4_hy    <= p3_hy;
    p4_lower <= p3_lower;
  end

  // argmin control, one rank per cycle in the documented order
  logic       rank_run;
  logic       rank_start;
  logic [3:0] rank;
  logic       a2_valid;
  logic       a3_valid;
  logic [3:0] a2_rank;
  logic [3:0] a3_rank;

  assign done_next  = a3_valid && (a3_rank == 4'(LAST_RANK));
  assign rank_start = active && (slot == 5'(ARGMIN_SLOT)) && (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_run    <= 1'b0;
      rank        <= 4'd0;
      a2_valid    <= 1'b0;
      a3_valid    <= 1'b0;
      done        <= 1'b0;
    end else begin
      if (start) begin
        rank_run <= 1'b0;
      end else if (rank_start) begin
        rank_run    <= 1'b1;
        rank        <= 4'd0;
      end else if (rank_run) begin
        rank        <= rank + 4'd1;
        if (rank == 4'(LAST_RANK))
          rank_run <= 1'b0;
      end
      a2_valid <= rank_run && !start;
      a3_valid <= a2_valid && !start;
      done     <= done_next && !start;
    end
  end

  always_ff @(posedge clk) begin
    a2_rank <= rank;
    a3_rank <= a2_rank;
  end

  // decode rank to offsets
  logic [1:0] a3_hx;
  logic [1:0] a3_hy;

  always_comb begin
    case (a3_rank)
      4'd0:    {a3_hx, a3_hy} = {2'd1, 2'd1};
      4'd1:    {a3_hx, a3_hy} = {2'd0, 2'd0};
      4'd2:    {a3_hx, a3_hy} = {2'd1, 2'd0};
      4'd3:    {a3_hx, a3_hy} = {2'd2, 2'd0};
      4'd4:    {a3_hx, a3_hy} = {2'd0, 2'd1};
      4'd5:    {a3_hx, a3_hy} = {2'd2, 2'd1};
      4'd6:    {a3_hx, a3_hy} = {2'd0, 2'd2};
      4'd7:    {a3_hx, a3_hy} = {2'd1, 2'd2};
      default: {a3_hx, a3_hy} = {2'd2, 2'd2};
    endcase
  end

  // per-reference datapath
  for (genvar r = 0; r < 2; r++) begin : g_ref

    // latch the search results and sweep geometry
    logic                 latch_clk;
    logic [6:0]           col_start;
    logic signed [6:0]    row_start;
    logic [3:0]           word_col;
    logic [2:0]           offset;
    logic                 split;
    logic [3:0]           exclude;
    logic [6:0]           first_row;
    logic [6:0]           mv_x;
    logic [5:0]           mv_y;
    logic [8:0]           cost;
    logic [3:0][6:0]      q_mv_x;
    logic [3:0][5:0]      q_mv_y;
    logic [3:0][6:0]      q_cost;

    assign col_start = in_mv_x[r] + 7'd39;
    assign row_start = 7'(signed'(in_mv_y[r])) + 7'sd23;
    assign first_row = row_start[6] ? 7'd0 : row_start;

    me_clock_gate u_cg_latch (
      .clk       (clk),
      .enable    (start | ~rst_n),
      .test_mode (test_mode),
      .gclk      (latch_clk)
    );

    always_ff @(posedge latch_clk) begin
      mv_x       <= start_mask[r] ? in_mv_x[r] : 7'd0;
      mv_y       <= start_mask[r] ? in_mv_y[r] : 6'd0;
      cost       <= start_mask[r] ? in_cost[r] : 9'd0;
      q_mv_x     <= start_mask[r] ? in_q_mv_x[r] : '0;
      q_mv_y     <= start_mask[r] ? in_q_mv_y[r] : '0;
      q_cost     <= start_mask[r] ? in_q_cost[r] : '0;
      word_col   <= col_start[6:3];
      offset     <= col_start[2:0];
      split      <= (col_start[2:0] == 3'd7);
      exclude[0] <= (in_mv_x[r] == -7'sd38);
      exclude[1] <= (in_mv_x[r] == 7'sd38);
      exclude[2] <= (in_mv_y[r] == -6'sd24);
      exclude[3] <= (in_mv_y[r] == 6'sd24);
    end

    assign int_mv_x[r]   = mv_x;
    assign int_mv_y[r]   = mv_y;
    assign int_cost[r]   = cost;
    assign int_q_mv_x[r] = q_mv_x;
    assign int_q_mv_y[r] = q_mv_y;
    assign int_q_cost[r] = q_cost;

    // walk the reference rows
    logic signed [7:0] read_row;
    logic signed [7:0] read_row_next;
    logic [3:0]        word_col_plus;
    logic              rd_req_q;
    logic [5:0]        rd_row_q;
    logic [3:0]        rd_col_q;

    always_ff @(posedge latch_clk) begin
      word_col_plus <= col_start[6:3] + 4'd1;
    end

    // Step to the next row in phase 1, so that the port flops carry it in phase 2.
    always_comb begin
      if (start)
        read_row_next = 8'(row_start);
      else if (reading && (phase == 2'd1))
        read_row_next = read_row + 8'sd1;
      else
        read_row_next = read_row;
    end

    always_ff @(posedge clk) begin
      read_row <= read_row_next;
    end

    // Drive the read port from flops, one cycle ahead of the sweep. A split
    // row of the forward reference asks for its second read in phase 1. The
    // backward reference asks for it in phase 2 of the slot before, and for
    // row 0 in phase 1, so that a split sweep of both references leaves each
    // reference's memories free in one of phases 1 and 2 for strip rows.
    always_ff @(posedge clk) begin
      if (!rst_n)
        rd_req_q <= 1'b0;
      else if (start)
        rd_req_q <= start_mask[r];
      else if (active && (phase == 2'd2))
        rd_req_q <= mask_q[r] && (slot < 5'(LAST_READ_SLOT));
      else if (active && (phase == 2'd0))
        rd_req_q <= mask_q[r] && reading && split && ((r == 0) || (slot == 5'd0));
      else if (active && (phase == 2'd1) && (r == 1))
        rd_req_q <= mask_q[r] && split && (slot < 5'(LAST_READ_SLOT));
      else
        rd_req_q <= 1'b0;
    end

    // Rows above and below the window are clamped. Only excluded positions use them.
    always_ff @(posedge clk) begin
      if (!rst_n)
        rd_row_q <= 6'd0;
      else if (read_row_next < 8'sd0)
        rd_row_q <= 6'd0;
      else if (read_row_next > 8'sd63)
        rd_row_q <= 6'd63;
      else
        rd_row_q <= read_row_next[5:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        rd_col_q <= 4'd0;
      else if (start)
        rd_col_q <= col_start[6:3];
      else if (active && ((phase == 2'd0) || ((r == 1) && (phase == 2'd1))))
        rd_col_q <= word_col_plus;
      else
        rd_col_q <= word_col;
    end

    assign rd_req[r] = rd_req_q;
    assign rd_row[r] = rd_row_q;
    assign rd_col[r] = rd_col_q;

    // Raise the fence in phase 1, after the last read of the row was issued.
    // It stays at 63 until slot 17 because a clamped row 64 re-reads row 63.
    logic [6:0] fence_q;
    logic [6:0] fence_next;

    always_comb begin
      if (slot == 5'(LAST_READ_SLOT))
        fence_next = 7'd64;
      else if (read_row >= 8'sd63)
        fence_next = 7'd63;
      else
        fence_next = 7'(read_row + 8'sd1);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        fence_q <= 7'd64;
      else if (start)
        fence_q <= start_mask[r] ? first_row : 7'd64;
      else if (reading && mask_q[r] && (phase == 2'd1))
        fence_q <= fence_next;
    end

    // The fence drops in the start cycle itself to cover a strip write in that cycle.
    assign fence_row[r] = (start && start_mask[r]) ? first_row : fence_q;

    // Hold a copy of the current row beside each reference. The copy of a
    // reference outside the mask is never used, so its gate follows the mask.
    logic             cur_hold_clk;
    logic [15:0][7:0] cur_pixels;

    me_clock_gate u_cg_cur_hold (
      .clk       (clk),
      .enable    ((cur_hi_capture && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (cur_hold_clk)
    );

    always_ff @(posedge cur_hold_clk) begin
      cur_pixels <= {cur_rd, cur_lo};
    end

    // capture read data
    logic              capture_a;
    logic              capture_b;
    logic              stage_a_clk;
    logic              stage_b_clk;
    logic [23:0][7:0]  stage_a;
    logic [7:0]        stage_b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_a <= 1'b0;
        capture_b <= 1'b0;
      end else begin
        capture_a <= rd_req[r] && (phase == 2'd0);
        capture_b <= rd_req[r] && (phase != 2'd0);
      end
    end

    me_clock_gate u_cg_stage_a (
      .clk       (clk),
      .enable    (capture_a | ~rst_n),
      .test_mode (test_mode),
      .gclk      (stage_a_clk)
    );

    me_clock_gate u_cg_stage_b (
      .clk       (clk),
      .enable    (capture_b | ~rst_n),
      .test_mode (test_mode),
      .gclk      (stage_b_clk)
    );

    // A split row's second read brings words w+1 to w+3. Only the first pixel of w+3 is used.
    // A second read made in phase 2 lands in the rotate cycle, and the rotate still takes the row before.
    always_ff @(posedge stage_a_clk) begin
      stage_a <= rd_data[r];
    end

    always_ff @(posedge stage_b_clk) begin
      stage_b <= rd_data[r][135:128];
    end

    // align, and keep each row with the sums of its neighbours
    logic             rows_clk;
    logic             sum_clk;
    logic             rotated;
    logic [17:0][7:0] aligned;
    logic [17:0][7:0] row_mid;
    logic [17:0][7:0] row_last;
    logic [17:0][8:0] sum_upper;
    logic [17:0][8:0] sum_lower;

    assign aligned = 144'({stage_b, stage_a} >> {offset, 3'd0});

    me_clock_gate u_cg_rows (
      .clk       (clk),
      .enable    ((rotate && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      row_mid   <= row_last;
      row_last  <= aligned;
      sum_upper <= sum_lower;
    end

    // Form the lower vertical sum the cycle after the rotate, off the alignment
    // shifter. It is first used in phase 0 of the next slot. The sums carry
    // the +1 of the rounding, which keeps one adder out of the scoring cycle.
    always_ff @(posedge clk) begin
      if (!rst_n)
        rotated <= 1'b0;
      else
        rotated <= rotate && mask_q[r];
    end

    me_clock_gate u_cg_sum (
      .clk       (clk),
      .enable    (rotated | ~rst_n),
      .test_mode (test_mode),
      .gclk      (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      for (int x = 0; x < 18; x++)
        sum_lower[x] <= {1'b0, row_mid[x]} + {1'b0, row_last[x]} + 9'd1;
    end

    // interpolate three horizontal positions
    logic [17:0][8:0] vertical;
    logic [16:0][7:0] between;
    logic [15:0][7:0] centre;
    logic             interp_clk;
    logic [16:0][7:0] between_q;
    logic [15:0][7:0] centre_q;

    // A one-row offset doubles the row, so centre and between round as the
    // two-row cases do.
    // Each group of six columns steps its own one-hot copy of the phase.
    // The copies feed back on themselves, so synthesis cannot merge them
    // into one select net across the row. A copy waits at phase 0 while the
    // unit is idle, because start only comes then.
    for (genvar group = 0; group < 3; group++) begin : g_select
      logic take_upper;
      logic take_mid;
      logic take_lower;

      always_ff @(posedge clk) begin
        if (!rst_n || !active) begin
          take_upper <= 1'b0;
          take_mid   <= 1'b0;
          take_lower <= 1'b1;
        end else begin
          take_upper <= take_lower;
          take_mid   <= take_upper;
          take_lower <= take_mid;
        end
      end

      for (genvar k = 0; k < 6; k++) begin : g_vertical
        localparam int X = 6 * group + k;
        assign vertical[X] = (sum_upper[X] & {9{take_upper}})
                           | ({row_mid[X], 1'b1} & {9{take_mid}})
                           | (sum_lower[X] & {9{take_lower}});
      end
    end

    for (genvar x = 0; x < 17; x++) begin : g_between
      assign between[x] = 8'(({1'b0, vertical[x]} + {1'b0, vertical[x + 1]}) >> 2);
    end

    for (genvar i = 0; i < 16; i++) begin : g_centre
      assign centre[i] = vertical[i + 1][8:1];
    end

    me_clock_gate u_cg_interp (
      .clk       (clk),
      .enable    ((scoring && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (interp_clk)
    );

    always_ff @(posedge interp_clk) begin
      between_q <= between;
      centre_q  <= centre;
    end

    // absolute differences
    logic [2:0][15:0][8:0] ones;
    logic [2:0][15:0][8:0] ones_q;
    logic                  ones_clk;

    for (genvar i = 0; i < 16; i++) begin : g_ones
      assign ones[0][i] = diff_ones(between_q[i], cur_pixels[i]);
      assign ones[1][i] = diff_ones(centre_q[i], cur_pixels[i]);
      assign ones[2][i] = diff_ones(between_q[i + 1], cur_pixels[i]);
    end

    me_clock_gate u_cg_ones (
      .clk       (clk),
      .enable    ((p1_valid && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (ones_clk)
    );

    always_ff @(posedge ones_clk) begin
      ones_q <= ones;
    end

    // sum each quarter row, adding back the signs
    logic [2:0][3:0][9:0] quarter;
    logic [2:0][3:0][9:0] quarter_q;
    logic                 quarter_clk;

    for (genvar h = 0; h < 3; h++) begin : g_quarter_h
      for (genvar k = 0; k < 4; k++) begin : g_quarter
        logic [3:0] signs;
        assign signs = {ones_q[h][4 * k + 3][8], ones_q[h][4 * k + 2][8],
                        ones_q[h][4 * k + 1][8], ones_q[h][4 * k][8]};
        assign quarter[h][k] = 10'(ones_q[h][4 * k][7:0]) + 10'(ones_q[h][4 * k + 1][7:0])
                             + 10'(ones_q[h][4 * k + 2][7:0]) + 10'(ones_q[h][4 * k + 3][7:0])
                             + 10'($countones(signs));
      end
    end

    me_clock_gate u_cg_quarter (
      .clk       (clk),
      .enable    ((p2_valid && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter_q <= quarter;
    end

    // sum each half row
    logic [2:0][1:0][10:0] half;
    logic [2:0][1:0][10:0] half_q;
    logic                  half_clk;

    for (genvar h = 0; h < 3; h++) begin : g_half_h
      for (genvar side = 0; side < 2; side++) begin : g_half
        assign half[h][side] = 11'(quarter_q[h][2 * side]) + 11'(quarter_q[h][2 * side + 1]);
      end
    end

    me_clock_gate u_cg_half (
      .clk       (clk),
      .enable    ((p3_valid && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_q <= half;
    end

    // Select the bank to add to. A reference outside the mask never
    // accumulates, so its copy is held at zero.
    logic [5:0] p4_bank;

    always_ff @(posedge clk) begin
      if (p3_first || !mask_q[r])
        p4_bank <= 6'd0;
      else
        p4_bank <= 6'(1 << {p3_hy, p3_lower});
    end

    // accumulate quadrant SADs, indexed [hy][hx][quadrant]
    logic [2:0][2:0][3:0][13:0] acc;
    logic [2:0][1:0][13:0]      total;

    for (genvar hx = 0; hx < 3; hx++) begin : g_total_hx
      for (genvar side = 0; side < 2; side++) begin : g_total
        logic [5:0][13:0] term;
        logic [13:0]      previous;
        for (genvar bank = 0; bank < 6; bank++) begin : g_term
          assign term[bank] = acc[bank / 2][hx][2 * (bank % 2) + side] & {14{p4_bank[bank]}};
        end
        assign previous        = term[0] | term[1] | term[2] | term[3] | term[4] | term[5];
        assign total[hx][side] = previous + 14'(half_q[hx][side]);
      end
    end

    for (genvar hy = 0; hy < 3; hy++) begin : g_hy
      for (genvar lower = 0; lower < 2; lower++) begin : g_half
        logic                  acc_clk;
        logic [2:0][1:0][13:0] bank;

        me_clock_gate u_cg_acc (
          .clk       (clk),
          .enable    ((p4_valid && mask_q[r] && (p4_hy == 2'(hy)) && (p4_lower == 1'(lower))) | ~rst_n),
          .test_mode (test_mode),
          .gclk      (acc_clk)
        );

        always_ff @(posedge acc_clk) begin
          bank <= total;
        end

        for (genvar hx = 0; hx < 3; hx++) begin : g_hx
          assign acc[hy][hx][2 * lower]     = bank[hx][0];
          assign acc[hy][hx][2 * lower + 1] = bank[hx][1];
        end
      end
    end

    // Step a one-hot rank select of this reference. Only a searched
    // reference loads it, which also keeps synthesis from merging the copies.
    logic [8:0] rank_select;

    always_ff @(posedge clk) begin
      if (!rst_n)
        rank_select <= 9'd0;
      else if (rank_start && mask_q[r])
        rank_select <= 9'd1;
      else if (rank_run)
        rank_select <= rank_select << 1;
    end

    // select one position per cycle, in rank order
    logic             a1_clk;
    logic [3:0][13:0] a2_quad;
    logic [14:0]      a2_upper;
    logic [14:0]      a2_lower;
    logic [8:0][3:0][13:0] ranked;
    logic [3:0][13:0]      selected;

    assign ranked[0] = acc[1][1];
    assign ranked[1] = acc[0][0];
    assign ranked[2] = acc[0][1];
    assign ranked[3] = acc[0][2];
    assign ranked[4] = acc[1][0];
    assign ranked[5] = acc[1][2];
    assign ranked[6] = acc[2][0];
    assign ranked[7] = acc[2][1];
    assign ranked[8] = acc[2][2];

    always_comb begin
      selected = '0;
      for (int k = 0; k < 9; k++)
        selected = selected | (ranked[k] & {56{rank_select[k]}});
    end

    me_clock_gate u_cg_a1 (
      .clk       (clk),
      .enable    ((rank_run && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (a1_clk)
    );

    always_ff @(posedge a1_clk) begin
      a2_quad  <= selected;
      a2_upper <= 15'(selected[0]) + 15'(selected[1]);
      a2_lower <= 15'(selected[2]) + 15'(selected[3]);
    end

    // add the block SAD
    logic             a2_clk;
    logic [15:0]      a3_block;
    logic [3:0][13:0] a3_quad;

    me_clock_gate u_cg_a2 (
      .clk       (clk),
      .enable    ((a2_valid && mask_q[r]) | ~rst_n),
      .test_mode (test_mode),
      .gclk      (a2_clk)
    );

    always_ff @(posedge a2_clk) begin
      a3_block <= 16'(a2_upper) + 16'(a2_lower);
      a3_quad  <= a2_quad;
    end

    // keep the best position, strict compare so the earlier rank wins a tie
    logic             a3_excluded;
    logic             best_clk;
    logic [15:0]      best_sad;
    logic [1:0]       best_hx;
    logic [1:0]       best_hy;
    logic [3:0][13:0] best_q_sad;
    logic [3:0][1:0]  best_q_hx;
    logic [3:0][1:0]  best_q_hy;
    logic             a3_first;

    assign a3_first    = (a3_rank == 4'd0);
    assign a3_excluded = ((a3_hx == 2'd0) && exclude[0]) || ((a3_hx == 2'd2) && exclude[1])
                      || ((a3_hy == 2'd0) && exclude[2]) || ((a3_hy == 2'd2) && exclude[3]);

    me_clock_gate u_cg_best (
      .clk       (clk),
      .enable    (a3_valid | ~rst_n),
      .test_mode (test_mode),
      .gclk      (best_clk)
    );

    // A reference outside the mask keeps zeros from rank 0 on.
    always_ff @(posedge best_clk) begin
      if (a3_first) begin
        best_sad <= mask_q[r] ? a3_block : 16'd0;
        best_hx  <= 2'd1;
        best_hy  <= 2'd1;
      end else if (mask_q[r] && !a3_excluded && (a3_block < best_sad)) begin
        best_sad <= a3_block;
        best_hx  <= a3_hx;
        best_hy  <= a3_hy;
      end
      for (int q = 0; q < 4; q++) begin
        if (a3_first) begin
          best_q_sad[q] <= mask_q[r] ? a3_quad[q] : 14'd0;
          best_q_hx[q]  <= 2'd1;
          best_q_hy[q]  <= 2'd1;
        end else if (mask_q[r] && !a3_excluded && (a3_quad[q] < best_q_sad[q])) begin
          best_q_sad[q] <= a3_quad[q];
          best_q_hx[q]  <= a3_hx;
          best_q_hy[q]  <= a3_hy;
        end
      end
    end

    // form half-pel vectors around the block's integer vector
    logic [7:0] base_x;
    logic [7:0] base_y;

    assign base_x = {mv_x, 1'b0} - 8'd1;
    assign base_y = {mv_y[5], mv_y, 1'b0} - 8'd1;

    assign hp_x[r] = base_x + 8'(best_hx);
    assign hp_y[r] = base_y + 8'(best_hy);
    assign sad[r]  = best_sad;

    for (genvar q = 0; q < 4; q++) begin : g_quad
      assign q_hp_x[r][q] = base_x + 8'(best_q_hx[q]);
      assign q_hp_y[r][q] = base_y + 8'(best_q_hy[q]);
      assign q_sad[r][q]  = 16'(best_q_sad[q]);
    end
  end

endmodule
