#!/usr/bin/env python3
"""Bit-exact reference model of the pyramid engine's six output levels."""

import random
import sys
import time
from fractions import Fraction

import numpy

STEP = 82575
LEVELS = 6
TAPS = 4
PHASES = 16
COEF_BITS = 9
UNITY = 128


def level_size(size):
    return (size * 65536 + STEP - 1) // STEP


def _catmull_rom(phase):
    f = Fraction(phase, PHASES)
    return [
        -f ** 3 / 2 + f ** 2 - f / 2,
        3 * f ** 3 / 2 - 5 * f ** 2 / 2 + 1,
        -3 * f ** 3 / 2 + 2 * f ** 2 + f / 2,
        f ** 3 / 2 - f ** 2 / 2,
    ]


def _round_away(value):
    magnitude = abs(value) + Fraction(1, 2)
    result = magnitude.numerator // magnitude.denominator
    return result if value >= 0 else -result


def default_coefficients():
    table = []
    for phase in range(PHASES):
        row = [_round_away(weight * UNITY) for weight in _catmull_rom(phase)]

        # Rounding can leave the sum one off unity, so the largest tap absorbs it
        # (the lower tap index wins a tie)
        largest = row.index(max(row))
        row[largest] += UNITY - sum(row)
        table.append(row)
    return table, [list(row) for row in table]


def _check_table(table):
    if len(table) != PHASES or any(len(row) != TAPS for row in table):
        raise ValueError("a coefficient table is 16 phases of 4 taps")
    for row in table:
        for value in row:
            if not -256 <= value <= 255:
                raise ValueError("coefficient %d does not fit 9 bits" % value)


def pack_coefficients(table):
    _check_table(table)
    packed = 0
    for phase in range(PHASES):
        for tap in range(TAPS):
            field = table[phase][tap] & ((1 << COEF_BITS) - 1)
            packed |= field << ((phase * TAPS + tap) * COEF_BITS)
    return packed


def unpack_coefficients(packed):
    table = []
    for phase in range(PHASES):
        row = []
        for tap in range(TAPS):
            field = (packed >> ((phase * TAPS + tap) * COEF_BITS)) & ((1 << COEF_BITS) - 1)
            row.append(field - (1 << COEF_BITS) if field >> (COEF_BITS - 1) else field)
        table.append(row)
    return table


def _taps(count, source_size):
    position = numpy.arange(count, dtype=numpy.int64) * STEP
    whole = position >> 16
    phase = (position >> 12) & 15
    index = whole[:, None] + numpy.arange(-1, 3, dtype=numpy.int64)[None, :]
    return numpy.clip(index, 0, source_size - 1), phase


def round_horizontal(total, halfup):
    quotient = total >> 9
    guard = (total >> 8) & 1
    last = (total >> 9) & 1
    sticky = (total & 0xFF) != 0
    increment = guard & (last | sticky | halfup)
    return numpy.clip(quotient + increment, 0, 255)


def resample_level(source, vcoef, hcoef, halfup):
    source = numpy.asarray(source, dtype=numpy.int64)
    source_height, source_width = source.shape
    vertical = numpy.asarray(vcoef, dtype=numpy.int64)
    horizontal = numpy.asarray(hcoef, dtype=numpy.int64)

    # Vertical pass over every source column
    rows, row_phase = _taps(level_size(source_height), source_height)
    weights = vertical[row_phase]
    total = numpy.zeros((rows.shape[0], source_width), dtype=numpy.int64)
    for tap in range(TAPS):
        total += weights[:, tap, None] * source[rows[:, tap], :]
    intermediate = numpy.clip((total + 16) >> 5, 0, 1023)

    # Horizontal pass
    columns, column_phase = _taps(level_size(source_width), source_width)
    weights = horizontal[column_phase]
    total = numpy.zeros((rows.shape[0], columns.shape[0]), dtype=numpy.int64)
    for tap in range(TAPS):
        total += weights[None, :, tap] * intermediate[:, columns[:, tap]]
    return round_horizontal(total, 1 if halfup else 0)


