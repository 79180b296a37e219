# Barite-ME reference model

from dataclasses import dataclass, field

WINDOW_WIDTH = 96
WINDOW_HEIGHT = 64
BLOCK_SIZE = 16
STRIP_WIDTH = 16
ROW_START_STRIPS = 6
HEADER_WORDS = 1 + BLOCK_SIZE
RESULT_WORDS = 12
IDENTIFIER = 0x4D450101

RANGE_X = 38
RANGE_Y = 24
BLOCK_COLUMN = 40
BLOCK_ROW = 24

# Block size and position of the current block per level
LEVEL_GEOMETRY = {
    3: (16, 40, 24),
    2: (8, 20, 12),
    1: (4, 10, 6),
}

LEVEL1_RANGE_X = 9
LEVEL1_RANGE_Y = 6
LEVEL2_CENTRE_X = 17
LEVEL2_CENTRE_Y = 10
LEVEL3_CENTRE_X = 36
LEVEL3_CENTRE_Y = 22
REFINE_RANGE = 2

SUBPEL_RANK = (
    (0, 0),
    (-1, -1), (0, -1), (1, -1),
    (-1, 0), (1, 0),
    (-1, 1), (0, 1), (1, 1),
)

HINT_FORWARD = 0
HINT_BACKWARD = 1
HINT_INTRA = 2

ERROR_WINDOW = 1
ERROR_LENGTH = 2
ERROR_HEADER = 4

FORWARD = 0
BACKWARD = 1


def clamp(value, low, high):
    return max(low, min(high, value))


# Pixel pyramid

def downsample(plane):
    height = len(plane) // 2
    width = len(plane[0]) // 2
    result = []
    for r in range(height):
        upper = plane[2 * r]
        lower = plane[2 * r + 1]
        row = []
        for c in range(width):
            total = upper[2 * c] + upper[2 * c + 1] + lower[2 * c] + lower[2 * c + 1]
            row.append((total + 2) >> 2)
        result.append(row)
    return result


def pixel_pyramid(pixels):
    level2 = downsample(pixels)
    level1 = downsample(level2)
    return {3: pixels, 2: level2, 1: level1}


# Binarization

def threshold_bit(centre, west, east, north, south):
    return 1 if 4 * centre >= west + east + north + south else 0


def binarize_window(plane):
    height = len(plane)
    width = len(plane[0])
    bits = []
    for r in range(height):
        row = plane[r]
        north = plane[max(r - 1, 0)]
        south = plane[min(r + 1, height - 1)]

        # Columns 0 and width - 1 have no west or east neighbour. They stay 0
        # because no candidate of any level reaches them.
        out = [0] * width
        for c in range(1, width - 1):
            out[c] = threshold_bit(row[c], row[c - 1], row[c + 1], north[c], south[c])
        bits.append(out)
    return bits


def binarize_block(plane):
    size = len(plane)
    last = size - 1
    bits = []
    for r in range(size):
        row = plane[r]
        north = plane[max(r - 1, 0)]
        south = plane[min(r + 1, last)]
        out = []
        for c in range(size):
            west = row[max(c - 1, 0)]
            east = row[min(c + 1, last)]
            out.append(threshold_bit(row[c], west, east, north[c], south[c]))
        bits.append(out)
    return bits


def window_bit_planes(window):
    pyramid = pixel_pyramid(window)
    return {level: binarize_window(pyramid[level]) for level in (3, 2, 1)}


def block_bit_planes(block):
    pyramid = pixel_pyramid(block)
    return {level: binarize_block(pyramid[level]) for level in (3, 2, 1)}


# Binary cost

def binary_cost(block_bits, window_bits, column, row):
    cost = 0
    for j, block_row in enumerate(block_bits):
        window_row = window_bits[row + j]
        for i, bit in enumerate(block_row):
            cost += bit ^ window_row[column + i]
    return cost


