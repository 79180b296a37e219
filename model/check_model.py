#!/usr/bin/env python3
# Model self-check

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import barite_me_model as model

failures = 0


def check(name, got, expected):
    global failures
    if got == expected:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got}, expected {expected}")


# Binarize with equality and row replication
window = [
    [10, 10, 10],
    [8, 10, 12],
    [10, 10, 10],
]
check("window bit on equality", model.binarize_window(window)[1][1], 1)
window[2][1] = 11
check("window bit one below", model.binarize_window(window)[1][1], 0)
check("window bit on north row", model.binarize_window(window)[0][1], 1)
check("window edge column", model.binarize_window(window)[1][0], 0)
check("block bits with replication", model.binarize_block([[5, 9], [7, 3]]), [[0, 1], [1, 0]])

# Round the 2x2 means
check("downsample rounds 7/4 up", model.downsample([[1, 2], [2, 2]]), [[2]])
check("downsample rounds 1/4 down", model.downsample([[0, 0], [0, 1]]), [[0]])
check("downsample rounds 2/4 up", model.downsample([[0, 0], [1, 1]]), [[1]])

# Cost a ramp row by row
ramp = [list(range(16)) for _ in range(16)]
check("intra cost of ramp", model.intra_costs(ramp), (1024, [128, 128, 128, 128]))
steps = [[0] * 8 + [255] * 8 for _ in range(16)]
check("intra cost of step", model.intra_costs(steps), (16 * (8 * 128 + 8 * 127), [0, 0, 0, 0]))

# Interpolate one 2x2 neighbourhood
corner = [[10, 13], [20, 22]]
check("half-pel x", model.half_pel_pixel(corner, 0, 0, 1, 0), 12)
check("half-pel x from east", model.half_pel_pixel(corner, 1, 0, -1, 0), 12)
check("half-pel y", model.half_pel_pixel(corner, 0, 0, 0, 1), 15)
check("half-pel diagonal", model.half_pel_pixel(corner, 0, 0, 1, 1), 16)
check("full-pel", model.half_pel_pixel(corner, 1, 1, 0, 0), 22)

# Break ties by index and rank
zero1 = [[0] * 24 for _ in range(16)]
check("level 1 tie", model.search_level1([[0] * 4 for _ in range(4)], zero1), (-9, -6, 0))
zero2 = [[0] * 48 for _ in range(32)]
check("level 2 clamp and tie", model.search_level2([[0] * 8 for _ in range(8)], zero2, 9, -6), (15, -12, 0))
flat_window = [[50] * 96 for _ in range(64)]
flat_block = [[50] * 16 for _ in range(16)]
sub = model.subpel_refine(flat_block, flat_window, 3, -2)
check("sub-pel tie keeps centre", sub.block, (6, -4, 0))
sub = model.subpel_refine(flat_block, flat_window, 38, -24)
check("sub-pel exclusion at corner", sub.sads[(1, 0)], None)
check("sub-pel allowed inside", sub.sads[(-1, 1)], (0, [0, 0, 0, 0]))
check("hint tie goes forward", model.mode_hint(100, 100, 90, 10), model.HINT_FORWARD)
check("hint tie goes backward", model.mode_hint(None, 100, 90, 10), model.HINT_BACKWARD)
check("hint intra below", model.mode_hint(101, 100, 90, 9), model.HINT_INTRA)


# Report a call that raises as a failure, so that the remaining checks still run
def attempt(function, *arguments):
    try:
        return function(*arguments)
    except Exception as error:
        return f"{type(error).__name__}: {error}"


