#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench vectors from the reference model
# ----------------------------------------------------------------------------
"""Pixel streams, swath tables and expected results of the testbench runs."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import eqf_fp as fp      # noqa: E402
import eqf_model as model  # noqa: E402

LANES = 2
CASES = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# Swath flags and actions (must match the testbench)
# ----------------------------------------------------------------------------

GAPS       = 1
WAIT       = 2
STATUS     = 4
CLEARFLAGS = 8

ACTION_NONE        = 0
ACTION_MIDCLEAR    = 1
ACTION_UPDATECLEAR = 2
ACTION_SOLVELOAD   = 3
ACTION_MIDLOAD     = 4
ACTION_PAIRWRITE   = 5
ACTION_SHADOW      = 6

STATUS_FRAMING      = 1
STATUS_CLEARPENDING = 2
STATUS_OVERFLOW     = 4

K_DEFAULT = 4


def bits(value):
    """FP32 pattern of a Python float."""
    return fp.from_float(value)


def clip(value):
    return max(0, min(255, value))


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------


def textured_pair(rng, width, lines):
    """Smoothed noise and a blurred, drifted copy of it with sensor noise."""
    noise = [[rng.getrandbits(8) for _ in range(width + 2)] for _ in range(lines + 2)]
    contrast = 0.6 + 0.4 * rng.random()
    brightness = 40.0 * rng.random() - 20.0
    reference = []
    for y in range(lines):
        above, middle, below = noise[y], noise[y + 1], noise[y + 2]
        row = []
        for x in range(width):
            smooth = (4 * middle[x + 1] + above[x + 1] + below[x + 1] + middle[x] + middle[x + 2]) / 8.0
            row.append(clip(int(128.0 + brightness + contrast * (smooth - 128.0) + 0.5)))
        reference.append(row)

    # focus drift: a 3x3 blur with a random centre weight
    centre = 0.55 + 0.3 * rng.random()
    side = (1.0 - centre) / 6.0
    corner = (1.0 - centre) / 12.0
    kernel = [[corner, side, corner], [side, centre, side], [corner, side, corner]]
    gain = 0.9 + 0.2 * rng.random()
    offset = 10.0 * rng.random() - 5.0

    def pixel(y, x):
        if 0 <= y < lines and 0 <= x < width:
            return reference[y][x]
        return 0

    test = []
    for y in range(lines):
        row = []
        for x in range(width):
            total = 0.0
            for dy in range(3):
                for dx in range(3):
                    total += kernel[dy][dx] * pixel(y + dy - 1, x + dx - 1)
            jitter = (rng.random() + rng.random() + rng.random() - 1.5) * 3.0
            row.append(clip(int(gain * total + offset + jitter + 0.5)))
        test.append(row)
    return reference, test


def random_lines(rng, widths):
    """Rows of random pixels, one per entry of widths."""
    return [[rng.getrandbits(8) for _ in range(width)] for width in widths]


def encode_beat(tuser, tlast, pixels):
    return (int(tlast) << 33) | (int(tuser) << 32) | model.pack_tdata(pixels)


def line_beats(reference_rows, test_rows, first_tuser=True):
    """Beats of rows of any widths, tuser on each row's first beat and tlast on the last beat."""
    beats = []
    for y, (reference, test) in enumerate(zip(reference_rows, test_rows)):
        if len(reference) % LANES:
            raise ValueError("a line must be a whole number of beats")
        for x in range(0, len(reference), LANES):
            pixels = [(reference[x + lane], test[x + lane]) for lane in range(LANES)]
            tuser = x == 0 and (y > 0 or first_tuser)
            beats.append((tuser, False, pixels))
    last = beats[-1]
    beats[-1] = (last[0], True, last[2])
    return beats


# ----------------------------------------------------------------------------
# One run's vectors
# ----------------------------------------------------------------------------


