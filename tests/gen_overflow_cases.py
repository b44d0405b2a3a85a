#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_overflow_cases.py  Vectors of the long overflow and lag-store run
# ----------------------------------------------------------------------------
"""Swath table and expected results of the overflow testbench run."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases as cases  # noqa: E402
from gen_cases import model  # noqa: E402

# ----------------------------------------------------------------------------
# Generated swaths (must match the testbench)
# ----------------------------------------------------------------------------

# A swath that the bench generates has no beats in the beat file. Its
# first_beat field holds the pattern in the top digit and a parameter in
# the low four.
PATTERN_FULL    = 1
PATTERN_TEXTURE = 2

WIDTH         = 4096
TEXTURE_ROWS  = 8
TEXTURE_DEPTH = 15
MASK_32       = 0xFFFF_FFFF

# A 40-bit accumulator holds 16,909,060 full-scale products. A 4,129-line
# swath carries 16,912,384 pixels, and zeroing the first pixels of line 1
# sets how many of them reach the accumulators of lags 0, 17 and 22.
FULL_LINES      = 4129
FULL_PIXELS     = WIDTH * FULL_LINES
PRODUCTS_HELD   = ((1 << model.ACCUMULATOR_BITS) - 1) // (255 * 255)
ZEROS_LARGEST   = FULL_PIXELS - PRODUCTS_HELD
ZEROS_LAST_BEAT = FULL_PIXELS - PRODUCTS_HELD - cases.LANES

K_EARLY        = 4
K_HIGH         = 8
LOAD           = 0.0
TEXTURE_SEEDS  = (1, 2)
TEXTURE_SWATHS = 4


def texture_pixel(x, row, seed):
    """Reference pixel of the texture pattern, 240 to 255."""
    value = (x * 40503 + row * 2654435761 + seed * 0x632BE5AB) & MASK_32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK_32
    value ^= value >> 12
    return 255 - (value & TEXTURE_DEPTH)


def pattern_rows(pattern, parameter, width, lines):
    """Reference and test rows of a generated swath.

    Rows that repeat are the same list object, which keeps a swath of
    16 million pixels small enough for the model.
    """
    if pattern == PATTERN_FULL:
        full = [255] * width
        zeros = min(parameter, width)
        first = [0] * zeros + [255] * (width - zeros)
        rows = [first if y == 1 else full for y in range(lines)]
        return rows, rows

    if pattern == PATTERN_TEXTURE:
        reference = [[texture_pixel(x, row, parameter) for x in range(width)] for row in range(TEXTURE_ROWS)]
        test = []
        for row in range(TEXTURE_ROWS):
            current = reference[row]
            above = reference[(row + TEXTURE_ROWS - 1) % TEXTURE_ROWS]
            test.append([(2 * current[x] + current[max(x - 1, 0)] + above[x] + 2) >> 2 for x in range(width)])
        return ([reference[y % TEXTURE_ROWS] for y in range(lines)],
                [test[y % TEXTURE_ROWS] for y in range(lines)])

    raise ValueError(f"unknown pattern {pattern}")


class LongCase(cases.Case):
    """Case with swaths that the testbench generates itself."""

    GENERATOR = "tests/gen_overflow_cases.py"

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.framed = {}

    def generated(self, pattern, parameter, lines, flags=0, expect_valid=None):
        if not 0 <= parameter <= 0xFFFF or lines < model.MIN_LINES:
            raise ValueError(f"{self.name}: pattern {pattern} parameter {parameter} lines {lines}")

        # repeated swaths share one framed copy, so their lags are summed once
        key = (pattern, parameter, lines)
        if key not in self.framed:
            reference, test = pattern_rows(pattern, parameter, WIDTH, lines)
            framed = model.FramedSwath(0)
            framed.closed = True
            framed.width = WIDTH
            framed.ref_rows = reference
            framed.test_rows = test
            self.framed[key] = framed
        return self.close(self.framed[key], (pattern << 16) | parameter, 0, flags,
                          expect_valid=expect_valid)

    def largest_store(self):
        """Largest lag-store value of any fold, as a fraction of 2^48."""
        fitter = self.fitters[-1]
        peak = max(max(fitter.store(n)) for n in range(fitter.count + 1))
        return peak / float(1 << model.STORE_BITS)


# ----------------------------------------------------------------------------
# The run
# ----------------------------------------------------------------------------


def texture_lines():
    """Lines of the texture swaths, a few short of an overflow in any seed."""
    probe_lines = 8 * TEXTURE_ROWS
    per_line = 0.0
    for seed in TEXTURE_SEEDS:
        reference, test = pattern_rows(PATTERN_TEXTURE, seed, WIDTH, probe_lines)
        per_line = max(per_line, max(model.swath_lags(reference, test)) / probe_lines)
    return int(((1 << model.ACCUMULATOR_BITS) - 1) / per_line) - 4


def overflow():
    case = LongCase("overflow", 1111)
    W, S, C = cases.WAIT, cases.STATUS, cases.CLEARFLAGS
    case.configure(enable=True, k=K_EARLY, load=LOAD)

    # swaths on both sides of an overflow in the middle of the last line
    case.textured(64, 3, flags=W | S)
    case.textured(WIDTH, 4, flags=W | S)
    case.generated(PATTERN_FULL, 0, FULL_LINES, flags=S, expect_valid=False)
    case.textured(64, 3, flags=W | S)
    case.textured(100, 4, flags=W | S | C)
    case.textured(64, 3, flags=W | S)

    # carry in the last add only, with a clear that must stay pending
    case.clear_lags()
    case.generated(PATTERN_FULL, ZEROS_LAST_BEAT, FULL_LINES, flags=S, expect_valid=False)
    case.textured(64, 3, flags=W | S | C)

    # k = 8 from the largest valid swath up, then k = 1 on a large store
    case.configure(k=K_HIGH)
    case.clear_lags()
    case.generated(PATTERN_FULL, ZEROS_LARGEST, FULL_LINES, flags=W | S, expect_valid=True)
    lines = texture_lines()
    for number in range(TEXTURE_SWATHS):
        seed = TEXTURE_SEEDS[number % len(TEXTURE_SEEDS)]
        case.generated(PATTERN_TEXTURE, seed, lines, flags=W, expect_valid=True)
    case.textured(64, 3, flags=W | S)
    case.configure(k=1)
    case.textured(64, 3, flags=W | S)
    case.textured(64, 4, flags=W | S)

    case.expect_no_fault()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    arguments = parser.parse_args()

    case = overflow()
    stale = case.write(cases.CASES, arguments.check)
    generated = sum(row["width"] * row["lines"] // cases.LANES for row in case.rows if row["beats"] == 0)
    print(f"{case.name}: {len(case.rows)} swaths, {len(case.beats)} table beats, "
          f"{generated} generated beats, {case.fitters[-1].count} folds")
    print(f"{case.name}: largest lag-store value {case.largest_store():.4f} of 2^48")
    if stale:
        print("differs from the model: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