# Bias the backward SAD with both directions searched
FORWARD = model.HINT_FORWARD
BACKWARD = model.HINT_BACKWARD
INTRA = model.HINT_INTRA
biased_hints = (
    ("backward bias favours forward", (105, 100, 500, 0, 10), FORWARD),
    ("backward bias 0 as before", (101, 100, 100, 0, 0), BACKWARD),
    ("forward equals biased backward", (110, 100, 500, 0, 10), FORWARD),
    ("forward one below biased backward", (109, 100, 500, 0, 10), FORWARD),
    ("forward one above biased backward", (111, 100, 500, 0, 10), BACKWARD),
    ("biased backward equals biased intra", (200, 100, 90, 20, 10), BACKWARD),
    ("biased backward one below biased intra", (200, 100, 90, 21, 10), BACKWARD),
    ("biased backward one above biased intra", (200, 100, 90, 19, 10), INTRA),
    ("forward equals biased intra", (110, 100, 90, 20, 11), FORWARD),
    ("forward one below biased intra", (109, 100, 90, 20, 11), FORWARD),
    ("forward one above biased intra", (111, 100, 90, 20, 11), INTRA),
    ("all three sums equal", (110, 100, 90, 20, 10), FORWARD),
)
for name, arguments, expected in biased_hints:
    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)

# Carry the sums into bit 16
carried_hints = (
    ("biased backward 0x10000 above forward 0xFFFF", (0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x0001), FORWARD),
    ("biased backward 0x10000 above forward", (0xFF00, 0xFF00, 0xFF00, 0xFFFF, 0x0100), FORWARD),
    ("forward 0xFF00 equals biased backward", (0xFF00, 0xFE00, 0xFF00, 0xFFFF, 0x0100), FORWARD),
    ("biased backward 0x10000 above biased intra 0xFFFF", (None, 0xF000, 0, 0xFFFF, 0x1000), INTRA),
    ("biased backward 0x10000 equals biased intra", (None, 0xF000, 1, 0xFFFF, 0x1000), BACKWARD),
    ("biased backward 0x10000 below biased intra 0x10001", (None, 0xF000, 2, 0xFFFF, 0x1000), BACKWARD),
    ("biased intra 0x10000 below biased backward 0x10001", (None, 0xF001, 1, 0xFFFF, 0x1000), INTRA),
    ("largest sums equal", (None, 0xFF00, 0xFF00, 0xFFFF, 0xFFFF), BACKWARD),
    ("forward 0xFF00 below biased intra 0x1FEFF", (0xFF00, None, 0xFF00, 0xFFFF, 0xFFFF), FORWARD),
)
for name, arguments, expected in carried_hints:
    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)

# Search one direction only
single_hints = (
    ("forward only ignores backward bias", (100, None, 90, 10, 0xFFFF), FORWARD),
    ("forward only, one above biased intra", (101, None, 90, 10, 0xFFFF), INTRA),
    ("forward only, one below biased intra", (99, None, 90, 10, 0xFFFF), FORWARD),
    ("backward only, equal to biased intra", (None, 100, 90, 20, 10), BACKWARD),
    ("backward only, one above biased intra", (None, 100, 90, 19, 10), INTRA),
    ("backward only, one below biased intra", (None, 100, 90, 21, 10), BACKWARD),
    ("backward only, bias favours intra", (None, 90, 100, 0, 11), INTRA),
)
for name, arguments, expected in single_hints:
    check(f"hint, {name}", attempt(model.mode_hint, *arguments), expected)

# Pack an error result and count words
header = model.parse_header(model.make_header(0x1234, 0, 3))
error = model.BlockResult(header=header, errors=model.ERROR_WINDOW)
check("error header word", model.pack_result(error)[0], 0x000B1234)
check("normal packet words", model.expected_words(0, 3), 145)
check("row-start packet words", model.expected_words(1, 3), 785)
check("forward-only words", model.expected_words(0, 1), 81)

# Count the macro accesses of a search and a sweep
def direction(level2, vector_x):
    integer = model.IntegerResult((0, 0, 0), level2, (vector_x, 0, 0), [])
    return model.DirectionResult(integer, None)


