// Ring to clk crossing
module me_ring_cdc (
  input  logic        test_mode,

  // ring_clk side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        take,
  input  logic        take_write,
  input  logic [7:0]  take_address,
  input  logic [31:0] take_data,
  output logic        response,
  output logic        response_write,
  output logic [7:0]  response_address,
  output logic [2:0]  response_status,
  output logic [31:0] response_data,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [2:0] STATUS_NOT_READY = 3'd1;

  logic        waiting;
  logic        busy;
  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        hold_request;
  logic        held_clk;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        capture;
  logic        reply_clk;
  logic [2:0]  reply_status;
  logic [31:0] reply_data;

  // Check that both resets fall only at a rising edge of their clocks
  // A reset that falls between edges can reach the request flop and the
  // held-bus gate, or the bits of the reply, on different sides of an edge.
  always @(negedge ring_rst_n) ring_reset_at_edge: assert (ring_clk);
  always @(negedge rst_n) main_reset_at_edge: assert (clk);

  // Raise the request level
  assign hold_request = take & ~busy;
  assign busy = waiting | request;
  assign response = request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (hold_request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (hold_request) begin
      waiting <= 1'b1;
    end else if (waiting && !acknowledge_sync) begin
      waiting <= 1'b0;
      request <= 1'b1;
    end else if (response) begin
      request <= 1'b0;
    end
  end

  // Hold the request bus
  // The enable is not forced on in reset, because the clk side may still
  // sample this bus for a few clk cycles after a ring reset drops the request.
  me_clock_gate u_held_gate (
    .clk       (ring_clk),
    .enable    (hold_request),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= take_write;
    held_address <= take_address;
    held_data <= take_data;
  end

  assign access_write = held_write;
  assign access_address = held_address;
  assign access_data = held_data;

  // Synchronize both levels
  me_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  me_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Follow the request in clk
  // It follows the synchronized request in and out of reset, so a rising
  // request is served exactly once, and with status 1 while rst_n is low.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge;
  assign access = capture & rst_n;

  // Hold the reply
  // Loaded only on a rising request, so it stays stable while the
  // acknowledge is high, in reset too.
  me_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      reply_status <= STATUS_NOT_READY;
      reply_data <= 32'd0;
    end else begin
      reply_status <= access_status;
      reply_data <= access_read_data;
    end
  end

  assign response_write = held_write;
  assign response_address = held_address;
  assign response_status = reply_status;
  assign response_data = reply_data;

endmodule