def quadrant_origin(quadrant, size):
    half = size // 2
    return (quadrant & 1) * half, (quadrant >> 1) * half


def quadrant_of(plane, quadrant):
    half = len(plane) // 2
    column, row = quadrant_origin(quadrant, len(plane))
    return [line[column:column + half] for line in plane[row:row + half]]


# Integer search

def level_cost(level, block_bits, window_bits, u, v):
    _, column, row = LEVEL_GEOMETRY[level]
    return binary_cost(block_bits, window_bits, column + u, row + v)


def best_candidate(candidates, cost_of):
    best = None
    for u, v in candidates:
        cost = cost_of(u, v)
        if best is None or cost < best[2]:
            best = (u, v, cost)
    return best


def refine_candidates(centre_x, centre_y):
    return [(centre_x + du, centre_y + dv)
            for dv in range(-REFINE_RANGE, REFINE_RANGE + 1)
            for du in range(-REFINE_RANGE, REFINE_RANGE + 1)]


def level1_candidates():
    return [(u, v)
            for v in range(-LEVEL1_RANGE_Y, LEVEL1_RANGE_Y + 1)
            for u in range(-LEVEL1_RANGE_X, LEVEL1_RANGE_X + 1)]


def level2_centre(u1, v1):
    return (clamp(2 * u1, -LEVEL2_CENTRE_X, LEVEL2_CENTRE_X),
            clamp(2 * v1, -LEVEL2_CENTRE_Y, LEVEL2_CENTRE_Y))


def level3_centre(u2, v2):
    return (clamp(2 * u2, -LEVEL3_CENTRE_X, LEVEL3_CENTRE_X),
            clamp(2 * v2, -LEVEL3_CENTRE_Y, LEVEL3_CENTRE_Y))


def search_level1(block_bits, window_bits):
    return best_candidate(level1_candidates(),
                          lambda u, v: level_cost(1, block_bits, window_bits, u, v))


def search_level2(block_bits, window_bits, u1, v1):
    centre_x, centre_y = level2_centre(u1, v1)
    return best_candidate(refine_candidates(centre_x, centre_y),
                          lambda u, v: level_cost(2, block_bits, window_bits, u, v))


def search_level3(block_bits, window_bits, u2, v2):
    centre_x, centre_y = level3_centre(u2, v2)
    candidates = refine_candidates(centre_x, centre_y)
    block = best_candidate(candidates,
                           lambda u, v: level_cost(3, block_bits, window_bits, u, v))
    quadrants = []
    for quadrant in range(4):
        bits = quadrant_of(block_bits, quadrant)
        column, row = quadrant_origin(quadrant, BLOCK_SIZE)
        quadrants.append(best_candidate(
            candidates,
            lambda u, v: binary_cost(bits, window_bits, BLOCK_COLUMN + column + u, BLOCK_ROW + row + v)))
    return block, quadrants


@dataclass
class IntegerResult:
    level1: tuple
    level2: tuple
    block: tuple
    quadrants: list


def integer_search_planes(block_planes, window_planes):
    level1 = search_level1(block_planes[1], window_planes[1])
    level2 = search_level2(block_planes[2], window_planes[2], level1[0], level1[1])
    block, quadrants = search_level3(block_planes[3], window_planes[3], level2[0], level2[1])
    return IntegerResult(level1, level2, block, quadrants)


def integer_search(block, window):
    return integer_search_planes(block_bit_planes(block), window_bit_planes(window))


# Sub-pel refinement

def half_pel_pixel(window, column, row, hx, hy):
    x = column + hx // 2
    y = row + hy // 2
    a = window[y][x]
    if hx == 0 and hy == 0:
        return a
    if hy == 0:
        return (a + window[y][x + 1] + 1) >> 1
    if hx == 0:
        return (a + window[y + 1][x] + 1) >> 1
    total = a + window[y][x + 1] + window[y + 1][x] + window[y + 1][x + 1]
    return (total + 2) >> 2


