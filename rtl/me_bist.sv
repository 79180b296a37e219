// March C- memory BIST
module me_bist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // control
  input  logic                 request,
  input  logic                 idle,
  output logic                 pending,
  output logic                 done,
  output logic [10:0]          fail,

  // wrapper BIST ports, macro order of BIST_FAIL
  output logic                 mem_en,
  output logic [10:0]          mem_ce,
  output logic                 mem_we,
  output logic [7:0]           mem_addr,
  output logic                 mem_wd,
  input  logic [5:0][63:0]     pixel_rd,
  input  logic [1:0][63:0]     lv3_rd,
  input  logic [1:0][45:0]     lv2_rd,
  input  logic [63:0]          current_rd
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic             requested;
  logic             running;
  logic             issuing;
  logic [1:0]       idle_count;
  logic             start;
  logic [2:0]       element;
  logic             second;
  logic [7:0]       address;
  logic [1:0]       drain;
  logic             element_up;
  logic             element_pair;
  logic             op_read;
  logic             op_value;
  logic             last_address;
  logic [10:0]      in_range;
  logic             port_clk;
  logic [10:0]      check_issue;
  logic             issue_value;
  logic [10:0]      check;
  logic             check_value;
  logic [10:0]      check_late;
  logic             mismatch_clk;
  logic [5:0][7:0]  pixel_compare;
  logic [1:0][7:0]  lv3_compare;
  logic [1:0][5:0]  lv2_compare;
  logic [7:0]       current_compare;
  logic [5:0][7:0]  pixel_mismatch;
  logic [1:0][7:0]  lv3_mismatch;
  logic [1:0][5:0]  lv2_mismatch;
  logic [7:0]       current_mismatch;
  logic [10:0]      macro_mismatch;

  // Hold the request until the engine has drained
  // Start only after idle has been seen for four cycles with the request
  // pending, so that a header taken as the request arrived is seen first.
  always_ff @(posedge clk) begin
    if (!rst_n || !requested || running || !idle)
      idle_count <= 2'd0;
    else if (idle_count != 2'd3)
      idle_count <= idle_count + 2'd1;
  end

  assign start = requested & ~running & idle & (idle_count == 2'd3);
  assign pending = requested | running;

  always_ff @(posedge clk) begin
    if (!rst_n)
      requested <= 1'b0;
    else if (start)
      requested <= 1'b0;
    else if (request && !running)
      requested <= 1'b1;
  end

  // Decode the march element
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0.
  assign element_up = (element != 3'd3) & (element != 3'd4);
  assign element_pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign op_read = (element_pair & ~second) | (element == LAST_ELEMENT);
  assign op_value = op_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign last_address = element_up ? (address == 8'hFF) : (address == 8'h00);

  // Step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      drain <= 2'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        issuing <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
        drain <= 2'd0;
      end else if (issuing) begin
        if (element_pair && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            address <= element_up ? address + 8'd1 : address - 8'd1;
          end else if (element == LAST_ELEMENT) begin
            issuing <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
          end
        end
      end else if (running) begin
        // Wait for the last read to reach the fail map
        drain <= drain + 2'd1;
        if (drain == 2'd3) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Release the wrappers a cycle before done, because their own port
  // registers hold the enable one cycle longer.
  assign mem_en = running & (drain != 2'd3);

  // Enable only the macros deep enough for the address
  assign in_range[5:0] = {6{1'b1}};
  assign in_range[7:6] = {2{~address[7]}};
  assign in_range[9:8] = {2{address[7:5] == 3'd0}};
  assign in_range[10] = address[7:6] == 2'd0;

  // Register the wrapper ports
  me_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (running | ~rst_n),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  // Keep one enable flop per macro, so that each wrapper gets its own net
  (* keep *)
  always_ff @(posedge port_clk) begin
    if (!rst_n)
      mem_ce <= 11'd0;
    else
      mem_ce <= {11{issuing}} & in_range;
  end

  always_ff @(posedge port_clk) begin
    mem_we <= ~op_read;
    mem_addr <= address;
    mem_wd <= op_value;
  end

  // Follow each read to its data
  // A read reaches the macro one cycle after the port registers, through
  // the wrapper's own register, and its data comes one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issue <= 11'd0;
      check <= 11'd0;
      check_late <= 11'd0;
    end else begin
      check_issue <= mem_ce & {11{mem_en & ~mem_we}};
      check <= check_issue;
      check_late <= check;
    end
  end

  always_ff @(posedge clk) begin
    issue_value <= mem_wd;
    check_value <= issue_value;
  end

  // Compare read data byte by byte
  // The macro outputs are far apart, so only the byte compares are
  // registered here and the last reduction is taken in the next cycle.
  for (genvar m = 0; m < 6; m++) begin : g_pixel_compare
    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign pixel_compare[m][k] = |(pixel_rd[m][8*k +: 8] ^ {8{check_value}});
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_bit_compare
    for (genvar k = 0; k < 8; k++) begin : g_lv3_byte
      assign lv3_compare[r][k] = |(lv3_rd[r][8*k +: 8] ^ {8{check_value}});
    end
    for (genvar k = 0; k < 5; k++) begin : g_lv2_byte
      assign lv2_compare[r][k] = |(lv2_rd[r][8*k +: 8] ^ {8{check_value}});
    end
    assign lv2_compare[r][5] = |(lv2_rd[r][45:40] ^ {6{check_value}});
  end

  for (genvar k = 0; k < 8; k++) begin : g_current_compare
    assign current_compare[k] = |(current_rd[8*k +: 8] ^ {8{check_value}});
  end

  me_clock_gate u_mismatch_gate (
    .clk       (clk),
    .enable    (running | ~rst_n),
    .test_mode (test_mode),
    .gclk      (mismatch_clk)
  );

  always_ff @(posedge mismatch_clk) begin
    pixel_mismatch <= pixel_compare;
    lv3_mismatch <= lv3_compare;
    lv2_mismatch <= lv2_compare;
    current_mismatch <= current_compare;
  end

  // Reduce to one bit per macro
  for (genvar m = 0; m < 6; m++) begin : g_pixel_reduce
    assign macro_mismatch[m] = |pixel_mismatch[m];
  end

  assign macro_mismatch[6] = |lv3_mismatch[0];
  assign macro_mismatch[7] = |lv3_mismatch[1];
  assign macro_mismatch[8] = |lv2_mismatch[0];
  assign macro_mismatch[9] = |lv2_mismatch[1];
  assign macro_mismatch[10] = |current_mismatch;

  // Accumulate the fail map
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      fail <= 11'd0;
    else
      fail <= fail | (check_late & macro_mismatch);
  end

endmodule