check("level-3 words at centre 0, 0", model.level3_search_reads(direction((0, 0, 0), 0)), 12)
check("level-3 words at centre 6, 2", model.level3_search_reads(direction((3, 1, 0), 0)), 15)
check("sub-pel pixel reads, x 1", model.subpel_pixel_reads(direction((0, 0, 0), 1)), 54)
check("sub-pel pixel reads, x -8", model.subpel_pixel_reads(direction((0, 0, 0), -8)), 108)
engine = model.Engine()
engine.packet([(model.make_header(1, 0, 1), 0)] + [(0, 0)] * 8 + [(0, 1)])
check("window error writes no current row", engine.last_access.writes[model.CURRENT], 0)
engine.packet([(model.make_header(2, 1, 1), 0)] + [(0, 0)] * 98 + [(0, 1)])
check("cut row start, current words", engine.last_access.writes[model.CURRENT], 32)
check("cut row start, pixel writes", engine.last_access.writes[model.PIXEL], 2 * 83)
check("cut row start, level-3 writes", engine.last_access.writes[model.LEVEL3], 16 + 4)
check("cut row start, level-2 reads", engine.last_access.reads[model.LEVEL2], 32 + 8)

# Hold the backward bias through BIST and clear it on reset
def backward_bias_lifetime():
    engine = model.Engine()
    engine.set_backward_bias(0x12345)
    written = engine.backward_bias
    engine.bist()
    kept = engine.backward_bias
    engine.reset()
    return written, kept, engine.backward_bias


check("backward bias keeps 16 bits, survives BIST, clears on reset",
      attempt(backward_bias_lifetime), (0x2345, 0x2345, 0))


# Send a row start of flat reference windows
# By default the forward SAD is 10 a pixel, the backward SAD 0 and the intra cost 0.
def flat_row_start(mask, intra_bias, backward_bias, current=(50,) * 16, levels=(60, 50), engine=None):
    engine = engine or model.Engine()
    engine.set_bias(intra_bias)
    engine.set_backward_bias(backward_bias)
    references = [r for r in (model.FORWARD, model.BACKWARD) if (mask >> r) & 1]
    strip = [model.pixels_word([levels[r]] * 16) for r in references]
    words = [model.make_header(0x0101, 1, mask)] + [model.pixels_word(current)] * 16
    words += strip * (model.ROW_START_STRIPS * model.WINDOW_HEIGHT)
    result = engine.packet([(word, index == len(words) - 1) for index, word in enumerate(words)])
    return [word for word, _ in result]


def hint_field(words):
    return (words[0] >> 32) & 0x3FF


def sad_fields(words):
    fields = [words[2] >> 16, words[7] >> 16]
    for word in (3, 4, 8, 9):
        fields += [words[word] >> 16, words[word] >> 48]
    return [value & 0xFFFF for value in fields]


def flat_hints(mask, intra_bias, backward_bias, current=(50,) * 16, levels=(60, 50)):
    return hint_field(flat_row_start(mask, intra_bias, backward_bias, current, levels))


# Bias the block and its quadrants alike, block SADs 2560 and 0, quadrant SADs 640 and 0
check("packet hints, backward bias 0", attempt(flat_hints, 3, 0xFFFF, 0), 0b0101010101)
check("packet hints, backward bias 639", attempt(flat_hints, 3, 0xFFFF, 639), 0b0101010101)
check("packet hints, backward bias 640", attempt(flat_hints, 3, 0xFFFF, 640), 0b0000000001)
check("packet hints, backward bias 2559", attempt(flat_hints, 3, 0xFFFF, 2559), 0b0000000001)
check("packet hints, backward bias 2560", attempt(flat_hints, 3, 0xFFFF, 2560), 0)
check("packet hints, backward only, bias 0", attempt(flat_hints, 2, 0, 0), 0b0101010101)
check("packet hints, backward only, bias 1", attempt(flat_hints, 2, 0, 1), 0b1010101010)
check("packet hints, forward only, tie with intra", attempt(flat_hints, 1, 2560, 0xFFFF), 0)
check("packet hints, forward only, intra one below", attempt(flat_hints, 1, 2559, 0xFFFF), 0b0000000010)