def build_pyramid(frame, vcoef, hcoef, round_even=False):
    _check_table(vcoef)
    _check_table(hcoef)
    level = numpy.asarray(frame, dtype=numpy.int64)
    if level.ndim != 2 or level.size == 0:
        raise ValueError("a frame is a non-empty list of equal rows")
    if level.min() < 0 or level.max() > 255:
        raise ValueError("pixels are 8 bits")
    levels = [level]
    for _ in range(LEVELS):
        level = resample_level(level, vcoef, hcoef, not round_even)
        levels.append(level)
    return [level.tolist() for level in levels]


def _scalar_level(source, vcoef, hcoef, halfup):
    height = len(source)
    width = len(source[0])

    def clamp(value, low, high):
        return max(low, min(high, value))

    intermediate = []
    for j in range(level_size(height)):
        position = j * STEP
        middle = position >> 16
        phase = (position >> 12) & 15
        row = []
        for x in range(width):
            total = 0
            for tap in range(TAPS):
                total += vcoef[phase][tap] * source[clamp(middle - 1 + tap, 0, height - 1)][x]
            row.append(clamp((total + 16) >> 5, 0, 1023))
        intermediate.append(row)

    result = []
    for row in intermediate:
        out = []
        for i in range(level_size(width)):
            position = i * STEP
            middle = position >> 16
            phase = (position >> 12) & 15
            total = 0
            for tap in range(TAPS):
                total += hcoef[phase][tap] * row[clamp(middle - 1 + tap, 0, width - 1)]
            guard = (total >> 8) & 1
            last = (total >> 9) & 1
            sticky = 1 if total & 0xFF else 0
            out.append(clamp((total >> 9) + (guard & (last | sticky | halfup)), 0, 255))
        result.append(out)
    return result