class Case:
    """Swaths of one run with the configuration each one starts with.

    The configuration follows the testbench's writes: configure() is the
    value that the next swath will start with, clear_lags() a CLEAR_LAGS
    command captured before the next swath starts, and the resets act as
    the specification says (a fabric reset returns the registers to their
    defaults, which the core then receives).
    """

    GENERATOR = "tests/gen_cases.py"

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.rows = []
        self.segment = 0
        self.fitters = [model.Fitter()]
        self.enable = False
        self.k = K_DEFAULT
        self.load = fp.POSITIVE_ZERO
        self.clear_pending = False
        self.framing_flag = False
        self.overflow_flag = False
        self.last_count = {}

    # configuration
    def configure(self, enable=None, k=None, load=None):
        if enable is not None:
            self.enable = enable
        if k is not None:
            self.k = k
        if load is not None:
            self.load = load if isinstance(load, int) else bits(load)

    def clear_lags(self):
        self.clear_pending = True

    def core_reset(self):
        self.segment += 1
        self.fitters.append(model.Fitter())
        self.clear_pending = False
        self.framing_flag = False
        self.overflow_flag = False

    def fabric_reset(self):
        self.enable = False
        self.k = K_DEFAULT
        self.load = fp.POSITIVE_ZERO

    # swaths
    def swath(self, beats, flags=0, action=ACTION_NONE, aborted=False, expect_valid=None):
        """Append one swath of (tuser, tlast, pixels) beats; return its row."""
        framed = model.check_framing(beats, LANES)
        if len(framed) != 1 or not framed[0].closed:
            raise ValueError(f"{self.name}: a swath must end with its only tlast")
        row = self.close(framed[0], len(self.beats), len(beats), flags, action, aborted, expect_valid)
        self.beats.extend(encode_beat(*beat) for beat in beats)
        return row

    def close(self, framed, first, beats, flags=0, action=ACTION_NONE, aborted=False, expect_valid=None):
        """Fold a framed swath as the core would and add its table row."""
        if expect_valid is not None and framed.valid != expect_valid:
            raise ValueError(f"{self.name}: swath {len(self.rows)} framing is {framed.error!r}")

        fitter = self.fitters[self.segment]
        carries_clear = self.clear_pending
        count = 0
        if not aborted:
            record = model.SwathRecord(
                lags=framed.lags, valid=framed.valid, enable=self.enable,
                k=self.k, lambda_bits=self.load, clear=carries_clear)
            count = fitter.add_swath(record) or 0
            if count and carries_clear:
                self.clear_pending = False
            if self.enable and framed.framing_error:
                self.framing_flag = True
            if self.enable and framed.overflow:
                self.overflow_flag = True
        if count and carries_clear and not flags & WAIT:
            raise ValueError(f"{self.name}: a swath that carries a clear must be followed by a pause")

        status = 0
        if self.framing_flag:
            status |= STATUS_FRAMING
        if self.clear_pending:
            status |= STATUS_CLEARPENDING
        if self.overflow_flag:
            status |= STATUS_OVERFLOW
        if flags & CLEARFLAGS:
            self.framing_flag = False
            self.overflow_flag = False

        width = len(framed.ref_rows[0]) if framed.ref_rows else 0
        row = dict(
            first=first, beats=beats, segment=self.segment, count=count,
            total=fitter.count, k=self.k, load=self.load, enable=int(self.enable),
            clear=int(carries_clear), width=framed.width or width, lines=framed.lines,
            status=status, flags=flags, action=action)
        self.rows.append(row)
        return row

    def textured(self, width, lines, **options):
        reference, test = textured_pair(self.rng, width, lines)
        return self.swath(line_beats(reference, test), expect_valid=True, **options)

    def identical(self, width, lines, **options):
        reference, _ = textured_pair(self.rng, width, lines)
        return self.swath(line_beats(reference, reference), expect_valid=True, **options)

    def dim(self, width, lines, shift, **options):
        reference, test = textured_pair(self.rng, width, lines)
        reference = [[pixel >> shift for pixel in row] for row in reference]
        test = [[pixel >> shift for pixel in row] for row in test]
        return self.swath(line_beats(reference, test), expect_valid=True, **options)

    def zero(self, width, lines, **options):
        rows = [[0] * width for _ in range(lines)]
        return self.swath(line_beats(rows, rows), expect_valid=True, **options)

    def malformed(self, widths, first_tuser=True, **options):
        reference = random_lines(self.rng, widths)
        test = random_lines(self.rng, widths)
        return self.swath(line_beats(reference, test, first_tuser), expect_valid=False, **options)

    # expectations
    def result(self, row):
        return self.fitters[row["segment"]].result(row["count"])

    def expect(self, row, fault=None, coefs=None):
        result = self.result(row)
        if fault is not None and result.fault != fault:
            raise AssertionError(f"{self.name}: count {row['count']} fault is {result.fault}")
        if coefs is not None and result.coefs != coefs:
            raise AssertionError(f"{self.name}: count {row['count']} gives {result.coefs}")

    def expect_no_fault(self):
        for segment, fitter in enumerate(self.fitters):
            for count in range(1, fitter.count + 1):
                if fitter.result(count).fault:
                    raise AssertionError(f"{self.name}: segment {segment} count {count} faults")

    # output
    def write(self, folder, check):
        texts = {
            f"{self.name}.beats.hex": self._beat_text(),
            f"{self.name}.swaths.hex": self._swath_text(),
            f"{self.name}.results.hex": self._result_text(),
        }
        stale = []
        for file_name, text in texts.items():
            path = folder / file_name
            if check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
        return stale

    @property
    def header(self):
        return f"// Generated by {self.GENERATOR} from the reference model; do not edit"

    def _beat_text(self):
        lines = [self.header, f"// {self.name}: {{tlast, tuser, s_axis_tdata}} of every beat"]
        lines += [f"{beat:09X}" for beat in self.beats]
        return "\n".join(lines) + "\n"

    def _swath_text(self):
        lines = [self.header,
                 f"// {self.name}: first_beat beats segment count total k load enable clear width lines status flags action"]
        for row in self.rows:
            lines.append(
                f"{row['first']:05X}_{row['beats']:05X}_{row['segment']:02X}_{row['count']:04X}_"
                f"{row['total']:04X}_{row['k']:01X}_{row['load']:08X}_{row['enable']:01X}_{row['clear']:01X}_"
                f"{row['width']:04X}_{row['lines']:04X}_{row['status']:01X}_{row['flags']:01X}_{row['action']:01X}")
        lines.append("F" * 42)
        return "\n".join(lines) + "\n"

    def _result_text(self):
        lines = [self.header, f"// {self.name}: segment count fault c0 .. c8 residual"]
        for segment, fitter in enumerate(self.fitters):
            for count in range(1, fitter.count + 1):
                result = fitter.result(count)
                coefs = "_".join(f"{value & 0xFFFF:04X}" for value in result.coefs)
                lines.append(f"{segment:02X}_{count:04X}_{int(result.fault):01X}_{coefs}_{result.residual_bits:08X}")
        lines.append("F" * 51)
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def workload():
    case = Case("workload", 101)
    case.configure(enable=True, k=3, load=0.0)
    for _ in range(12):
        case.textured(64, 3)
    case.textured(4096, 4)
    for _ in range(12):
        case.textured(64, 3)
    case.textured(4096, 3)
    for _ in range(8):
        case.textured(64, 3)

    # zero load on textured swaths never faults
    case.expect_no_fault()
    return case


