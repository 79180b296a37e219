// Two-flop synchronizer
module me_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
