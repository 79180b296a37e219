// Memory BIST testbench
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam logic [2:0] NODE = 3'd5;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4D45_0101;
  localparam int RING_TIMEOUT = 16;
  localparam int POLL_LIMIT = 400;
  localparam int MACROS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire pix_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_node   (NODE),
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

  bit failed = 1'b0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("bist_netlist_tb: %0.1f ns: %s", $realtime, message);
    failed = 1'b1;
  endtask

  // Inject a stuck read data bit
  // The fault sits on the output of the macro model, so every read of the macro sees it and its contents
  // stay as written.
  int fault = -1;
  int fault_value = 0;
  logic stuck;

  // Name the macro instances of the RTL with +define+BIST_RTL, else those of the flat netlist
  task automatic inject(input int macro);
    stuck = fault_value[0];
    case (macro)
`ifdef BIST_RTL
      0: force dut.u_pixel_0_0.u_macro.rd_out[63] = stuck;
      1: force dut.u_pixel_0_1.u_macro.rd_out[63] = stuck;
      2: force dut.u_pixel_0_2.u_macro.rd_out[63] = stuck;
      3: force dut.u_pixel_1_0.u_macro.rd_out[63] = stuck;
      4: force dut.u_pixel_1_1.u_macro.rd_out[63] = stuck;
      5: force dut.u_pixel_1_2.u_macro.rd_out[63] = stuck;
      6: force dut.u_lv3_0.u_macro.rd_out[63] = stuck;
      7: force dut.u_lv3_1.u_macro.rd_out[63] = stuck;
      8: force dut.u_lv2_0.u_macro.rd_out[45] = stuck;
      9: force dut.u_lv2_1.u_macro.rd_out[45] = stuck;
      10: force dut.u_current.u_macro.rdata_out[63] = stuck;
`else
      0: force dut.\u_pixel_0_0.u_macro .rd_out[63] = stuck;
      1: force dut.\u_pixel_0_1.u_macro .rd_out[63] = stuck;
      2: force dut.\u_pixel_0_2.u_macro .rd_out[63] = stuck;
      3: force dut.\u_pixel_1_0.u_macro .rd_out[63] = stuck;
      4: force dut.\u_pixel_1_1.u_macro .rd_out[63] = stuck;
      5: force dut.\u_pixel_1_2.u_macro .rd_out[63] = stuck;
      6: force dut.\u_lv3_0.u_macro .rd_out[63] = stuck;
      7: force dut.\u_lv3_1.u_macro .rd_out[63] = stuck;
      8: force dut.\u_lv2_0.u_macro .rd_out[45] = stuck;
      9: force dut.\u_lv2_1.u_macro .rd_out[45] = stuck;
      10: force dut.\u_current.u_macro .rdata_out[63] = stuck;
`endif
      default: fail($sformatf("no macro %0d", macro));
    endcase
  endtask

  // Watch the ring for this node's responses
  logic [47:0] response;
  bit response_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_data[47] && ring_out_data[45:43] == NODE) begin
      response <= ring_out_data;
      response_seen <= 1'b1;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, NODE, 3'b000, address, data};
    response_seen = 1'b0;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!response_seen) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no ring response within %0d ring cycles (address 0x%02h)", RING_TIMEOUT, address));
        read_data = 'x;
        return;
      end
    end
    if (response[42:40] != 3'd0)
      fail($sformatf("access of 0x%02h completed with status %0d", address, response[42:40]));
    if (response[46] != write || response[39:32] != address)
      fail($sformatf("response %012h does not match its request", response));
    read_data = response[31:0];
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    int expected;
    int polls;
    int started;

    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("fault_value=%d", fault_value));
    expected = fault >= 0 ? (1 << fault) : 0;
    void'($value$plusargs("expect=%d", expected));
    if (fault >= MACROS) fail($sformatf("+fault=%0d is not a macro number", fault));
    if (fault >= 0) begin
      inject(fault);
      $display("bist_netlist_tb: macro %0d has its top read data bit stuck at %0d", fault, fault_value);
    end else begin
      $display("bist_netlist_tb: no fault injected");
    end

    // Reset both domains
    #20.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    $display("bist_netlist_tb: %0.1f ns: resets released", $realtime);

    // Check that the ring reaches the registers
    ring_access(1'b0, REG_ID, '0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    ring_access(1'b0, REG_STATUS, '0, status);
    $display("bist_netlist_tb: %0.1f ns: ID %08h, STATUS %08h", $realtime, data, status);
    if (status !== 32'h0000_0002) fail($sformatf("STATUS %08h before BIST, expected idle only", status));

    // Start BIST and poll until it is done
    ring_access(1'b1, REG_CONTROL, 32'h0000_0001, data);
    started = cycle;
    $display("bist_netlist_tb: %0.1f ns: BIST requested", $realtime);
    polls = 0;
    status = '0;
    while (status[3] !== 1'b1 && !failed) begin
      ring_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if (polls % 10 == 0)
        $display("bist_netlist_tb: %0.1f ns: %0d polls, STATUS %08h", $realtime, polls, status);
      if (polls > POLL_LIMIT) fail("BIST did not finish");
    end
    $display("bist_netlist_tb: %0.1f ns: BIST done within %0d clk cycles, %0d polls, STATUS %08h",
             $realtime, cycle - started, polls, status);

    // Check the outcome
    ring_access(1'b0, REG_BIST_FAIL, '0, data);
    $display("bist_netlist_tb: BIST_FAIL %08h, expected %08h", data, expected);
    for (int macro = 0; macro < MACROS; macro++)
      $display("bist_netlist_tb: macro %2d %s", macro, data[macro] === 1'b0 ? "passed" : (data[macro] === 1'b1 ? "failed" : "unknown"));
    if (data !== 32'(expected)) fail($sformatf("BIST_FAIL %08h, expected %08h", data, expected));
    if (status[4] !== (expected == 0)) fail($sformatf("STATUS passed bit %b, expected %b", status[4], expected == 0));
    if (status[2] !== 1'b0 || status[0] !== 1'b0) fail($sformatf("STATUS %08h after BIST, expected no run pending and no window", status));

    if (failed) $display("BIST NETLIST FAIL");
    else $display("BIST NETLIST PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    fail("watchdog: 200 us passed");
    $display("BIST NETLIST FAIL");
    $finish;
  end

endmodule
