// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  barite_me dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .pix_valid      (1'b0),
    .pix_ready      (pix_ready),
    .pix_data       (128'd0),
    .pix_last       (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_in_node   (3'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the shift rate, 100 MHz
  always #5.0 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic pattern [CHAINS][HISTORY];
  logic [31:0] state [CHAINS];
  int extra = 256;
  int total;
  int value;
  string output_kind;
  string verdict;
  string first;
  bit failed;

  // Step a xorshift generator, one stream per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    // Read the chains that the script traced
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift_tb: no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) value = 0;
      invert[chain] = value;
      if (length[chain] > total) total = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    void'($value$plusargs("extra=%d", extra));
    total = total + extra;
    if (total > HISTORY) begin
      $display("scan_shift_tb: %0d shift cycles exceed the history of %0d", total, HISTORY);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan_shift_tb: shifting %0d cycles at 10 ns, test_mode 1, scan_en 1", total);

    // Shift, checking each output once its chain is full
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][7];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 499) $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, total);
    end

    // Report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < extra) failed = 1'b1;
      output_kind = invert[chain] ? "inverted" : "direct";
      verdict = (mismatches[chain] != 0 || checked[chain] < extra) ? "FAIL" : "PASS";
      first = mismatches[chain] != 0 ? $sformatf(" (first at cycle %0d)", first_mismatch[chain]) : "";
      $display("scan chain %0d: %0d flops, %s output, %0d bits checked, %0d mismatches%s, %s",
               chain, length[chain], output_kind, checked[chain], mismatches[chain], first, verdict);
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
