// Row history of two references
module me_bin_history #(
  parameter int NEWER = 24,
  parameter int OLDER = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // row of the token in this cycle
  input  logic                  update,
  input  logic                  first,
  input  logic [NEWER-1:0][7:0] row,

  // reference of the token in the next cycle
  input  logic                  next_valid,
  input  logic                  next_ref,

  output logic [NEWER-1:0][7:0] newer,
  output logic [OLDER-1:0][7:0] older
);

  // Keep the history of the next token's reference in the active slot
  // Swapping on the write side keeps the reference multiplexer out of the
  // threshold and mean paths.
  logic                  active_ref;
  logic                  swap;
  logic [NEWER-1:0][7:0] updated_newer;
  logic [OLDER-1:0][7:0] updated_older;
  logic [NEWER-1:0][7:0] parked_newer;
  logic [OLDER-1:0][7:0] parked_older;

  assign swap = next_valid && (next_ref != active_ref);
  assign updated_newer = update ? row : newer;
  // The first row also stands in for the row above it
  assign updated_older = update ? (first ? row[NEWER-1 -: OLDER] : newer[NEWER-1 -: OLDER]) : older;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_ref <= 1'b0;
    else if (swap)
      active_ref <= !active_ref;
  end

  logic gclk_active;
  logic gclk_parked;

  me_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (update | swap | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_active)
  );

  me_clock_gate u_gate_parked (
    .clk       (clk),
    .enable    (swap | ~rst_n),
    .test_mode (test_mode),
    .gclk      (gclk_parked)
  );

  // The gate opens only for an update or a swap, so without a swap the
  // active slot takes the new row.
  always_ff @(posedge gclk_active) begin
    newer <= swap ? parked_newer : row;
    older <= swap ? parked_older : (first ? row[NEWER-1 -: OLDER] : newer[NEWER-1 -: OLDER]);
  end

  always_ff @(posedge gclk_parked) begin
    parked_newer <= updated_newer;
    parked_older <= updated_older;
  end

endmodule
