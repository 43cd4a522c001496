# -----------------------------------------------------------------------------
# test_model.py    Checks of the gray bitmap resampler reference model
# -----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import gbr_model as model  # noqa: E402

ALL_ONES = (1 << 1024) - 1
STRIPES = int("01" * 512, 2)


def patterned_rows(rng):
    return [0, ALL_ONES, STRIPES, rng.getrandbits(1024),
            rng.getrandbits(1024) & rng.getrandbits(1024) & rng.getrandbits(1024)]


def random_row(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return ALL_ONES
    if choice == 1:
        return rng.getrandbits(1024) & rng.getrandbits(1024)
    if choice == 2:
        return rng.getrandbits(1024) | rng.getrandbits(1024)
    return rng.getrandbits(1024)


def formula(row, x0, x1):
    return model.coverage(model.row_words(row), model.row_counts(row), x0, x1)


def accepted(**fields):
    values = dict(x0=0x0010_0000, y0=0x0002_0000, dxdi=0x0001_0000, dxdj=0,
                  dydi=0, dydj=0x0001_0000, foot_width=16, foot_height=16,
                  lines=1, src_rows=64, gain=0x3FC0)
    values.update(fields)
    return model.Config(**values)


def random_config(rng, lines):
    foot_width = rng.choice([1, 16, 512, rng.randint(1, 512)])
    foot_height = rng.choice([1, 16, 256, rng.randint(1, 256)])
    dydi = rng.choice([-0x400, 0, 0x400, rng.randint(-0x400, 0x400)])
    largest_dydj = ((1008 - foot_height) << 12) - 1 - 1023 * abs(dydi)
    config = model.Config(
        x0=rng.choice([rng.randint(-600 << 16, 1100 << 16), rng.getrandbits(32)]),
        # Y stays far from wrapping, because a wrap lowers the low mark
        y0=rng.randint(-40 << 16, 300 << 16),
        dxdi=rng.choice([0, 0x0020_0000, rng.randint(0, 0x0020_0000)]),
        dxdj=rng.getrandbits(32),
        dydi=dydi,
        dydj=rng.choice([0, largest_dydj, rng.randint(0, largest_dydj)]),
        foot_width=foot_width,
        foot_height=foot_height,
        lines=lines,
        src_rows=rng.randint(1, 600),
        gain=rng.randint(0, 0xFFFF))
    assert model.check_start(config, model.LANES) == model.ACCEPTED
    return config


def covering_config(rng, lines):
    config = random_config(rng, lines)
    config.x0 = rng.randint(-40 << 16, 40 << 16)
    config.dxdi = rng.choice([0x0001_0000, rng.randint(0xE000, 0x0001_2000), 0x0020_0000])
    config.dxdj = rng.randint(-8 << 16, 8 << 16)
    config.dydj = min(config.dydj, rng.randint(0, 40 << 16))
    config.src_rows = rng.randint(20, 600)
    config.y0 = rng.randint(-8 << 16, (config.src_rows - 10) << 16)
    full_scale = 255 * 65536 // (config.foot_width * config.foot_height)
    config.gain = max(0, min(0xFFFF, full_scale + rng.randint(-50, 50)))
    assert model.check_start(config, model.LANES) == model.ACCEPTED
    return config


class SourceRows(dict):
    def __getitem__(self, row):
        assert 0 <= row < self.limit, f"row {row} read outside the source"
        return super().__getitem__(row)


def source_rows(rng, count):
    rows = SourceRows((row, random_row(rng)) for row in range(count))
    rows.limit = count
    return rows


def direct_doses(config, rows, lanes):
    doses = []
    for beat in model.strip_beats(config, lanes):
        for beat_pass in beat.passes:
            for lane in beat_pass.lanes:
                area = sum(weight * model.direct_coverage(rows[row], beat_pass.x0[lane],
                                                          beat_pass.x1[lane])
                           for row, weight in beat_pass.rows)
                doses.append(model.dose(area, config.gain))
    return doses


# -----------------------------------------------------------------------------
# Row words and counts
# -----------------------------------------------------------------------------

def test_row_words_and_counts():
    rng = random.Random(1)
    for row in patterned_rows(rng):
        words = model.row_words(row)
        counts = model.row_counts(row)
        assert len(words) == 16 and len(counts) == 16
        assert sum(word << (64 * index) for index, word in enumerate(words)) == row
        for index in range(16):
            assert counts[index] == (row & ((1 << (64 * index)) - 1)).bit_count()
    assert model.row_counts(ALL_ONES)[15] == 960


# -----------------------------------------------------------------------------
# Coverage formula against the direct area
# -----------------------------------------------------------------------------

def test_coverage_at_every_word_boundary():
    rng = random.Random(2)
    widths = [1, 2, 15, 16, 17, 31, 32, 33, 100, 511, 512]
    for row in patterned_rows(rng):
        words, counts = model.row_words(row), model.row_counts(row)
        for boundary in range(0, model.ROW_WIDTH + 1, 1024):
            for offset in range(-33, 34):
                edge = boundary + offset
                for width in widths:
                    for x0, x1 in ((edge, edge + width), (edge - width, edge)):
                        x0 = model.clip(x0, model.ROW_WIDTH)
                        x1 = model.clip(x1, model.ROW_WIDTH)
                        expected = model.direct_coverage(row, x0, x1)
                        assert model.coverage(words, counts, x0, x1) == expected, (x0, x1)


def test_coverage_random_footprints():
    rng = random.Random(3)
    for _ in range(200):
        row = random_row(rng)
        words, counts = model.row_words(row), model.row_counts(row)
        for _ in range(100):
            x0 = rng.randrange(model.ROW_WIDTH)
            x1 = min(x0 + rng.randint(1, 512), model.ROW_WIDTH)
            assert model.coverage(words, counts, x0, x1) == model.direct_coverage(row, x0, x1)


def test_coverage_inside_one_pixel():
    for pixel in (0, 1, 63, 64, 65, 511, 960, 1023):
        for row in (0, 1 << pixel, ALL_ONES, ALL_ONES ^ (1 << pixel)):
            bit = row >> pixel & 1
            for f0 in range(16):
                for f1 in range(f0 + 1, 17):
                    x0, x1 = 16 * pixel + f0, 16 * pixel + f1
                    assert formula(row, x0, x1) == (f1 - f0) * bit
                    assert model.direct_coverage(row, x0, x1) == (f1 - f0) * bit


def test_coverage_row_ends():
    assert formula(ALL_ONES, 0, 512) == 512
    assert formula(ALL_ONES, model.ROW_WIDTH - 512, model.ROW_WIDTH) == 512
    assert formula(1 << 1023, model.ROW_WIDTH - 1, model.ROW_WIDTH) == 1
    assert formula(1 << 1023, model.ROW_WIDTH - 16, model.ROW_WIDTH) == 16
    assert formula(1, 0, 1) == 1
    assert model.word_span(model.ROW_WIDTH - 16, model.ROW_WIDTH) == (15, 15)
    assert model.word_span(1008, 1024) == (0, 0)
    assert model.word_span(1008, 1025) == (0, 1)


def test_footprints_outside_the_row():
    config = accepted(foot_width=512)
    for left, expected in (((-512) << 12, (0, 0)), (-(1 << 31), (0, 0)),
                           (16384 << 12, (16384, 16384)), ((1 << 31) - 1, (16384, 16384)),
                           ((-511) << 12, (0, 1)), (16383 << 12, (16383, 16384))):
        config.x0 = left
        assert model.horizontal_extent(config, 0, 0) == expected
        assert formula(ALL_ONES, *expected) == expected[1] - expected[0]
    assert formula(ALL_ONES, 0, 0) == 0
    assert formula(ALL_ONES, 16384, 16384) == 0

    # Whole strips off either side give zero doses
    for left in ((-2000) << 16, 1100 << 16):
        config = accepted(x0=left, foot_width=512, foot_height=256, gain=0xFFFF)
        rows = {row: ALL_ONES for row in range(64)}
        assert set(model.strip_doses(config, rows, 6)) == {0}


def test_word_span_within_two_words():
    rng = random.Random(4)
    for _ in range(20000):
        x0 = rng.randrange(model.ROW_WIDTH)
        x1 = min(x0 + rng.randint(1, 512), model.ROW_WIDTH)
        lo, hi = model.word_span(x0, x1)
        assert 0 <= lo <= hi <= 15 and hi - lo <= 1


# -----------------------------------------------------------------------------
# Doses of whole strips
# -----------------------------------------------------------------------------

def test_strip_doses_against_direct_area():
    rng = random.Random(5)
    exposed = 0
    for lanes, lines in ((6, 2), (6, 2), (6, 1), (6, 1), (6, 1), (6, 1), (7, 1), (8, 1)):
        config = covering_config(rng, lines)
        rows = source_rows(rng, config.src_rows)
        doses = model.strip_doses(config, rows, lanes)
        assert len(doses) == 1024 * lines
        assert doses == direct_doses(config, rows, lanes)
        exposed += sum(1 for value in doses if 0 < value < 255)
    assert exposed > 4000


def test_rows_outside_the_source():
    rng = random.Random(6)
    rows = source_rows(rng, 5)
    cases = (((-12) << 16, 256, 0, 64),     # footprints start above row 0
             ((-300) << 16, 256, 0, 0),     # wholly above
             (3 << 16, 256, 48, 80),        # run past the last row
             (5 << 16, 16, 80, 80),         # wholly below
             (-(1 << 15), 40, 0, 32),       # half a row above
             (0x0001_8000, 40, 24, 64))     # inside the source
    for top, height, y0, y1 in cases:
        config = accepted(y0=top, foot_width=512, foot_height=height, src_rows=5,
                          dxdi=0x0020_0000)
        beats = model.strip_beats(config, 6)
        for beat in beats:
            for beat_pass in beat.passes:
                assert (beat_pass.y0, beat_pass.y1) == (y0, y1)
                assert all(0 <= row < 5 for row, _ in beat_pass.rows)
        assert sum(weight for row, weight in beats[0].passes[0].rows) == y1 - y0
        assert model.strip_doses(config, rows, 6) == direct_doses(config, rows, 6)


def test_round_half_to_even_and_saturation():
    assert [model.dose(area, 0x8000) for area in (1, 3, 5, 7)] == [0, 2, 2, 4]
    assert model.dose(3, 0x8001) == 2
    assert model.dose(3, 0x7FFF) == 1
    assert model.dose(1 << 17, 0xFFFF) == 255
    assert model.dose(0, 0xFFFF) == 0
    assert model.dose(256, 0xFF00) == 255
    assert model.dose(257, 0xFF80) == 255

    # A fully exposed 16 by 16 footprint has S = 256, so the gain is the dose times 256
    rows = {row: ALL_ONES for row in range(64)}
    for gain, expected in ((0x180, 2), (0x280, 2), (0x380, 4), (0x181, 2), (0x27F, 2),
                           (0xFE80, 254), (0xFF80, 255), (0xFFFF, 255)):
        config = accepted(gain=gain, foot_width=16, foot_height=16)
        assert set(model.strip_doses(config, rows, 6)[:1000]) == {expected}


def test_fully_exposed_large_footprint_saturates():
    rows = {row: ALL_ONES for row in range(64)}
    config = accepted(foot_width=512, foot_height=256, gain=0xFFFF, x0=0, y0=0)
    assert model.strip_doses(config, rows, 6)[:992] == [255] * 992


def test_beat_words():
    doses = list(range(1, 11))
    assert model.beat_words(doses, 6) == [0x060504030201, 0x0A090807]
    assert model.beat_words([255] * 8, 8) == [(1 << 64) - 1]


# -----------------------------------------------------------------------------
# Start checks
# -----------------------------------------------------------------------------

START_CASES = [
    (dict(foot_width=0), model.SIZE),
    (dict(foot_width=1), model.ACCEPTED),
    (dict(foot_width=512), model.ACCEPTED),
    (dict(foot_width=513), model.SIZE),
    (dict(foot_height=0), model.SIZE),
    (dict(foot_height=256), model.ACCEPTED),
    (dict(foot_height=257), model.SIZE),
    (dict(lines=0), model.COUNT),
    (dict(lines=0xFFFF, y0=0, dydj=0x8000), model.ACCEPTED),
    (dict(src_rows=0), model.COUNT),
    (dict(src_rows=1), model.ACCEPTED),
    (dict(dxdi=0), model.ACCEPTED),
    (dict(dxdi=-1), model.XSTEP),
    (dict(dxdi=0xFFFF_FFFF), model.XSTEP),
    (dict(dxdi=0x0020_0000), model.ACCEPTED),
    (dict(dxdi=0x0020_0001), model.XSTEP),
    (dict(dydi=0x400), model.ACCEPTED),
    (dict(dydi=0x401), model.YSTEP),
    (dict(dydi=-0x400), model.ACCEPTED),
    (dict(dydi=-0x401), model.YSTEP),
    (dict(dydi=0x8000_0000), model.YSTEP),
    (dict(dydj=0), model.ACCEPTED),
    (dict(dydj=-1), model.YSTEP),
    (dict(dydj=751 << 12, foot_height=256), model.ACCEPTED),
    (dict(dydj=(752 << 12) - 1, foot_height=256), model.ACCEPTED),
    (dict(dydj=752 << 12, foot_height=256), model.SPAN),
    (dict(dydi=-0x400, dydj=(1007 << 12) - 1023 * 0x400 - 1, foot_height=1), model.ACCEPTED),
    (dict(dydi=-0x400, dydj=(1007 << 12) - 1023 * 0x400, foot_height=1), model.SPAN),
    (dict(dydj=0x7FFF_FFFF), model.SPAN),
    (dict(lines=0xFFFF, y0=0x1_0000, dydj=0x8000), model.RANGE),
    (dict(y0=0x7FFF_FFFF - 1023 * 0x400, dydi=0x400), model.ACCEPTED),
    (dict(y0=0x8000_0000 - 1023 * 0x400, dydi=0x400), model.RANGE),
    (dict(y0=0x8000_0000, dydi=0), model.ACCEPTED),
    (dict(y0=0x8000_0000, dydi=-1), model.RANGE),
]


@pytest.mark.parametrize("fields, code", START_CASES)
def test_start_check_limits(fields, code):
    assert model.check_start(accepted(**fields), 6) == code


def test_start_check_order():
    assert model.check_start(accepted(foot_width=0, lines=0), 6) == model.SIZE
    assert model.check_start(accepted(src_rows=0, dxdi=-1), 6) == model.COUNT
    assert model.check_start(accepted(dxdi=-1, dydj=-1), 6) == model.XSTEP
    assert model.check_start(accepted(dydi=0x401, dydj=0x7FFF_0000), 6) == model.YSTEP
    assert model.check_start(accepted(y0=0x7FFF_0000, dydj=0x7FFF_0000), 6) == model.SPAN


def test_config_takes_register_words():
    config = model.Config(x0=0xFFFF_0000, y0=0x8000_0000, dxdi=0x1_0000_0001,
                          foot_width=0x7FF, foot_height=0x3FF, lines=0x1_0005,
                          src_rows=0x8003, gain=0x1_0002)
    assert (config.x0, config.y0, config.dxdi) == (-0x10000, -(1 << 31), 1)
    assert (config.foot_width, config.foot_height) == (0x3FF, 0x1FF)
    assert (config.lines, config.src_rows, config.gain) == (5, 3, 2)
    words = model.register_words(config)
    assert words[0x04] == 0xFFFF_0000 and words[0x0A] == 0x01FF_03FF


# -----------------------------------------------------------------------------
# Beats, passes and windows
# -----------------------------------------------------------------------------

def check_windows(beat):
    for beat_pass in beat.passes:
        full = [lane for lane in beat_pass.lanes if beat_pass.x0[lane] != beat_pass.x1[lane]]
        if full:
            lo, _ = model.word_span(beat_pass.x0[full[0]], beat_pass.x1[full[0]])
            assert beat_pass.window == min(12, lo)
        else:
            assert beat_pass.window == 0
        for lane in full:
            lo, hi = model.word_span(beat_pass.x0[lane], beat_pass.x1[lane])
            assert beat_pass.window <= lo and hi <= beat_pass.window + 3


def test_beats_of_one_line():
    config = accepted(dxdi=0x0020_0000, foot_width=512, x0=-5 << 16)
    beats = model.strip_beats(config, 6)
    assert len(beats) == 171
    assert all(len(beat.doses) == 6 for beat in beats[:170])
    assert beats[170].doses == [1020, 1021, 1022, 1023]
    assert beats[170].used_lanes == [0, 1, 2, 3]
    assert all(len(beat.passes) == 1 for beat in beats)
    assert beats[170].passes[0].lanes == [0, 1, 2, 3]
    assert beats[170].passes[0].middle == 1


def test_line_crossing_beats_take_two_passes():
    rng = random.Random(7)
    for _ in range(20):
        config = random_config(rng, 3)
        beats = model.strip_beats(config, 6)
        assert len(beats) == 512
        for beat in beats:
            check_windows(beat)
            lines = {dose // 1024 for dose in beat.doses}
            assert len(beat.passes) == len(lines)
            assert [beat_pass.line for beat_pass in beat.passes] == sorted(lines)
        assert [beat_pass.lanes for beat_pass in beats[170].passes] == [[0, 1, 2, 3], [4, 5]]
        assert [beat_pass.lanes for beat_pass in beats[341].passes] == [[0, 1], [2, 3, 4, 5]]
        assert [beat_pass.middle for beat_pass in beats[341].passes] == [0, 3]


def test_middle_lane_gives_the_rows():
    config = accepted(dydi=0x400, foot_height=40, y0=0x0003_8000, lines=2, dydj=0x0002_0000)
    for beat in model.strip_beats(config, 6):
        for beat_pass in beat.passes:
            assert beat_pass.middle == (beat_pass.lanes[0] + beat_pass.lanes[-1]) // 2
            pixel = beat_pass.pixels[beat_pass.middle]
            y0, y1 = model.vertical_extent(config, pixel, beat_pass.line)
            assert (beat_pass.y0, beat_pass.y1) == (y0, y1)
            assert sum(weight for _, weight in beat_pass.rows) == y1 - y0
            assert all(1 <= weight <= 16 for _, weight in beat_pass.rows)
            assert len(beat_pass.rows) <= 17


@pytest.mark.parametrize("lanes, left", [(7, 40), (8, 1)])
def test_wide_beats_split_inside_a_line(lanes, left):
    config = accepted(dxdi=0x0020_0000, foot_width=512, x0=left << 16)
    beats = model.strip_beats(config, lanes)
    first = beats[0]
    assert len(first.passes) == 2
    assert first.passes[0].lanes == list(range(lanes - 1))
    assert first.passes[1].lanes == [lanes - 1]
    assert {beat_pass.line for beat_pass in first.passes} == {0}
    for beat in beats:
        check_windows(beat)


def test_six_lanes_never_split_a_line():
    rng = random.Random(8)
    for _ in range(300):
        config = random_config(rng, 1)
        config.dxdi = rng.choice([0x0020_0000, rng.randint(0x0018_0000, 0x0020_0000)])
        config.foot_width = rng.choice([512, rng.randint(400, 512)])
        config.x0 = rng.randint(-40 << 16, 840 << 16)
        for beat in model.strip_beats(config, 6)[:6]:
            assert len(beat.passes) == 1
            check_windows(beat)


# -----------------------------------------------------------------------------
# Band buffer bound and throughput
# -----------------------------------------------------------------------------

def test_rows_of_two_lines_fit_the_band():
    rng = random.Random(9)
    for _ in range(60):
        config = random_config(rng, 4)
        config.src_rows = 0x7FFF
        beats = model.strip_beats(config, 6)
        lows = [model.low_mark(config, line) for line in range(config.lines)]
        assert lows == sorted(lows)
        for beat in beats:
            for beat_pass in beat.passes:
                for row, _ in beat_pass.rows:
                    assert row >= lows[beat_pass.line]
                    if beat_pass.line > 0:
                        assert row < lows[beat_pass.line - 1] + 64

    # Worst case, the last row of line 1 is row 63 with a low mark of 0
    config = accepted(y0=0xFFFF, dydj=(752 << 12) - 1, foot_height=256, lines=2,
                      src_rows=0x7FFF)
    assert model.check_start(config, 6) == model.ACCEPTED
    assert model.low_mark(config, 0) == 0
    last_rows = [beat_pass.rows[-1][0] for beat in model.strip_beats(config, 6)
                 for beat_pass in beat.passes if beat_pass.line == 1]
    assert max(last_rows) == 63


def test_formula_cycles():
    rows = 10
    aligned = accepted(y0=0, lines=1)
    beats = model.strip_beats(aligned, 6)
    assert [model.pass_cycles(beat) for beat in beats[:2]] == [1, 1]
    assert model.formula_cycles(beats, rows) == 171 + 4 * rows

    straddling = accepted(y0=0x8000, lines=1)
    assert model.formula_cycles(model.strip_beats(straddling, 6), rows) == 2 * 171 + 4 * rows

    tall = accepted(y0=0x8000, foot_height=256, lines=1)
    assert model.pass_cycles(model.strip_beats(tall, 6)[0]) == 17

    below = accepted(y0=100 << 16, lines=1)
    assert model.formula_cycles(model.strip_beats(below, 6), 0) == 171

    crossing = accepted(y0=0, lines=2, dydj=0x0001_8000)
    beats = model.strip_beats(crossing, 6)
    assert model.pass_cycles(beats[170]) == 1 + 2
