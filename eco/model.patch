diff -ruN a/model/barite_me_model.py b/model/barite_me_model.py
--- a/model/barite_me_model.py
+++ b/model/barite_me_model.py
@@ -9,6 +9,7 @@
 ROW_START_STRIPS = 6
 HEADER_WORDS = 1 + BLOCK_SIZE
 RESULT_WORDS = 12
+IDENTIFIER = 0x4D450101
 
 RANGE_X = 38
 RANGE_Y = 24
@@ -323,12 +324,13 @@
 
 # Mode hints
 
-def mode_hint(forward_sad, backward_sad, intra_cost, bias):
+def mode_hint(forward_sad, backward_sad, intra_cost, bias, backward_bias=0):
+    # Sums of two 16-bit values always fit the 17 bits of the comparators
     choices = []
     if forward_sad is not None:
         choices.append((forward_sad, HINT_FORWARD))
     if backward_sad is not None:
-        choices.append((backward_sad, HINT_BACKWARD))
+        choices.append((backward_sad + backward_bias, HINT_BACKWARD))
     choices.append((intra_cost + bias, HINT_INTRA))
     best = choices[0]
     for choice in choices[1:]:
@@ -463,7 +465,7 @@
 
 # Block evaluation
 
-def evaluate_block(header, block, windows, bias):
+def evaluate_block(header, block, windows, bias, backward_bias=0):
     result = BlockResult(header=header)
     result.intra, result.quadrant_intra = intra_costs(block)
     planes = block_bit_planes(block)
@@ -476,7 +478,7 @@
         subpel = subpel_refine(block, window, vx, vy)
         result.directions[reference] = DirectionResult(integer, subpel)
 
-    # Compare against the biased intra cost
+    # Compare the SADs, backward biased, against the biased intra cost
     def sad_of(reference, quadrant):
         direction = result.directions[reference]
         if direction is None:
@@ -485,9 +487,10 @@
             return direction.subpel.block[2]
         return direction.subpel.quadrants[quadrant][2]
 
-    result.hint = mode_hint(sad_of(FORWARD, None), sad_of(BACKWARD, None), result.intra, bias)
+    result.hint = mode_hint(sad_of(FORWARD, None), sad_of(BACKWARD, None), result.intra, bias,
+                            backward_bias)
     result.quadrant_hints = [mode_hint(sad_of(FORWARD, q), sad_of(BACKWARD, q),
-                                       result.quadrant_intra[q], bias)
+                                       result.quadrant_intra[q], bias, backward_bias)
                              for q in range(4)]
     return result
 
@@ -572,6 +575,7 @@
         self.window_valid = False
         self.row_mask = None
         self.bias = 0
+        self.backward_bias = 0
         self.lost_row = [False, False]
         self.last_access = AccessCounts()
 
@@ -581,6 +585,9 @@
     def set_bias(self, value):
         self.bias = value & 0xFFFF
 
+    def set_backward_bias(self, value):
+        self.backward_bias = value & 0xFFFF
+
     def header_error(self, header):
         if header.mask == 0 or header.reserved != 0:
             return True
@@ -625,7 +632,7 @@
         else:
             self.shift_strip(strips, references)
 
-        self.last_result = evaluate_block(header, block, self.windows, self.bias)
+        self.last_result = evaluate_block(header, block, self.windows, self.bias, self.backward_bias)
         self.search_accesses(self.last_result)
         return self.result_words(self.last_result)
 
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -68,6 +68,64 @@
 check("hint tie goes backward", model.mode_hint(None, 100, 90, 10), model.HINT_BACKWARD)
 check("hint intra below", model.mode_hint(101, 100, 90, 9), model.HINT_INTRA)
 