def gaps():
    case = Case("gaps", 202)
    case.configure(enable=True, k=2, load=4000.0)
    case.textured(64, 3, flags=GAPS)
    case.textured(100, 3, flags=GAPS)
    case.textured(130, 4, flags=GAPS)
    case.textured(64, 5, flags=GAPS | WAIT)
    case.textured(4096, 3, flags=GAPS)

    # short last words, every cycle valid
    case.textured(66, 3)
    case.textured(68, 4)
    case.textured(70, 3, flags=WAIT)
    case.textured(66, 4)
    case.textured(70, 5)
    case.textured(100, 3)
    case.textured(98, 4, flags=GAPS)
    case.textured(64, 3, flags=GAPS | WAIT)
    case.expect_no_fault()
    return case


def fault():
    case = Case("fault", 303)
    case.configure(enable=True, k=2, load=0.0)
    case.expect(case.textured(64, 4, flags=WAIT), fault=False)

    # identical images give the centre tap alone
    case.clear_lags()
    case.expect(case.identical(64, 3, flags=WAIT), fault=False, coefs=[0, 0, 0, 0, 16384, 0, 0, 0, 0])

    # zero image, zero load: the first pivot is zero
    case.clear_lags()
    case.expect(case.zero(64, 3, flags=WAIT), fault=True)
    case.expect(case.textured(64, 3, flags=WAIT), fault=False)

    # negative, infinite and NaN loads
    case.configure(load=-1.0e9)
    case.expect(case.textured(64, 3, flags=WAIT), fault=True)
    case.configure(load=fp.POSITIVE_INF)
    case.expect(case.textured(64, 3, flags=WAIT), fault=True)
    case.configure(load=0xFFC00005)
    case.expect(case.textured(64, 3, flags=WAIT), fault=True)

    # a denormal load reads as zero
    case.configure(load=0x00000001)
    case.expect(case.textured(64, 3, flags=WAIT), fault=False)

    # load alone on a zero image gives zero coefficients
    case.configure(load=2.0e5)
    case.clear_lags()
    case.expect(case.zero(64, 3, flags=WAIT), fault=False, coefs=[0] * 9)
    case.configure(load=0.0)
    case.expect(case.textured(64, 3, flags=WAIT), fault=False)
    return case


