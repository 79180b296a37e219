// Row-mean intra cost
module me_intra (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // current rows
  input  logic             row_first,
  input  logic [3:0]       row_index,
  input  logic [15:0][7:0] row_pixels,

  // costs of the block and quadrants
  output logic             intra_valid,
  output logic [15:0]      intra_block,
  output logic [3:0][15:0] intra_quadrant
);

  // Stage control
  logic       mean_valid;
  logic       diff_valid;
  logic [3:0] mean_index;
  logic [3:0] diff_index;
  logic       pair_valid;
  logic [3:0] pair_index;
  logic       total_valid;
  logic [3:0] total_index;
  logic       sum_valid;
  logic [3:0] sum_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
      mean_index <= 4'd0;
      diff_valid <= 1'b0;
      diff_index <= 4'd0;
      pair_valid <= 1'b0;
      pair_index <= 4'd0;
      total_valid <= 1'b0;
      total_index <= 4'd0;
      sum_valid <= 1'b0;
      sum_index <= 4'd0;
      intra_valid <= 1'b0;
    end else begin
      mean_valid <= row_first;
      if (row_first)
        mean_index <= row_index;
      diff_valid <= mean_valid;
      if (mean_valid)
        diff_index <= mean_index;
      pair_valid <= diff_valid;
      if (diff_valid)
        pair_index <= diff_index;
      total_valid <= pair_valid;
      if (pair_valid)
        total_index <= pair_index;
      sum_valid <= total_valid;
      if (total_valid)
        sum_index <= total_index;
      intra_valid <= sum_valid && (sum_index == 4'd15);
    end
  end

  // Sums of four and a copy of the row in its first cycle
  logic [3:0][9:0]  quarter_sum;
  logic [3:0][9:0]  quarter_held;
  logic [15:0][7:0] row_held;
  logic             gclk_first;

  always_comb begin
    for (int k = 0; k < 4; k++)
      quarter_sum[k] = 10'(row_pixels[4 * k]) + 10'(row_pixels[4 * k + 1]) + 10'(row_pixels[4 * k + 2]) +
                       10'(row_pixels[4 * k + 3]);
  end

  me_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (row_first | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_first)
  );

  always_ff @(posedge gclk_first) begin
    row_held <= row_pixels;
    quarter_held <= quarter_sum;
  end

  // Row means in the second cycle
  // The means are stored inverted, so that the differences are sums, and
  // the block mean is held twice, once per half row, to halve its load.
  logic [7:0]      mean_low_n;
  logic [7:0]      mean_high_n;
  logic [7:0]      mean_left_n;
  logic [7:0]      mean_right_n;
  logic [11:0]     sum_left;
  logic [11:0]     sum_right;
  logic [11:0]     sum_row;
  logic            gclk_mean_low;
  logic            gclk_mean_high;

  assign sum_left = 12'(quarter_held[0]) + 12'(quarter_held[1]);
  assign sum_right = 12'(quarter_held[2]) + 12'(quarter_held[3]);
  assign sum_row = sum_left + sum_right + 12'd8;

  me_clock_gate u_gate_mean_low (
    .clk       (clk),
    .enable    (mean_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_mean_low)
  );

  me_clock_gate u_gate_mean_high (
    .clk       (clk),
    .enable    (mean_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_mean_high)
  );

  always_ff @(posedge gclk_mean_low) begin
    mean_low_n <= ~sum_row[11:4];
    mean_left_n <= ~8'((sum_left + 12'd4) >> 3);
  end

  always_ff @(posedge gclk_mean_high) begin
    mean_high_n <= ~sum_row[11:4];
    mean_right_n <= ~8'((sum_right + 12'd4) >> 3);
  end

  // Absolute differences in the third cycle
  // A negative difference is folded to its ones' complement here, and the
  // missing one is added back through the sign bits of the group.
  function automatic logic [8:0] folded(input logic [7:0] pixel, input logic [7:0] mean_n);
    logic [8:0] difference;
    difference = {1'b0, pixel} + {1'b1, mean_n} + 9'd1;
    folded = {difference[8], difference[7:0] ^ {8{difference[8]}}};
  endfunction

  logic [15:0][8:0] block_part;
  logic [15:0][8:0] quadrant_part;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_part[i] = folded(row_held[i], (i < 8) ? mean_low_n : mean_high_n);
      quadrant_part[i] = folded(row_held[i], (i < 8) ? mean_left_n : mean_right_n);
    end
  end

  logic [15:0][8:0] block_held;
  logic [15:0][8:0] quadrant_held;
  logic             gclk_part;

  me_clock_gate u_gate_part (
    .clk       (clk),
    .enable    (diff_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_part)
  );

  always_ff @(posedge gclk_part) begin
    block_held <= block_part;
    quadrant_held <= quadrant_part;
  end

  // Sums of four differences, added as a tree
  function automatic logic [10:0] four(input logic [3:0][8:0] part);
    logic [9:0] first;
    logic [9:0] second;
    first = 10'(part[0][7:0]) + 10'(part[1][7:0]) + 10'(part[0][8]) + 10'(part[1][8]);
    second = 10'(part[2][7:0]) + 10'(part[3][7:0]) + 10'(part[2][8]) + 10'(part[3][8]);
    four = 11'(first) + 11'(second);
  endfunction

  logic [3:0][10:0] block_four;
  logic [3:0][10:0] quadrant_four;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      block_four[k] = four(block_held[4 * k +: 4]);
      quadrant_four[k] = four(quadrant_held[4 * k +: 4]);
    end
  end

  logic [3:0][10:0] block_sum;
  logic [3:0][10:0] quadrant_sum;
  logic             gclk_row;

  me_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (pair_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    block_sum <= block_four;
    quadrant_sum <= quadrant_four;
  end

  // Register the row totals ahead of the accumulators
  logic [15:0] block_row;
  logic [15:0] left_row;
  logic [15:0] right_row;
  logic        gclk_total;

  me_clock_gate u_gate_total (
    .clk       (clk),
    .enable    (total_valid | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_total)
  );

  always_ff @(posedge gclk_total) begin
    block_row <= (16'(block_sum[0]) + 16'(block_sum[1])) + (16'(block_sum[2]) + 16'(block_sum[3]));
    left_row <= 16'(quadrant_sum[0]) + 16'(quadrant_sum[1]);
    right_row <= 16'(quadrant_sum[2]) + 16'(quadrant_sum[3]);
  end

  // Accumulate over the rows
  // The accumulators are cleared while row 0 is still one stage ahead, so
  // that no select sits in front of the adders. Rows come at most every
  // other cycle, so a clear never meets an add.
  logic clear;
  logic gclk_block;
  logic gclk_top;
  logic gclk_bottom;

  assign clear = total_valid && (total_index == 4'd0);

  me_clock_gate u_gate_block (
    .clk       (clk),
    .enable    (sum_valid | clear | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_block)
  );

  me_clock_gate u_gate_top (
    .clk       (clk),
    .enable    ((sum_valid && !sum_index[3]) | clear | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_top)
  );

  me_clock_gate u_gate_bottom (
    .clk       (clk),
    .enable    ((sum_valid && sum_index[3]) | clear | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_bottom)
  );

  always_ff @(posedge gclk_block) begin
    intra_block <= clear ? 16'd0 : intra_block + block_row;
  end

  logic [1:0][15:0] top;
  logic [1:0][15:0] bottom;

  always_ff @(posedge gclk_top) begin
    top[0] <= clear ? 16'd0 : top[0] + left_row;
    top[1] <= clear ? 16'd0 : top[1] + right_row;
  end

  always_ff @(posedge gclk_bottom) begin
    bottom[0] <= clear ? 16'd0 : bottom[0] + left_row;
    bottom[1] <= clear ? 16'd0 : bottom[1] + right_row;
  end

  assign intra_quadrant = {bottom, top};

endmodule