# Carry into bit 16 at the ports: block SADs 0xFF00, quadrant SADs 0x3FC0, intra cost 0
dark = (0,) * 16
bright = (255, 255)
check("packet hints, backward sum 0x10000 above forward",
      attempt(flat_hints, 3, 0xFFFF, 0x100, dark, bright), 0)
check("packet hints, backward only, sum 0x10000 above intra 0xFFFF",
      attempt(flat_hints, 2, 0xFFFF, 0x100, dark, bright), 0b0101010110)
check("packet hints, backward only, sums equal at 0xFFFF",
      attempt(flat_hints, 2, 0xFFFF, 0xFF, dark, bright), 0b0101010101)

# Tie at 0x101DF: block intra cost 0x1E0, backward block SAD 0xFE00
edge = (16,) + (0,) * 15
check("packet hints, backward only, sums equal at 0x101DF",
      attempt(flat_hints, 2, 0xFFFF, 0x3DF, edge, bright), 0b0101010101)
check("packet hints, backward only, backward sum one above at 0x101E0",
      attempt(flat_hints, 2, 0xFFFF, 0x3E0, edge, bright), 0b0101010110)
tie_words = attempt(flat_row_start, 2, 0xFFFF, 0x3DF, edge, bright)
check("packet backward SAD at the 0x101DF tie", attempt(lambda: (tie_words[7] >> 16) & 0xFFFF), 0xFE00)
check("packet intra cost at the 0x101DF tie", attempt(lambda: tie_words[0] >> 48), 0x1E0)

# Weigh backward against intra in a backward-only row: block SAD 0, intra 0 plus INTRA_BIAS 150
check("packet hints, backward only, bias 150 ties intra", attempt(flat_hints, 2, 150, 150), 0b0101010101)
check("packet hints, backward only, bias 151 gives intra", attempt(flat_hints, 2, 150, 151), 0b1010101010)


# Follow a bidirectional row with a forward-only row, whose hints must not see the old backward SADs
def forward_after_bidirectional():
    engine = model.Engine()
    first = hint_field(flat_row_start(3, 0xFFFF, 0, engine=engine))
    second = hint_field(flat_row_start(1, 0xFFFF, 0, engine=engine))
    return first, second


check("packet hints, forward only after bidirectional", attempt(forward_after_bidirectional),
      (0b0101010101, 0))

# Leave the SAD fields unbiased
check("packet SAD fields stay unbiased", attempt(lambda: sad_fields(flat_row_start(3, 0xFFFF, 2559))),
      [2560, 0, 640, 640, 640, 640, 0, 0, 0, 0])


# Replay the release 1.0 cases with the backward bias at 0
def replay(folder):
    def values(name):
        with open(os.path.join(folder, name)) as handle:
            return [line.strip() for line in handle if line.strip() and not line.startswith("//")]

    def stream(name):
        return [(int(line[1:], 16), int(line[0], 16)) for line in values(name)]

    engine = model.Engine()
    engine.set_bias(int(values("meta.hex")[2], 16))
    engine.set_backward_bias(0)
    expected = stream("results.hex")
    got = engine.stream(stream("packets.hex"))
    return sum(a != b for a, b in zip(got, expected)) + abs(len(got) - len(expected))


model_dir = os.path.dirname(os.path.abspath(__file__))
cases_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(model_dir), "tests", "cases")
case_names = []
if os.path.isdir(cases_dir):
    case_names = sorted(name for name in os.listdir(cases_dir)
                        if os.path.exists(os.path.join(cases_dir, name, "meta.hex")))
if not case_names:
    failures += 1
    print(f"FAIL  no release 1.0 cases in {cases_dir}")
for name in case_names:
    differ = attempt(replay, os.path.join(cases_dir, name))
    check(f"case {name} unchanged at backward bias 0", differ, 0)

print(f"{failures} failures")
sys.exit(1 if failures else 0)
