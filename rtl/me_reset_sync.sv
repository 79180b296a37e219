// Reset synchronizer
module me_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage;

  // These two are the only flops of the design with an asynchronous clear,
  // because no ASAP7 scan flop has one. Keep them off the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

endmodule