+
+# Report a call that raises as a failure, so that the remaining checks still run
+def attempt(function, *arguments):
+    try:
+        return function(*arguments)
+    except Exception as error:
+        return f"{type(error).__name__}: {error}"
+
+
+# Bias the backward SAD with both directions searched
+FORWARD = model.HINT_FORWARD
+BACKWARD = model.HINT_BACKWARD
+INTRA = model.HINT_INTRA
+biased_hints = (
+    ("backward bias favours forward", (105, 100, 500, 0, 10), FORWARD),
+    ("backward bias 0 as before", (101, 100, 100, 0, 0), BACKWARD),
+    ("forward equals biased backward", (110, 100, 500, 0, 10), FORWARD),
+    ("forward one below biased backward", (109, 100, 500, 0, 10), FORWARD),
+    ("forward one above biased backward", (111, 100, 500, 0, 10), BACKWARD),
+    ("biased backward equals biased intra", (200, 100, 90, 20, 10), BACKWARD),
+    ("biased backward one below biased intra", (200, 100, 90, 21, 10), BACKWARD),
+    ("biased backward one above biased intra", (200, 100, 90, 19, 10), INTRA),
+    ("forward equals biased intra", (110, 100, 90, 20, 11), FORWARD),
+    ("forward one below biased intra", (109, 100, 90, 20, 11), FORWARD),
+    ("forward one above biased intra", (111, 100, 90, 20, 11), INTRA),
+    ("all three sums equal", (110, 100, 90, 20, 10), FORWARD),
+)
+for name, arguments, expected in biased_hints:
+    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)
+
+# Carry the sums into bit 16
+carried_hints = (
+    ("biased backward 0x10000 above forward 0xFFFF", (0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x0001), FORWARD),
+    ("biased backward 0x10000 above forward", (0xFF00, 0xFF00, 0xFF00, 0xFFFF, 0x0100), FORWARD),
+    ("forward 0xFF00 equals biased backward", (0xFF00, 0xFE00, 0xFF00, 0xFFFF, 0x0100), FORWARD),
+    ("biased backward 0x10000 above biased intra 0xFFFF", (None, 0xF000, 0, 0xFFFF, 0x1000), INTRA),
+    ("biased backward 0x10000 equals biased intra", (None, 0xF000, 1, 0xFFFF, 0x1000), BACKWARD),
+    ("biased backward 0x10000 below biased intra 0x10001", (None, 0xF000, 2, 0xFFFF, 0x1000), BACKWARD),
+    ("biased intra 0x10000 below biased backward 0x10001", (None, 0xF001, 1, 0xFFFF, 0x1000), INTRA),
+    ("largest sums equal", (None, 0xFF00, 0xFF00, 0xFFFF, 0xFFFF), BACKWARD),
+    ("forward 0xFF00 below biased intra 0x1FEFF", (0xFF00, None, 0xFF00, 0xFFFF, 0xFFFF), FORWARD),
+)
+for name, arguments, expected in carried_hints:
+    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)
+
+# Search one direction only
+single_hints = (
+    ("forward only ignores backward bias", (100, None, 90, 10, 0xFFFF), FORWARD),
+    ("forward only, one above biased intra", (101, None, 90, 10, 0xFFFF), INTRA),
+    ("forward only, one below biased intra", (99, None, 90, 10, 0xFFFF), FORWARD),
+    ("backward only, equal to biased intra", (None, 100, 90, 20, 10), BACKWARD),
+    ("backward only, one above biased intra", (None, 100, 90, 19, 10), INTRA),
+    ("backward only, one below biased intra", (None, 100, 90, 21, 10), BACKWARD),
+    ("backward only, bias favours intra", (None, 90, 100, 0, 11), INTRA),
+)
+for name, arguments, expected in single_hints:
+    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)
+
 # Pack an error result and count words
 header = model.parse_header(model.make_header(0x1234, 0, 3))
 error = model.BlockResult(header=header, errors=model.ERROR_WINDOW)
@@ -95,5 +153,131 @@
 check("cut row start, level-3 writes", engine.last_access.writes[model.LEVEL3], 16 + 4)
 check("cut row start, level-2 reads", engine.last_access.reads[model.LEVEL2], 32 + 8)
 