def position_allowed(vx, vy, hx, hy):
    return abs(2 * vx + hx) <= 2 * RANGE_X and abs(2 * vy + hy) <= 2 * RANGE_Y


def subpel_sads(block, window, vx, vy):
    sads = {}
    for hx, hy in SUBPEL_RANK:
        if not position_allowed(vx, vy, hx, hy):
            sads[(hx, hy)] = None
            continue
        quadrant_sads = [0, 0, 0, 0]
        for j in range(BLOCK_SIZE):
            row = BLOCK_ROW + vy + j
            for i in range(BLOCK_SIZE):
                reference = half_pel_pixel(window, BLOCK_COLUMN + vx + i, row, hx, hy)
                quadrant = (i >> 3) | ((j >> 3) << 1)
                quadrant_sads[quadrant] += abs(block[j][i] - reference)
        sads[(hx, hy)] = (sum(quadrant_sads), quadrant_sads)
    return sads


def best_position(sads, pick):
    best = None
    for position in SUBPEL_RANK:
        entry = sads[position]
        if entry is None:
            continue
        value = pick(entry)
        if best is None or value < best[1]:
            best = (position, value)
    return best


@dataclass
class SubpelResult:
    vector: tuple
    block: tuple
    quadrants: list
    sads: dict


def subpel_refine(block, window, vx, vy):
    sads = subpel_sads(block, window, vx, vy)

    # Choose block and quadrant positions alone
    block_best = best_position(sads, lambda entry: entry[0])
    quadrants = [best_position(sads, lambda entry, q=q: entry[1][q]) for q in range(4)]

    # Express as half-pel vectors around the block vector
    def half_pel(choice):
        (hx, hy), sad = choice
        return (2 * vx + hx, 2 * vy + hy, sad)

    return SubpelResult((vx, vy), half_pel(block_best), [half_pel(q) for q in quadrants], sads)


# Intra cost

def row_mean_cost(pixels, shift):
    mean = (sum(pixels) + (1 << (shift - 1))) >> shift
    return sum(abs(p - mean) for p in pixels)


def intra_costs(block):
    block_cost = sum(row_mean_cost(row, 4) for row in block)
    quadrant_costs = []
    for quadrant in range(4):
        column, row = quadrant_origin(quadrant, BLOCK_SIZE)
        quadrant_costs.append(sum(row_mean_cost(block[row + j][column:column + 8], 3)
                                  for j in range(8)))
    return block_cost, quadrant_costs


# Mode hints

def mode_hint(forward_sad, backward_sad, intra_cost, bias, backward_bias=0):
    # Sums of two 16-bit values always fit the 17 bits of the comparators
    choices = []
    if forward_sad is not None:
        choices.append((forward_sad, HINT_FORWARD))
    if backward_sad is not None:
        choices.append((backward_sad + backward_bias, HINT_BACKWARD))
    choices.append((intra_cost + bias, HINT_INTRA))
    best = choices[0]
    for choice in choices[1:]:
        if choice[0] < best[0]:
            best = choice
    return best[1]


# Header fields

@dataclass
class Header:
    tag: int
    row_start: int
    forward: int
    backward: int
    reserved: int

    @property
    def mask(self):
        return self.forward | (self.backward << 1)

    @property
    def references(self):
        return [r for r in (FORWARD, BACKWARD) if (self.mask >> r) & 1]


def parse_header(word):
    return Header(tag=word & 0xFFFF,
                  row_start=(word >> 16) & 1,
                  forward=(word >> 17) & 1,
                  backward=(word >> 18) & 1,
                  reserved=word >> 19)


def make_header(tag, row_start, mask, reserved=0):
    return (tag & 0xFFFF) | (row_start << 16) | ((mask & 3) << 17) | (reserved << 19)


def expected_words(row_start, mask):
    references = bin(mask & 3).count("1")
    strips = ROW_START_STRIPS if row_start else 1
    return HEADER_WORDS + strips * WINDOW_HEIGHT * references


