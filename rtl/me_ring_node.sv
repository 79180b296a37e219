// Register ring node
module me_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        out_rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic [2:0]  ring_in_node,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // crossing
  output logic        take,
  output logic        take_write,
  output logic [7:0]  take_address,
  output logic [31:0] take_data,
  input  logic        response,
  input  logic        response_write,
  input  logic [7:0]  response_address,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data
);

  logic        for_this_node;
  logic        forward;
  logic        send_response;
  logic        response_pending;
  logic        load;
  logic        out_valid;
  logic        out_clk;
  logic [47:0] response_message;

  // Check that the reset of take falls only at a rising ring_clk edge
  always @(negedge ring_rst_n) take_reset_at_edge: assert (ring_clk);

  // Split the incoming message
  assign for_this_node = ring_in_valid & ~ring_in_data[47] & (ring_in_data[45:43] == ring_in_node);
  assign forward = ring_in_valid & ~for_this_node;
  assign take = for_this_node & ring_rst_n;
  assign take_write = ring_in_data[46];
  assign take_address = ring_in_data[39:32];
  assign take_data = ring_in_data[31:0];

  // Build the response
  assign response_message = {1'b1, response_write, ring_in_node, response_status, response_address, response_data};

  // Send passing messages first. A response that meets one waits a cycle.
  assign send_response = response | response_pending;

  // Load the output only out of reset
  // ring_out_data has no reset and must hold from the moment ring_rst_n
  // falls, so the load and the valid take the asynchronously asserted copy.
  assign load = (forward | send_response) & out_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      out_valid <= load;
      response_pending <= send_response & forward;
    end
  end

  me_clock_gate u_out_gate (
    .clk       (ring_clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (forward)
      ring_out_data <= ring_in_data;
    else
      ring_out_data <= response_message;
  end

  // Drop the valid as soon as the ring reset is asserted
  assign ring_out_valid = out_valid & port_rst_n;

endmodule