+# Hold the backward bias through BIST and clear it on reset
+def backward_bias_lifetime():
+    engine = model.Engine()
+    engine.set_backward_bias(0x12345)
+    written = engine.backward_bias
+    engine.bist()
+    kept = engine.backward_bias
+    engine.reset()
+    return written, kept, engine.backward_bias
+
+
+check("backward bias keeps 16 bits, survives BIST, clears on reset",
+      attempt(backward_bias_lifetime), (0x2345, 0x2345, 0))
+
+
+# Send a row start of flat reference windows
+# By default the forward SAD is 10 a pixel, the backward SAD 0 and the intra cost 0.
+def flat_row_start(mask, intra_bias, backward_bias, current=(50,) * 16, levels=(60, 50), engine=None):
+    engine = engine or model.Engine()
+    engine.set_bias(intra_bias)
+    engine.set_backward_bias(backward_bias)
+    references = [r for r in (model.FORWARD, model.BACKWARD) if (mask >> r) & 1]
+    strip = [model.pixels_word([levels[r]] * 16) for r in references]
+    words = [model.make_header(0x0101, 1, mask)] + [model.pixels_word(current)] * 16
+    words += strip * (model.ROW_START_STRIPS * model.WINDOW_HEIGHT)
+    result = engine.packet([(word, index == len(words) - 1) for index, word in enumerate(words)])
+    return [word for word, _ in result]
+
+
+def hint_field(words):
+    return (words[0] >> 32) & 0x3FF
+
+
+def sad_fields(words):
+    fields = [words[2] >> 16, words[7] >> 16]
+    for word in (3, 4, 8, 9):
+        fields += [words[word] >> 16, words[word] >> 48]
+    return [value & 0xFFFF for value in fields]
+
+
+def flat_hints(mask, intra_bias, backward_bias, current=(50,) * 16, levels=(60, 50)):
+    return hint_field(flat_row_start(mask, intra_bias, backward_bias, current, levels))
+
+
+# Bias the block and its quadrants alike, block SADs 2560 and 0, quadrant SADs 640 and 0
+check("packet hints, backward bias 0", attempt(flat_hints, 3, 0xFFFF, 0), 0b0101010101)
+check("packet hints, backward bias 639", attempt(flat_hints, 3, 0xFFFF, 639), 0b0101010101)
+check("packet hints, backward bias 640", attempt(flat_hints, 3, 0xFFFF, 640), 0b0000000001)
+check("packet hints, backward bias 2559", attempt(flat_hints, 3, 0xFFFF, 2559), 0b0000000001)
+check("packet hints, backward bias 2560", attempt(flat_hints, 3, 0xFFFF, 2560), 0)
+check("packet hints, backward only, bias 0", attempt(flat_hints, 2, 0, 0), 0b0101010101)
+check("packet hints, backward only, bias 1", attempt(flat_hints, 2, 0, 1), 0b1010101010)
+check("packet hints, forward only, tie with intra", attempt(flat_hints, 1, 2560, 0xFFFF), 0)
+check("packet hints, forward only, intra one below", attempt(flat_hints, 1, 2559, 0xFFFF), 0b0000000010)
+
+# Carry into bit 16 at the ports: block SADs 0xFF00, quadrant SADs 0x3FC0, intra cost 0
+dark = (0,) * 16
+bright = (255, 255)
+check("packet hints, backward sum 0x10000 above forward",
+      attempt(flat_hints, 3, 0xFFFF, 0x100, dark, bright), 0)
+check("packet hints, backward only, sum 0x10000 above intra 0xFFFF",
+      attempt(flat_hints, 2, 0xFFFF, 0x100, dark, bright), 0b0101010110)
+check("packet hints, backward only, sums equal at 0xFFFF",
+      attempt(flat_hints, 2, 0xFFFF, 0xFF, dark, bright), 0b0101010101)
+
+# Tie at 0x101DF: block intra cost 0x1E0, backward block SAD 0xFE00
+edge = (16,) + (0,) * 15
+check("packet hints, backward only, sums equal at 0x101DF",
+      attempt(flat_hints, 2, 0xFFFF, 0x3DF, edge, bright), 0b0101010101)
+check("packet hints, backward only, backward sum one above at 0x101E0",
+      attempt(flat_hints, 2, 0xFFFF, 0x3E0, edge, bright), 0b0101010110)
+tie_words = attempt(flat_row_start, 2, 0xFFFF, 0x3DF, edge, bright)
+check("packet backward SAD at the 0x101DF tie", attempt(lambda: (tie_words[7] >> 16) & 0xFFFF), 0xFE00)
+check("packet intra cost at the 0x101DF tie", attempt(lambda: tie_words[0] >> 48), 0x1E0)
+
+# Weigh backward against intra in a backward-only row: block SAD 0, intra 0 plus INTRA_BIAS 150
+check("packet hints, backward only, bias 150 ties intra", attempt(flat_hints, 2, 150, 150), 0b0101010101)
+check("packet hints, backward only, bias 151 gives intra", attempt(flat_hints, 2, 150, 151), 0b1010101010)
+
+
+# Follow a bidirectional row with a forward-only row, whose hints must not see the old backward SADs
+def forward_after_bidirectional():
+    engine = model.Engine()
+    first = hint_field(flat_row_start(3, 0xFFFF, 0, engine=engine))
+    second = hint_field(flat_row_start(1, 0xFFFF, 0, engine=engine))
+    return first, second
+
+
+check("packet hints, forward only after bidirectional", attempt(forward_after_bidirectional),
+      (0b0101010101, 0))
+
+# Leave the SAD fields unbiased
+check("packet SAD fields stay unbiased", attempt(lambda: sad_fields(flat_row_start(3, 0xFFFF, 2559))),
+      [2560, 0, 640, 640, 640, 640, 0, 0, 0, 0])
+
+
+# Replay the release 1.0 cases with the backward bias at 0
+def replay(folder):
+    def values(name):
+        with open(os.path.join(folder, name)) as handle:
+            return [line.strip() for line in handle if line.strip() and not line.startswith("//")]
+
+    def stream(name):
+        return [(int(line[1:], 16), int(line[0], 16)) for line in values(name)]
+
+    engine = model.Engine()
+    engine.set_bias(int(values("meta.hex")[2], 16))
+    engine.set_backward_bias(0)
+    expected = stream("results.hex")
+    got = engine.stream(stream("packets.hex"))
+    return sum(a != b for a, b in zip(got, expected)) + abs(len(got) - len(expected))
+
+
+model_dir = os.path.dirname(os.path.abspath(__file__))
+cases_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(model_dir), "tests", "cases")
+case_names = []
+if os.path.isdir(cases_dir):
+    case_names = sorted(name for name in os.listdir(cases_dir)
+                        if os.path.exists(os.path.join(cases_dir, name, "meta.hex")))
+if not case_names:
+    failures += 1
+    print(f"FAIL  no release 1.0 cases in {cases_dir}")
+for name in case_names:
+    differ = attempt(replay, os.path.join(cases_dir, name))
+    check(f"case {name} unchanged at backward bias 0", differ, 0)
+
 print(f"{failures} failures")
 sys.exit(1 if failures else 0)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,8 @@
 
 import barite_me_model as model
 
-CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
+# Take the folder from the command line, because the ECO copy of this file lies outside the project
+CASES_DIR = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
 BANNER = "// Generated by model/gen_cases.py; do not edit."
 MAX_PACKET_WORDS = 16384
 MAX_RESULT_WORDS = 4096
@@ -668,6 +669,18 @@
     return case
 
 
+def carry_case():
+    # Give block SADs of 0xFF00 and intra costs of 0, so that BACKWARD_BIAS 0x0100 carries into bit 16
+    case = Case("carry", 0xFFFF)
+    tags = TagCounter(0xC000)
+    frame = [[255] * row_width(2) for _ in range(model.WINDOW_HEIGHT)]
+    block = [[0] * model.BLOCK_SIZE for _ in range(model.BLOCK_SIZE)]
+    for mask in (BOTH, BACKWARD_ONLY):
+        row = BlockRow(mask, [frame, frame], [block, block], [[None, None], [None, None]])
+        add_row(case, row, tags)
+    return case
+
+
 def short_traffic(seed, name, bias, tag, mask, count):
     rng = random.Random(seed)
     case = Case(name, bias)
@@ -688,6 +701,7 @@
     ("reset_after", lambda: short_traffic(0x5EED0007, "reset_after", 0x0000, 0x7000, FORWARD_ONLY, 5)),
     ("bist_before", lambda: short_traffic(0x5EED0008, "bist_before", 0x0080, 0x8000, BOTH, 5)),
     ("bist_after", lambda: short_traffic(0x5EED0009, "bist_after", 0x0080, 0x9000, BOTH, 5)),
+    ("carry", carry_case),
 )
 
 