def word_pixels(word):
    return [(word >> (8 * i)) & 0xFF for i in range(16)]


def pixels_word(pixels):
    word = 0
    for i, p in enumerate(pixels):
        word |= (p & 0xFF) << (8 * i)
    return word


# Result packing

@dataclass
class DirectionResult:
    integer: IntegerResult
    subpel: SubpelResult


@dataclass
class BlockResult:
    header: Header
    errors: int = 0
    intra: int = 0
    quadrant_intra: list = field(default_factory=lambda: [0, 0, 0, 0])
    directions: list = field(default_factory=lambda: [None, None])
    hint: int = 0
    quadrant_hints: list = field(default_factory=lambda: [0, 0, 0, 0])


def field_bits(value, width):
    return value & ((1 << width) - 1)


def pack_half_pel_entry(vector_x, vector_y, sad):
    return field_bits(vector_x, 8) | (field_bits(vector_y, 8) << 8) | (field_bits(sad, 16) << 16)


def pack_integer_entry(vector_x, vector_y, cost):
    return field_bits(vector_x, 8) | (field_bits(vector_y, 8) << 8) | (field_bits(cost, 7) << 16)


def pack_direction(direction):
    if direction is None:
        return [0] * 5
    hx, hy, sad = direction.subpel.block
    vx, vy, cost = direction.integer.block
    first = pack_half_pel_entry(hx, hy, sad)
    first |= field_bits(vx, 8) << 32
    first |= field_bits(vy, 8) << 40
    first |= field_bits(cost, 9) << 48
    half = [pack_half_pel_entry(*q) for q in direction.subpel.quadrants]
    whole = [pack_integer_entry(*q) for q in direction.integer.quadrants]
    return [first,
            half[0] | (half[1] << 32),
            half[2] | (half[3] << 32),
            whole[0] | (whole[1] << 32),
            whole[2] | (whole[3] << 32)]


def pack_result(result):
    header = result.header
    word0 = header.tag & 0xFFFF
    word0 |= header.forward << 16
    word0 |= header.backward << 17
    word0 |= header.row_start << 18
    word0 |= (result.errors & 7) << 19
    word0 |= field_bits(result.hint, 2) << 32
    for q, hint in enumerate(result.quadrant_hints):
        word0 |= field_bits(hint, 2) << (34 + 2 * q)
    word0 |= field_bits(result.intra, 16) << 48

    word1 = 0
    for q, cost in enumerate(result.quadrant_intra):
        word1 |= field_bits(cost, 16) << (16 * q)

    words = [word0, word1]
    words += pack_direction(result.directions[FORWARD])
    words += pack_direction(result.directions[BACKWARD])
    return words


def unpack_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Block evaluation

def evaluate_block(header, block, windows, bias, backward_bias=0):
    result = BlockResult(header=header)
    result.intra, result.quadrant_intra = intra_costs(block)
    planes = block_bit_planes(block)

    # Search each reference alone
    for reference in header.references:
        window = windows[reference]
        integer = integer_search_planes(planes, window_bit_planes(window))
        vx, vy, _ = integer.block
        subpel = subpel_refine(block, window, vx, vy)
        result.directions[reference] = DirectionResult(integer, subpel)

    # Compare the SADs, backward biased, against the biased intra cost
    def sad_of(reference, quadrant):
        direction = result.directions[reference]
        if direction is None:
            return None
        if quadrant is None:
            return direction.subpel.block[2]
        return direction.subpel.quadrants[quadrant][2]

    result.hint = mode_hint(sad_of(FORWARD, None), sad_of(BACKWARD, None), result.intra, bias,
                            backward_bias)
    result.quadrant_hints = [mode_hint(sad_of(FORWARD, q), sad_of(BACKWARD, q),
                                       result.quadrant_intra[q], bias, backward_bias)
                             for q in range(4)]
    return result


# Macro accesses

