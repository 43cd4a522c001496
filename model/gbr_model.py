# -----------------------------------------------------------------------------
# gbr_model.py    Reference model of the gray bitmap resampler
# -----------------------------------------------------------------------------

from dataclasses import dataclass

LANES = 5
PIXELS = 1024
WORDS = 16
WORD_MASK = (1 << 64) - 1
ROW_WIDTH = 16 * PIXELS
BAND_ROWS = 64
PIPELINE_CYCLES = 16

# Start refusal codes
ACCEPTED = 0
BUSY = 1
SIZE = 2
COUNT = 3
XSTEP = 4
YSTEP = 5
SPAN = 6
RANGE = 7


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass
class Config:
    x0: int = 0
    y0: int = 0
    dxdi: int = 0
    dxdj: int = 0
    dydi: int = 0
    dydj: int = 0
    foot_width: int = 0
    foot_height: int = 0
    lines: int = 0
    src_rows: int = 0
    gain: int = 0

    def __post_init__(self):
        # Fields keep only what their registers can hold
        for name in ("x0", "y0", "dxdi", "dxdj", "dydi", "dydj"):
            setattr(self, name, signed32(getattr(self, name)))
        self.foot_width &= 0x3FF
        self.foot_height &= 0x1FF
        self.lines &= 0xFFFF
        self.src_rows &= 0x7FFF
        self.gain &= 0xFFFF


def register_words(config):
    return {
        0x04: config.x0 & 0xFFFF_FFFF,
        0x05: config.y0 & 0xFFFF_FFFF,
        0x06: config.dxdi & 0xFFFF_FFFF,
        0x07: config.dxdj & 0xFFFF_FFFF,
        0x08: config.dydi & 0xFFFF_FFFF,
        0x09: config.dydj & 0xFFFF_FFFF,
        0x0A: config.foot_width | config.foot_height << 16,
        0x0B: config.lines,
        0x0C: config.src_rows,
        0x0D: config.gain,
    }


def check_start(config, lanes=LANES):
    # No check depends on the lane count
    if not 0 < config.foot_width <= 512 or not 0 < config.foot_height <= 256:
        return SIZE
    if config.lines == 0 or config.src_rows == 0:
        return COUNT
    if not 0 <= config.dxdi <= 0x0020_0000:
        return XSTEP
    if abs(config.dydi) > 0x400 or config.dydj < 0:
        return YSTEP
    spread = 1023 * abs(config.dydi) + config.dydj
    if (spread >> 12) + config.foot_height + 1 > 1008:
        return SPAN
    highest = config.y0 + (config.lines - 1) * config.dydj + 1023 * max(config.dydi, 0)
    lowest = config.y0 + 1023 * min(config.dydi, 0)
    if highest >= 2**31 or lowest < -2**31:
        return RANGE
    return ACCEPTED


# -----------------------------------------------------------------------------
# Footprint geometry
# -----------------------------------------------------------------------------

def edge_x(config, pixel, line):
    return signed32(config.x0 + pixel * config.dxdi + line * config.dxdj)


def edge_y(config, pixel, line):
    return signed32(config.y0 + pixel * config.dydi + line * config.dydj)


def clip(value, limit):
    return min(max(value, 0), limit)


def horizontal_extent(config, pixel, line):
    left = edge_x(config, pixel, line) >> 12
    return clip(left, ROW_WIDTH), clip(left + config.foot_width, ROW_WIDTH)


def vertical_extent(config, pixel, line):
    top = edge_y(config, pixel, line) >> 12
    limit = 16 * config.src_rows
    return clip(top, limit), clip(top + config.foot_height, limit)