def framing():
    case = Case("framing", 404)
    case.configure(enable=True, k=4, load=1000.0)
    case.textured(64, 3, flags=WAIT | STATUS)
    case.malformed([64, 64, 64], first_tuser=False, flags=STATUS | CLEARFLAGS)

    # short bad swath right behind two good ones
    case.textured(64, 3)
    case.textured(64, 3)
    case.malformed([16], flags=WAIT | STATUS | CLEARFLAGS)

    # every framing error
    case.malformed([62, 62, 62], flags=STATUS | CLEARFLAGS)
    case.malformed([4100], flags=STATUS | CLEARFLAGS)
    case.malformed([64, 62, 64], flags=STATUS | CLEARFLAGS)
    case.malformed([64, 66, 64], flags=STATUS | CLEARFLAGS)
    case.malformed([64, 64, 32], flags=STATUS | CLEARFLAGS)
    case.malformed([64, 64], flags=STATUS | CLEARFLAGS)
    case.malformed([128, 128, 126, 128], flags=STATUS)
    case.textured(100, 3, flags=WAIT | STATUS | CLEARFLAGS)

    # disabled swaths are dropped without flags
    case.configure(enable=False)
    case.textured(64, 3, flags=STATUS)
    case.malformed([64, 62, 64], flags=STATUS)

    # a discarded swath leaves the clear pending
    case.configure(enable=True)
    case.clear_lags()
    case.malformed([64, 64], flags=STATUS | CLEARFLAGS)
    case.textured(64, 3, flags=WAIT | STATUS)
    case.textured(64, 4)
    case.textured(64, 3)
    case.malformed([16], flags=WAIT | STATUS | CLEARFLAGS)
    case.textured(64, 3, flags=WAIT | STATUS)
    return case


def config():
    case = Case("config", 505)
    case.configure(enable=True, k=1, load=500.0)
    for k in range(1, 9):
        case.configure(k=k)
        case.textured(64, 3)
        case.textured(64, 3, flags=WAIT if k % 2 == 0 else 0)

    # diagonal loads
    for load in (0.0, 1.0, 2.5e4, 1.0e6, 3.0e7, 1.0e12):
        case.configure(load=load)
        case.textured(64, 3, flags=WAIT)

    # dim images and extreme loads stretch the exponent range of the solve
    case.configure(load=1.0e-30)
    case.clear_lags()
    case.dim(64, 3, 6, flags=WAIT)
    case.configure(load=3.0e-3)
    case.dim(64, 4, 4, flags=WAIT)
    case.configure(load=1.0e30)
    case.textured(64, 3, flags=WAIT)

    # clear written in mid-swath, then during an update
    case.configure(k=3, load=500.0)
    case.textured(64, 8, flags=WAIT, action=ACTION_MIDCLEAR)
    case.clear_lags()
    case.textured(64, 3, flags=WAIT)
    case.textured(64, 3, flags=WAIT, action=ACTION_UPDATECLEAR)
    case.clear_lags()
    case.textured(64, 3, flags=WAIT)

    # load written during a solve, then in mid-swath
    case.textured(64, 3, flags=WAIT, action=ACTION_SOLVELOAD)
    case.configure(load=7.5e5)
    case.textured(64, 3, flags=WAIT)
    case.textured(64, 8, flags=WAIT, action=ACTION_MIDLOAD)
    case.configure(load=2.0e3)
    case.textured(64, 3, flags=WAIT)
    return case


