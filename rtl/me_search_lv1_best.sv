// LV1 best candidate and LV2 centre
module me_search_lv1_best #(
  parameter int                   COLUMNS = 32,
  parameter int                   INDEX_WIDTH = 5,
  parameter logic [COLUMNS*9-1:0] LV1_STARTS = '1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    update,
  input  logic                    first,
  input  logic [3:0]              cycle,
  input  logic                    candidate_valid,
  input  logic [8:0]              candidate_cost,
  input  logic [INDEX_WIDTH-1:0]  candidate_index,

  output logic signed [5:0]       centre_x,
  output logic signed [4:0]       centre_y
);

  localparam int ENTRIES = 1 << INDEX_WIDTH;
  localparam int KEY_WIDTH = 1 + 9 + INDEX_WIDTH;

  // Tabulate the first candidate of each column as (u + 9, v + 6)
  function automatic logic [ENTRIES*9-1:0] start_positions();
    logic [ENTRIES*9-1:0] table_bits;
    int                   position;
    table_bits = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      position = int'(LV1_STARTS[column*9 +: 9]);
      if (position <= 282) begin
        table_bits[column*9 +: 5] = 5'(position % 22);
        table_bits[column*9 + 5 +: 4] = 4'(position / 22);
      end
    end
    return table_bits;
  endfunction

  localparam logic [ENTRIES*9-1:0] START_POSITIONS = start_positions();

  // Register the tree output before the table lookup
  logic                   update_late;
  logic                   first_late;
  logic [3:0]             cycle_late;
  logic                   valid_late;
  logic [8:0]             cost_late;
  logic [INDEX_WIDTH-1:0] index_late;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_late <= 1'b0;
    else
      update_late <= update;
  end

  always_ff @(posedge clk) begin
    first_late <= first;
    cycle_late <= cycle;
    valid_late <= candidate_valid;
    cost_late <= candidate_cost;
    index_late <= candidate_index;
  end

  logic [4:0]           start_column;
  logic [3:0]           start_row;
  logic [5:0]           column_sum;
  logic [5:0]           column_wrapped;
  logic                 wrap;
  logic [4:0]           column;
  logic [3:0]           row;
  logic signed [5:0]    next_x;
  logic signed [4:0]    next_y;
  logic [KEY_WIDTH-1:0] key;
  logic [KEY_WIDTH-1:0] best_key;
  logic                 take;
  logic                 gclk;

  // Locate the candidate of this cycle
  assign start_column = START_POSITIONS[index_late*9 +: 5];
  assign start_row = START_POSITIONS[index_late*9 + 5 +: 4];
  assign column_sum = {1'b0, start_column} + {2'b00, cycle_late};
  assign column_wrapped = column_sum - 6'd22;
  assign wrap = column_sum >= 6'd22;
  assign column = wrap ? column_wrapped[4:0] : column_sum[4:0];
  assign row = wrap ? start_row + 4'd1 : start_row;

  // Double the vector and clamp it to the LV2 centre range
  always_comb begin
    if (column == 5'd0)
      next_x = -6'sd17;
    else if (column >= 5'd18)
      next_x = 6'sd17;
    else
      next_x = $signed({column, 1'b0}) - 6'sd18;

    if (row == 4'd0)
      next_y = -5'sd10;
    else if (row >= 4'd11)
      next_y = 5'sd10;
    else
      next_y = 5'($signed({1'b0, row, 1'b0}) - 6'sd12);
  end

  // Order by cost, then by column, then by cycle. The cycle only grows
  // during a search, so a later candidate never wins a tie and the cycle
  // is left out of the key.
  assign key = {~valid_late, cost_late, index_late};
  assign take = update_late & (first_late | (key < best_key));

  me_clock_gate u_gate (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  always_ff @(posedge gclk) begin
    best_key <= key;
    centre_x <= next_x;
    centre_y <= next_y;
  end

endmodule