# Macro kinds, in the order of the testbench's access counts
PIXEL = 0
LEVEL3 = 1
LEVEL2 = 2
CURRENT = 3
MACRO_KINDS = 4

# Memory layout of the units guide
PIXEL_WORD = 8
LEVEL3_SLOT_WIDTH = 16
LEVEL3_WORD_ROWS = 4
LEVEL3_SLOT_COLUMN = 15
SUBPEL_SPAN = BLOCK_SIZE + 2
LEVEL2_SEARCH_ROWS = 12
CURRENT_WORDS_PER_ROW = 2

@dataclass
class AccessCounts:
    reads: list = field(default_factory=lambda: [0] * MACRO_KINDS)
    writes: list = field(default_factory=lambda: [0] * MACRO_KINDS)

    def add(self, kind, reads=0, writes=0):
        self.reads[kind] += reads
        self.writes[kind] += writes


def level3_search_reads(direction):
    # Read every level-3 word that the 20 x 20 span of the 25 candidates touches
    u2, v2, _ = direction.integer.level2
    centre_x, centre_y = level3_centre(u2, v2)
    span = BLOCK_SIZE + 2 * REFINE_RANGE
    first_row = BLOCK_ROW + centre_y - REFINE_RANGE
    first_column = BLOCK_COLUMN + centre_x - REFINE_RANGE
    offset_row = first_row % LEVEL3_WORD_ROWS
    offset_column = (first_column - LEVEL3_SLOT_COLUMN) % LEVEL3_SLOT_WIDTH
    groups = (offset_row + span + LEVEL3_WORD_ROWS - 1) // LEVEL3_WORD_ROWS
    words = (offset_column + span + LEVEL3_SLOT_WIDTH - 1) // LEVEL3_SLOT_WIDTH
    return groups * words


def subpel_pixel_reads(direction):
    # Read 24 pixels of each of 18 rows, in two requests when the 18 pixels span four words
    vx = direction.integer.block[0]
    first = BLOCK_COLUMN + vx - 1
    words = (first + SUBPEL_SPAN - 1) // PIXEL_WORD - first // PIXEL_WORD + 1
    requests = 2 if words > 3 else 1
    return SUBPEL_SPAN * requests * 3


def strip_accesses(counts, rows):
    # Write two pixel words and read the neighbour word for every strip row
    counts.add(PIXEL, reads=rows, writes=2 * rows)


