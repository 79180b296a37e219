// Search column
module me_column #(
  parameter bit QUADRANTS = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [1:0]            lane_enable,
  input  logic                  lv1_mode,
  input  logic [1:0][15:0]      lv1_window,
  input  logic [1:0][15:0]      row_window,
  input  logic [15:0]           current,
  input  logic [1:0]            row_mask,
  input  logic                  clear,
  input  logic [1:0]            row_half,
  input  logic                  row_first,

  output logic [1:0][8:0]       block_cost,
  output logic [1:0][3:0][6:0]  quadrant_cost
);

  logic [1:0] count_mask;
  logic [1:0] half_count;
  logic [1:0] half;
  logic       first_count;
  logic       half_first;

  // Delay the row flags to the stages that use them
  // Every column keeps its own copy to avoid one flop driving the array.
  (* keep *)
  always_ff @(posedge clk) begin
    count_mask <= row_mask;
  end

  if (QUADRANTS) begin : flags
    (* keep *)
    always_ff @(posedge clk) begin
      half_count <= row_half;
      half <= half_count;
      first_count <= row_first;
      half_first <= first_count;
    end
  end else begin : no_flags
    assign half_count = 2'b00;
    assign half = 2'b00;
    assign first_count = 1'b0;
    assign half_first = 1'b0;
  end

  for (genvar reference = 0; reference < 2; reference++) begin : lane
    logic        gclk;
    logic [15:0] window;
    logic [15:0] difference;
    logic [3:0]  west_count;
    logic [3:0]  east_count;
    logic [3:0]  west_masked;
    logic [3:0]  east_masked;
    logic [3:0]  west;
    logic [3:0]  east;
    logic [4:0]  total;
    logic [8:0]  block;

    me_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_enable[reference] | ~rst_n),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    // Select the window bits and compare
    if (QUADRANTS) begin : select
      assign window = lv1_mode ? lv1_window[reference] : row_window[reference];
    end else begin : fixed
      assign window = lv1_window[reference];
    end

    always_ff @(posedge gclk) begin
      difference <= window ^ current;
    end

    // Count the differing bits of each half
    me_popcount8 u_west (
      .bits  (difference[7:0]),
      .count (west_count)
    );

    me_popcount8 u_east (
      .bits  (difference[15:8]),
      .count (east_count)
    );

    assign west_masked = west_count & {4{count_mask[0]}};
    assign east_masked = east_count & {4{count_mask[1]}};

    always_ff @(posedge gclk) begin
      west <= west_masked;
      east <= east_masked;
      total <= {1'b0, west_masked} + {1'b0, east_masked};
    end

    // Accumulate the block cost
    if (QUADRANTS) begin : accumulate
      always_ff @(posedge gclk) begin
        block <= (clear ? 9'd0 : block) + {4'd0, total};
      end
    end else begin : single
      always_ff @(posedge gclk) begin
        block <= {4'd0, total};
      end
    end

    assign block_cost[reference] = block;

    // Accumulate the quadrant costs
    if (QUADRANTS) begin : quadrant
      logic [6:0] west_base;
      logic [6:0] east_base;
      logic [6:0] west_next;
      logic [6:0] east_next;
      logic [1:0][6:0] upper_sum;
      logic [1:0][6:0] lower_sum;

      assign west_base = half_first ? 7'd0 : half[1] ? lower_sum[0] : upper_sum[0];
      assign east_base = half_first ? 7'd0 : half[1] ? lower_sum[1] : upper_sum[1];
      assign west_next = west_base + {3'd0, west};
      assign east_next = east_base + {3'd0, east};

      for (genvar part = 0; part < 2; part++) begin : bank
        logic bank_gclk;

        me_clock_gate u_gate (
          .clk       (clk),
          .enable    ((lane_enable[reference] & half[part]) | ~rst_n),
          .test_mode (test_mode),
          .gclk      (bank_gclk)
        );

        if (part == 0) begin : upper
          always_ff @(posedge bank_gclk) begin
            upper_sum[0] <= west_next;
            upper_sum[1] <= east_next;
          end
        end else begin : lower
          always_ff @(posedge bank_gclk) begin
            lower_sum[0] <= west_next;
            lower_sum[1] <= east_next;
          end
        end
      end

      assign quadrant_cost[reference] = {lower_sum[1], lower_sum[0], upper_sum[1], upper_sum[0]};
    end else begin : no_quadrant
      assign quadrant_cost[reference] = '0;
    end
  end

endmodule
