// Search column array
module me_column_array #(
  parameter int                   COLUMNS = 32,
  parameter logic [COLUMNS*9-1:0] LV1_STARTS = '1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  input  logic [1:0]                        lane_enable,
  input  logic [1:0]                        lv1_lane_enable,
  input  logic [COLUMNS-1:0]                lv1_mode,
  input  logic [1:0][351:0]                 lv1_window,
  input  logic [1:0][19:0]                  row_bits,
  input  logic [4:0][15:0]                  current,
  input  logic [4:0][1:0]                   current_mask,
  input  logic [4:0][1:0]                   current_half,
  input  logic [4:0]                        current_first,
  input  logic [COLUMNS-1:0]                clear,

  output logic [1:0][COLUMNS-1:0][8:0]      block_cost,
  output logic [1:0][3:0][24:0][6:0]        quadrant_cost
);

  localparam int REFINE_COLUMNS = 25;
  localparam int NO_START = 511;

  for (genvar column = 0; column < COLUMNS; column++) begin : slice
    localparam bit REFINE = column < REFINE_COLUMNS;
    localparam int OFFSET_Y = REFINE ? column / 5 : 0;
    localparam int OFFSET_X = REFINE ? column % 5 : 0;
    localparam int START = int'(LV1_STARTS[column*9 +: 9]);

    logic [1:0][15:0]      lv1_bits;
    logic [1:0][15:0]      row_window;
    logic [1:0][8:0]       block;
    logic [1:0][3:0][6:0]  quadrant;

    // Tap the LV1 window at this column's start
    for (genvar reference = 0; reference < 2; reference++) begin : tap
      for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : position
        if (START == NO_START) begin : idle
          assign lv1_bits[reference][bit_index] = 1'b0;
        end else begin : wired
          assign lv1_bits[reference][bit_index] =
            lv1_window[reference][START + 22 * (bit_index / 4) + bit_index % 4];
        end
      end

      assign row_window[reference] = row_bits[reference][OFFSET_X +: 16];
    end

    me_column #(
      .QUADRANTS (REFINE)
    ) u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .lane_enable   (REFINE ? lane_enable : lv1_lane_enable),
      .lv1_mode      (lv1_mode[column]),
      .lv1_window    (lv1_bits),
      .row_window    (row_window),
      .current       (current[OFFSET_Y]),
      .row_mask      (current_mask[OFFSET_Y]),
      .clear         (clear[column]),
      .row_half      (current_half[OFFSET_Y]),
      .row_first     (current_first[OFFSET_Y]),
      .block_cost    (block),
      .quadrant_cost (quadrant)
    );

    for (genvar reference = 0; reference < 2; reference++) begin : result
      assign block_cost[reference][column] = block[reference];

      if (REFINE) begin : refine
        for (genvar q = 0; q < 4; q++) begin : part
          assign quadrant_cost[reference][q][column] = quadrant[reference][q];
        end
      end
    end
  end

endmodule
