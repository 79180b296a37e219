// Reset synchronizer
module me_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n,
  output logic port_rst_n,
  output logic sync_rst_n
);

  logic stage;
  logic sample;

  // These are the only flops of the design with an asynchronous clear,
  // because no ASAP7 scan flop has one. Keep them off the scan chains.
  // The port copy gates the stream handshakes, so that the reset tree stays
  // off the port paths. It follows rst_n by one edge, which no port sees,
  // because every handshake register leaves reset one edge after rst_n, and
  // it must not sit beside rst_n, or synthesis merges the two equal flops.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
      port_rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
      port_rst_n <= rst_n;
    end
  end

  // Assert a copy at a clock edge for the register crossing
  // Two plain flops sample the reset input as data, so the copy falls only at
  // the second clock edge after the input falls and rises with rst_n. The
  // first stage of the chain above must feed nothing but rst_n.
  always_ff @(posedge clk) begin
    sample <= arst_n;
    sync_rst_n <= sample;
  end

endmodule