def selftest():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(name)
            print("FAIL %s: got %.120s, expected %.120s" % (name, repr(got), repr(wanted)))

    # Level sizes
    sizes = [1024]
    for _ in range(LEVELS):
        sizes.append(level_size(sizes[-1]))
    expect("widths from 1024", sizes, [1024, 813, 646, 513, 408, 324, 258])
    expect("width of 32", level_size(32), 26)
    expect("width by count", [level_size(n) for n in range(1, 200)],
           [sum(1 for i in range(n + 1) if i * STEP < n * 65536) for n in range(1, 200)])

    # Default table
    vcoef, hcoef = default_coefficients()
    expect("default phase 0", vcoef[0], [0, 128, 0, 0])
    expect("default phase 8", vcoef[8], [-8, 72, 72, -8])
    expect("default phase 4", vcoef[4], [-9, 111, 29, -3])
    expect("default sums", [sum(row) for row in vcoef], [UNITY] * PHASES)
    expect("default mirror", [vcoef[phase][::-1] for phase in range(1, 16)],
           [vcoef[16 - phase] for phase in range(1, 16)])
    expect("default tables equal", vcoef, hcoef)

    # Packing
    probe = [[0] * TAPS for _ in range(PHASES)]
    probe[0][0] = -1
    probe[15][3] = 255
    probe[3][2] = -256
    packed = pack_coefficients(probe)
    expect("pack low field", packed & 0x1FF, 0x1FF)
    expect("pack top field", packed >> 567, 0x0FF)
    expect("pack phase 3 tap 2", (packed >> (14 * 9)) & 0x1FF, 0x100)
    expect("pack width", packed.bit_length() <= 576, True)
    expect("pack round trip", unpack_coefficients(pack_coefficients(vcoef)), vcoef)

    generator = random.Random(1)
    frame = [[generator.randrange(256) for _ in range(40)] for _ in range(36)]

    # Unity phase-0 table is point sampling
    unity = [[0, UNITY, 0, 0] for _ in range(PHASES)]
    levels = build_pyramid(frame, unity, unity)
    for number in range(1, LEVELS + 1):
        above = levels[number - 1]
        sampled = [[above[(j * STEP) >> 16][(i * STEP) >> 16]
                    for i in range(level_size(len(above[0])))]
                   for j in range(level_size(len(above)))]
        expect("point sampling, level %d" % number, levels[number], sampled)

    # Edge clamping on a ramp, worked by hand
    ramp = [[8 * x for x in range(32)] for _ in range(32)]
    left = [[UNITY, 0, 0, 0] for _ in range(PHASES)]
    right = [[0, 0, 0, UNITY] for _ in range(PHASES)]
    level = build_pyramid(ramp, unity, left)[1]
    expect("left edge clamp", level[0][:3], [0, 0, 8])
    level = build_pyramid(ramp, unity, right)[1]
    expect("right edge clamp", level[0][-2:], [248, 248])
    column = [[8 * y] * 32 for y in range(32)]
    level = build_pyramid(column, left, unity)[1]
    expect("top edge clamp", [row[0] for row in level[:3]], [0, 0, 8])
    level = build_pyramid(column, right, unity)[1]
    expect("bottom edge clamp", [row[0] for row in level[-2:]], [248, 248])

    # Default table by hand: a flat frame stays flat, and level-1 row 1 of a
    # vertical ramp (rows 0, 10, 20, 30 at phase 4) sums to 1600, so v = 50 and
    # h = 6400, an exact tie at 12.5
    flat = build_pyramid([[100] * 48 for _ in range(40)], vcoef, hcoef)
    expect("flat frame", [sorted(set(sum(level, []))) for level in flat], [[100]] * 7)
    ramp_rows = [[min(10 * y, 255)] * 32 for y in range(32)]
    expect("tie by hand, half-up", build_pyramid(ramp_rows, vcoef, hcoef)[1][1][:3], [13, 13, 13])
    expect("tie by hand, half-to-even",
           build_pyramid(ramp_rows, vcoef, hcoef, round_even=True)[1][1][:3], [12, 12, 12])

    # Rounding and clamping of single sums
    modes = {}
    for total in range(-4096, 4096):
        up = int(round_horizontal(numpy.int64(total), 1))
        even = int(round_horizontal(numpy.int64(total), 0))
        exact = total / 512
        modes[total] = (up, even)
        if abs(up - min(255, max(0, exact))) > 0.5 and 0 <= exact <= 255:
            failures.append("half-up error at %d" % total)
    expect("tie 2.5", modes[5 * 256], (3, 2))
    expect("tie 3.5", modes[7 * 256], (4, 4))
    expect("above tie", modes[5 * 256 + 1], (3, 3))
    expect("below tie", modes[5 * 256 - 1], (2, 2))
    expect("negative clamp", modes[-600], (0, 0))
    expect("high clamp", int(round_horizontal(numpy.int64(260100), 1)), 255)
    differ = sorted(total for total, pair in modes.items() if pair[0] != pair[1])
    ties = sorted(total for total in modes
                  if total & 511 == 256 and (total >> 9) & 1 == 0 and 0 <= total >> 9 < 255)
    expect("modes differ exactly on even ties", differ, ties)

    # The two modes through the filter, on averages of neighbour pairs
    average = [[0, 64, 64, 0] for _ in range(PHASES)]
    level_up = build_pyramid(frame, unity, average)[1]
    level_even = build_pyramid(frame, unity, average, round_even=True)[1]
    wanted_up = []
    wanted_even = []
    for j in range(len(level_up)):
        source_row = frame[(j * STEP) >> 16]
        row_up = []
        row_even = []
        for i in range(len(level_up[0])):
            n = (i * STEP) >> 16
            pair = source_row[n] + source_row[min(n + 1, len(source_row) - 1)]
            row_up.append((pair + 1) >> 1)
            row_even.append((pair + 1) >> 1 if (pair & 3) != 1 else pair >> 1)
        wanted_up.append(row_up)
        wanted_even.append(row_even)
    expect("half-up averages", level_up, wanted_up)
    expect("half-to-even averages", level_even, wanted_even)

    # Vectorized against plain loops, default table, both modes
    for round_even in (False, True):
        levels = build_pyramid(frame, vcoef, hcoef, round_even)
        for number in range(1, LEVELS + 1):
            scalar = _scalar_level(levels[number - 1], vcoef, hcoef, 0 if round_even else 1)
            expect("scalar match, level %d, even %s" % (number, round_even), levels[number], scalar)

    # Full frame size and speed
    start = time.time()
    large = numpy.random.default_rng(2).integers(0, 256, size=(1024, 1024)).tolist()
    levels = build_pyramid(large, vcoef, hcoef)
    elapsed = time.time() - start
    expect("level shapes at 1024", [(len(level), len(level[0])) for level in levels],
           [(size, size) for size in sizes])
    expect("1024 x 1024 under 20 s", elapsed < 20.0, True)
    print("1024 x 1024 frame built in %.1f s" % elapsed)

    if failures:
        print("SELFTEST FAIL: %d mismatches" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: pyramid.py --selftest", file=sys.stderr)
    sys.exit(2)
