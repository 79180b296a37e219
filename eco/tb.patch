diff -ruN a/tb/barite_me_tb.sv b/tb/barite_me_tb.sv
--- a/tb/barite_me_tb.sv
+++ b/tb/barite_me_tb.sv
@@ -65,7 +65,8 @@
   localparam logic [7:0] REG_INTRA_BIAS = 8'h04;
   localparam logic [7:0] REG_RESULTS = 8'h05;
   localparam logic [7:0] REG_ERRORS = 8'h06;
-  localparam logic [31:0] ID_VALUE = 32'h4D45_0100;
+  localparam logic [7:0] REG_BACKWARD_BIAS = 8'h07;
+  localparam logic [31:0] ID_VALUE = 32'h4D45_0101;
 
   // Macros of each kind and their words, for the March C- access counts
   localparam int PIXEL_MACROS = 6;
@@ -193,10 +194,10 @@
   // Hold the test cases
   string case_dir = "tests/cases";
   int case_count = 0;
-  string case_name [3];
-  int case_first [3];
-  int case_packets [3];
-  int case_bias [3];
+  string case_name [7];
+  int case_first [7];
+  int case_packets [7];
+  int case_bias [7];
 
   logic [128:0] packet_mem [PACKET_DEPTH];
   logic [64:0] result_mem [RESULT_DEPTH];
@@ -209,6 +210,7 @@
   int header_cycle [PACKET_LIMIT];
   real header_time [PACKET_LIMIT];
   int last_cycle [PACKET_LIMIT];
+  logic [9:0] hints_taken [PACKET_LIMIT];
 
   function automatic bit file_exists(input string path);
     int handle;
@@ -237,10 +239,22 @@
     return result_word(result, 0)[21:19] != 3'b000;
   endfunction
 
+  // Read the costs of one part of a result: the block, then quadrants 0 to 3
+  function automatic void part_costs(input int result, input int part, output int intra, output int sad_forward, output int sad_backward);
+    if (part == 0) begin
+      intra = int'(result_word(result, 0)[63:48]);
+      sad_forward = int'(result_word(result, 2)[31:16]);
+      sad_backward = int'(result_word(result, 7)[31:16]);
+    end else begin
+      intra = int'(result_word(result, 1)[16 * (part - 1) +: 16]);
+      sad_forward = int'(result_word(result, 3 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
+      sad_backward = int'(result_word(result, 8 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
+    end
+  endfunction
+
   // Recompute the five hints from a result's own costs
-  function automatic logic [9:0] compute_hints(input int result, input logic [15:0] bias);
+  function automatic logic [9:0] compute_hints(input int result, input logic [15:0] bias, input logic [15:0] backward_bias);
     logic [63:0] header;
-    logic [63:0] quadrant_intra;
     logic [9:0] hints;
     int intra;
     int sad_forward;
@@ -248,28 +262,19 @@
     int best;
     int value;
     header = result_word(result, 0);
