// Barite-ME top-level testbench
`timescale 1ns/1ps

// Macro access counts and fault injection
// The macro models add every access to these counts and read the fault from
// here, so the testbench sees the macro ports without naming the design's
// hierarchy.
package barite_me_memories;

  localparam int PIXEL = 0;
  localparam int LEVEL3 = 1;
  localparam int LEVEL2 = 2;
  localparam int CURRENT = 3;
  localparam int KINDS = 4;
  localparam int NONE = -1;

  longint reads [KINDS];
  longint writes [KINDS];

  int fault_kind = NONE;
  int fault_address = 0;
  int fault_bit = 0;

  function automatic void count(input int kind, input logic write);
    if (write)
      writes[kind]++;
    else
      reads[kind]++;
  endfunction

  function automatic logic [63:0] fault(input int kind, input int address);
    if (kind == fault_kind && address == fault_address)
      return 64'd1 << fault_bit;
    return 64'd0;
  endfunction

endpackage

module barite_me_tb;

  localparam int PACKET_DEPTH = 1 << 16;
  localparam int PACKET_LIMIT = 4096;
  localparam int RESULT_WORDS = 12;
  localparam int RESULT_DEPTH = PACKET_LIMIT * RESULT_WORDS;
  localparam int RING_TIMEOUT = 16;
  localparam int STALL_LIMIT = 30000;
  localparam int POLL_LIMIT = 4000;
  localparam int BLOCK_PERIOD_LIMIT = 256;
  localparam int LATENCY_LIMIT = 780;

  // Recorded performance of the present RTL
  // A slower schedule is a regression even inside the limits above, so workload
  // fails on a period or latency over its figures, edges on a period over its
  // own, and boundaries on header waits over its own.
  localparam int WORKLOAD_PERIOD_RECORD = 247;
  localparam int WORKLOAD_LATENCY_RECORD = 189;
  localparam int EDGES_PERIOD_RECORD = 249;

  // Cycles from each pix_last word of boundaries to the next header, summed over the case
  localparam int BOUNDARIES_WAIT_RECORD = 15;

  localparam int RING_RESET_PACKETS = 16;
  localparam logic [2:0] NODE = 3'd5;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_INTRA_BIAS = 8'h04;
  localparam logic [7:0] REG_RESULTS = 8'h05;
  localparam logic [7:0] REG_ERRORS = 8'h06;
  localparam logic [7:0] REG_BACKWARD_BIAS = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h4D45_0101;

  // Macros of each kind and their words, for the March C- access counts
  localparam int PIXEL_MACROS = 6;
  localparam int LEVEL3_MACROS = 2;
  localparam int LEVEL2_MACROS = 2;
  localparam int CURRENT_MACROS = 1;
  localparam int BIST_ACCESSES_PER_WORD = 5;

  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] NOT_READY = 3'd1;
  localparam logic [2:0] NO_REGISTER = 3'd2;

  // Connect the design
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic pix_last = 1'b0;
  logic res_ready = 1'b0;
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
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_node   (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Generate clk from +period_ns
  real period_ns = 0.8889;
  real high_ns = 0.444;
  real low_ns = 0.445;

  function automatic void read_period();
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
  endfunction

  initial begin
    read_period();
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Start ring_clk off any clk edge, because the two clocks are unrelated.
  // A test may hold a rising edge until 0.3 ns after clk edge ring_edge_cycle,
  // so that a ring access meets the clk side at a chosen cycle.
  int cycle = 0;
  int ring_edge_cycle = 0;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
      if (ring_edge_cycle > cycle) begin
        wait (cycle >= ring_edge_cycle);
        #0.3;
      end
      ring_edge_cycle = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Report failures and progress
  bit failed = 1'b0;
  string test_name = "";
  int mismatches = 0;
  int results_checked = 0;
  int words_checked = 0;
  int hold_checks = 0;
  int ring_accesses = 0;
  int ring_wait_max = 0;
  int passes_checked = 0;
  int access_checks = 0;

  task automatic summary();
    $display("summary: test %s, %0d results and %0d words checked, %0d mismatches, %0d hold checks, %0d ring accesses (longest %0d ring cycles), %0d passing messages, %0d macro access checks, %0d clk cycles, %0.1f ns",
             test_name, results_checked, words_checked, mismatches, hold_checks, ring_accesses, ring_wait_max, passes_checked, access_checks, cycle, $realtime);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, %0.1f ns, cycle %0d)", message, test_name, $realtime, cycle);
      summary();
    end
    failed = 1'b1;
    $finish;

    // Hold the caller, because Verilator completes the time step after $finish
    forever @(posedge clk);
  endtask

  task automatic note(input string message);
    $display("[%10.1f ns] %s", $realtime, message);
  endtask

  // Hold the test cases
  string case_dir = "tests/cases";
  int case_count = 0;
  string case_name [7];
  int case_first [7];
  int case_packets [7];
  int case_bias [7];

  logic [128:0] packet_mem [PACKET_DEPTH];
  logic [64:0] result_mem [RESULT_DEPTH];
  logic [31:0] meta_mem [4];
  logic [127:0] access_mem [PACKET_LIMIT + 1];
  int packet_start [PACKET_LIMIT + 1];
  int packet_total = 0;
  int word_total = 0;

  int header_cycle [PACKET_LIMIT];
  real header_time [PACKET_LIMIT];
  int last_cycle [PACKET_LIMIT];
  logic [9:0] hints_taken [PACKET_LIMIT];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [127:0] header_of(input int packet);
    return packet_mem[packet_start[packet]][127:0];
  endfunction

  function automatic int case_of(input int packet);
    for (int i = 0; i < case_count; i++) begin
      if (packet >= case_first[i] && packet < case_first[i] + case_packets[i]) return i;
    end
    return 0;
  endfunction

  function automatic logic [63:0] result_word(input int result, input int word);
    return result_mem[result * RESULT_WORDS + word][63:0];
  endfunction

  function automatic bit result_has_error(input int result);
    return result_word(result, 0)[21:19] != 3'b000;
  endfunction

  // Read the costs of one part of a result: the block, then quadrants 0 to 3
  function automatic void part_costs(input int result, input int part, output int intra, output int sad_forward, output int sad_backward);
    if (part == 0) begin
      intra = int'(result_word(result, 0)[63:48]);
      sad_forward = int'(result_word(result, 2)[31:16]);
      sad_backward = int'(result_word(result, 7)[31:16]);
    end else begin
      intra = int'(result_word(result, 1)[16 * (part - 1) +: 16]);
      sad_forward = int'(result_word(result, 3 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
      sad_backward = int'(result_word(result, 8 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
    end
  endfunction

  // Recompute the five hints from a result's own costs
  function automatic logic [9:0] compute_hints(input int result, input logic [15:0] bias, input logic [15:0] backward_bias);
    logic [63:0] header;
    logic [9:0] hints;
    int intra;
    int sad_forward;
    int sad_backward;
    int best;
    int value;
    header = result_word(result, 0);
    hints = '0;
    if (header[21:19] != 3'b000) return '0;
    for (int part = 0; part < 5; part++) begin
      part_costs(result, part, intra, sad_forward, sad_backward);
      best = -1;
      value = 0;
      if (header[16]) begin
        best = 0;
        value = sad_forward;
      end
      if (header[17] && (best < 0 || sad_backward + int'(backward_bias) < value)) begin
        best = 1;
        value = sad_backward + int'(backward_bias);
      end
      if (best < 0 || intra + int'(bias) < value) best = 2;
      hints[2 * part +: 2] = 2'(best);
    end
    return hints;
  endfunction

  // Count the ties that decide hints at a non-zero BACKWARD_BIAS
  // F is the forward SAD, B the backward SAD plus BACKWARD_BIAS and I the
  // intra cost plus INTRA_BIAS, all at 17 bits. Each kind names the values
  // that meet and the packet's directions, and the third value lies clear of
  // them, so the tie alone decides the hint.
  localparam int TIE_FB_EQUAL = 0;
  localparam int TIE_FB_BELOW = 1;
  localparam int TIE_FB_ABOVE = 2;
  localparam int TIE_BI_EQUAL = 3;
  localparam int TIE_BI_BELOW = 4;
  localparam int TIE_BI_ABOVE = 5;
  localparam int TIE_FI_EQUAL = 6;
  localparam int TIE_FI_BELOW = 7;
  localparam int TIE_FI_ABOVE = 8;
  localparam int TIE_ALL_EQUAL = 9;
  localparam int TIE_CARRY_FORWARD = 10;
  localparam int TIE_BACKWARD_EQUAL = 11;
  localparam int TIE_BACKWARD_BELOW = 12;
  localparam int TIE_BACKWARD_ABOVE = 13;
  localparam int TIE_CARRY_EQUAL = 14;
  localparam int TIE_CARRY_BELOW = 15;
  localparam int TIE_CARRY_ABOVE = 16;
  localparam int TIE_CARRY_INTRA = 17;
  localparam int TIE_FORWARD_ONLY = 18;
  localparam int TIE_KINDS = 19;
  localparam int SUM_CARRY = 1 << 16;

  // Counts are kept apart for the block (scope 0) and the quadrants (scope 1)
  int tie_count [TIE_KINDS][2];
  int tie_planned [TIE_KINDS][2];

  function automatic string tie_name(input int kind);
    case (kind)
      TIE_FB_EQUAL: return "both, B = F";
      TIE_FB_BELOW: return "both, B = F - 1";
      TIE_FB_ABOVE: return "both, B = F + 1";
      TIE_BI_EQUAL: return "both, B = I below F";
      TIE_BI_BELOW: return "both, I = B - 1 below F";
      TIE_BI_ABOVE: return "both, I = B + 1, B below F";
      TIE_FI_EQUAL: return "both, I = F below B";
      TIE_FI_BELOW: return "both, I = F - 1 below B";
      TIE_FI_ABOVE: return "both, I = F + 1 below B";
      TIE_ALL_EQUAL: return "both, F = B = I";
      TIE_CARRY_FORWARD: return "both, B carries, its low 16 bits below F and I";
      TIE_BACKWARD_EQUAL: return "backward only, B = I";
      TIE_BACKWARD_BELOW: return "backward only, I = B - 1";
      TIE_BACKWARD_ABOVE: return "backward only, I = B + 1";
      TIE_CARRY_EQUAL: return "backward only, B = I, both carry";
      TIE_CARRY_BELOW: return "backward only, I = B - 1, both carry";
      TIE_CARRY_ABOVE: return "backward only, I = B + 1, both carry";
      TIE_CARRY_INTRA: return "backward only, B carries, its low 16 bits below I";
      default: return "forward only, BACKWARD_BIAS below F and I";
    endcase
  endfunction

  // Return the tie kinds of one part as a bit mask
  function automatic int unsigned part_ties(input bit forward, input bit backward, input int sad_forward, input int sad_backward,
                                            input int intra, input logic [15:0] bias, input logic [15:0] backward_bias);
    int unsigned kinds;
    int f;
    int b;
    int i;
    kinds = 0;
    f = sad_forward;
    b = sad_backward + int'(backward_bias);
    i = intra + int'(bias);
    if (backward_bias == 0) return 0;
    if (forward && backward) begin
      if (b == f && i > f) kinds |= 1 << TIE_FB_EQUAL;
      if (b == f - 1 && i > b) kinds |= 1 << TIE_FB_BELOW;
      if (b == f + 1 && i > f) kinds |= 1 << TIE_FB_ABOVE;
      if (bias != 0 && f > b && f > i) begin
        if (i == b) kinds |= 1 << TIE_BI_EQUAL;
        if (i == b - 1) kinds |= 1 << TIE_BI_BELOW;
        if (i == b + 1) kinds |= 1 << TIE_BI_ABOVE;
      end
      if (bias != 0 && b > f && b > i) begin
        if (i == f) kinds |= 1 << TIE_FI_EQUAL;
        if (i == f - 1) kinds |= 1 << TIE_FI_BELOW;
        if (i == f + 1) kinds |= 1 << TIE_FI_ABOVE;
      end
      if (bias != 0 && f == b && b == i) kinds |= 1 << TIE_ALL_EQUAL;
      if (b >= SUM_CARRY && b - SUM_CARRY < f && b - SUM_CARRY < i) kinds |= 1 << TIE_CARRY_FORWARD;
    end else if (backward && bias != 0) begin
      if (i == b) kinds |= 1 << ((b >= SUM_CARRY) ? TIE_CARRY_EQUAL : TIE_BACKWARD_EQUAL);
      if (i == b - 1) kinds |= 1 << ((i >= SUM_CARRY) ? TIE_CARRY_BELOW : TIE_BACKWARD_BELOW);
      if (i == b + 1) kinds |= 1 << ((b >= SUM_CARRY) ? TIE_CARRY_ABOVE : TIE_BACKWARD_ABOVE);
      if (b >= SUM_CARRY && i < SUM_CARRY && b - SUM_CARRY < i) kinds |= 1 << TIE_CARRY_INTRA;
    end else if (forward) begin
      if (int'(backward_bias) < f && int'(backward_bias) < i) kinds |= 1 << TIE_FORWARD_ONLY;
    end
    return kinds;
  endfunction

  function automatic int unsigned result_ties(input int result, input int part, input logic [15:0] bias, input logic [15:0] backward_bias);
    logic [63:0] header;
    int intra;
    int sad_forward;
    int sad_backward;
    header = result_word(result, 0);
    if (header[21:19] != 3'b000) return 0;
    part_costs(result, part, intra, sad_forward, sad_backward);
    return part_ties(header[16], header[17], sad_forward, sad_backward, intra, bias, backward_bias);
  endfunction

  function automatic void count_ties(input int result, input logic [15:0] bias, input logic [15:0] backward_bias);
    int unsigned kinds;
    for (int part = 0; part < 5; part++) begin
      kinds = result_ties(result, part, bias, backward_bias);
      for (int kind = 0; kind < TIE_KINDS; kind++) begin
        if (kinds[kind]) tie_count[kind][(part == 0) ? 0 : 1]++;
      end
    end
  endfunction

  // Values of BACKWARD_BIAS that results may use
  // A write during traffic appends its value. A result may use any value from
  // the one the last result used to the newest, so values are taken in order.
  localparam int BACKWARD_HISTORY = 32;
  logic [15:0] backward_history [BACKWARD_HISTORY];
  int backward_latest = 0;
  int backward_floor = 0;
  int backward_offered = 0;
  int backward_ambiguous = 0;
  int backward_moved = 0;

  initial begin
    foreach (backward_history[j]) backward_history[j] = '0;
  end

  task automatic load_case(input string name);
    string directory;
    int index;
    int words;
    int result_words;
    int packets;
    int found;
    int first;
    logic [128:0] last_word;
    logic [128:0] next_word;
    directory = {case_dir, "/", name};
    index = case_count;
    foreach (meta_mem[i]) meta_mem[i] = '1;
    if (!file_exists({directory, "/meta.hex"})) fail({"missing ", directory, "/meta.hex"});
    if (!file_exists({directory, "/packets.hex"})) fail({"missing ", directory, "/packets.hex"});
    if (!file_exists({directory, "/results.hex"})) fail({"missing ", directory, "/results.hex"});
    if (!file_exists({directory, "/accesses.hex"})) fail({"missing ", directory, "/accesses.hex"});
    $readmemh({directory, "/meta.hex"}, meta_mem);
    words = int'(meta_mem[0]);
    result_words = int'(meta_mem[1]);
    packets = int'(meta_mem[3]);
    first = packet_total;

    // Check sizes against the bench arrays
    if (words <= 0 || word_total + words >= PACKET_DEPTH) fail($sformatf("case %s: %0d packet words do not fit", name, words));
    if (packets <= 0 || packet_total + packets > PACKET_LIMIT) fail($sformatf("case %s: %0d packets do not fit", name, packets));
    if (result_words != packets * RESULT_WORDS) fail($sformatf("case %s: %0d result words for %0d packets", name, result_words, packets));

    // Load packets behind a sentinel so that a short file is seen
    // A word of 255s with pix_last is all ones, so the file is read behind
    // zeros as well, and a word counts as read when either read changed it.
    for (int i = word_total; i <= word_total + words; i++) packet_mem[i] = '0;
    $readmemh({directory, "/packets.hex"}, packet_mem, word_total);
    last_word = packet_mem[word_total + words - 1];
    next_word = packet_mem[word_total + words];
    for (int i = word_total; i <= word_total + words; i++) packet_mem[i] = '1;
    $readmemh({directory, "/packets.hex"}, packet_mem, word_total);
    if ((packet_mem[word_total + words - 1] == '1 && last_word == '0) || packet_mem[word_total + words] != '1 || next_word != '0)
      fail($sformatf("case %s: packets.hex does not hold %0d words", name, words));
    found = 0;
    packet_start[packet_total] = word_total;
    for (int i = word_total; i < word_total + words; i++) begin
      if (packet_mem[i][128]) begin
        found++;
        packet_start[packet_total + found] = i + 1;
      end
    end
    if (found != packets || !packet_mem[word_total + words - 1][128])
      fail($sformatf("case %s: %0d packets ended by pix_last, meta gives %0d", name, found, packets));

    // Load the macro accesses of each packet behind a sentinel
    for (int p = first; p <= first + packets; p++) access_mem[p] = '1;
    $readmemh({directory, "/accesses.hex"}, access_mem, first);
    if (access_mem[first + packets - 1] == '1 || access_mem[first + packets] != '1)
      fail($sformatf("case %s: accesses.hex does not hold %0d packets", name, packets));

    // Load results and check res_last and the hint rule
    for (int i = first * RESULT_WORDS; i <= (first + packets) * RESULT_WORDS && i < RESULT_DEPTH; i++) result_mem[i] = '1;
    $readmemh({directory, "/results.hex"}, result_mem, first * RESULT_WORDS);
    for (int r = first; r < first + packets; r++) begin
      for (int w = 0; w < RESULT_WORDS; w++) begin
        if (result_mem[r * RESULT_WORDS + w][64] != (w == RESULT_WORDS - 1))
          fail($sformatf("case %s: results.hex result %0d word %0d has a wrong res_last", name, r - first, w));
      end
      if (compute_hints(r, 16'(meta_mem[2]), 16'h0000) != result_word(r, 0)[41:32])
        fail($sformatf("case %s: expected result %0d has hints that disagree with its own costs", name, r - first));
    end

    case_name[index] = name;
    case_first[index] = first;
    case_packets[index] = packets;
    case_bias[index] = int'(meta_mem[2]);
    case_count++;
    packet_total += packets;
    word_total += words;
    note($sformatf("loaded case %s: %0d packets, %0d words, INTRA_BIAS 0x%04h", name, packets, words, case_bias[index]));
  endtask

  // Append a copy of a normal packet that must be answered with a window error
  task automatic add_window_error_copy(input int source, input string name);
    int words;
    int index;
    logic [127:0] header;
    words = packet_start[source + 1] - packet_start[source];
    index = packet_total;
    header = header_of(source);
    if (header[16]) fail("window-error copy made from a row-start packet");
    for (int i = 0; i < words; i++) packet_mem[word_total + i] = packet_mem[packet_start[source] + i];
    packet_start[index] = word_total;
    packet_start[index + 1] = word_total + words;
    for (int w = 0; w < RESULT_WORDS; w++) result_mem[index * RESULT_WORDS + w] = {w == RESULT_WORDS - 1, 64'h0};
    result_mem[index * RESULT_WORDS][19:0] = {1'b1, header[16], header[18], header[17], header[15:0]};
    access_mem[index] = '0;

    case_name[case_count] = name;
    case_first[case_count] = index;
    case_packets[case_count] = 1;
    case_bias[case_count] = 0;
    case_count++;
    packet_total++;
    word_total += words;
    note($sformatf("added %s: packet %0d again, expecting a window error", name, source));
  endtask

  // Count macro accesses over a stream
  // The window opens when the stream's first header is taken, after the
  // level-2 reads that every reset forces, and closes once the last result
  // has left. It then holds exactly the model's accesses of its packets.
  bit count_armed = 1'b0;
  bit count_open = 1'b0;
  int count_first = 0;
  int count_last = 0;
  int count_bist_runs = 0;
  longint count_base_reads [barite_me_memories::KINDS];
  longint count_base_writes [barite_me_memories::KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      barite_me_memories::PIXEL: return "pixel";
      barite_me_memories::LEVEL3: return "level-3 bit";
      barite_me_memories::LEVEL2: return "level-2 bit";
      default: return "current-block";
    endcase
  endfunction

  // March C- reads and writes every word five times
  function automatic longint bist_accesses(input int kind);
    case (kind)
      barite_me_memories::PIXEL: return BIST_ACCESSES_PER_WORD * PIXEL_MACROS * 256;
      barite_me_memories::LEVEL3: return BIST_ACCESSES_PER_WORD * LEVEL3_MACROS * 128;
      barite_me_memories::LEVEL2: return BIST_ACCESSES_PER_WORD * LEVEL2_MACROS * 32;
      default: return BIST_ACCESSES_PER_WORD * CURRENT_MACROS * 64;
    endcase
  endfunction

  function automatic longint packet_accesses(input int first, input int last, input int kind, input bit write);
    longint total;
    total = 0;
    for (int p = first; p < last; p++) total += longint'(access_mem[p][32 * kind + 16 * write +: 16]);
    return total;
  endfunction

  task automatic snapshot_accesses();
    for (int kind = 0; kind < barite_me_memories::KINDS; kind++) begin
      count_base_reads[kind] = barite_me_memories::reads[kind];
      count_base_writes[kind] = barite_me_memories::writes[kind];
    end
  endtask

  task automatic open_accesses();
    snapshot_accesses();
    count_armed = 1'b0;
    count_open = 1'b1;
  endtask

  task automatic check_accesses(input string what, input int first, input int last, input int bist_runs);
    longint expected;
    longint got;
    string counts;
    counts = "";

    // Fail with the cause when the macro models in the build count nothing
    got = 0;
    for (int kind = 0; kind < barite_me_memories::KINDS; kind++) got += barite_me_memories::reads[kind] + barite_me_memories::writes[kind];
    if (got == 0) fail("no macro access was counted, so the build lacks the counting macro models of tb/models");

    for (int kind = 0; kind < barite_me_memories::KINDS; kind++) begin
      expected = packet_accesses(first, last, kind, 1'b0) + bist_runs * bist_accesses(kind);
      got = barite_me_memories::reads[kind] - count_base_reads[kind];
      if (got != expected) fail($sformatf("%s: %0d %s memory reads, the model expects %0d", what, got, kind_name(kind), expected));
      counts = {counts, $sformatf(" %0d", got)};
      expected = packet_accesses(first, last, kind, 1'b1) + bist_runs * bist_accesses(kind);
      got = barite_me_memories::writes[kind] - count_base_writes[kind];
      if (got != expected) fail($sformatf("%s: %0d %s memory writes, the model expects %0d", what, got, kind_name(kind), expected));
      counts = {counts, $sformatf("/%0d", got)};
    end
    access_checks++;
    note($sformatf("%s: macro reads/writes (pixel, level 3, level 2, current)%s as the model expects", what, counts));
  endtask

  // Drive the pixel stream
  int drive_word = 0;
  int drive_end = 0;
  int drive_packet = 0;
  bit drive_on = 1'b0;
  bit drive_abort = 1'b0;
  int gap_percent = 0;
  int words_accepted = 0;
  int pixel_waits = 0;
  int header_waits = 0;
  int current_waits = 0;
  int last_progress = 0;

  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      if (drive_word == packet_start[drive_packet]) begin
        header_cycle[drive_packet] = cycle;
        if (count_armed && drive_packet == count_first) open_accesses();
        header_time[drive_packet] = $realtime;
      end
      if (pix_last) begin
        last_cycle[drive_packet] = cycle;
        drive_packet++;
      end
      drive_word++;
      words_accepted++;
      last_progress = cycle;
    end else if (pix_valid && rst_n) begin
      pixel_waits++;
      if (drive_word == packet_start[drive_packet]) header_waits++;
      else if (drive_word - packet_start[drive_packet] <= 16) current_waits++;
    end

    if (drive_abort) begin
      drive_abort = 1'b0;
      pix_valid <= 1'b0;
    end else if (!pix_valid || pix_ready) begin
      if (drive_on && drive_word < drive_end && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        pix_valid <= 1'b1;
        pix_data <= packet_mem[drive_word][127:0];
        pix_last <= packet_mem[drive_word][128];
      end else begin
        pix_valid <= 1'b0;
        pix_data <= {$urandom, $urandom, $urandom, $urandom};
        pix_last <= 1'($urandom);
      end
    end
  end

  task automatic start_stream(input int first, input int last, input int gaps);
    for (int p = first; p < last; p++) begin
      header_cycle[p] = -1;
      last_cycle[p] = -1;
    end
    gap_percent = gaps;
    drive_packet = first;
    drive_word = packet_start[first];
    drive_end = packet_start[last];
    drive_on = 1'b1;
    count_armed = 1'b1;
    count_open = 1'b0;
    count_first = first;
    count_last = last;
    count_bist_runs = 0;
  endtask

  // Drive res_ready
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;

  always @(posedge clk) begin
    if (ready_hold_low) res_ready <= 1'b0;
    else res_ready <= ($urandom_range(99) < ready_percent);
  end

  // Check result words
  int expect_result = 0;
  int expect_end = 0;
  int expect_word = 0;
  logic [15:0] bias_main = '0;
  logic [15:0] bias_other = '0;
  bit bias_tolerant = 1'b0;
  bit packet_tolerant = 1'b0;
  logic [63:0] got_header = '0;
  int results_since_reset = 0;
  int hints_changed = 0;
  int latency_max = 0;
  bit hold_pending = 1'b0;
  logic [64:0] hold_word = '0;
  bit reset_since_edge = 1'b0;

  task automatic report_mismatch(input int word, input logic [64:0] expected, input logic [64:0] got);
    int index;
    index = case_of(expect_result);
    mismatches++;
    fail($sformatf("mismatch in case %s, result %0d, word %0d: expected %0h_%016h, got %0h_%016h",
                   case_name[index], expect_result - case_first[index], word,
                   expected[64], expected[63:0], got[64], got[63:0]));
  endtask

  task automatic take_result();
    logic [64:0] got;
    logic [64:0] expected;
    logic [64:0] mask;
    logic [9:0] hints_main;
    logic [9:0] hints_other;
    int matched;
    got = {res_last, res_data};
    mask = '1;
    last_progress = cycle;
    if (expect_result >= expect_end) fail($sformatf("unexpected result word %0h_%016h after %0d results", got[64], got[63:0], results_checked));
    expected = result_mem[expect_result * RESULT_WORDS + expect_word];

    // Check hints at the end of the packet, against the bias in use
    if (expect_word == 0) begin
      mask[41:32] = '0;
      got_header = res_data;
      packet_tolerant = bias_tolerant;
      backward_offered = backward_latest;
    end
    if ((got & mask) != (expected & mask)) report_mismatch(expect_word, expected, got);
    words_checked++;
    if (expect_word < RESULT_WORDS - 1) begin
      expect_word++;
      return;
    end

    matched = -1;
    // A result whose word 0 was taken before a write was sent uses an older value
    for (int j = backward_floor; j <= backward_offered && matched < 0; j++) begin
      hints_main = compute_hints(expect_result, bias_main, backward_history[j]);
      hints_other = compute_hints(expect_result, bias_other, backward_history[j]);
      if (got_header[41:32] == hints_main || (packet_tolerant && got_header[41:32] == hints_other)) matched = j;
    end
    if (matched < 0) begin
      expected = result_mem[expect_result * RESULT_WORDS];
      expected[41:32] = compute_hints(expect_result, bias_main, backward_history[backward_latest]);
      report_mismatch(0, expected, {1'b0, got_header});
    end
    if (!packet_tolerant && matched == backward_latest && backward_floor == backward_latest)
      count_ties(expect_result, bias_main, backward_history[matched]);
    if (compute_hints(expect_result, bias_main, backward_history[backward_floor])
        != compute_hints(expect_result, bias_main, backward_history[backward_offered]))
      backward_ambiguous++;
    if (!packet_tolerant && backward_floor == backward_latest && backward_latest > 0
        && compute_hints(expect_result, bias_main, backward_history[backward_latest])
           != compute_hints(expect_result, bias_main, backward_history[backward_latest - 1]))
      backward_moved++;
    backward_floor = matched;
    if (got_header[41:32] != result_word(expect_result, 0)[41:32]) hints_changed++;
    hints_taken[expect_result] = got_header[41:32];
    if (last_cycle[expect_result] >= 0 && cycle - last_cycle[expect_result] > latency_max)
      latency_max = cycle - last_cycle[expect_result];
    expect_word = 0;
    expect_result++;
    results_checked++;
    results_since_reset++;
  endtask

  always @(posedge clk) begin
    if (hold_pending && !reset_since_edge) begin
      if (!res_valid || {res_last, res_data} != hold_word)
        fail($sformatf("result word %0h_%016h changed while res_valid was high and not taken", hold_word[64], hold_word[63:0]));
      hold_checks++;
    end

    // Fail a result offered before the pix_last word of its packet was taken
    if (res_valid && rst_n && expect_word == 0 && expect_result < expect_end
        && (last_cycle[expect_result] < 0 || last_cycle[expect_result] >= cycle))
      fail($sformatf("result %0d offered before the pix_last word of its packet was taken", expect_result - case_first[case_of(expect_result)]));

    hold_pending = res_valid && !res_ready && rst_n;
    hold_word = {res_last, res_data};
    reset_since_edge = 1'b0;
    if (res_valid && res_ready) take_result();
  end

  task automatic expect_results(input int first, input int last);
    expect_result = first;
    expect_end = last;
    expect_word = 0;
    for (int p = first; p < last; p++) last_cycle[p] = -1;
  endtask

  // Check the main reset at the ports
  bit reset_checks = 1'b0;
  int clk_live = 1000;

  always @(negedge rst_n) begin
    reset_checks = 1'b1;
    reset_since_edge = 1'b1;
    clk_live = 0;
    results_since_reset = 0;
    count_armed = 1'b0;
    count_open = 1'b0;
    #0.01;
    if (pix_ready || res_valid) fail("pix_ready or res_valid still high after rst_n fell");
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_live = 0;
      if (reset_checks && (pix_ready || res_valid)) fail("pix_ready or res_valid high while rst_n is low");
    end else begin
      if (clk_live < 1000) clk_live++;
      if (reset_checks && clk_live <= 2 && (pix_ready || res_valid))
        fail($sformatf("pix_ready or res_valid high at edge %0d after rst_n rose", clk_live));
    end
  end

  // Monitor the ring
  bit ring_checks = 1'b0;
  int ring_live = 1000;
  bit access_open = 1'b0;
  bit response_seen = 1'b0;
  logic [47:0] response_message = '0;
  bit pass_expected = 1'b0;
  logic [47:0] pass_message = '0;

  always @(negedge ring_rst_n) begin
    ring_checks = 1'b1;
    ring_live = 0;
    pass_expected = 1'b0;
    #0.01;
    if (ring_out_valid) fail("ring_out_valid still high after ring_rst_n fell");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_live = 0;
    else if (ring_live < 1000) ring_live++;
    if (ring_checks && (!ring_rst_n || ring_live <= 2) && ring_out_valid)
      fail("ring_out_valid high while the ring node is in reset");

    if (pass_expected) begin
      if (!ring_out_valid || ring_out_data != pass_message)
        fail($sformatf("message %012h for another node not passed on one ring cycle later (ring_out %0b %012h)",
                       pass_message, ring_out_valid, ring_out_data));
      passes_checked++;
    end else if (ring_checks && ring_out_valid) begin
      if (access_open && ring_out_data[47] && ring_out_data[45:43] == NODE) begin
        response_seen = 1'b1;
        response_message = ring_out_data;
        access_open = 1'b0;
        last_progress = cycle;
      end else begin
        fail($sformatf("unexpected ring message %012h", ring_out_data));
      end
    end

    pass_expected = ring_in_valid && ring_rst_n && ring_live >= 3 && (ring_in_data[47] || ring_in_data[45:43] != NODE);
    pass_message = ring_in_data;
  end

  // Check that ring_out_data holds while ring_out_valid is low
  logic [47:0] ring_out_held = '0;
  bit ring_out_seen = 1'b0;
  int ring_holds = 0;

  always @(posedge ring_clk) begin
    #0.01;
    if (ring_out_seen && !ring_out_valid) begin
      if (ring_out_data !== ring_out_held)
        fail($sformatf("ring_out_data changed from %012h to %012h while ring_out_valid is low", ring_out_held, ring_out_data));
      ring_holds++;
    end
    ring_out_held = ring_out_data;
    ring_out_seen = 1'b1;
  end

  // Access registers over the ring
  task automatic ring_drive(input bit valid, input logic [47:0] message);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = valid;
    ring_in_data = message;
  endtask

  function automatic string access_name(input bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic logic [47:0] ring_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    return {1'b0, write, NODE, 3'b000, address, data};
  endfunction

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] read_data, input bit immediate = 1'b0);
    int waited;
    if (immediate) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_request(write, address, data);
    end else begin
      ring_drive(1'b1, ring_request(write, address, data));
    end
    response_seen = 1'b0;
    access_open = 1'b1;
    ring_drive(1'b0, 48'({$urandom, $urandom}));

    // Wait for the response within the ring's limit
    waited = 0;
    while (!response_seen) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
      if (!response_seen && waited >= RING_TIMEOUT)
        fail($sformatf("no ring response within %0d ring cycles (%s of 0x%02h)", RING_TIMEOUT, access_name(write), address));
    end
    ring_accesses++;
    if (waited > ring_wait_max) ring_wait_max = waited;

    // Check the echoed fields
    status = response_message[42:40];
    read_data = response_message[31:0];
    if (response_message[46] != write || response_message[39:32] != address || response_message[45:43] != NODE)
      fail($sformatf("response %012h does not match its request (%s of 0x%02h)", response_message, access_name(write), address));
    if (status > NO_REGISTER) fail($sformatf("response %012h has status %0d", response_message, status));
    if (status == NOT_READY && read_data != 0) fail($sformatf("response %012h with status 1 carries data", response_message));
    if (write && status == DONE && read_data != data)
      fail($sformatf("write response %012h does not echo the data written (%08h)", response_message, data));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [2:0] status;
    ring_access(1'b0, address, '0, status, data);
    if (status != DONE) fail($sformatf("read of 0x%02h gave status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input bit immediate = 1'b0);
    logic [31:0] data;
    logic [2:0] status;
    ring_access(1'b0, address, '0, status, data, immediate);
    if (status != DONE) fail($sformatf("read of 0x%02h gave status %0d", address, status));
    if (data != expected) fail($sformatf("register 0x%02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] echo;
    ring_access(1'b1, address, data, status, echo);
    if (status != DONE) fail($sformatf("write of 0x%02h gave status %0d", address, status));
  endtask

  task automatic ring_expect_status(input bit write, input logic [7:0] address, input logic [31:0] data, input logic [2:0] expected);
    logic [2:0] status;
    logic [31:0] echo;
    ring_access(write, address, data, status, echo);
    if (status != expected)
      fail($sformatf("%s of 0x%02h gave status %0d, expected %0d", access_name(write), address, status, expected));
  endtask

  // Take an access at the ring edge just after clk edge target
  task automatic ring_access_at(input int target, input bit write, input logic [7:0] address, input logic [31:0] data,
                                output logic [2:0] status, output logic [31:0] read_data);
    @(posedge ring_clk);
    while (target - cycle > 24) @(posedge ring_clk);
    if (target - cycle <= 12) fail($sformatf("ring edge for clk cycle %0d asked for too late, at cycle %0d", target, cycle));
    ring_edge_cycle = target;
    #1.0;
    ring_access(write, address, data, status, read_data, 1'b1);
  endtask

  // Send a message that this node does not take
  task automatic ring_send(input logic [47:0] message);
    ring_drive(1'b1, message);
    ring_drive(1'b0, 48'({$urandom, $urandom}));
  endtask

  // Stop a run that hangs
  int cycle_limit = 400000;
  bit stall_watch = 1'b0;

  always @(posedge clk) begin
    if (cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (stall_watch && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d pixel words and %0d result words taken", STALL_LIMIT, words_accepted, words_checked));
  end

  // Share steps between runs
  task automatic reset_both();
    @(posedge clk);
    #(high_ns / 2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    last_progress = cycle;
    stall_watch = 1'b1;
    note("reset released");
  endtask

  task automatic wait_results(input string what);
    while (expect_result < expect_end) @(negedge clk);
    repeat (200) @(negedge clk);
    if (count_open) begin
      check_accesses(what, count_first, count_last, count_bist_runs);
      count_open = 1'b0;
    end
    note($sformatf("%s: %0d results checked so far, last one taken", what, results_checked));
  endtask

  function automatic int count_errors(input int first, input int last);
    int errors;
    errors = 0;
    for (int r = first; r < last; r++) begin
      if (result_has_error(r)) errors++;
    end
    return errors;
  endfunction

  // Follow the window-valid flag over a run of results
  function automatic bit window_after(input int first, input int last, input bit start);
    bit valid;
    valid = start;
    for (int r = first; r < last; r++) begin
      if (result_has_error(r)) valid = 1'b0;
      else if (result_word(r, 0)[18]) valid = 1'b1;
    end
    return valid;
  endfunction

  task automatic check_registers(input int results, input int errors, input logic [31:0] status);
    ring_expect(REG_RESULTS, results);
    ring_expect(REG_ERRORS, errors);
    ring_expect(REG_STATUS, status);
    note($sformatf("registers: RESULTS %0d, ERRORS %0d, STATUS 0x%02h", results, errors, status));
  endtask

  task automatic set_bias(input logic [15:0] bias);
    ring_write(REG_INTRA_BIAS, {16'h0000, bias});
    ring_expect(REG_INTRA_BIAS, {16'h0000, bias});
    bias_main = bias;
    bias_tolerant = 1'b0;
  endtask

  task automatic set_limits();
    cycle_limit = cycle + 200000 + 4 * word_total + 1000 * packet_total;
  endtask

  // Stream one case, or two back to back
  task automatic run_stream(input string name, input int gaps, input int ready, input string next = "");
    int first;
    int last;
    string label;
    load_case(name);
    label = name;

    // Check that the second case needs no state from the first
    if (next != "") begin
      load_case(next);
      label = {name, " and ", next};
      if (!header_of(case_first[1])[16]) fail($sformatf("case %s does not begin with a row start", next));
      if (case_bias[1] != case_bias[0])
        fail($sformatf("case %s needs INTRA_BIAS 0x%04h, case %s 0x%04h", next, case_bias[1], name, case_bias[0]));
    end

    set_limits();
    reset_both();
    first = case_first[0];
    last = case_first[case_count - 1] + case_packets[case_count - 1];
    set_bias(16'(case_bias[0]));
    ready_percent = ready;
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, gaps);
    note($sformatf("streaming %s: %0d packets, gaps %0d%%, res_ready %0d%%", label, last - first, gaps, ready));
    wait_results(label);
    check_registers(last - first, count_errors(first, last), {30'd0, 1'b1, window_after(first, last, 1'b0)});
  endtask

  // Measure the period between headers of consecutive bidirectional blocks
  // Only blocks from the third normal packet of a row on are counted, because
  // the row start and the first normal packet fill the pipeline.
  int period_max = 0;
  real steady_start_ns = 0.0;
  real steady_end_ns = 0.0;

  task automatic measure_periods(input int first, input int last);
    int period_sum;
    int periods;
    int normal_index;
    logic [127:0] header;
    logic [127:0] previous;
    string periods_text;
    period_max = 0;
    period_sum = 0;
    periods = 0;
    normal_index = 0;
    periods_text = "";
    steady_start_ns = 0.0;
    steady_end_ns = 0.0;
    for (int p = first; p < last; p++) begin
      header = header_of(p);
      if (header[16]) begin
        normal_index = 0;
        continue;
      end
      normal_index++;
      if (normal_index < 3) continue;
      previous = header_of(p - 1);
      if (!header[17] || !header[18] || !previous[17] || !previous[18]) continue;
      if (header_cycle[p] < 0 || header_cycle[p - 1] < 0) fail($sformatf("header of packet %0d was not seen", p - first));
      if (periods == 0) steady_start_ns = header_time[p - 1];
      steady_end_ns = header_time[p];
      period_sum += header_cycle[p] - header_cycle[p - 1];
      periods++;
      periods_text = {periods_text, $sformatf(" %0d", header_cycle[p] - header_cycle[p - 1])};
      if (header_cycle[p] - header_cycle[p - 1] > period_max) period_max = header_cycle[p] - header_cycle[p - 1];
    end
    if (periods == 0) fail("no steady-state bidirectional blocks to measure");
    note($sformatf("block periods in cycles:%s", periods_text));
    note($sformatf("block period over %0d blocks: mean %0.1f, largest %0d cycles", periods, real'(period_sum) / periods, period_max));
    if (period_max > BLOCK_PERIOD_LIMIT) note($sformatf("warning: block period %0d cycles exceeds %0d", period_max, BLOCK_PERIOD_LIMIT));
  endtask

  // Compare figures with the recorded ones
  // +period_record=N and +latency_record=N replace the recorded figure for one run.
  task automatic check_period_record(input int record);
    void'($value$plusargs("period_record=%d", record));
    note($sformatf("block period %0d cycles, recorded %0d", period_max, record));
    if (period_max > record) fail($sformatf("block period %0d cycles is over the recorded %0d, a slower schedule", period_max, record));
    if (period_max < record) note("block period below the recorded figure, which should be lowered");
  endtask

  task automatic check_latency_record(input int record);
    void'($value$plusargs("latency_record=%d", record));
    note($sformatf("latency %0d cycles, recorded %0d", latency_max, record));
    if (latency_max > record) fail($sformatf("latency %0d cycles is over the recorded %0d, a slower schedule", latency_max, record));
    if (latency_max < record) note("latency below the recorded figure, which should be lowered");
  endtask

  task automatic run_workload();
    int first;
    int last;
    run_stream("workload", 0, 100);
    first = case_first[0];
    last = first + case_packets[0];
    measure_periods(first, last);
    note($sformatf("pixel words waited for pix_ready in %0d of %0d cycles: %0d at headers, %0d in current blocks, %0d in strips",
                   pixel_waits, cycle, header_waits, current_waits, pixel_waits - header_waits - current_waits));
    $display("FIGURE cycles_per_block %0d", period_max);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
    if (period_max > BLOCK_PERIOD_LIMIT) fail($sformatf("block period %0d cycles exceeds %0d", period_max, BLOCK_PERIOD_LIMIT));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    check_period_record(WORKLOAD_PERIOD_RECORD);
    check_latency_record(WORKLOAD_LATENCY_RECORD);
  endtask

  // Measure the period and latency on vectors at every edge of the range
  // split_reads follows edges in the same stream. Its backward vectors lie at
  // a multiple of 8 with the north-east quadrant best at (+1, -1), the only
  // position that needs the backward second read of the sweep's first row.
  task automatic run_edges();
    run_stream("edges", 0, 100, "split_reads");
    measure_periods(case_first[0], case_first[1] + case_packets[1]);
    $display("FIGURE cycles_per_block %0d", period_max);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (period_max > BLOCK_PERIOD_LIMIT) fail($sformatf("block period %0d cycles exceeds %0d", period_max, BLOCK_PERIOD_LIMIT));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    check_period_record(EDGES_PERIOD_RECORD);
  endtask

  // Hold the header waits after cut packets to the recorded figure
  // The cut row starts of boundaries end while their last words still wait in
  // the parser, with no other block in flight. pix_valid never drops, so a
  // wait is the time that pix_ready stays low at a packet boundary.
  task automatic run_boundaries();
    int index;
    int first;
    int last;
    int waits;
    int record;
    string waits_text;
    index = case_count;
    load_case("boundaries");
    set_limits();
    reset_both();
    first = case_first[index];
    last = first + case_packets[index];
    set_bias(16'(case_bias[index]));
    ready_percent = 100;
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, 0);
    note($sformatf("streaming boundaries: %0d packets", last - first));
    wait_results("boundaries");
    check_registers(last - first, count_errors(first, last), {30'd0, 1'b1, window_after(first, last, 1'b0)});

    // Add up the cycles from each last word to the next header
    waits = 0;
    waits_text = "";
    for (int p = first + 1; p < last; p++) begin
      if (header_cycle[p] < 0 || last_cycle[p - 1] < 0) fail($sformatf("boundary before packet %0d was not seen", p - first));
      waits += header_cycle[p] - last_cycle[p - 1];
      waits_text = {waits_text, $sformatf(" %0d", header_cycle[p] - last_cycle[p - 1])};
    end
    note($sformatf("header waits in cycles:%s", waits_text));

    // Compare with the recorded sum, which +wait_record=N replaces for one run
    record = BOUNDARIES_WAIT_RECORD;
    void'($value$plusargs("wait_record=%d", record));
    note($sformatf("header waits %0d cycles in total, recorded %0d", waits, record));
    if (waits > record) fail($sformatf("header waits %0d cycles in total are over the recorded %0d, a slower schedule", waits, record));
    if (waits < record) note("header waits below the recorded figure, which should be lowered");
  endtask

  // Reset the main domain in mid-traffic
  task automatic run_reset_main();
    int first;
    int last;
    int after_first;
    int after_last;
    int taken_before;
    int partial_words;
    int found;
    int release_cycle;
    string offered;
    logic [15:0] bias_before;
    logic [15:0] bias_trial;
    load_case("reset_before");
    add_window_error_copy(case_first[0] + case_packets[0] - 1, "normal packet after rst_n");
    load_case("reset_after");
    set_limits();
    reset_both();
    first = case_first[0];
    last = first + case_packets[0];
    after_first = case_first[1];
    after_last = case_first[2] + case_packets[2];
    bias_before = 16'(case_bias[0]);
    set_bias(bias_before);
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, 0);
    note($sformatf("streaming reset_before: %0d packets", case_packets[0]));

    // Wait for traffic in both streams
    while (results_checked < 2) @(negedge clk);
    if (drive_word >= drive_end) fail("reset_before ends before the reset could be placed in mid-traffic");

    // Write INTRA_BIAS just before the reset. The value must be nonzero so that a repeat at release shows.
    bias_trial = (bias_before != 0) ? bias_before : 16'h0123;
    bias_other = bias_trial;
    bias_tolerant = 1'b1;
    ring_write(REG_INTRA_BIAS, {16'h0000, bias_trial});
    note($sformatf("INTRA_BIAS written with 0x%04h just before the reset", bias_trial));

    // Hold results back in the middle of a result packet, so that both streams have a word offered at the reset
    while (expect_word < 3) @(negedge clk);
    ready_hold_low = 1'b1;
    found = 0;
    for (int i = 0; i < 3000 && found == 0; i++) begin
      @(negedge clk);
      if (pix_valid && pix_ready && res_valid) found = 2;
    end
    for (int i = 0; i < 3000 && found == 0; i++) begin
      @(negedge clk);
      if (pix_valid && pix_ready) found = 1;
    end
    if (found == 0) fail("no pixel word offered to a ready engine before the reset");
    if (found == 1) note("result stream idle at the reset, only a pixel word is offered");
    if (drive_word >= drive_end) fail("reset_before ended before the reset");

    // Assert rst_n 150 ps before the edge at which the offered word would be taken
    #(low_ns - 0.15);
    rst_n = 1'b0;
    drive_on = 1'b0;
    drive_abort = 1'b1;
    ready_hold_low = 1'b0;
    taken_before = expect_result - first;
    partial_words = expect_word;
    offered = "pixel word";
    if (found == 2) offered = "pixel word and a result word";
    note($sformatf("rst_n asserted with a %s offered: %0d results taken, %0d words of a partial result dropped",
                   offered, taken_before, partial_words));
    @(negedge clk);
    if (pix_valid) fail("bench still offers a pixel word after the reset");
    expect_word = 0;
    expect_end = expect_result;

    // Access the ring during the reset
    ring_expect_status(1'b0, REG_ID, '0, NOT_READY);
    ring_expect_status(1'b1, REG_INTRA_BIAS, 32'h0000_0BAD, NOT_READY);
    note("ring read and write during rst_n completed with status 1");

    // Release, then access in the first cycle after the reset ends
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    bias_main = 16'(case_bias[2]);
    bias_other = '0;
    bias_tolerant = 1'b1;
    expect_results(after_first, after_last);
    @(posedge clk);
    #0.05;
    start_stream(after_first, after_last, 0);
    note("rst_n released, a normal packet and reset_after offered from the cycle after the synchronizer releases");

    // Read INTRA_BIAS at the first ring edge after the main logic leaves reset
    @(posedge clk);
    #0.05;
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000, 1'b1);
    note("INTRA_BIAS reads 0 after the reset");
    set_bias(16'(case_bias[2]));
    while (header_cycle[after_first] < 0) @(negedge clk);
    note($sformatf("first word after the reset taken at clk edge %0d after rst_n rose", header_cycle[after_first] - release_cycle + 1));
    if (header_cycle[after_first] - release_cycle + 1 != 4)
      fail($sformatf("first word after the reset taken at clk edge %0d, not at edge 4", header_cycle[after_first] - release_cycle + 1));

    wait_results("reset_after");
    note($sformatf("results before the reset: %0d of %0d matched as a prefix", taken_before, case_packets[0]));
    check_registers(after_last - after_first, count_errors(after_first, after_last), {30'd0, 1'b1, window_after(after_first, after_last, 1'b0)});
    reset_at_capture();
  endtask

  // Assert rst_n just before the clk edge at which a ring read is captured
  // The crossing samples a request at the third clk edge after the ring edge
  // that takes it. Either answer is correct, the access from before the reset
  // or status 1 and data 0.
  task automatic reset_at_capture();
    int capture;
    logic [2:0] status;
    logic [31:0] data;
    capture = cycle + 40;
    fork
      ring_access_at(capture - 3, 1'b0, REG_ID, '0, status, data);
      begin
        wait (cycle == capture - 1);
        @(negedge clk);
        #(low_ns - 0.15);
        rst_n = 1'b0;
      end
    join
    if (status == DONE && data != ID_VALUE) fail($sformatf("read of ID at the reset gave %08h", data));
    if (status != DONE && status != NOT_READY) fail($sformatf("read of ID at the reset gave status %0d", status));
    note($sformatf("rst_n asserted 150 ps before the edge that captures a read of ID, answered with status %0d", status));

    // Release and read in the first ring cycle after the reset ends
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.05;
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000, 1'b1);
    ring_expect(REG_STATUS, 32'h0000_0002);
    note("rst_n released, INTRA_BIAS and STATUS read back from reset");
  endtask

  // Reset the ring domain in mid-traffic
  task automatic run_reset_ring();
    int first;
    int last;
    logic [15:0] bias;
    logic [15:0] bias_trial;
    logic [31:0] data;
    load_case("workload");
    set_limits();
    reset_both();
    first = case_first[0];
    last = first + ((case_packets[0] < RING_RESET_PACKETS) ? case_packets[0] : RING_RESET_PACKETS);
    bias = 16'(case_bias[0]);
    set_bias(bias);
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, 0);
    note($sformatf("streaming the first %0d packets of workload", last - first));
    while (results_checked < 2) @(negedge clk);

    // Write another value, then reset with a request offered at the asserting edge
    bias_trial = bias ^ 16'h0011;
    bias_other = bias_trial;
    bias_tolerant = 1'b1;
    ring_write(REG_INTRA_BIAS, {16'h0000, bias_trial});
    note($sformatf("INTRA_BIAS written with 0x%04h just before the reset", bias_trial));
    ring_drive(1'b1, ring_request(1'b0, REG_ID, '0));
    #6.0;
    ring_rst_n = 1'b0;
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    note("ring_rst_n asserted with a read request offered");
    ring_send({1'b0, 1'b0, 3'd2, 3'd0, 8'h00, 32'h0000_0000});
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_expect(REG_INTRA_BIAS, {16'h0000, bias_trial});
    note("ring_rst_n released, read in the first ring cycle after it completed");
    set_bias(bias);
    if (drive_word >= drive_end) note("pixel traffic ended before the second ring reset");

    // Abandon a write of another value by a ring reset
    bias_trial = bias ^ 16'h00A5;
    bias_other = bias_trial;
    bias_tolerant = 1'b1;
    ring_drive(1'b1, ring_request(1'b1, REG_INTRA_BIAS, {16'h0000, bias_trial}));
    response_seen = 1'b0;
    access_open = 1'b1;
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    #3.0;
    ring_rst_n = 1'b0;
    if (response_seen) fail("write answered before the ring reset, the abandoned case was not reached");
    access_open = 1'b0;
    note($sformatf("ring_rst_n asserted during a write of INTRA_BIAS 0x%04h", bias_trial));
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_read(REG_INTRA_BIAS, data);
    if (data != {16'h0000, bias} && data != {16'h0000, bias_trial})
      fail($sformatf("INTRA_BIAS reads %08h after an abandoned write, expected %04h or %04h", data, bias, bias_trial));
    if (data == {16'h0000, bias_trial}) note("abandoned write took effect once");
    else note("abandoned write had no effect");
    set_bias(bias);

    ring_reset_sweep(bias);

    wait_results("workload prefix");
    ring_expect(REG_INTRA_BIAS, {16'h0000, bias});
    check_registers(last - first, count_errors(first, last), {30'd0, 1'b1, window_after(first, last, 1'b0)});
  endtask

  // Reset the ring 0 to 3 cycles after a request is taken
  // Each reset also has a message for another node on ring_in while it is
  // asserted and at the second edge after its release, neither of which may
  // reach ring_out_data.
  task automatic ring_reset_sweep(input logic [15:0] bias);
    int holds;
    holds = ring_holds;
    for (int delay = 0; delay < 4; delay++) begin
      bit write;
      write = delay % 2 == 1;

      // Offer the request, then assert the reset just before an edge
      ring_drive(1'b1, ring_request(write, write ? REG_INTRA_BIAS : REG_ID, {16'h0000, bias}));
      response_seen = 1'b0;
      access_open = 1'b1;
      ring_drive(1'b0, 48'({$urandom, $urandom}));
      repeat (delay) @(posedge ring_clk);
      #8.0;
      if (response_seen) fail($sformatf("response left %0d ring cycles after the request, before the reset", delay));
      ring_rst_n = 1'b0;
      access_open = 1'b0;

      // Pass messages during the reset and at the second edge after it
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b1, 3'd3, 3'd0, 8'h04, 32'h0000_5A5A};
      ring_drive(1'b1, {1'b1, 1'b0, 3'd5, 3'd1, 8'h02, 32'h0000_0006});
      ring_drive(1'b0, 48'({$urandom, $urandom}));
      @(negedge ring_clk);
      #2.0;
      ring_rst_n = 1'b1;
      ring_send({1'b1, 1'b0, 3'd6, 3'd2, 8'h07, 32'h0000_A5A5});
      @(posedge ring_clk);
      ring_expect(REG_INTRA_BIAS, {16'h0000, bias});
      note($sformatf("ring_rst_n asserted %0d ring cycles after a %s was taken, ring_out_data held", delay, access_name(write)));
    end
    note($sformatf("ring_out_data held in %0d ring cycles with ring_out_valid low", ring_holds - holds));
  endtask

  // Run BIST in mid-traffic
  task automatic run_bist();
    int first;
    int middle;
    int after;
    int last;
    int polls;
    int poll_cycle;
    logic [31:0] status;
    logic [31:0] fails;
    load_case("bist_before");
    add_window_error_copy(case_first[0] + case_packets[0] - 1, "normal packet after BIST");
    load_case("bist_after");
    set_limits();
    cycle_limit += 200000;
    reset_both();
    first = case_first[0];
    middle = case_first[1];
    after = case_first[2];
    last = after + case_packets[2];
    set_bias(16'(case_bias[0]));
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, middle, 0);
    note($sformatf("streaming bist_before: %0d packets", case_packets[0]));

    // Request BIST once the last packet has started
    while (header_cycle[middle - 1] < 0) @(negedge clk);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_read(REG_STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%02h does not show the BIST request pending", status));
    note($sformatf("BIST requested with %0d of %0d results of bist_before taken", expect_result - first, case_packets[0]));

    // Offer the rest at once. Its first header must wait for the drain and the test.
    bias_main = 16'(case_bias[2]);
    bias_other = 16'(case_bias[0]);
    bias_tolerant = 1'b1;
    @(negedge clk);
    for (int p = middle; p < last; p++) begin
      header_cycle[p] = -1;
      last_cycle[p] = -1;
    end
    drive_end = packet_start[last];
    count_last = last;
    count_bist_runs = 1;

    polls = 0;
    status = '0;
    while (!status[3]) begin
      poll_cycle = cycle;
      ring_read(REG_STATUS, status);
      polls++;
      if (status[2] && header_cycle[middle] >= 0 && header_cycle[middle] < poll_cycle)
        fail("packet header taken while BIST was pending or running");
      if (polls > POLL_LIMIT) fail("BIST did not finish");
    end
    if (expect_result < middle) fail("BIST finished before every bist_before result was sent");
    if (!status[4] || status[2]) fail($sformatf("STATUS 0x%02h after BIST, expected done and passed", status));
    if (header_cycle[middle] < 0 || header_cycle[middle] >= poll_cycle) begin
      if (status[0]) fail("window-valid flag set after BIST");
    end
    ring_read(REG_BIST_FAIL, fails);
    if (fails != 0) fail($sformatf("BIST_FAIL reads %08h", fails));
    note($sformatf("BIST done and passed after %0d polls, BIST_FAIL 0", polls));
    set_bias(16'(case_bias[2]));

    wait_results("bist_after");
    check_registers(last - first, count_errors(first, last), {27'd0, 1'b1, 1'b1, 1'b0, 1'b1, window_after(middle, last, 1'b0)});

    // Inject a fault into each kind of macro in turn, then run BIST clean
    // A fault is placed in the last word of every macro of its kind, so that
    // each run also shows that BIST reaches the whole depth.
    bist_with_fault(barite_me_memories::PIXEL, 255, 63, 11'h03F);
    bist_with_fault(barite_me_memories::LEVEL3, 127, 0, 11'h0C0);
    bist_with_fault(barite_me_memories::LEVEL2, 31, 45, 11'h300);
    bist_with_fault(barite_me_memories::CURRENT, 63, 32, 11'h400);
    bist_with_fault(barite_me_memories::NONE, 0, 0, 11'h000);
    bist_status_sweep();
  endtask

  // Read STATUS at every clk cycle across the end of a run
  // Each run is requested at the same phase of both clocks, and one STATUS
  // read is taken one clk cycle later than in the run before, so the reads
  // sample consecutive cycles. Runs alternate between passing and failing,
  // so a sample that shows the previous run as the last one is told apart.
  task automatic bist_status_sweep();
    localparam int SAMPLES = 16;
    int request_cycle;
    int run_length;
    int first_recorded;
    bit passed_before;
    bit passed;
    logic [2:0] code;
    logic [31:0] echo;
    logic [31:0] status;
    logic [31:0] pending_status;
    logic [31:0] recorded_status;

    // Measure the run from the request to the rise of pix_ready
    request_cycle = cycle + 30;
    ring_access_at(request_cycle, 1'b1, REG_CONTROL, 32'h0000_0001, code, echo);
    if (code != DONE) fail($sformatf("write of CONTROL gave status %0d", code));
    while (pix_ready) @(negedge clk);
    while (!pix_ready) @(negedge clk);
    run_length = cycle - request_cycle;
    ring_read(REG_STATUS, status);
    if (status != 32'h0000_001A) fail($sformatf("STATUS 0x%02h after the run, expected 0x1a", status));
    note($sformatf("BIST run ends with pix_ready rising %0d clk cycles after the request", run_length));

    passed_before = 1'b1;
    first_recorded = -1;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      int offset;
      int polls;
      passed = sample % 2 == 0;
      offset = run_length - 14 + sample;
      if (!passed) begin
        barite_me_memories::fault_kind = barite_me_memories::PIXEL;
        barite_me_memories::fault_address = 100;
        barite_me_memories::fault_bit = 7;
      end

      // Request the run, then read STATUS at the chosen cycle
      request_cycle = cycle + 30;
      ring_access_at(request_cycle, 1'b1, REG_CONTROL, 32'h0000_0001, code, echo);
      if (code != DONE) fail($sformatf("write of CONTROL gave status %0d", code));
      ring_access_at(request_cycle + offset, 1'b0, REG_STATUS, '0, code, status);
      if (code != DONE) fail($sformatf("read of STATUS gave status %0d", code));

      // Pending shows the previous run, otherwise the new run must be recorded
      pending_status = {27'd0, passed_before, 1'b1, 1'b1, 1'b1, 1'b0};
      recorded_status = {27'd0, passed, 1'b1, 1'b0, 1'b1, 1'b0};
      if (status[2] && status != pending_status)
        fail($sformatf("STATUS 0x%02h at request cycle +%0d, expected 0x%02h while the run is pending", status, offset, pending_status));
      if (!status[2] && status != recorded_status)
        fail($sformatf("STATUS 0x%02h at request cycle +%0d, expected 0x%02h once the run has ended", status, offset, recorded_status));
      if (!status[2] && first_recorded < 0) first_recorded = offset;
      if (status[2] && first_recorded >= 0)
        fail($sformatf("STATUS 0x%02h shows a run pending at request cycle +%0d, after it showed the end at +%0d", status, offset, first_recorded));

      // Wait for the end of the run
      polls = 0;
      while (status[2]) begin
        ring_read(REG_STATUS, status);
        polls++;
        if (polls > POLL_LIMIT) fail("BIST did not finish");
      end
      barite_me_memories::fault_kind = barite_me_memories::NONE;
      if (status != recorded_status) fail($sformatf("STATUS 0x%02h after the run, expected 0x%02h", status, recorded_status));
      passed_before = passed;
    end
    if (first_recorded < 0 || first_recorded == run_length - 14)
      fail("STATUS reads did not cover both the pending run and its end");
    note($sformatf("STATUS read at %0d consecutive clk cycles across the end of %0d runs, the end recorded from request cycle +%0d",
                   SAMPLES, SAMPLES, first_recorded));
  endtask

  // Run BIST on an idle engine with one injected fault
  // The fault holds one read bit of one word at 1 in every macro of a kind.
  task automatic bist_with_fault(input int kind, input int address, input int bit_index, input logic [10:0] expected);
    int polls;
    logic [31:0] status;
    logic [31:0] fails;
    string what;
    what = (kind == barite_me_memories::NONE) ? "BIST without a fault"
         : $sformatf("BIST with bit %0d of word %0d stuck at 1 in every %s memory", bit_index, address, kind_name(kind));
    barite_me_memories::fault_kind = kind;
    barite_me_memories::fault_address = address;
    barite_me_memories::fault_bit = bit_index;
    snapshot_accesses();
    ring_write(REG_CONTROL, 32'h0000_0001);

    // Poll until the run is no longer pending, because done still shows the last run
    polls = 0;
    status = 32'h0000_0004;
    while (status[2]) begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) fail($sformatf("%s did not finish", what));
    end
    barite_me_memories::fault_kind = barite_me_memories::NONE;

    // Check the status, the fail map and the accesses of one run
    if (status != {27'd0, expected == 11'h000, 1'b1, 1'b0, 1'b1, 1'b0})
      fail($sformatf("STATUS 0x%02h after %s", status, what));
    ring_read(REG_BIST_FAIL, fails);
    if (fails != {21'd0, expected})
      fail($sformatf("BIST_FAIL reads %08h after %s, expected %08h", fails, what, {21'd0, expected}));
    note($sformatf("%s: STATUS 0x%02h and BIST_FAIL 0x%03h after %0d polls", what, status, fails, polls));
    check_accesses(what, 0, 0, 1);
  endtask

  // Check the register map, pass-through and bias
  task automatic run_ring();
    int first;
    int last;
    int passes;
    int low;
    int most;
    logic [15:0] bias;
    logic [15:0] bias_second;
    logic [31:0] data;
    load_case("rows");
    set_limits();
    reset_both();
    first = case_first[0];
    last = first + case_packets[0];
    bias = 16'(case_bias[0]);

    // Read the register map after reset
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_STATUS, 32'h0000_0002);
    ring_expect(REG_CONTROL, 32'h0000_0000);
    ring_write(REG_CONTROL, 32'h0000_0000);
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    ring_expect(REG_STATUS, 32'h0000_0002);
    ring_expect(REG_BIST_FAIL, 32'h0000_0000);
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
    ring_expect(REG_RESULTS, 32'h0000_0000);
    ring_expect(REG_ERRORS, 32'h0000_0000);
    ring_expect_status(1'b1, REG_ID, 32'hFFFF_FFFF, DONE);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect_status(1'b1, REG_RESULTS, 32'h0000_0055, DONE);
    ring_expect(REG_RESULTS, 32'h0000_0000);
    ring_expect_status(1'b0, 8'h09, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'h40, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'hFF, '0, NO_REGISTER);
    ring_expect_status(1'b1, 8'h08, 32'h0000_0001, NO_REGISTER);
    ring_write(REG_INTRA_BIAS, 32'hFFFF_FFFF);
    ring_expect(REG_INTRA_BIAS, 32'h0000_FFFF);
    ring_write(REG_INTRA_BIAS, 32'h0000_1234);
    ring_expect(REG_INTRA_BIAS, 32'h0000_1234);
    note("register map checked");

    // Pass messages for other nodes, back to back and apart
    passes = passes_checked;
    ring_drive(1'b1, {1'b0, 1'b0, 3'd2, 3'd0, 8'h04, 32'h0000_0000});
    ring_drive(1'b1, {1'b0, 1'b1, 3'd7, 3'd0, 8'h01, 32'h0000_0001});
    ring_drive(1'b1, {1'b1, 1'b0, 3'd5, 3'd0, 8'h00, 32'h4D45_0100});
    ring_drive(1'b1, {1'b1, 1'b1, 3'd0, 3'd2, 8'h33, 32'hDEAD_BEEF});
    ring_drive(1'b1, {1'b0, 1'b0, 3'd4, 3'd7, 8'hFF, 32'hFFFF_FFFF});
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    ring_send({1'b1, 1'b1, 3'd5, 3'd1, 8'h04, 32'h0000_0000});
    @(posedge ring_clk);
    ring_send({1'b0, 1'b1, 3'd6, 3'd0, 8'h01, 32'hA5A5_5A5A});
    repeat (3) @(posedge ring_clk);
    if (passes_checked - passes != 7) fail($sformatf("%0d of 7 passing messages seen", passes_checked - passes));
    note("7 messages for other nodes passed on unchanged");

    // Stream the rows with their own bias
    set_bias(bias);
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, 0);
    note($sformatf("streaming rows with INTRA_BIAS 0x%04h", bias));
    wait_results("rows");
    check_registers(last - first, count_errors(first, last), {30'd0, 1'b1, window_after(first, last, 1'b0)});

    // Pick the second bias that moves the most hints
    bias_second = bias;
    most = 0;
    for (int trial = 0; trial < 6; trial++) begin
      logic [15:0] candidate;
      int moved;
      candidate = (trial == 0) ? 16'h0000 : 16'(16 << (2 * trial));
      moved = 0;
      for (int r = first; r < last; r++) begin
        if (compute_hints(r, candidate, 16'h0000) != result_word(r, 0)[41:32]) moved++;
      end
      if (candidate != bias && moved > most) begin
        bias_second = candidate;
        most = moved;
      end
    end
    if (most == 0) fail("no INTRA_BIAS value changes a hint of the rows case");

    // Repeat the rows with it, reading counters during traffic
    set_bias(bias_second);
    hints_changed = 0;
    @(negedge clk);
    expect_results(first, last);
    start_stream(first, last, 0);
    note($sformatf("streaming rows again with INTRA_BIAS 0x%04h", bias_second));
    while (expect_result < last) begin
      low = results_since_reset;
      ring_read(REG_RESULTS, data);
      if (int'(data) < low || int'(data) > results_since_reset + 1)
        fail($sformatf("RESULTS reads %0d during traffic, between %0d and %0d expected", data, low, results_since_reset + 1));
    end
    wait_results("rows again");
    if (hints_changed == 0) fail("second INTRA_BIAS changed no hint");
    note($sformatf("INTRA_BIAS 0x%04h changed hints in %0d results", bias_second, hints_changed));
    check_registers(2 * (last - first), 2 * count_errors(first, last), {30'd0, 1'b1, window_after(first, last, 1'b0)});
  endtask

  // Wait for a BIST run to end and check that it passed
  task automatic wait_bist(output int polls);
    logic [31:0] status;
    logic [31:0] fails;
    polls = 0;
    status = '0;
    while (!status[3]) begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) fail("BIST did not finish");
    end
    if (!status[4] || status[2]) fail($sformatf("STATUS 0x%02h after BIST, expected done and passed", status));
    ring_read(REG_BIST_FAIL, fails);
    if (fails != 0) fail($sformatf("BIST_FAIL reads %08h", fails));
  endtask

  // Send a second request for this node before the first is answered
  // The node holds the first access, so the second must be dropped without
  // a response, and its write must have no effect.
  task automatic ring_overlap(input logic [15:0] bias);
    int waited;
    ring_drive(1'b1, ring_request(1'b0, REG_ID, '0));
    response_seen = 1'b0;
    access_open = 1'b1;
    ring_drive(1'b1, ring_request(1'b1, REG_INTRA_BIAS, {16'h0000, ~bias}));
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    waited = 0;
    while (!response_seen) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
      if (!response_seen && waited >= RING_TIMEOUT) fail("no ring response to the first of two overlapping requests");
    end
    ring_accesses++;
    if (response_message != {1'b1, 1'b0, NODE, DONE, REG_ID, ID_VALUE})
      fail($sformatf("response %012h to the first of two overlapping requests, expected the read of ID", response_message));

    // A response to the dropped request would arrive with no access open
    repeat (2 * RING_TIMEOUT) @(posedge ring_clk);
    ring_expect(REG_INTRA_BIAS, {16'h0000, bias});
    note("second request sent while the node held an access was dropped without a response");
  endtask

  // Exercise BIST joins, a reset during BIST, long result back-pressure and overlapping ring requests
  task automatic run_protocol();
    int first;
    int middle;
    int last;
    int polls;
    int stall_cycle;
    int words_before;
    logic [31:0] status;
    load_case("bist_before");
    load_case("reset_after");
    set_limits();
    cycle_limit += 200000;
    reset_both();
    first = case_first[0];
    middle = case_first[1];
    last = middle + case_packets[1];

    // Request BIST twice on an idle engine. The second request joins the first run.
    snapshot_accesses();
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_read(REG_STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%02h does not show the BIST run", status));
    wait_bist(polls);
    repeat (3000) @(negedge clk);
    ring_expect(REG_STATUS, 32'h0000_001A);
    note($sformatf("BIST requested twice on an idle engine: one run, done and passed after %0d polls", polls));
    check_accesses("two BIST requests on an idle engine", 0, 0, 1);

    // Stream with res_ready held low for a long time in mid-packet
    set_bias(16'(case_bias[0]));
    @(negedge clk);
    expect_results(first, middle);
    start_stream(first, middle, 0);
    note($sformatf("streaming bist_before: %0d packets", case_packets[0]));
    while (expect_result < first + 1 || expect_word < 5) @(negedge clk);
    ready_hold_low = 1'b1;
    stall_cycle = cycle;
    words_before = words_accepted;
    ring_overlap(16'(case_bias[0]));
    while (cycle - stall_cycle < 4000) @(negedge clk);
    if (!res_valid) fail("no result word offered after a long stall of res_ready");
    if (pix_ready && drive_word < drive_end) fail("pix_ready still high after a long stall of res_ready");
    note($sformatf("res_ready held low for %0d cycles: %0d pixel words taken meanwhile, %0d hold checks",
                   cycle - stall_cycle, words_accepted - words_before, hold_checks));
    last_progress = cycle;
    ready_hold_low = 1'b0;
    wait_results("bist_before");

    // Assert rst_n while a BIST run is in progress
    ring_write(REG_CONTROL, 32'h0000_0001);
    repeat (1200) @(negedge clk);
    ring_read(REG_STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%02h while BIST should be running", status));
    #(low_ns / 2.0);
    rst_n = 1'b0;
    note("rst_n asserted during a BIST run");
    repeat (4) @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    ring_expect(REG_STATUS, 32'h0000_0002);
    ring_expect(REG_BIST_FAIL, 32'h0000_0000);
    ring_expect(REG_RESULTS, 32'h0000_0000);
    note("BIST run abandoned by rst_n: STATUS shows idle only");

    // Rebuild the window and search after the abandoned run
    results_since_reset = 0;
    set_bias(16'(case_bias[1]));
    @(negedge clk);
    expect_results(middle, last);
    start_stream(middle, last, 0);
    note($sformatf("streaming reset_after: %0d packets", case_packets[1]));
    wait_results("reset_after");
    check_registers(last - middle, count_errors(middle, last), {30'd0, 1'b1, window_after(middle, last, 1'b0)});
  endtask

  // Set BACKWARD_BIAS on an idle engine, so that every later result uses it
  task automatic set_backward_bias(input logic [15:0] bias);
    ring_write(REG_BACKWARD_BIAS, {16'h0000, bias});
    ring_expect(REG_BACKWARD_BIAS, {16'h0000, bias});
    backward_history[0] = bias;
    backward_latest = 0;
    backward_floor = 0;
  endtask

  // Write BACKWARD_BIAS during traffic
  task automatic write_backward_bias(input logic [15:0] bias);
    if (backward_latest + 1 >= BACKWARD_HISTORY) fail("too many BACKWARD_BIAS writes during traffic");
    backward_latest++;
    backward_history[backward_latest] = bias;
    ring_write(REG_BACKWARD_BIAS, {16'h0000, bias});
  endtask

  // Make the last value read the only one that later results may use
  task automatic settle_backward_bias(input logic [15:0] bias);
    if (backward_latest + 1 >= BACKWARD_HISTORY) fail("too many BACKWARD_BIAS values during traffic");
    backward_latest++;
    backward_history[backward_latest] = bias;
  endtask

  // Give biases that put one part of a result on a tie of the given kind
  function automatic void tie_biases(input int kind, input int f, input int b, input int i, output int bias, output int backward_bias);
    int top;
    top = ((b > i) ? b : i) + 1;
    bias = 0;
    backward_bias = 0;
    case (kind)
      TIE_FB_EQUAL, TIE_FB_BELOW, TIE_FB_ABOVE: begin
        backward_bias = f - b + ((kind == TIE_FB_BELOW) ? -1 : (kind == TIE_FB_ABOVE) ? 1 : 0);
        bias = ((f > i) ? f - i : 0) + 37;
      end
      TIE_BI_EQUAL, TIE_BACKWARD_EQUAL: begin
        backward_bias = top - b;
        bias = top - i;
      end
      TIE_BI_BELOW, TIE_BACKWARD_BELOW: begin
        backward_bias = top + 1 - b;
        bias = top - i;
      end
      TIE_BI_ABOVE, TIE_BACKWARD_ABOVE: begin
        backward_bias = top - b;
        bias = top + 1 - i;
      end
      TIE_FI_EQUAL, TIE_FI_BELOW, TIE_FI_ABOVE: begin
        bias = f - i + ((kind == TIE_FI_BELOW) ? -1 : (kind == TIE_FI_ABOVE) ? 1 : 0);
        backward_bias = ((f + 2 > b) ? f + 2 - b : 0) + 5;
      end
      TIE_ALL_EQUAL: begin
        backward_bias = f - b;
        bias = f - i;
      end
      TIE_CARRY_FORWARD, TIE_CARRY_INTRA: begin
        backward_bias = 65535;
        bias = 16384;
      end
      TIE_CARRY_EQUAL: begin
        backward_bias = 65535;
        bias = b + 65535 - i;
      end
      TIE_CARRY_BELOW: begin
        backward_bias = 65535;
        bias = b + 65534 - i;
      end
      TIE_CARRY_ABOVE: begin
        backward_bias = 65534;
        bias = b + 65535 - i;
      end
      default: begin
        bias = 64;
        backward_bias = ((f < i + bias) ? f : i + bias) / 2;
        if (backward_bias < 1) backward_bias = 1;
      end
    endcase
  endfunction

  // Plan both biases for one result, aiming at the kind and scope of its directions planned least often
  function automatic int plan_biases(input int result, output logic [15:0] bias, output logic [15:0] backward_bias);
    logic [63:0] header;
    bit tried [TIE_KINDS][2];
    int first;
    int last;
    int kind;
    int scope;
    int part;
    int intra;
    int sad_forward;
    int sad_backward;
    int trial_bias;
    int trial_backward;
    int unsigned kinds;
    header = result_word(result, 0);
    bias = 16'h0040;
    backward_bias = 16'h0011;
    if (header[21:19] != 3'b000) return -1;
    if (header[16] && header[17]) begin
      first = TIE_FB_EQUAL;
      last = TIE_CARRY_FORWARD;
    end else if (header[17]) begin
      first = TIE_BACKWARD_EQUAL;
      last = TIE_CARRY_INTRA;
    end else begin
      first = TIE_FORWARD_ONLY;
      last = TIE_FORWARD_ONLY;
    end
    foreach (tried[k, c]) tried[k][c] = 1'b0;
    for (int round = 0; round < 2 * (last - first + 1); round++) begin
      kind = -1;
      scope = 0;
      for (int k = first; k <= last; k++) begin
        for (int c = 0; c < 2; c++) begin
          if (!tried[k][c] && (kind < 0 || tie_planned[k][c] < tie_planned[kind][scope])) begin
            kind = k;
            scope = c;
          end
        end
      end
      tried[kind][scope] = 1'b1;
      for (int step = 0; step < 5; step++) begin
        part = (scope == 0) ? 0 : 1 + (result + step) % 4;
        if (scope == 0 && step > 0) break;
        part_costs(result, part, intra, sad_forward, sad_backward);
        tie_biases(kind, sad_forward, sad_backward, intra, trial_bias, trial_backward);
        if (trial_bias < 1 || trial_bias > 65535 || trial_backward < 1 || trial_backward > 65535) continue;
        kinds = result_ties(result, part, 16'(trial_bias), 16'(trial_backward));
        if (!kinds[kind]) continue;
        bias = 16'(trial_bias);
        backward_bias = 16'(trial_backward);
        tie_planned[kind][scope]++;
        return kind * 8 + part;
      end
    end
    return -1;
  endfunction

  // Stream packets one at a time, each with biases planned for a tie
  task automatic stream_planned(input int first, input int last, input string label);
    logic [15:0] bias;
    logic [15:0] backward_bias;
    int plan;
    for (int p = first; p < last; p++) begin
      plan = plan_biases(p, bias, backward_bias);
      set_bias(bias);
      set_backward_bias(backward_bias);
      if (plan < 0)
        note($sformatf("%s packet %0d: INTRA_BIAS 0x%04h, BACKWARD_BIAS 0x%04h, no tie planned", label, p - case_first[case_of(p)], bias, backward_bias));
      else
        note($sformatf("%s packet %0d: INTRA_BIAS 0x%04h, BACKWARD_BIAS 0x%04h for %s in part %0d",
                       label, p - case_first[case_of(p)], bias, backward_bias, tie_name(plan / 8), plan % 8));
      @(negedge clk);
      expect_results(p, p + 1);
      start_stream(p, p + 1, 0);
      wait_results($sformatf("%s packet %0d", label, p - case_first[case_of(p)]));
    end
  endtask

  // Pulse ring_rst_n alone, ending one ring edge before the first edge that the node samples
  task automatic pulse_ring_reset();
    @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  // Pulse rst_n alone on an idle engine, with a write of BACKWARD_BIAS during it
  // Returns two clk edges after the release, where the main logic has left reset.
  task automatic pulse_main_reset(input logic [15:0] trial);
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b0;
    ring_expect_status(1'b1, REG_BACKWARD_BIAS, {16'h0000, trial}, NOT_READY);
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    results_since_reset = 0;
    @(posedge clk);
    #0.05;
    @(posedge clk);
    #0.05;
  endtask

  // Write BACKWARD_BIAS while rst_n is released, the request sent a number of ring edges after it fell
  // The write completes with status 1 and no effect while the main logic is
  // in reset, and with status 0 and its effect after.
  task automatic write_near_main_release(input int edges, input logic [15:0] bias, output bit done);
    logic [2:0] status;
    logic [31:0] echo;
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge ring_clk);
        #4.3;
        rst_n = 1'b1;
      end
      begin
        repeat (edges) @(posedge ring_clk);
        ring_access(1'b1, REG_BACKWARD_BIAS, {16'h0000, bias}, status, echo);
      end
    join
    if (status != DONE && status != NOT_READY)
      fail($sformatf("write of BACKWARD_BIAS near the release of rst_n gave status %0d", status));
    done = (status == DONE);
    ring_expect(REG_BACKWARD_BIAS, done ? {16'h0000, bias} : 32'h0000_0000);
  endtask

  function automatic string hint_text(input logic [9:0] hints);
    return $sformatf("block %0d, quadrants %0d %0d %0d %0d", hints[1:0], hints[3:2], hints[5:4], hints[7:6], hints[9:8]);
  endfunction

  // Stream the carry case at BACKWARD_BIAS 0x00FF and 0x0100, and check its hints against fixed values
  // Every result has block SADs of 0xFF00, quadrant SADs of 0x3FC0 and intra
  // costs of 0, so at INTRA_BIAS 0xFFFF the backward block sum meets the intra
  // sum of 0xFFFF at 0x00FF and passes it at 0x0100 with a carry into bit 16.
  // The quadrant sums stay far below it. A 16-bit adder would wrap the block sum
  // to 0 and give backward.
  task automatic stream_carry(input int first, input int count);
    logic [15:0] backward_values [2];
    logic [9:0] backward_hints [2];
    logic [9:0] both_hints;
    logic [9:0] expected;
    logic [63:0] header;
    int intra;
    int sad_forward;
    int sad_backward;
    int sad;
    backward_values = '{16'h00FF, 16'h0100};
    backward_hints = '{10'h155, 10'h156};
    both_hints = 10'h000;

    // Check the costs that the expected hints rest on
    for (int r = first; r < first + count; r++) begin
      header = result_word(r, 0);
      if (!header[17] || header[21:19] != 3'b000) fail($sformatf("carry result %0d is not a backward search without errors", r - first));
      for (int part = 0; part < 5; part++) begin
        part_costs(r, part, intra, sad_forward, sad_backward);
        sad = (part == 0) ? 'hFF00 : 'h3FC0;
        if (intra != 0 || sad_backward != sad || sad_forward != (header[16] ? sad : 0))
          fail($sformatf("carry result %0d part %0d has intra %0d and SADs %0d and %0d, not 0 and %0d", r - first, part, intra,
                         sad_forward, sad_backward, sad));
      end
    end

    set_bias(16'hFFFF);
    for (int pass = 0; pass < 2; pass++) begin
      set_backward_bias(backward_values[pass]);
      for (int r = first; r < first + count; r++) hints_taken[r] = '1;
      @(negedge clk);
      expect_results(first, first + count);
      start_stream(first, first + count, 0);
      note($sformatf("streaming carry with INTRA_BIAS 0xFFFF and BACKWARD_BIAS 0x%04h", backward_values[pass]));
      wait_results($sformatf("carry at BACKWARD_BIAS 0x%04h", backward_values[pass]));

      // Compare with the fixed hints
      for (int r = first; r < first + count; r++) begin
        expected = result_word(r, 0)[16] ? both_hints : backward_hints[pass];
        if (hints_taken[r] != expected)
          fail($sformatf("carry result %0d at BACKWARD_BIAS 0x%04h: %s, expected %s", r - first, backward_values[pass],
                         hint_text(hints_taken[r]), hint_text(expected)));
      end
      note($sformatf("carry at BACKWARD_BIAS 0x%04h: both directions %s, backward only %s", backward_values[pass],
                     hint_text(both_hints), hint_text(backward_hints[pass])));
    end
  endtask

  // Check BACKWARD_BIAS: map, resets, hints at every tie, writes during traffic
  task automatic run_backward();
    int rows;
    int strips;
    int workload;
    int bist_first;
    int headers;
    int errors;
    int carry;
    int split;
    int finish;
    int moved;
    int missing;
    int most;
    int polls;
    int results;
    int result_errors;
    int release_cycle;
    int sweep_done;
    int sweep_refused;
    int holds;
    bit done;
    logic [2:0] status;
    logic [15:0] backward_bias;
    logic [15:0] bias_new;
    logic [15:0] trial;
    logic [31:0] data;
    load_case("rows");
    load_case("strips");
    load_case("workload");
    load_case("bist_before");
    load_case("errors");
    load_case("headers");
    load_case("carry");
    set_limits();
    cycle_limit += 100000;
    reset_both();
    rows = case_first[0];
    strips = case_first[1];
    workload = case_first[2];
    bist_first = case_first[3];
    errors = case_first[4];
    headers = case_first[5];
    carry = case_first[6];
    foreach (tie_count[k, c]) tie_count[k][c] = 0;
    foreach (tie_planned[k, c]) tie_planned[k][c] = 0;

    // Read the map after reset
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_FFFF);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_FFFF);
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_0000);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
    ring_write(REG_BACKWARD_BIAS, 32'hABCD_1234);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
    ring_write(REG_INTRA_BIAS, 32'h0000_C3C3);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
    ring_expect(REG_INTRA_BIAS, 32'h0000_C3C3);
    ring_write(REG_BACKWARD_BIAS, 32'h0000_0001);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0001);
    ring_expect(REG_INTRA_BIAS, 32'h0000_C3C3);
    ring_expect_status(1'b1, REG_ID, 32'h0000_0000, DONE);
    ring_expect(REG_ID, ID_VALUE);

    // Probe addresses that a partial decode would alias to 0x07
    ring_expect_status(1'b0, 8'h08, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'h0F, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'h17, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'h47, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'h87, '0, NO_REGISTER);
    ring_expect_status(1'b0, 8'hFF, '0, NO_REGISTER);
    ring_expect_status(1'b1, 8'h08, 32'h0000_1111, NO_REGISTER);
    ring_expect_status(1'b1, 8'h0F, 32'h0000_2222, NO_REGISTER);
    ring_expect_status(1'b1, 8'h47, 32'h0000_3333, NO_REGISTER);
    ring_expect_status(1'b1, 8'h87, 32'h0000_4444, NO_REGISTER);
    ring_expect_status(1'b1, 8'hFF, 32'h0000_5555, NO_REGISTER);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0001);
    note("ID 0x4D450101, BACKWARD_BIAS resets to 0, holds bits 15:0, is apart from INTRA_BIAS and has no alias");

    // Reset the ring alone, then read and write in the first ring cycle after it
    set_backward_bias(16'h6C93);
    pulse_ring_reset();
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_6C93);
    pulse_ring_reset();
    ring_write(REG_BACKWARD_BIAS, 32'h0000_0A0B);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0A0B);
    note("ring_rst_n alone keeps BACKWARD_BIAS, and accesses in the first ring cycle after it complete");

    // Reset the main domain alone, then read and write in the first ring cycle after it
    pulse_main_reset(16'h0BAD);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000, 1'b1);
    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
    ring_write(REG_BACKWARD_BIAS, 32'h0000_F00D);
    pulse_main_reset(16'h0BAD);
    ring_access(1'b1, REG_BACKWARD_BIAS, 32'h0000_3C5A, status, data, 1'b1);
    if (status != DONE) fail($sformatf("write of BACKWARD_BIAS in the first ring cycle after rst_n gave status %0d", status));
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_3C5A);
    note("rst_n alone clears BACKWARD_BIAS, a write during it has no effect, and accesses right after it complete");

    // Stream headers at the largest BACKWARD_BIAS, which must leave the hints of its errors at 0
    set_bias(16'h0000);
    set_backward_bias(16'hFFFF);
    @(negedge clk);
    expect_results(headers, headers + case_packets[5]);
    start_stream(headers, headers + case_packets[5], 0);
    note("streaming headers with INTRA_BIAS 0 and BACKWARD_BIAS 0xFFFF");
    wait_results("headers");
    check_registers(case_packets[5], count_errors(headers, headers + case_packets[5]), {30'd0, 1'b1, window_after(headers, headers + case_packets[5], 1'b0)});

    // Sweep a write over the ring edges around the release of rst_n
    sweep_done = 0;
    sweep_refused = 0;
    for (int edges = 0; edges <= 6; edges++) begin
      set_backward_bias(16'h1234);
      write_near_main_release(edges, 16'(16'h5A00 + edges), done);
      if (done) sweep_done++;
      else sweep_refused++;
    end
    note($sformatf("writes swept around the release of rst_n: %0d refused with status 1, %0d done with status 0", sweep_refused, sweep_done));
    if (sweep_done == 0 || sweep_refused == 0) fail("the writes around the release of rst_n did not reach both outcomes");

    // Stream errors at the largest BACKWARD_BIAS, which must leave the hints of its errors at 0
    // The errors case needs the state that rst_n leaves, so the sweep's last reset ends just before it.
    set_bias(16'h0000);
    set_backward_bias(16'hFFFF);
    @(negedge clk);
    expect_results(errors, errors + case_packets[4]);
    start_stream(errors, errors + case_packets[4], 0);
    note("streaming errors with INTRA_BIAS 0 and BACKWARD_BIAS 0xFFFF");
    wait_results("errors");
    results = case_packets[4];
    result_errors = count_errors(errors, errors + case_packets[4]);
    check_registers(results, result_errors, {30'd0, 1'b1, window_after(errors, errors + case_packets[4], 1'b0)});

    // Stream each packet alone with biases planned for a tie
    stream_planned(rows, rows + case_packets[0], "rows");
    for (int pass = 0; pass < 4; pass++) begin
      note("backward-only row of rows again with other ties");
      stream_planned(rows + 4, rows + 8, "rows");
    end
    stream_planned(strips, strips + case_packets[1], "strips");
    note("strips again with other ties");
    stream_planned(strips, strips + case_packets[1], "strips");
    results += case_packets[0] + 16 + 2 * case_packets[1];
    check_registers(results, result_errors, {30'd0, 1'b1, 1'b1});

    // Stream the block of zeros against windows of 255 on both sides of the carry into bit 16
    stream_carry(carry, case_packets[6]);
    results += 2 * case_packets[6];
    check_registers(results, result_errors, {30'd0, 1'b1, 1'b1});

    // Run BIST with BACKWARD_BIAS set, and write it during the run
    set_backward_bias(16'h0ABC);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_read(REG_STATUS, data);
    if (!data[2]) fail($sformatf("STATUS 0x%02h does not show the BIST run", data));
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0ABC);
    ring_write(REG_BACKWARD_BIAS, 32'h0000_0DEF);
    wait_bist(polls);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0DEF);
    backward_history[0] = 16'h0DEF;
    note($sformatf("BIST passed after %0d polls, BACKWARD_BIAS written during it reads 0x0DEF", polls));
    @(negedge clk);
    expect_results(rows + 8, rows + 12);
    start_stream(rows + 8, rows + 12, 0);
    note("streaming the bidirectional row of rows with BACKWARD_BIAS 0x0DEF");
    wait_results("rows after BIST");

    // Return to 0 with a write of the upper bits alone, which must give the results of the case files
    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_0000);
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
    backward_history[0] = 16'h0000;
    set_bias(16'(case_bias[0]));
    hints_changed = 0;
    @(negedge clk);
    expect_results(rows + 8, rows + 12);
    start_stream(rows + 8, rows + 12, 0);
    note($sformatf("streaming the bidirectional row of rows with BACKWARD_BIAS 0 and INTRA_BIAS 0x%04h", case_bias[0]));
    wait_results("rows at BACKWARD_BIAS 0");
    if (hints_changed != 0) fail($sformatf("%0d results at BACKWARD_BIAS 0 differ from the case files", hints_changed));
    results += 8;
    check_registers(results, result_errors, {27'd0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1});

    // Write BACKWARD_BIAS during traffic, at a different word of the result stream each time
    split = workload + 28;
    finish = workload + case_packets[2];
    set_bias(16'h0100);
    set_backward_bias(16'h0008);
    ready_percent = 80;
    @(negedge clk);
    expect_results(workload, split);
    start_stream(workload, split, 0);
    note("streaming the first 28 packets of workload with INTRA_BIAS 0x0100 and BACKWARD_BIAS 0x0008");
    backward_ambiguous = 0;
    for (int k = 1; k <= 10; k++) begin
      int taken;
      int offset;
      taken = expect_result;
      offset = (5 * k) % RESULT_WORDS;
      while (expect_result == taken || expect_word != offset) @(negedge clk);
      repeat ($urandom_range(7)) @(negedge clk);
      trial = (k % 2 == 1) ? 16'(16'h00C0 + k) : 16'(16'h0008 + k);
      write_backward_bias(trial);
      note($sformatf("BACKWARD_BIAS written with 0x%04h after result word %0d", trial, offset));
    end

    // Write both biases while word 0 of a result is held
    while (res_valid || expect_word != 0) @(negedge clk);
    ready_hold_low = 1'b1;
    while (!res_valid) @(negedge clk);
    holds = hold_checks;
    bias_new = 16'h0180;
    bias_other = bias_main;
    bias_main = bias_new;
    bias_tolerant = 1'b1;
    ring_write(REG_INTRA_BIAS, {16'h0000, bias_new});
    write_backward_bias(16'h00D0);
    repeat (20) @(negedge clk);
    if (expect_word != 0 || hold_checks - holds < 20) fail("word 0 of a result was not held through the bias writes");
    ready_hold_low = 1'b0;
    note($sformatf("INTRA_BIAS 0x%04h and BACKWARD_BIAS 0x00D0 written while word 0 was held for %0d cycles",
                   bias_new, hold_checks - holds));
    if (drive_word >= drive_end) fail("workload prefix ended before the writes during traffic were done");
    wait_results("workload prefix");
    note($sformatf("writes during traffic: %0d of 28 results had hints that told the candidate values apart", backward_ambiguous));
    if (backward_ambiguous == 0) fail("no result during the writes told the old and new BACKWARD_BIAS apart");

    // Choose a last value whose hints differ from the one before on the rest of workload and from 0 on bist_before
    most = -1;
    backward_bias = 16'h0018;
    for (int c = 0; c < 4; c++) begin
      logic [15:0] candidate;
      int changed;
      int cleared;
      candidate = 16'(16'h0018 << c);
      changed = 0;
      cleared = 0;
      for (int r = split; r < finish; r++) begin
        if (compute_hints(r, bias_new, candidate) != compute_hints(r, bias_new, 16'h00D0)) changed++;
      end
      for (int r = bist_first; r < bist_first + case_packets[3]; r++) begin
        if (compute_hints(r, 16'h0000, candidate) != compute_hints(r, 16'h0000, 16'h0000)) cleared++;
      end
      if (((changed < cleared) ? changed : cleared) > most) begin
        most = (changed < cleared) ? changed : cleared;
        backward_bias = candidate;
      end
    end

    // Write it on the idle engine, then stream the rest, which must use it exactly
    ring_expect(REG_INTRA_BIAS, {16'h0000, bias_new});
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_00D0);
    bias_tolerant = 1'b0;
    write_backward_bias(backward_bias);
    ring_expect(REG_BACKWARD_BIAS, {16'h0000, backward_bias});
    backward_floor = backward_latest;
    backward_moved = 0;
    @(negedge clk);
    expect_results(split, finish);
    start_stream(split, finish, 0);
    note($sformatf("streaming the rest of workload with BACKWARD_BIAS 0x%04h written while idle", backward_bias));

    // Reset the ring in mid-traffic with a request offered at the asserting edge
    while (expect_result < split + 2) @(negedge clk);
    ring_drive(1'b1, ring_request(1'b0, REG_ID, '0));
    #6.0;
    ring_rst_n = 1'b0;
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    ring_send({1'b0, 1'b0, 3'd2, 3'd0, REG_BACKWARD_BIAS, 32'h0000_0000});
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_expect(REG_BACKWARD_BIAS, {16'h0000, backward_bias});
    note($sformatf("ring_rst_n in mid-traffic kept BACKWARD_BIAS 0x%04h, read in the first ring cycle after it", backward_bias));
    while (expect_result < split + 5) @(negedge clk);
    note($sformatf("%0d results after the idle write passed only with its value", backward_moved));
    if (backward_moved == 0) fail("no result after the idle write told its value from the one before");

    // Abandon a write by a ring reset
    trial = backward_bias ^ 16'h0060;
    settle_backward_bias(trial);
    ring_drive(1'b1, ring_request(1'b1, REG_BACKWARD_BIAS, {16'h0000, trial}));
    response_seen = 1'b0;
    access_open = 1'b1;
    ring_drive(1'b0, 48'({$urandom, $urandom}));
    #3.0;
    ring_rst_n = 1'b0;
    if (response_seen) fail("write answered before the ring reset, the abandoned case was not reached");
    access_open = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_read(REG_BACKWARD_BIAS, data);
    if (data != {16'h0000, backward_bias} && data != {16'h0000, trial})
      fail($sformatf("BACKWARD_BIAS reads %08h after an abandoned write, expected %04h or %04h", data, backward_bias, trial));
    note($sformatf("abandoned write of BACKWARD_BIAS 0x%04h %s", trial, (data[15:0] == trial) ? "took effect once" : "had no effect"));
    if (data[15:0] == backward_bias) backward_history[backward_latest] = backward_bias;

    // Reset the main domain in mid-traffic, inside a result packet
    while (expect_result < split + 7 || expect_word < 4) @(negedge clk);
    moved = 0;
    for (int r = bist_first; r < bist_first + case_packets[3]; r++) begin
      if (compute_hints(r, 16'h0000, 16'h0000) != compute_hints(r, 16'h0000, data[15:0])) moved++;
    end
    if (moved == 0) fail($sformatf("BACKWARD_BIAS 0x%04h changes no hint of bist_before", data[15:0]));
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b0;
    drive_on = 1'b0;
    drive_abort = 1'b1;
    ready_percent = 100;
    note($sformatf("rst_n asserted with %0d results of the rest of workload taken and %0d words of the next dropped",
                   expect_result - split, expect_word));
    expect_word = 0;
    expect_end = expect_result;
    ring_expect_status(1'b0, REG_BACKWARD_BIAS, '0, NOT_READY);
    ring_expect_status(1'b1, REG_BACKWARD_BIAS, 32'h0000_0BAD, NOT_READY);
    note("ring read and write of BACKWARD_BIAS during rst_n completed with status 1");

    // Release, offer bist_before from the first cycle and read in the first ring cycle after the reset
    @(negedge clk);
    #(low_ns / 2.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    results_since_reset = 0;
    backward_history[0] = 16'h0000;
    backward_latest = 0;
    backward_floor = 0;
    bias_main = 16'h0000;
    bias_tolerant = 1'b0;
    expect_results(bist_first, bist_first + case_packets[3]);
    @(posedge clk);
    #0.05;
    start_stream(bist_first, bist_first + case_packets[3], 0);
    @(posedge clk);
    #0.05;
    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000, 1'b1);
    note($sformatf("BACKWARD_BIAS reads 0 in the first ring cycle after rst_n; bist_before has %0d results that 0x%04h would change",
                   moved, data[15:0]));
    while (header_cycle[bist_first] < 0) @(negedge clk);
    if (header_cycle[bist_first] - release_cycle + 1 != 4)
      fail($sformatf("first word after the reset taken at clk edge %0d, not at edge 4", header_cycle[bist_first] - release_cycle + 1));
    wait_results("bist_before");
    check_registers(case_packets[3], 0, {30'd0, 1'b1, 1'b1});

    // Report the ties reached in the block and in a quadrant
    missing = 0;
    for (int kind = 0; kind < TIE_KINDS; kind++) begin
      note($sformatf("tie %s: planned %0d/%0d, met in %0d blocks and %0d quadrants", tie_name(kind),
                     tie_planned[kind][0], tie_planned[kind][1], tie_count[kind][0], tie_count[kind][1]));
      if (tie_count[kind][0] == 0) missing++;
      if (tie_count[kind][1] == 0) missing++;
    end
    if (missing > 0) fail($sformatf("%0d tie kinds were never met in the block or in a quadrant", missing));
  endtask

  // Stream each sequence of a framing case after its own reset
  // The packets of one sequence share the high byte of their tags.
  task automatic run_framing(input string name);
    int index;
    int first;
    int last;
    int next;
    index = case_count;
    load_case(name);
    set_limits();
    first = case_first[index];
    last = first + case_packets[index];
    while (first < last) begin
      next = first + 1;
      while (next < last && header_of(next)[15:8] == header_of(first)[15:8]) next++;
      reset_both();
      set_bias(16'(case_bias[index]));
      @(negedge clk);
      expect_results(first, next);
      start_stream(first, next, 0);
      note($sformatf("streaming %s sequence 0x%02h: %0d packets", name, header_of(first)[15:8], next - first));
      wait_results($sformatf("%s sequence 0x%02h", name, header_of(first)[15:8]));
      check_registers(next - first, count_errors(first, next), {30'd0, 1'b1, window_after(first, next, 1'b0)});
      first = next;
    end
  endtask

  // Stream framing, then the cases that hold the rest of its cut row starts
  task automatic run_framing_cases();
    run_framing("framing");
    run_framing("cut_starts_1");
    run_framing("cut_starts_2");
    run_framing("cut_starts_3");
  endtask

  // Select the test
  initial begin
    string test;
    read_period();
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    test_name = test;
    note($sformatf("test %s, clk period %0.4f ns, ring_clk period 10 ns", test, period_ns));

    if (test == "workload") run_workload();
    else if (test == "edges") run_edges();
    else if (test == "strips") run_stream("strips", 0, 100);
    else if (test == "rows") run_stream("rows", 20, 70);
    // The sign-off bench takes at most twelve runs, so errors also streams the framing cases.
    else if (test == "errors") begin
      run_stream("errors", 0, 100);
      run_framing_cases();
    end
    else if (test == "reset_main") run_reset_main();
    else if (test == "reset_ring") run_reset_ring();
    else if (test == "bist") run_bist();
    else if (test == "ring") run_ring();
    else if (test == "protocol") run_protocol();
    // The same limit has headers also stream boundaries.
    else if (test == "headers") begin
      run_stream("headers", 0, 100);
      run_boundaries();
    end
    else if (test == "backward") run_backward();
    else if (test == "framing") run_framing_cases();
    else if (test == "boundaries") run_boundaries();
    else fail({"unknown test ", test});

    summary();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
