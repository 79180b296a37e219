// Register file
module me_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // access from the ring crossing
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [2:0]  access_status,
  output logic [31:0] access_read_data,

  // engine status
  input  logic        window_valid,
  input  logic        idle,
  input  logic        sent,
  input  logic        sent_error,

  // BIST
  output logic        bist_request,
  input  logic        bist_pending,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,

  output logic [15:0] bias,
  output logic [15:0] backward_bias
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h03;
  localparam logic [7:0] ADDRESS_INTRA_BIAS = 8'h04;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h05;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_BACKWARD_BIAS = 8'h07;

  localparam logic [31:0] IDENTIFIER = 32'h4D450101;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;

  logic        known;
  logic [31:0] value;
  logic        write_bias;
  logic        bias_clk;
  logic        write_backward_bias;
  logic        backward_bias_clk;
  logic [31:0] results;
  logic        results_clk;
  logic [31:0] errors;
  logic        errors_clk;
  logic        bist_complete;
  logic        bist_passed;
  logic [10:0] fail_map;
  logic        status_pending;

  // Show a run as pending until its result is recorded
  assign status_pending = bist_pending | bist_done;

  // Decode the read
  always_comb begin
    known = 1'b1;
    value = 32'd0;
    case (access_address)
      ADDRESS_ID:         value = IDENTIFIER;
      ADDRESS_CONTROL:    value = 32'd0;
      ADDRESS_STATUS:     value = {27'd0, bist_passed, bist_complete, status_pending, idle, window_valid};
      ADDRESS_BIST_FAIL:  value = {21'd0, fail_map};
      ADDRESS_INTRA_BIAS: value = {16'd0, bias};
      ADDRESS_RESULTS:    value = results;
      ADDRESS_ERRORS:     value = errors;
      ADDRESS_BACKWARD_BIAS: value = {16'd0, backward_bias};
      default:            known = 1'b0;
    endcase
  end

  // A write answers with the data written
  assign access_status = known ? STATUS_DONE : STATUS_NO_REGISTER;
  assign access_read_data = access_write ? access_data : value;

  // Write INTRA_BIAS
  assign write_bias = access & access_write & (access_address == ADDRESS_INTRA_BIAS);

  me_clock_gate u_bias_gate (
    .clk       (clk),
    .enable    (write_bias | ~rst_n),
    .test_mode (test_mode),
    .gclk      (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    if (!rst_n)
      bias <= 16'd0;
    else
      bias <= access_data[15:0];
  end

  // Write BACKWARD_BIAS
  assign write_backward_bias = access & access_write & (access_address == ADDRESS_BACKWARD_BIAS);

  me_clock_gate u_backward_bias_gate (
    .clk       (clk),
    .enable    (write_backward_bias | ~rst_n),
    .test_mode (test_mode),
    .gclk      (backward_bias_clk)
  );

  always_ff @(posedge backward_bias_clk) begin
    if (!rst_n)
      backward_bias <= 16'd0;
    else
      backward_bias <= access_data[15:0];
  end

  // Request a BIST run
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_request <= 1'b0;
    else
      bist_request <= access & access_write & (access_address == ADDRESS_CONTROL) & access_data[0];
  end

  // Count result packets
  me_clock_gate u_results_gate (
    .clk       (clk),
    .enable    (sent | ~rst_n),
    .test_mode (test_mode),
    .gclk      (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (!rst_n)
      results <= 32'd0;
    else
      results <= results + 32'd1;
  end

  me_clock_gate u_errors_gate (
    .clk       (clk),
    .enable    ((sent & sent_error) | ~rst_n),
    .test_mode (test_mode),
    .gclk      (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    if (!rst_n)
      errors <= 32'd0;
    else
      errors <= errors + 32'd1;
  end

  // Record the last BIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_complete <= 1'b0;
      bist_passed <= 1'b0;
      fail_map <= 11'd0;
    end else if (bist_done) begin
      bist_complete <= 1'b1;
      bist_passed <= ~|bist_fail;
      fail_map <= bist_fail;
    end
  end

endmodule