-    quadrant_intra = result_word(result, 1);
     hints = '0;
     if (header[21:19] != 3'b000) return '0;
     for (int part = 0; part < 5; part++) begin
-      if (part == 0) begin
-        intra = int'(header[63:48]);
-        sad_forward = int'(result_word(result, 2)[31:16]);
-        sad_backward = int'(result_word(result, 7)[31:16]);
-      end else begin
-        intra = int'(quadrant_intra[16 * (part - 1) +: 16]);
-        sad_forward = int'(result_word(result, 3 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
-        sad_backward = int'(result_word(result, 8 + (part - 1) / 2)[32 * ((part - 1) % 2) + 16 +: 16]);
-      end
+      part_costs(result, part, intra, sad_forward, sad_backward);
       best = -1;
       value = 0;
       if (header[16]) begin
         best = 0;
         value = sad_forward;
       end
-      if (header[17] && (best < 0 || sad_backward < value)) begin
+      if (header[17] && (best < 0 || sad_backward + int'(backward_bias) < value)) begin
         best = 1;
-        value = sad_backward;
+        value = sad_backward + int'(backward_bias);
       end
       if (best < 0 || intra + int'(bias) < value) best = 2;
       hints[2 * part +: 2] = 2'(best);
@@ -277,6 +282,136 @@
     return hints;
   endfunction
 
+  // Count the ties that decide hints at a non-zero BACKWARD_BIAS
+  // F is the forward SAD, B the backward SAD plus BACKWARD_BIAS and I the
+  // intra cost plus INTRA_BIAS, all at 17 bits. Each kind names the values
+  // that meet and the packet's directions, and the third value lies clear of
+  // them, so the tie alone decides the hint.
+  localparam int TIE_FB_EQUAL = 0;
+  localparam int TIE_FB_BELOW = 1;
+  localparam int TIE_FB_ABOVE = 2;
+  localparam int TIE_BI_EQUAL = 3;
+  localparam int TIE_BI_BELOW = 4;
+  localparam int TIE_BI_ABOVE = 5;
+  localparam int TIE_FI_EQUAL = 6;
+  localparam int TIE_FI_BELOW = 7;
+  localparam int TIE_FI_ABOVE = 8;
+  localparam int TIE_ALL_EQUAL = 9;
+  localparam int TIE_CARRY_FORWARD = 10;
+  localparam int TIE_BACKWARD_EQUAL = 11;
+  localparam int TIE_BACKWARD_BELOW = 12;
+  localparam int TIE_BACKWARD_ABOVE = 13;
+  localparam int TIE_CARRY_EQUAL = 14;
+  localparam int TIE_CARRY_BELOW = 15;
+  localparam int TIE_CARRY_ABOVE = 16;
+  localparam int TIE_CARRY_INTRA = 17;
+  localparam int TIE_FORWARD_ONLY = 18;
+  localparam int TIE_KINDS = 19;
+  localparam int SUM_CARRY = 1 << 16;
+
+  // Counts are kept apart for the block (scope 0) and the quadrants (scope 1)
+  int tie_count [TIE_KINDS][2];
+  int tie_planned [TIE_KINDS][2];
+
+  function automatic string tie_name(input int kind);
+    case (kind)
+      TIE_FB_EQUAL: return "both, B = F";
+      TIE_FB_BELOW: return "both, B = F - 1";
+      TIE_FB_ABOVE: return "both, B = F + 1";
+      TIE_BI_EQUAL: return "both, B = I below F";
+      TIE_BI_BELOW: return "both, I = B - 1 below F";
+      TIE_BI_ABOVE: return "both, I = B + 1, B below F";
+      TIE_FI_EQUAL: return "both, I = F below B";
+      TIE_FI_BELOW: return "both, I = F - 1 below B";
+      TIE_FI_ABOVE: return "both, I = F + 1 below B";
+      TIE_ALL_EQUAL: return "both, F = B = I";
+      TIE_CARRY_FORWARD: return "both, B carries, its low 16 bits below F and I";
+      TIE_BACKWARD_EQUAL: return "backward only, B = I";
+      TIE_BACKWARD_BELOW: return "backward only, I = B - 1";
+      TIE_BACKWARD_ABOVE: return "backward only, I = B + 1";
+      TIE_CARRY_EQUAL: return "backward only, B = I, both carry";
+      TIE_CARRY_BELOW: return "backward only, I = B - 1, both carry";
+      TIE_CARRY_ABOVE: return "backward only, I = B + 1, both carry";
+      TIE_CARRY_INTRA: return "backward only, B carries, its low 16 bits below I";
+      default: return "forward only, BACKWARD_BIAS below F and I";
+    endcase
+  endfunction
+
+  // Return the tie kinds of one part as a bit mask
+  function automatic int unsigned part_ties(input bit forward, input bit backward, input int sad_forward, input int sad_backward,
+                                            input int intra, input logic [15:0] bias, input logic [15:0] backward_bias);
+    int unsigned kinds;
+    int f;
+    int b;
+    int i;
+    kinds = 0;
+    f = sad_forward;
+    b = sad_backward + int'(backward_bias);
+    i = intra + int'(bias);
+    if (backward_bias == 0) return 0;
+    if (forward && backward) begin
+      if (b == f && i > f) kinds |= 1 << TIE_FB_EQUAL;
+      if (b == f - 1 && i > b) kinds |= 1 << TIE_FB_BELOW;
+      if (b == f + 1 && i > f) kinds |= 1 << TIE_FB_ABOVE;
+      if (bias != 0 && f > b && f > i) begin
+        if (i == b) kinds |= 1 << TIE_BI_EQUAL;
+        if (i == b - 1) kinds |= 1 << TIE_BI_BELOW;
+        if (i == b + 1) kinds |= 1 << TIE_BI_ABOVE;
+      end
+      if (bias != 0 && b > f && b > i) begin
+        if (i == f) kinds |= 1 << TIE_FI_EQUAL;
+        if (i == f - 1) kinds |= 1 << TIE_FI_BELOW;
+        if (i == f + 1) kinds |= 1 << TIE_FI_ABOVE;
+      end
+      if (bias != 0 && f == b && b == i) kinds |= 1 << TIE_ALL_EQUAL;
+      if (b >= SUM_CARRY && b - SUM_CARRY < f && b - SUM_CARRY < i) kinds |= 1 << TIE_CARRY_FORWARD;
+    end else if (backward && bias != 0) begin
+      if (i == b) kinds |= 1 << ((b >= SUM_CARRY) ? TIE_CARRY_EQUAL : TIE_BACKWARD_EQUAL);
+      if (i == b - 1) kinds |= 1 << ((i >= SUM_CARRY) ? TIE_CARRY_BELOW : TIE_BACKWARD_BELOW);
+      if (i == b + 1) kinds |= 1 << ((b >= SUM_CARRY) ? TIE_CARRY_ABOVE : TIE_BACKWARD_ABOVE);
+      if (b >= SUM_CARRY && i < SUM_CARRY && b - SUM_CARRY < i) kinds |= 1 << TIE_CARRY_INTRA;
+    end else if (forward) begin
+      if (int'(backward_bias) < f && int'(backward_bias) < i) kinds |= 1 << TIE_FORWARD_ONLY;
+    end
+    return kinds;
+  endfunction
+
+  function automatic int unsigned result_ties(input int result, input int part, input logic [15:0] bias, input logic [15:0] backward_bias);
+    logic [63:0] header;
+    int intra;
+    int sad_forward;
+    int sad_backward;
+    header = result_word(result, 0);
+    if (header[21:19] != 3'b000) return 0;
+    part_costs(result, part, intra, sad_forward, sad_backward);
+    return part_ties(header[16], header[17], sad_forward, sad_backward, intra, bias, backward_bias);
+  endfunction
+
+  function automatic void count_ties(input int result, input logic [15:0] bias, input logic [15:0] backward_bias);
+    int unsigned kinds;
+    for (int part = 0; part < 5; part++) begin
+      kinds = result_ties(result, part, bias, backward_bias);
+      for (int kind = 0; kind < TIE_KINDS; kind++) begin
+        if (kinds[kind]) tie_count[kind][(part == 0) ? 0 : 1]++;
+      end
+    end
+  endfunction
+
+  // Values of BACKWARD_BIAS that results may use
+  // A write during traffic appends its value. A result may use any value from
+  // the one the last result used to the newest, so values are taken in order.
+  localparam int BACKWARD_HISTORY = 32;
+  logic [15:0] backward_history [BACKWARD_HISTORY];
+  int backward_latest = 0;
+  int backward_floor = 0;
+  int backward_offered = 0;
+  int backward_ambiguous = 0;
+  int backward_moved = 0;
+
+  initial begin
+    foreach (backward_history[j]) backward_history[j] = '0;
+  end
+
   task automatic load_case(input string name);
     string directory;
     int index;
@@ -285,6 +420,8 @@
     int packets;
     int found;
     int first;
+    logic [128:0] last_word;
+    logic [128:0] next_word;
     directory = {case_dir, "/", name};
     index = case_count;
     foreach (meta_mem[i]) meta_mem[i] = '1;
@@ -304,9 +441,15 @@
     if (result_words != packets * RESULT_WORDS) fail($sformatf("case %s: %0d result words for %0d packets", name, result_words, packets));
 
     // Load packets behind a sentinel so that a short file is seen
+    // A word of 255s with pix_last is all ones, so the file is read behind
+    // zeros as well, and a word counts as read when either read changed it.
+    for (int i = word_total; i <= word_total + words; i++) packet_mem[i] = '0;
+    $readmemh({directory, "/packets.hex"}, packet_mem, word_total);
+    last_word = packet_mem[word_total + words - 1];
+    next_word = packet_mem[word_total + words];
     for (int i = word_total; i <= word_total + words; i++) packet_mem[i] = '1;
     $readmemh({directory, "/packets.hex"}, packet_mem, word_total);
-    if (packet_mem[word_total + words - 1] == '1 || packet_mem[word_total + words] != '1)
+    if ((packet_mem[word_total + words - 1] == '1 && last_word == '0) || packet_mem[word_total + words] != '1 || next_word != '0)
       fail($sformatf("case %s: packets.hex does not hold %0d words", name, words));
     found = 0;
     packet_start[packet_total] = word_total;
@@ -333,7 +476,7 @@
         if (result_mem[r * RESULT_WORDS + w][64] != (w == RESULT_WORDS - 1))
           fail($sformatf("case %s: results.hex result %0d word %0d has a wrong res_last", name, r - first, w));
       end
-      if (compute_hints(r, 16'(meta_mem[2])) != result_word(r, 0)[41:32])
+      if (compute_hints(r, 16'(meta_mem[2]), 16'h0000) != result_word(r, 0)[41:32])
         fail($sformatf("case %s: expected result %0d has hints that disagree with its own costs", name, r - first));
     end
 
@@ -555,6 +698,7 @@
     logic [64:0] mask;
     logic [9:0] hints_main;
     logic [9:0] hints_other;
+    int matched;
     got = {res_last, res_data};
     mask = '1;
     last_progress = cycle;
@@ -566,6 +710,7 @@
       mask[41:32] = '0;
       got_header = res_data;
       packet_tolerant = bias_tolerant;
+      backward_offered = backward_latest;
     end
     if ((got & mask) != (expected & mask)) report_mismatch(expect_word, expected, got);
     words_checked++;
@@ -574,14 +719,30 @@
       return;
     end
 
-    hints_main = compute_hints(expect_result, bias_main);
-    hints_other = compute_hints(expect_result, bias_other);
-    if (got_header[41:32] != hints_main && !(packet_tolerant && got_header[41:32] == hints_other)) begin
+    matched = -1;
+    // A result whose word 0 was taken before a write was sent uses an older value
+    for (int j = backward_floor; j <= backward_offered && matched < 0; j++) begin
+      hints_main = compute_hints(expect_result, bias_main, backward_history[j]);
+      hints_other = compute_hints(expect_result, bias_other, backward_history[j]);
+      if (got_header[41:32] == hints_main || (packet_tolerant && got_header[41:32] == hints_other)) matched = j;
+    end
+    if (matched < 0) begin
       expected = result_mem[expect_result * RESULT_WORDS];
-      expected[41:32] = hints_main;
+      expected[41:32] = compute_hints(expect_result, bias_main, backward_history[backward_latest]);
       report_mismatch(0, expected, {1'b0, got_header});
     end
+    if (!packet_tolerant && matched == backward_latest && backward_floor == backward_latest)
+      count_ties(expect_result, bias_main, backward_history[matched]);
+    if (compute_hints(expect_result, bias_main, backward_history[backward_floor])
+        != compute_hints(expect_result, bias_main, backward_history[backward_offered]))
+      backward_ambiguous++;
+    if (!packet_tolerant && backward_floor == backward_latest && backward_latest > 0
+        && compute_hints(expect_result, bias_main, backward_history[backward_latest])
+           != compute_hints(expect_result, bias_main, backward_history[backward_latest - 1]))
+      backward_moved++;
+    backward_floor = matched;
     if (got_header[41:32] != result_word(expect_result, 0)[41:32]) hints_changed++;
+    hints_taken[expect_result] = got_header[41:32];
     if (last_cycle[expect_result] >= 0 && cycle - last_cycle[expect_result] > latency_max)
       latency_max = cycle - last_cycle[expect_result];
     expect_word = 0;
@@ -1295,7 +1456,7 @@
     ring_expect(REG_ID, ID_VALUE);
     ring_expect_status(1'b1, REG_RESULTS, 32'h0000_0055, DONE);
     ring_expect(REG_RESULTS, 32'h0000_0000);
-    ring_expect_status(1'b0, 8'h07, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'h09, '0, NO_REGISTER);
     ring_expect_status(1'b0, 8'h40, '0, NO_REGISTER);
     ring_expect_status(1'b0, 8'hFF, '0, NO_REGISTER);
     ring_expect_status(1'b1, 8'h08, 32'h0000_0001, NO_REGISTER);
@@ -1338,7 +1499,7 @@
       candidate = (trial == 0) ? 16'h0000 : 16'(16 << (2 * trial));
       moved = 0;
       for (int r = first; r < last; r++) begin
-        if (compute_hints(r, candidate) != result_word(r, 0)[41:32]) moved++;
+        if (compute_hints(r, candidate, 16'h0000) != result_word(r, 0)[41:32]) moved++;
       end
       if (candidate != bias && moved > most) begin
         bias_second = candidate;
@@ -1487,6 +1648,643 @@
     check_registers(last - middle, count_errors(middle, last), {30'd0, 1'b1, window_after(middle, last, 1'b0)});
   endtask
 
+  // Set BACKWARD_BIAS on an idle engine, so that every later result uses it
+  task automatic set_backward_bias(input logic [15:0] bias);
+    ring_write(REG_BACKWARD_BIAS, {16'h0000, bias});
+    ring_expect(REG_BACKWARD_BIAS, {16'h0000, bias});
+    backward_history[0] = bias;
+    backward_latest = 0;
+    backward_floor = 0;
+  endtask
+
+  // Write BACKWARD_BIAS during traffic
+  task automatic write_backward_bias(input logic [15:0] bias);
+    if (backward_latest + 1 >= BACKWARD_HISTORY) fail("too many BACKWARD_BIAS writes during traffic");
+    backward_latest++;
+    backward_history[backward_latest] = bias;
+    ring_write(REG_BACKWARD_BIAS, {16'h0000, bias});
+  endtask
+
+  // Make the last value read the only one that later results may use
+  task automatic settle_backward_bias(input logic [15:0] bias);
+    if (backward_latest + 1 >= BACKWARD_HISTORY) fail("too many BACKWARD_BIAS values during traffic");
+    backward_latest++;
+    backward_history[backward_latest] = bias;
+  endtask
+
+  // Give biases that put one part of a result on a tie of the given kind
+  function automatic void tie_biases(input int kind, input int f, input int b, input int i, output int bias, output int backward_bias);
+    int top;
+    top = ((b > i) ? b : i) + 1;
+    bias = 0;
+    backward_bias = 0;
+    case (kind)
+      TIE_FB_EQUAL, TIE_FB_BELOW, TIE_FB_ABOVE: begin
+        backward_bias = f - b + ((kind == TIE_FB_BELOW) ? -1 : (kind == TIE_FB_ABOVE) ? 1 : 0);
+        bias = ((f > i) ? f - i : 0) + 37;
+      end
+      TIE_BI_EQUAL, TIE_BACKWARD_EQUAL: begin
+        backward_bias = top - b;
+        bias = top - i;
+      end
+      TIE_BI_BELOW, TIE_BACKWARD_BELOW: begin
+        backward_bias = top + 1 - b;
+        bias = top - i;
+      end
+      TIE_BI_ABOVE, TIE_BACKWARD_ABOVE: begin
+        backward_bias = top - b;
+        bias = top + 1 - i;
+      end
+      TIE_FI_EQUAL, TIE_FI_BELOW, TIE_FI_ABOVE: begin
+        bias = f - i + ((kind == TIE_FI_BELOW) ? -1 : (kind == TIE_FI_ABOVE) ? 1 : 0);
+        backward_bias = ((f + 2 > b) ? f + 2 - b : 0) + 5;
+      end
+      TIE_ALL_EQUAL: begin
+        backward_bias = f - b;
+        bias = f - i;
+      end
+      TIE_CARRY_FORWARD, TIE_CARRY_INTRA: begin
+        backward_bias = 65535;
+        bias = 16384;
+      end
+      TIE_CARRY_EQUAL: begin
+        backward_bias = 65535;
+        bias = b + 65535 - i;
+      end
+      TIE_CARRY_BELOW: begin
+        backward_bias = 65535;
+        bias = b + 65534 - i;
+      end
+      TIE_CARRY_ABOVE: begin
+        backward_bias = 65534;
+        bias = b + 65535 - i;
+      end
+      default: begin
+        bias = 64;
+        backward_bias = ((f < i + bias) ? f : i + bias) / 2;
+        if (backward_bias < 1) backward_bias = 1;
+      end
+    endcase
+  endfunction
+
+  // Plan both biases for one result, aiming at the kind and scope of its directions planned least often
+  function automatic int plan_biases(input int result, output logic [15:0] bias, output logic [15:0] backward_bias);
+    logic [63:0] header;
+    bit tried [TIE_KINDS][2];
+    int first;
+    int last;
+    int kind;
+    int scope;
+    int part;
+    int intra;
+    int sad_forward;
+    int sad_backward;
+    int trial_bias;
+    int trial_backward;
+    int unsigned kinds;
+    header = result_word(result, 0);
+    bias = 16'h0040;
+    backward_bias = 16'h0011;
+    if (header[21:19] != 3'b000) return -1;
+    if (header[16] && header[17]) begin
+      first = TIE_FB_EQUAL;
+      last = TIE_CARRY_FORWARD;
+    end else if (header[17]) begin
+      first = TIE_BACKWARD_EQUAL;
+      last = TIE_CARRY_INTRA;
+    end else begin
+      first = TIE_FORWARD_ONLY;
+      last = TIE_FORWARD_ONLY;
+    end
+    foreach (tried[k, c]) tried[k][c] = 1'b0;
+    for (int round = 0; round < 2 * (last - first + 1); round++) begin
+      kind = -1;
+      scope = 0;
+      for (int k = first; k <= last; k++) begin
+        for (int c = 0; c < 2; c++) begin
+          if (!tried[k][c] && (kind < 0 || tie_planned[k][c] < tie_planned[kind][scope])) begin
+            kind = k;
+            scope = c;
+          end
+        end
+      end
+      tried[kind][scope] = 1'b1;
+      for (int step = 0; step < 5; step++) begin
+        part = (scope == 0) ? 0 : 1 + (result + step) % 4;
+        if (scope == 0 && step > 0) break;
+        part_costs(result, part, intra, sad_forward, sad_backward);
+        tie_biases(kind, sad_forward, sad_backward, intra, trial_bias, trial_backward);
+        if (trial_bias < 1 || trial_bias > 65535 || trial_backward < 1 || trial_backward > 65535) continue;
+        kinds = result_ties(result, part, 16'(trial_bias), 16'(trial_backward));
+        if (!kinds[kind]) continue;
+        bias = 16'(trial_bias);
+        backward_bias = 16'(trial_backward);
+        tie_planned[kind][scope]++;
+        return kind * 8 + part;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Stream packets one at a time, each with biases planned for a tie
+  task automatic stream_planned(input int first, input int last, input string label);
+    logic [15:0] bias;
+    logic [15:0] backward_bias;
+    int plan;
+    for (int p = first; p < last; p++) begin
+      plan = plan_biases(p, bias, backward_bias);
+      set_bias(bias);
+      set_backward_bias(backward_bias);
+      if (plan < 0)
+        note($sformatf("%s packet %0d: INTRA_BIAS 0x%04h, BACKWARD_BIAS 0x%04h, no tie planned", label, p - case_first[case_of(p)], bias, backward_bias));
+      else
+        note($sformatf("%s packet %0d: INTRA_BIAS 0x%04h, BACKWARD_BIAS 0x%04h for %s in part %0d",
+                       label, p - case_first[case_of(p)], bias, backward_bias, tie_name(plan / 8), plan % 8));
+      @(negedge clk);
+      expect_results(p, p + 1);
+      start_stream(p, p + 1, 0);
+      wait_results($sformatf("%s packet %0d", label, p - case_first[case_of(p)]));
+    end
+  endtask
+
+  // Pulse ring_rst_n alone, ending one ring edge before the first edge that the node samples
+  task automatic pulse_ring_reset();
+    @(posedge ring_clk);
+    #7.0;
+    ring_rst_n = 1'b0;
+    repeat (2) @(posedge ring_clk);
+    @(negedge ring_clk);
+    #2.0;
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+  endtask
+
+  // Pulse rst_n alone on an idle engine, with a write of BACKWARD_BIAS during it
+  // Returns two clk edges after the release, where the main logic has left reset.
+  task automatic pulse_main_reset(input logic [15:0] trial);
+    @(negedge clk);
+    #(low_ns / 2.0);
+    rst_n = 1'b0;
+    ring_expect_status(1'b1, REG_BACKWARD_BIAS, {16'h0000, trial}, NOT_READY);
+    @(negedge clk);
+    #(low_ns / 2.0);
+    rst_n = 1'b1;
+    results_since_reset = 0;
+    @(posedge clk);
+    #0.05;
+    @(posedge clk);
+    #0.05;
+  endtask
+
+  // Write BACKWARD_BIAS while rst_n is released, the request sent a number of ring edges after it fell
+  // The write completes with status 1 and no effect while the main logic is
+  // in reset, and with status 0 and its effect after.
+  task automatic write_near_main_release(input int edges, input logic [15:0] bias, output bit done);
+    logic [2:0] status;
+    logic [31:0] echo;
+    @(negedge clk);
+    #(low_ns / 2.0);
+    rst_n = 1'b0;
+    fork
+      begin
+        repeat (3) @(posedge ring_clk);
+        #4.3;
+        rst_n = 1'b1;
+      end
+      begin
+        repeat (edges) @(posedge ring_clk);
+        ring_access(1'b1, REG_BACKWARD_BIAS, {16'h0000, bias}, status, echo);
+      end
+    join
+    if (status != DONE && status != NOT_READY)
+      fail($sformatf("write of BACKWARD_BIAS near the release of rst_n gave status %0d", status));
+    done = (status == DONE);
+    ring_expect(REG_BACKWARD_BIAS, done ? {16'h0000, bias} : 32'h0000_0000);
+  endtask
+
+  function automatic string hint_text(input logic [9:0] hints);
+    return $sformatf("block %0d, quadrants %0d %0d %0d %0d", hints[1:0], hints[3:2], hints[5:4], hints[7:6], hints[9:8]);
+  endfunction
+
+  // Stream the carry case at BACKWARD_BIAS 0x00FF and 0x0100, and check its hints against fixed values
+  // Every result has block SADs of 0xFF00, quadrant SADs of 0x3FC0 and intra
+  // costs of 0, so at INTRA_BIAS 0xFFFF the backward block sum meets the intra
+  // sum of 0xFFFF at 0x00FF and passes it at 0x0100 with a carry into bit 16.
+  // The quadrant sums stay far below it. A 16-bit adder would wrap the block sum
+  // to 0 and give backward.
+  task automatic stream_carry(input int first, input int count);
+    logic [15:0] backward_values [2];
+    logic [9:0] backward_hints [2];
+    logic [9:0] both_hints;
+    logic [9:0] expected;
+    logic [63:0] header;
+    int intra;
+    int sad_forward;
+    int sad_backward;
+    int sad;
+    backward_values = '{16'h00FF, 16'h0100};
+    backward_hints = '{10'h155, 10'h156};
+    both_hints = 10'h000;
+
+    // Check the costs that the expected hints rest on
+    for (int r = first; r < first + count; r++) begin
+      header = result_word(r, 0);
+      if (!header[17] || header[21:19] != 3'b000) fail($sformatf("carry result %0d is not a backward search without errors", r - first));
+      for (int part = 0; part < 5; part++) begin
+        part_costs(r, part, intra, sad_forward, sad_backward);
+        sad = (part == 0) ? 'hFF00 : 'h3FC0;
+        if (intra != 0 || sad_backward != sad || sad_forward != (header[16] ? sad : 0))
+          fail($sformatf("carry result %0d part %0d has intra %0d and SADs %0d and %0d, not 0 and %0d", r - first, part, intra,
+                         sad_forward, sad_backward, sad));
+      end
+    end
+
+    set_bias(16'hFFFF);
+    for (int pass = 0; pass < 2; pass++) begin
+      set_backward_bias(backward_values[pass]);
+      for (int r = first; r < first + count; r++) hints_taken[r] = '1;
+      @(negedge clk);
+      expect_results(first, first + count);
+      start_stream(first, first + count, 0);
+      note($sformatf("streaming carry with INTRA_BIAS 0xFFFF and BACKWARD_BIAS 0x%04h", backward_values[pass]));
+      wait_results($sformatf("carry at BACKWARD_BIAS 0x%04h", backward_values[pass]));
+
+      // Compare with the fixed hints
+      for (int r = first; r < first + count; r++) begin
+        expected = result_word(r, 0)[16] ? both_hints : backward_hints[pass];
+        if (hints_taken[r] != expected)
+          fail($sformatf("carry result %0d at BACKWARD_BIAS 0x%04h: %s, expected %s", r - first, backward_values[pass],
+                         hint_text(hints_taken[r]), hint_text(expected)));
+      end
+      note($sformatf("carry at BACKWARD_BIAS 0x%04h: both directions %s, backward only %s", backward_values[pass],
+                     hint_text(both_hints), hint_text(backward_hints[pass])));
+    end
+  endtask
+
+  // Check BACKWARD_BIAS: map, resets, hints at every tie, writes during traffic
+  task automatic run_backward();
+    int rows;
+    int strips;
+    int workload;
+    int bist_first;
+    int headers;
+    int errors;
+    int carry;
+    int split;
+    int finish;
+    int moved;
+    int missing;
+    int most;
+    int polls;
+    int results;
+    int result_errors;
+    int release_cycle;
+    int sweep_done;
+    int sweep_refused;
+    int holds;
+    bit done;
+    logic [2:0] status;
+    logic [15:0] backward_bias;
+    logic [15:0] bias_new;
+    logic [15:0] trial;
+    logic [31:0] data;
+    load_case("rows");
+    load_case("strips");
+    load_case("workload");
+    load_case("bist_before");
+    load_case("errors");
+    load_case("headers");
+    load_case("carry");
+    set_limits();
+    cycle_limit += 100000;
+    reset_both();
+    rows = case_first[0];
+    strips = case_first[1];
+    workload = case_first[2];
+    bist_first = case_first[3];
+    errors = case_first[4];
+    headers = case_first[5];
+    carry = case_first[6];
+    foreach (tie_count[k, c]) tie_count[k][c] = 0;
+    foreach (tie_planned[k, c]) tie_planned[k][c] = 0;
+
+    // Read the map after reset
+    ring_expect(REG_ID, ID_VALUE);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
+    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
+    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_FFFF);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_FFFF);
+    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
+    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_0000);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
+    ring_write(REG_BACKWARD_BIAS, 32'hABCD_1234);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
+    ring_write(REG_INTRA_BIAS, 32'h0000_C3C3);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_1234);
+    ring_expect(REG_INTRA_BIAS, 32'h0000_C3C3);
+    ring_write(REG_BACKWARD_BIAS, 32'h0000_0001);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0001);
+    ring_expect(REG_INTRA_BIAS, 32'h0000_C3C3);
+    ring_expect_status(1'b1, REG_ID, 32'h0000_0000, DONE);
+    ring_expect(REG_ID, ID_VALUE);
+
+    // Probe addresses that a partial decode would alias to 0x07
+    ring_expect_status(1'b0, 8'h08, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'h0F, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'h17, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'h47, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'h87, '0, NO_REGISTER);
+    ring_expect_status(1'b0, 8'hFF, '0, NO_REGISTER);
+    ring_expect_status(1'b1, 8'h08, 32'h0000_1111, NO_REGISTER);
+    ring_expect_status(1'b1, 8'h0F, 32'h0000_2222, NO_REGISTER);
+    ring_expect_status(1'b1, 8'h47, 32'h0000_3333, NO_REGISTER);
+    ring_expect_status(1'b1, 8'h87, 32'h0000_4444, NO_REGISTER);
+    ring_expect_status(1'b1, 8'hFF, 32'h0000_5555, NO_REGISTER);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0001);
+    note("ID 0x4D450101, BACKWARD_BIAS resets to 0, holds bits 15:0, is apart from INTRA_BIAS and has no alias");
+
+    // Reset the ring alone, then read and write in the first ring cycle after it
+    set_backward_bias(16'h6C93);
+    pulse_ring_reset();
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_6C93);
+    pulse_ring_reset();
+    ring_write(REG_BACKWARD_BIAS, 32'h0000_0A0B);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0A0B);
+    note("ring_rst_n alone keeps BACKWARD_BIAS, and accesses in the first ring cycle after it complete");
+
+    // Reset the main domain alone, then read and write in the first ring cycle after it
+    pulse_main_reset(16'h0BAD);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000, 1'b1);
+    ring_expect(REG_INTRA_BIAS, 32'h0000_0000);
+    ring_write(REG_BACKWARD_BIAS, 32'h0000_F00D);
+    pulse_main_reset(16'h0BAD);
+    ring_access(1'b1, REG_BACKWARD_BIAS, 32'h0000_3C5A, status, data, 1'b1);
+    if (status != DONE) fail($sformatf("write of BACKWARD_BIAS in the first ring cycle after rst_n gave status %0d", status));
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_3C5A);
+    note("rst_n alone clears BACKWARD_BIAS, a write during it has no effect, and accesses right after it complete");
+
+    // Stream headers at the largest BACKWARD_BIAS, which must leave the hints of its errors at 0
+    set_bias(16'h0000);
+    set_backward_bias(16'hFFFF);
+    @(negedge clk);
+    expect_results(headers, headers + case_packets[5]);
+    start_stream(headers, headers + case_packets[5], 0);
+    note("streaming headers with INTRA_BIAS 0 and BACKWARD_BIAS 0xFFFF");
+    wait_results("headers");
+    check_registers(case_packets[5], count_errors(headers, headers + case_packets[5]), {30'd0, 1'b1, window_after(headers, headers + case_packets[5], 1'b0)});
+
+    // Sweep a write over the ring edges around the release of rst_n
+    sweep_done = 0;
+    sweep_refused = 0;
+    for (int edges = 0; edges <= 6; edges++) begin
+      set_backward_bias(16'h1234);
+      write_near_main_release(edges, 16'(16'h5A00 + edges), done);
+      if (done) sweep_done++;
+      else sweep_refused++;
+    end
+    note($sformatf("writes swept around the release of rst_n: %0d refused with status 1, %0d done with status 0", sweep_refused, sweep_done));
+    if (sweep_done == 0 || sweep_refused == 0) fail("the writes around the release of rst_n did not reach both outcomes");
+
+    // Stream errors at the largest BACKWARD_BIAS, which must leave the hints of its errors at 0
+    // The errors case needs the state that rst_n leaves, so the sweep's last reset ends just before it.
+    set_bias(16'h0000);
+    set_backward_bias(16'hFFFF);
+    @(negedge clk);
+    expect_results(errors, errors + case_packets[4]);
+    start_stream(errors, errors + case_packets[4], 0);
+    note("streaming errors with INTRA_BIAS 0 and BACKWARD_BIAS 0xFFFF");
+    wait_results("errors");
+    results = case_packets[4];
+    result_errors = count_errors(errors, errors + case_packets[4]);
+    check_registers(results, result_errors, {30'd0, 1'b1, window_after(errors, errors + case_packets[4], 1'b0)});
+
+    // Stream each packet alone with biases planned for a tie
+    stream_planned(rows, rows + case_packets[0], "rows");
+    for (int pass = 0; pass < 4; pass++) begin
+      note("backward-only row of rows again with other ties");
+      stream_planned(rows + 4, rows + 8, "rows");
+    end
+    stream_planned(strips, strips + case_packets[1], "strips");
+    note("strips again with other ties");
+    stream_planned(strips, strips + case_packets[1], "strips");
+    results += case_packets[0] + 16 + 2 * case_packets[1];
+    check_registers(results, result_errors, {30'd0, 1'b1, 1'b1});
+
+    // Stream the block of zeros against windows of 255 on both sides of the carry into bit 16
+    stream_carry(carry, case_packets[6]);
+    results += 2 * case_packets[6];
+    check_registers(results, result_errors, {30'd0, 1'b1, 1'b1});
+
+    // Run BIST with BACKWARD_BIAS set, and write it during the run
+    set_backward_bias(16'h0ABC);
+    ring_write(REG_CONTROL, 32'h0000_0001);
+    ring_read(REG_STATUS, data);
+    if (!data[2]) fail($sformatf("STATUS 0x%02h does not show the BIST run", data));
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0ABC);
+    ring_write(REG_BACKWARD_BIAS, 32'h0000_0DEF);
+    wait_bist(polls);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0DEF);
+    backward_history[0] = 16'h0DEF;
+    note($sformatf("BIST passed after %0d polls, BACKWARD_BIAS written during it reads 0x0DEF", polls));
+    @(negedge clk);
+    expect_results(rows + 8, rows + 12);
+    start_stream(rows + 8, rows + 12, 0);
+    note("streaming the bidirectional row of rows with BACKWARD_BIAS 0x0DEF");
+    wait_results("rows after BIST");
+
+    // Return to 0 with a write of the upper bits alone, which must give the results of the case files
+    ring_write(REG_BACKWARD_BIAS, 32'hFFFF_0000);
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000);
+    backward_history[0] = 16'h0000;
+    set_bias(16'(case_bias[0]));
+    hints_changed = 0;
+    @(negedge clk);
+    expect_results(rows + 8, rows + 12);
+    start_stream(rows + 8, rows + 12, 0);
+    note($sformatf("streaming the bidirectional row of rows with BACKWARD_BIAS 0 and INTRA_BIAS 0x%04h", case_bias[0]));
+    wait_results("rows at BACKWARD_BIAS 0");
+    if (hints_changed != 0) fail($sformatf("%0d results at BACKWARD_BIAS 0 differ from the case files", hints_changed));
+    results += 8;
+    check_registers(results, result_errors, {27'd0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1});
+
+    // Write BACKWARD_BIAS during traffic, at a different word of the result stream each time
+    split = workload + 28;
+    finish = workload + case_packets[2];
+    set_bias(16'h0100);
+    set_backward_bias(16'h0008);
+    ready_percent = 80;
+    @(negedge clk);
+    expect_results(workload, split);
+    start_stream(workload, split, 0);
+    note("streaming the first 28 packets of workload with INTRA_BIAS 0x0100 and BACKWARD_BIAS 0x0008");
+    backward_ambiguous = 0;
+    for (int k = 1; k <= 10; k++) begin
+      int taken;
+      int offset;
+      taken = expect_result;
+      offset = (5 * k) % RESULT_WORDS;
+      while (expect_result == taken || expect_word != offset) @(negedge clk);
+      repeat ($urandom_range(7)) @(negedge clk);
+      trial = (k % 2 == 1) ? 16'(16'h00C0 + k) : 16'(16'h0008 + k);
+      write_backward_bias(trial);
+      note($sformatf("BACKWARD_BIAS written with 0x%04h after result word %0d", trial, offset));
+    end
+
+    // Write both biases while word 0 of a result is held
+    while (res_valid || expect_word != 0) @(negedge clk);
+    ready_hold_low = 1'b1;
+    while (!res_valid) @(negedge clk);
+    holds = hold_checks;
+    bias_new = 16'h0180;
+    bias_other = bias_main;
+    bias_main = bias_new;
+    bias_tolerant = 1'b1;
+    ring_write(REG_INTRA_BIAS, {16'h0000, bias_new});
+    write_backward_bias(16'h00D0);
+    repeat (20) @(negedge clk);
+    if (expect_word != 0 || hold_checks - holds < 20) fail("word 0 of a result was not held through the bias writes");
+    ready_hold_low = 1'b0;
+    note($sformatf("INTRA_BIAS 0x%04h and BACKWARD_BIAS 0x00D0 written while word 0 was held for %0d cycles",
+                   bias_new, hold_checks - holds));
+    if (drive_word >= drive_end) fail("workload prefix ended before the writes during traffic were done");
+    wait_results("workload prefix");
+    note($sformatf("writes during traffic: %0d of 28 results had hints that told the candidate values apart", backward_ambiguous));
+    if (backward_ambiguous == 0) fail("no result during the writes told the old and new BACKWARD_BIAS apart");
+
+    // Choose a last value whose hints differ from the one before on the rest of workload and from 0 on bist_before
+    most = -1;
+    backward_bias = 16'h0018;
+    for (int c = 0; c < 4; c++) begin
+      logic [15:0] candidate;
+      int changed;
+      int cleared;
+      candidate = 16'(16'h0018 << c);
+      changed = 0;
+      cleared = 0;
+      for (int r = split; r < finish; r++) begin
+        if (compute_hints(r, bias_new, candidate) != compute_hints(r, bias_new, 16'h00D0)) changed++;
+      end
+      for (int r = bist_first; r < bist_first + case_packets[3]; r++) begin
+        if (compute_hints(r, 16'h0000, candidate) != compute_hints(r, 16'h0000, 16'h0000)) cleared++;
+      end
+      if (((changed < cleared) ? changed : cleared) > most) begin
+        most = (changed < cleared) ? changed : cleared;
+        backward_bias = candidate;
+      end
+    end
+
+    // Write it on the idle engine, then stream the rest, which must use it exactly
+    ring_expect(REG_INTRA_BIAS, {16'h0000, bias_new});
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_00D0);
+    bias_tolerant = 1'b0;
+    write_backward_bias(backward_bias);
+    ring_expect(REG_BACKWARD_BIAS, {16'h0000, backward_bias});
+    backward_floor = backward_latest;
+    backward_moved = 0;
+    @(negedge clk);
+    expect_results(split, finish);
+    start_stream(split, finish, 0);
+    note($sformatf("streaming the rest of workload with BACKWARD_BIAS 0x%04h written while idle", backward_bias));
+
+    // Reset the ring in mid-traffic with a request offered at the asserting edge
+    while (expect_result < split + 2) @(negedge clk);
+    ring_drive(1'b1, ring_request(1'b0, REG_ID, '0));
+    #6.0;
+    ring_rst_n = 1'b0;
+    ring_drive(1'b0, 48'({$urandom, $urandom}));
+    ring_send({1'b0, 1'b0, 3'd2, 3'd0, REG_BACKWARD_BIAS, 32'h0000_0000});
+    repeat (2) @(posedge ring_clk);
+    @(negedge ring_clk);
+    #2.0;
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+    ring_expect(REG_BACKWARD_BIAS, {16'h0000, backward_bias});
+    note($sformatf("ring_rst_n in mid-traffic kept BACKWARD_BIAS 0x%04h, read in the first ring cycle after it", backward_bias));
+    while (expect_result < split + 5) @(negedge clk);
+    note($sformatf("%0d results after the idle write passed only with its value", backward_moved));
+    if (backward_moved == 0) fail("no result after the idle write told its value from the one before");
+
+    // Abandon a write by a ring reset
+    trial = backward_bias ^ 16'h0060;
+    settle_backward_bias(trial);
+    ring_drive(1'b1, ring_request(1'b1, REG_BACKWARD_BIAS, {16'h0000, trial}));
+    response_seen = 1'b0;
+    access_open = 1'b1;
+    ring_drive(1'b0, 48'({$urandom, $urandom}));
+    #3.0;
+    ring_rst_n = 1'b0;
+    if (response_seen) fail("write answered before the ring reset, the abandoned case was not reached");
+    access_open = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    @(negedge ring_clk);
+    #2.0;
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+    ring_read(REG_BACKWARD_BIAS, data);
+    if (data != {16'h0000, backward_bias} && data != {16'h0000, trial})
+      fail($sformatf("BACKWARD_BIAS reads %08h after an abandoned write, expected %04h or %04h", data, backward_bias, trial));
+    note($sformatf("abandoned write of BACKWARD_BIAS 0x%04h %s", trial, (data[15:0] == trial) ? "took effect once" : "had no effect"));
+    if (data[15:0] == backward_bias) backward_history[backward_latest] = backward_bias;
+
+    // Reset the main domain in mid-traffic, inside a result packet
+    while (expect_result < split + 7 || expect_word < 4) @(negedge clk);
+    moved = 0;
+    for (int r = bist_first; r < bist_first + case_packets[3]; r++) begin
+      if (compute_hints(r, 16'h0000, 16'h0000) != compute_hints(r, 16'h0000, data[15:0])) moved++;
+    end
+    if (moved == 0) fail($sformatf("BACKWARD_BIAS 0x%04h changes no hint of bist_before", data[15:0]));
+    @(negedge clk);
+    #(low_ns / 2.0);
+    rst_n = 1'b0;
+    drive_on = 1'b0;
+    drive_abort = 1'b1;
+    ready_percent = 100;
+    note($sformatf("rst_n asserted with %0d results of the rest of workload taken and %0d words of the next dropped",
+                   expect_result - split, expect_word));
+    expect_word = 0;
+    expect_end = expect_result;
+    ring_expect_status(1'b0, REG_BACKWARD_BIAS, '0, NOT_READY);
+    ring_expect_status(1'b1, REG_BACKWARD_BIAS, 32'h0000_0BAD, NOT_READY);
+    note("ring read and write of BACKWARD_BIAS during rst_n completed with status 1");
+
+    // Release, offer bist_before from the first cycle and read in the first ring cycle after the reset
+    @(negedge clk);
+    #(low_ns / 2.0);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    results_since_reset = 0;
+    backward_history[0] = 16'h0000;
+    backward_latest = 0;
+    backward_floor = 0;
+    bias_main = 16'h0000;
+    bias_tolerant = 1'b0;
+    expect_results(bist_first, bist_first + case_packets[3]);
+    @(posedge clk);
+    #0.05;
+    start_stream(bist_first, bist_first + case_packets[3], 0);
+    @(posedge clk);
+    #0.05;
+    ring_expect(REG_BACKWARD_BIAS, 32'h0000_0000, 1'b1);
+    note($sformatf("BACKWARD_BIAS reads 0 in the first ring cycle after rst_n; bist_before has %0d results that 0x%04h would change",
+                   moved, data[15:0]));
+    while (header_cycle[bist_first] < 0) @(negedge clk);
+    if (header_cycle[bist_first] - release_cycle + 1 != 4)
+      fail($sformatf("first word after the reset taken at clk edge %0d, not at edge 4", header_cycle[bist_first] - release_cycle + 1));
+    wait_results("bist_before");
+    check_registers(case_packets[3], 0, {30'd0, 1'b1, 1'b1});
+
+    // Report the ties reached in the block and in a quadrant
+    missing = 0;
+    for (int kind = 0; kind < TIE_KINDS; kind++) begin
+      note($sformatf("tie %s: planned %0d/%0d, met in %0d blocks and %0d quadrants", tie_name(kind),
+                     tie_planned[kind][0], tie_planned[kind][1], tie_count[kind][0], tie_count[kind][1]));
+      if (tie_count[kind][0] == 0) missing++;
+      if (tie_count[kind][1] == 0) missing++;
+    end
+    if (missing > 0) fail($sformatf("%0d tie kinds were never met in the block or in a quadrant", missing));
+  endtask
+
   // Select the test
   initial begin
     string test;
@@ -1507,6 +2305,7 @@
     else if (test == "ring") run_ring();
     else if (test == "protocol") run_protocol();
     else if (test == "headers") run_stream("headers", 0, 100);
+    else if (test == "backward") run_backward();
     else fail({"unknown test ", test});
 
     summary();
diff -ruN a/tb/bist_netlist_tb.sv b/tb/bist_netlist_tb.sv
--- a/tb/bist_netlist_tb.sv
+++ b/tb/bist_netlist_tb.sv
@@ -8,7 +8,7 @@
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_STATUS = 8'h02;
   localparam logic [7:0] REG_BIST_FAIL = 8'h03;
-  localparam logic [31:0] ID_VALUE = 32'h4D45_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D45_0101;
   localparam int RING_TIMEOUT = 16;
   localparam int POLL_LIMIT = 400;
   localparam int MACROS = 11;