def row_weights(y0, y1):
    if y1 <= y0:
        return []
    return [(row, min(y1, 16 * row + 16) - max(y0, 16 * row))
            for row in range(y0 // 16, (y1 - 1) // 16 + 1)]


def low_mark(config, line):
    top = min(edge_y(config, 0, line), edge_y(config, PIXELS - 1, line))
    return max(0, top >> 16)


# -----------------------------------------------------------------------------
# Row coverage
# -----------------------------------------------------------------------------

def row_words(row):
    return [(row >> (64 * word)) & WORD_MASK for word in range(WORDS)]


def row_counts(row):
    counts = [0]
    for word in row_words(row)[:WORDS - 1]:
        counts.append(counts[-1] + word.bit_count())
    return counts


def word_span(x0, x1):
    i0 = x0 // 16
    i1, f1 = divmod(x1, 16)
    high = i1 // 64 if f1 else (i1 - 1) // 64
    return i0 // 64, high


def ones_left(words, counts, word, position):
    return counts[word] + (words[word] & ((1 << position) - 1)).bit_count()


def coverage(words, counts, x0, x1):
    if x0 == x1:
        return 0
    i0, f0 = divmod(x0, 16)
    i1, f1 = divmod(x1, 16)
    lo = i0 // 64

    # P(i1) at position 64 of the word below when f1 is 0
    if f1:
        hi, position = i1 // 64, i1 % 64
    else:
        hi = (i1 - 1) // 64
        position = i1 - 64 * hi

    after_first = ones_left(words, counts, lo, i0 % 64 + 1)
    before_last = ones_left(words, counts, hi, position)
    first_bit = words[lo] >> (i0 % 64) & 1
    last_bit = words[hi] >> (i1 % 64) & 1 if f1 else 0
    return 16 * (before_last - after_first) + (16 - f0) * first_bit + f1 * last_bit


def direct_coverage(row, x0, x1):
    area = 0
    for pixel in range(x0 // 16, min(PIXELS, -(-x1 // 16))):
        if row >> pixel & 1:
            area += min(x1, 16 * pixel + 16) - max(x0, 16 * pixel)
    return area


# -----------------------------------------------------------------------------
# Beats and passes
# -----------------------------------------------------------------------------

@dataclass
class Pass:
    line: int
    lanes: list
    window: int
    middle: int
    y0: int
    y1: int
    rows: list
    pixels: dict
    x0: dict
    x1: dict

    @property
    def cycles(self):
        return max(len(self.rows), 1)


@dataclass
class Beat:
    number: int
    doses: list
    used_lanes: list
    passes: list


def form_pass(config, doses, start):
    line = doses[start] // PIXELS
    window = None
    pixels, lefts, rights = {}, {}, {}
    lane = start
    while lane < len(doses) and doses[lane] // PIXELS == line:
        pixel = doses[lane] % PIXELS
        x0, x1 = horizontal_extent(config, pixel, line)
        if x0 != x1:
            lo, hi = word_span(x0, x1)
            if window is None:
                window = min(12, lo)
            elif hi > window + 3:
                break
        pixels[lane], lefts[lane], rights[lane] = pixel, x0, x1
        lane += 1

    lanes = list(pixels)
    middle = (lanes[0] + lanes[-1]) // 2
    y0, y1 = vertical_extent(config, pixels[middle], line)
    return Pass(line, lanes, 0 if window is None else window, middle, y0, y1,
                row_weights(y0, y1), pixels, lefts, rights)


def strip_beats(config, lanes=LANES):
    total = PIXELS * config.lines
    beats = []
    for number, first in enumerate(range(0, total, lanes)):
        doses = list(range(first, min(first + lanes, total)))
        passes = []
        start = 0
        while start < len(doses):
            passes.append(form_pass(config, doses, start))
            start = passes[-1].lanes[-1] + 1
        beats.append(Beat(number, doses, list(range(len(doses))), passes))
    return beats


# -----------------------------------------------------------------------------
# Doses
# -----------------------------------------------------------------------------

def dose(area, gain):
    product = area * gain
    value, remainder = product >> 16, product & 0xFFFF
    if remainder > 0x8000 or (remainder == 0x8000 and value & 1):
        value += 1
    return min(value, 255)


def pass_areas(beat_pass, source):
    areas = dict.fromkeys(beat_pass.lanes, 0)
    for row, weight in beat_pass.rows:
        words, counts = source(row)
        for lane in beat_pass.lanes:
            height = coverage(words, counts, beat_pass.x0[lane], beat_pass.x1[lane])
            areas[lane] += height * weight
    return areas


def strip_doses(config, rows, lanes=LANES):
    cache = {}

    def source(row):
        if row not in cache:
            cache[row] = (row_words(rows[row]), row_counts(rows[row]))
        return cache[row]

    doses = []
    for beat in strip_beats(config, lanes):
        beat_doses = [0] * len(beat.doses)
        for beat_pass in beat.passes:
            for lane, area in pass_areas(beat_pass, source).items():
                beat_doses[lane] = dose(area, config.gain)
        doses.extend(beat_doses)
    return doses


def beat_words(doses, lanes=LANES):
    words = []
    for first in range(0, len(doses), lanes):
        word = 0
        for lane, value in enumerate(doses[first:first + lanes]):
            word |= value << (8 * lane)
        words.append(word)
    return words


# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

def pass_cycles(beat):
    return sum(beat_pass.cycles for beat_pass in beat.passes)


def formula_cycles(beats, rows_written):
    # Excludes the pipeline constant, which the measured window leaves out
    return sum(pass_cycles(beat) for beat in beats) + 4 * rows_written
