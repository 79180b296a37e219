// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

  // Hold every input idle
  barite_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (1'b0),
    .pix_ready      (pix_ready),
    .pix_data       (128'd0),
    .pix_last       (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_in_node   (3'd5),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Run clk at 1.125 GHz and ring_clk at 100 MHz, off the clk edges
  initial begin
    forever begin
      #0.445;
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  localparam int OUTPUTS = 4;

  string names [OUTPUTS] = '{"pix_ready", "res_valid", "res_last", "ring_out_valid"};
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int reset_high = 0;
  int samples [OUTPUTS];
  int window_ns = 2000;
  bit asserted = 1'b0;
  bit main_window = 1'b0;
  bit ring_window = 1'b0;
  bit failed = 1'b0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {ring_out_valid, res_last, res_valid, pix_ready};
  endfunction

  // Sample the control outputs in the middle of every clk cycle
  // The gated handshakes must be 0 while their domain is in reset, and no control output may be unknown once
  // its domain has left reset.
  always @(negedge clk) begin
    logic [OUTPUTS-1:0] value;
    value = controls();
    if (asserted && ((!rst_n && (value[0] !== 1'b0 || value[1] !== 1'b0)) || (!ring_rst_n && value[3] !== 1'b0))) begin
      if (reset_high == 0)
        $display("reset_x_tb: %0.3f ns: in reset, pix_ready %b, res_valid %b, ring_out_valid %b, expected 0",
                 $realtime, value[0], value[1], value[3]);
      reset_high++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == 3 ? ring_window : main_window) begin
        samples[index]++;
        if ($isunknown(value[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("reset_x_tb: %0.3f ns: %s is %b", $realtime, names[index], value[index]);
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("window_ns=%d", window_ns));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end

    // Assert both resets off any clock edge, with the clocks running
    #20.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = 1'b1;
    #0.1;
    if (pix_ready !== 1'b0 || res_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
      $display("reset_x_tb: handshake outputs %b %b %b just after the resets fell, expected 0", pix_ready, res_valid, ring_out_valid);
      reset_high++;
    end
    $display("reset_x_tb: %0.3f ns: rst_n and ring_rst_n asserted", $realtime);
    repeat (4) @(posedge ring_clk);

    // Release rst_n, then ring_rst_n
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    main_window = 1'b1;
    $display("reset_x_tb: %0.3f ns: rst_n released", $realtime);
    repeat (7) @(negedge clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_window = 1'b1;
    $display("reset_x_tb: %0.3f ns: ring_rst_n released", $realtime);

    // Watch the window with the inputs idle
    for (int step = 0; step < window_ns / 100; step++) begin
      #100.0;
      if (step % 5 == 4)
        $display("reset_x_tb: %0.3f ns: %0d clk cycles checked, controls %b (ring_out_valid res_last res_valid pix_ready)",
                 $realtime, samples[0], controls());
    end
    main_window = 1'b0;
    ring_window = 1'b0;

    // Report
    if (reset_high != 0) begin
      $display("reset_x_tb: a gated handshake output was not 0 in %0d cycles during reset", reset_high);
      failed = 1'b1;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_x_tb: %-15s %-7s in %0d of %0d clk cycles after its reset%s", names[index],
               unknown[index] ? "unknown" : "known", unknown[index] ? unknown[index] : samples[index], samples[index],
               unknown[index] ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      if (unknown[index] != 0 || samples[index] == 0) failed = 1'b1;
    end
    if (failed) $display("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end

endmodule