def bit_writes(rows):
    # Collect level-3 rows four to a word and shift level-2 rows read-modify-write
    # A strip cut short never flushes its last rows.
    if rows == WINDOW_HEIGHT:
        return WINDOW_HEIGHT // LEVEL3_WORD_ROWS, WINDOW_HEIGHT // 2
    return max(0, (rows - 1) // LEVEL3_WORD_ROWS), max(0, (rows - 2) // 2)


# Engine with persistent window state

def blank_window():
    return [[0] * WINDOW_WIDTH for _ in range(WINDOW_HEIGHT)]


class Engine:
    def __init__(self):
        self.windows = [blank_window(), blank_window()]
        self.last_result = None
        self.reset()

    def reset(self):
        self.window_valid = False
        self.row_mask = None
        self.bias = 0
        self.backward_bias = 0
        self.lost_row = [False, False]
        self.last_access = AccessCounts()

    def bist(self):
        self.window_valid = False

    def set_bias(self, value):
        self.bias = value & 0xFFFF

    def set_backward_bias(self, value):
        self.backward_bias = value & 0xFFFF

    def header_error(self, header):
        if header.mask == 0 or header.reserved != 0:
            return True

        # The mask check needs a row-start packet since reset. Before the
        # first one, a normal packet gets only the window error.
        if not header.row_start and self.row_mask is not None:
            return header.mask != self.row_mask
        return False

    def packet(self, words):
        if not words or not words[-1][1] or any(last for _, last in words[:-1]):
            raise ValueError("a packet must end with exactly one pix_last word")
        data = [word for word, _ in words]
        header = parse_header(data[0])

        # Check header, length and window
        errors = 0
        if self.header_error(header):
            errors |= ERROR_HEADER
        elif len(data) != expected_words(header.row_start, header.mask):
            errors |= ERROR_LENGTH
        if not header.row_start and not self.window_valid:
            errors |= ERROR_WINDOW
        if header.row_start:
            self.row_mask = header.mask
        self.last_access = self.packet_accesses(header, data, errors)

        # Answer a faulty packet with its flags only
        if errors:
            self.window_valid = False
            self.last_result = BlockResult(header=header, errors=errors)
            return self.result_words(self.last_result)

        # Write the strips
        block = [word_pixels(word) for word in data[1:HEADER_WORDS]]
        strips = data[HEADER_WORDS:]
        references = header.references
        if header.row_start:
            self.load_row_start(strips, references)
            self.window_valid = True
        else:
            self.shift_strip(strips, references)

        self.last_result = evaluate_block(header, block, self.windows, self.bias, self.backward_bias)
        self.search_accesses(self.last_result)
        return self.result_words(self.last_result)

    def packet_accesses(self, header, data, errors):
        counts = AccessCounts()

        # Drop the whole packet on a header or window error
        if errors & (ERROR_HEADER | ERROR_WINDOW):
            return counts

        # Write the current rows that arrived
        current_rows = min(BLOCK_SIZE, len(data) - 1)
        counts.add(CURRENT, writes=CURRENT_WORDS_PER_ROW * current_rows)

        # Write the strip rows that arrived, up to the expected length
        references = header.references
        expected = expected_words(header.row_start, header.mask) - HEADER_WORDS
        received = max(0, min(expected, len(data) - HEADER_WORDS))
        strip_words = WINDOW_HEIGHT * len(references)
        for first in range(0, received, strip_words):
            words = min(strip_words, received - first)
            strip_accesses(counts, words)
            for index, reference in enumerate(references):
                rows = (words - index + len(references) - 1) // len(references)
                if rows == 0:
                    continue
                level3, level2 = bit_writes(rows)
                counts.add(LEVEL3, writes=level3)
                counts.add(LEVEL2, reads=level2, writes=level2)
                if level2 == 0:
                    continue

                # A strip cut short leaves the wrong level-2 row read ahead,
                # so the next strip of that reference reads its first row again.
                if self.lost_row[reference]:
                    counts.add(LEVEL2, reads=1)
                self.lost_row[reference] = rows < WINDOW_HEIGHT
        return counts

    def search_accesses(self, result):
        counts = self.last_access
        counts.add(CURRENT, reads=CURRENT_WORDS_PER_ROW * BLOCK_SIZE)
        for reference in result.header.references:
            direction = result.directions[reference]
            counts.add(LEVEL2, reads=LEVEL2_SEARCH_ROWS)
            counts.add(LEVEL3, reads=level3_search_reads(direction))
            counts.add(PIXEL, reads=subpel_pixel_reads(direction))

    def load_row_start(self, strips, references):
        index = 0
        for strip in range(ROW_START_STRIPS):
            column = strip * STRIP_WIDTH
            for row in range(WINDOW_HEIGHT):
                for reference in references:
                    pixels = word_pixels(strips[index])
                    self.windows[reference][row][column:column + STRIP_WIDTH] = pixels
                    index += 1

    def shift_strip(self, strips, references):
        index = 0
        for row in range(WINDOW_HEIGHT):
            for reference in references:
                window_row = self.windows[reference][row]
                window_row[:] = window_row[STRIP_WIDTH:] + word_pixels(strips[index])
                index += 1

    def result_words(self, result):
        words = pack_result(result)
        return [(word, index == RESULT_WORDS - 1) for index, word in enumerate(words)]

    def stream(self, words):
        results = []
        packet = []
        for word, last in words:
            packet.append((word, last))
            if last:
                results += self.packet(packet)
                packet = []
        return results