def cdc():
    case = Case("cdc", 606)
    case.configure(enable=True, k=4, load=100.0)
    case.textured(64, 3, flags=WAIT)
    for step in range(36):
        case.configure(k=1 + (3 * step) % 8, load=100.0 * (1.7 ** (step % 9)) + step)
        case.textured(64, 3, flags=WAIT, action=ACTION_PAIRWRITE)
    return case


def ahb():
    case = Case("ahb", 707)
    case.configure(enable=True, k=4, load=0.0)

    # the register test leaves a CLEAR_LAGS pending
    case.clear_lags()
    case.textured(64, 3, flags=WAIT)
    for _ in range(3):
        case.textured(64, 3, flags=WAIT, action=ACTION_SHADOW)
    for _ in range(3):
        case.textured(64, 3, flags=WAIT)
    return case


def reset_core():
    case = Case("reset_core", 808)
    case.configure(enable=True, k=3, load=800.0)
    case.textured(64, 3, flags=WAIT)
    case.textured(4096, 3, aborted=True)

    # load written while the core is in reset
    case.core_reset()
    case.configure(load=1600.0)
    case.textured(64, 3, flags=WAIT)
    case.textured(64, 3)

    # reset during the update and solve
    case.core_reset()
    case.textured(64, 3, flags=WAIT)
    case.textured(64, 4, flags=WAIT)

    # both resets, core released first: the defaults return
    case.core_reset()
    case.fabric_reset()
    case.textured(64, 3, flags=STATUS)
    case.configure(enable=True)
    case.textured(64, 3)
    case.textured(64, 3, flags=WAIT | STATUS)

    # both resets, fabric released first
    case.core_reset()
    case.fabric_reset()
    case.textured(64, 3, flags=STATUS)
    case.configure(enable=True, k=6, load=50.0)
    case.textured(64, 3, flags=WAIT | STATUS)
    return case


def reset_fabric():
    case = Case("reset_fabric", 909)
    case.configure(enable=True, k=5, load=300.0)
    case.textured(64, 3, flags=WAIT)

    # fabric reset in mid-swath, registers written again in its first cycle
    case.textured(4096, 3, flags=WAIT | STATUS)
    case.fabric_reset()
    case.configure(enable=True, k=5, load=300.0)

    # fabric reset during a solve and no writes: the defaults are in use
    case.textured(64, 3, flags=WAIT)
    case.fabric_reset()
    case.textured(64, 3, flags=STATUS)
    case.configure(enable=True, k=5, load=300.0)
    case.textured(64, 3)
    case.textured(64, 3, flags=WAIT | STATUS)

    # fabric reset during a status transfer
    case.textured(64, 3, flags=WAIT)
    case.fabric_reset()
    case.configure(enable=True, k=2, load=90.0)
    case.textured(64, 3, flags=WAIT | STATUS)
    return case


SWEEP_STEPS = 96


def reset_sweep():
    case = Case("reset_sweep", 1010)
    case.configure(enable=True, k=2, load=250.0)
    case.textured(64, 3, flags=WAIT)
    for step in range(SWEEP_STEPS):
        kind = step % 3
        load = 250.0 + 17.0 * step
        k = 1 + step % 8
        if kind == 0:
            case.configure(load=load)
            case.core_reset()
        elif kind == 1:
            case.fabric_reset()
            case.configure(enable=True, k=k, load=load)
        else:
            case.core_reset()
            case.fabric_reset()
            case.configure(enable=True, k=k, load=load)
        case.textured(64, 3)
    return case


RUNS = [workload, gaps, fault, framing, config, cdc, ahb, reset_core, reset_fabric, reset_sweep]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    arguments = parser.parse_args()

    CASES.mkdir(parents=True, exist_ok=True)
    stale = []
    for build in RUNS:
        case = build()
        stale += case.write(CASES, arguments.check)
        folded = sum(fitter.count for fitter in case.fitters)
        print(f"{case.name:14s} {len(case.rows):4d} swaths {len(case.beats):7d} beats {folded:4d} folds")
    if stale:
        print("differs from the model: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
