# ----------------------------------------------------------------------------
# test_eqf_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------

import math
import random
import struct
import unittest
from fractions import Fraction

import eqf_fp as fp
import eqf_model as model

# ----------------------------------------------------------------------------
# Independent FP32 reference
# ----------------------------------------------------------------------------

TWO = Fraction(2)
MIN_NORMAL = TWO ** -126
OVERFLOW_EDGE = TWO ** 128 - TWO ** 103
FLUSH_EDGE = TWO ** -126 - TWO ** -151


def exact(bits):
    """Exact value of a pattern, denormals read as zero."""
    if fp.exponent_field(bits) == 0:
        return Fraction(0)
    fraction = Fraction((bits & 0x7FFFFF) | 0x800000, 2 ** 23)
    value = fraction * TWO ** (fp.exponent_field(bits) - 127)
    return -value if bits >> 31 else value


def magnitude_neighbours(bits):
    """Values of the next smaller and larger magnitude under an unbounded exponent."""
    magnitude = bits & 0x7FFFFFFF
    value = abs(exact(bits))
    if magnitude == 0x00800000:
        below = MIN_NORMAL - TWO ** -150
    else:
        below = abs(exact(magnitude - 1))
    if magnitude == 0x7F7FFFFF:
        above = TWO ** 128
    else:
        above = abs(exact(magnitude + 1))
    return below, value, above


def assert_rounded(case, bits, value, context):
    """Check that bits is the single rounding of the exact value."""
    message = f"{context}: got 0x{bits:08X} for {value}"
    if value == 0:
        case.assertEqual(bits, fp.POSITIVE_ZERO, message)
        return
    magnitude = abs(value)
    negative = value < 0
    if fp.is_inf(bits):
        case.assertGreaterEqual(magnitude, OVERFLOW_EDGE, message)
        case.assertEqual(fp.sign_of(bits), int(negative), message)
        return
    if bits == fp.POSITIVE_ZERO:
        case.assertLess(magnitude, FLUSH_EDGE, message)
        return
    case.assertFalse(fp.is_nan(bits), message)
    case.assertNotEqual(fp.exponent_field(bits), 0, message)
    case.assertEqual(fp.sign_of(bits), int(negative), message)
    below, centre, above = magnitude_neighbours(bits)
    low_mid = (below + centre) / 2
    high_mid = (centre + above) / 2
    even = (bits & 1) == 0
    if even:
        case.assertTrue(low_mid <= magnitude <= high_mid, message)
    else:
        case.assertTrue(low_mid < magnitude < high_mid, message)


def python_float_fma(a, b, c):
    """FP32 result from Python floats when the double sum is exact, else None."""
    fa = fp.to_float(a) if fp.exponent_field(a) else 0.0
    fb = fp.to_float(b) if fp.exponent_field(b) else 0.0
    fc = fp.to_float(c) if fp.exponent_field(c) else 0.0
    total = fa * fb + fc
    if Fraction(total) != Fraction(fa) * Fraction(fb) + Fraction(fc):
        return None
    if total == 0.0 or abs(total) < 2.0 ** -126 or abs(total) >= 2.0 ** 128:
        return None
    try:
        return struct.unpack(">I", struct.pack(">f", total))[0]
    except OverflowError:
        return None


def random_normal(generator, low_exponent=-126, high_exponent=127):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low_exponent, high_exponent) + 127
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def random_pattern(generator):
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
                                 0x7FC00000, 0xFFC00001, 0x00000001, 0x807FFFFF,
                                 0x00800000, 0x7F7FFFFF, 0x3F800000, 0xBF800000])
    if choice < 0.15:
        return generator.getrandbits(32)
    return random_normal(generator, -40, 40)


# ----------------------------------------------------------------------------
# FP32 operations
# ----------------------------------------------------------------------------


class FloatingPointTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(20240601)

    # known cases
    def test_fma_known_cases(self):
        f = fp.from_float
        cases = [
            (f(1.0), f(1.0), f(-1.0), fp.POSITIVE_ZERO),
            (f(-1.0), f(1.0), f(1.0), fp.POSITIVE_ZERO),
            (fp.NEGATIVE_ZERO, f(3.0), fp.NEGATIVE_ZERO, fp.POSITIVE_ZERO),
            (fp.NEGATIVE_ZERO, fp.NEGATIVE_ZERO, fp.NEGATIVE_ZERO, fp.POSITIVE_ZERO),
            (f(2.0), f(3.0), f(4.0), f(10.0)),
            (fp.POSITIVE_INF, fp.POSITIVE_ZERO, f(1.0), fp.CANONICAL_NAN),
            (fp.POSITIVE_ZERO, fp.NEGATIVE_INF, f(1.0), fp.CANONICAL_NAN),
            (fp.POSITIVE_INF, f(1.0), fp.NEGATIVE_INF, fp.CANONICAL_NAN),
            (fp.POSITIVE_INF, f(-1.0), fp.NEGATIVE_INF, fp.NEGATIVE_INF),
            (f(1.0), f(1.0), fp.NEGATIVE_INF, fp.NEGATIVE_INF),
            (0xFFC00001, f(1.0), f(1.0), fp.CANONICAL_NAN),
            (f(1.0), 0x7F800001, f(1.0), fp.CANONICAL_NAN),
            (0x7F7FFFFF, f(2.0), fp.POSITIVE_ZERO, fp.POSITIVE_INF),
            (0x7F7FFFFF, f(-2.0), fp.POSITIVE_ZERO, fp.NEGATIVE_INF),
            (0x00800000, f(0.5), fp.POSITIVE_ZERO, fp.POSITIVE_ZERO),
            (0x80800000, f(0.5), fp.POSITIVE_ZERO, fp.POSITIVE_ZERO),
            (0x00000001, f(2.0 ** 100), f(1.0), f(1.0)),
            (fp.POSITIVE_INF, 0x00000001, f(1.0), fp.CANONICAL_NAN),
            (f(1.0), f(1.0), 0x807FFFFF, f(1.0)),
            (f(1.0), f(2.0 ** -24), f(1.0), f(1.0)),
            (f(3.0), f(2.0 ** -24), f(1.0), f(1.0 + 2.0 ** -22)),
            (f(1.0), f(2.0 ** -24), f(1.0 + 2.0 ** -23), f(1.0 + 2.0 ** -22)),
            (0x3F7FFFFF, 0x00800000, fp.POSITIVE_ZERO, fp.POSITIVE_ZERO),
            (f(-2.0 ** -76), f(2.0 ** -76), 0x00800000, 0x00800000),
            (f(-2.0 ** -75), f(2.0 ** -76), 0x00800000, 0x00800000),
            (f(-2.0 ** -75), f(2.0 ** -75), 0x00800000, fp.POSITIVE_ZERO),
            (f(2.0 ** 64), f(2.0 ** 64), f(-(2.0 ** 127)), f(2.0 ** 127)),
        ]
        for a, b, c, expected in cases:
            with self.subTest(a=hex(a), b=hex(b), c=hex(c)):
                self.assertEqual(fp.fma(a, b, c), expected)

    def test_fma_overflow_edge(self):
        largest = 0x7F7FFFFF
        half_ulp = fp.from_float(2.0 ** 103)
        self.assertEqual(fp.fma(largest, fp.ONE, half_ulp), fp.POSITIVE_INF)
        below_half = fp.from_float(2.0 ** 102)
        self.assertEqual(fp.fma(largest, fp.ONE, below_half), largest)

    def test_fma_random_against_fractions(self):
        generator = self.generator
        for _ in range(4000):
            a = random_pattern(generator)
            b = random_pattern(generator)
            c = random_pattern(generator)
            result = fp.fma(a, b, c)
            if not (fp.is_finite(a) and fp.is_finite(b) and fp.is_finite(c)):
                continue
            assert_rounded(self, result, exact(a) * exact(b) + exact(c), "fma")

    def test_fma_cancellation(self):
        generator = self.generator
        for _ in range(3000):
            a = random_normal(generator, -30, 30)
            b = random_normal(generator, -30, 30)
            product = exact(a) * exact(b)
            nearest = fp.fma(a, b, fp.POSITIVE_ZERO)
            c = fp.neg(nearest)
            offset = generator.randint(-3, 3)
            if fp.exponent_field(c) not in (0, 0xFF):
                c = c + offset
            result = fp.fma(a, b, c)
            assert_rounded(self, result, product + exact(c), "cancellation")

    def test_fma_ties(self):
        generator = self.generator
        for _ in range(2000):
            # 1 + m * 2**-23 plus half an ulp, optionally with a sticky bit
            significand = generator.getrandbits(23)
            base = 0x3F800000 | significand
            half = fp.from_float(2.0 ** -24)
            sticky = generator.choice([0, 0, 1])
            addend = half + sticky if sticky else half
            result = fp.fma(base, fp.ONE, addend)
            assert_rounded(self, result, exact(base) + exact(addend), "tie")
            if not sticky:
                expected = base + (significand & 1)
                self.assertEqual(result, expected)

    def test_fma_against_python_floats(self):
        generator = self.generator
        compared = 0
        for _ in range(4000):
            a = fp.from_float(float(generator.randint(-5000, 5000)) * 2.0 ** generator.randint(-10, 10))
            b = fp.from_float(float(generator.randint(-5000, 5000)) * 2.0 ** generator.randint(-10, 10))
            c = random_normal(generator, -8, 24)
            expected = python_float_fma(a, b, c)
            if expected is None:
                continue
            compared += 1
            self.assertEqual(fp.fma(a, b, c), expected, f"{a:08X} {b:08X} {c:08X}")
        self.assertGreater(compared, 1000)

    def test_recip(self):
        f = fp.from_float
        self.assertEqual(fp.recip(fp.POSITIVE_ZERO), fp.POSITIVE_INF)
        self.assertEqual(fp.recip(fp.NEGATIVE_ZERO), fp.NEGATIVE_INF)
        self.assertEqual(fp.recip(fp.POSITIVE_INF), fp.POSITIVE_ZERO)
        self.assertEqual(fp.recip(fp.NEGATIVE_INF), fp.POSITIVE_ZERO)
        self.assertEqual(fp.recip(0xFFC12345), fp.CANONICAL_NAN)
        self.assertEqual(fp.recip(f(4.0)), f(0.25))
        self.assertEqual(fp.recip(f(-0.5)), f(-2.0))
        self.assertEqual(fp.recip(0x7F7FFFFF), fp.POSITIVE_ZERO)
        self.assertEqual(fp.recip(0x00800000), f(2.0 ** 126))
        self.assertEqual(fp.recip(f(3.0)), 0x3EAAAAAB)
        for _ in range(4000):
            x = random_normal(self.generator)
            assert_rounded(self, fp.recip(x), 1 / exact(x), "recip")

    def test_sqrt(self):
        f = fp.from_float
        self.assertEqual(fp.sqrt(fp.POSITIVE_ZERO), fp.POSITIVE_ZERO)
        self.assertEqual(fp.sqrt(fp.NEGATIVE_ZERO), fp.POSITIVE_ZERO)
        self.assertEqual(fp.sqrt(0x80000001), fp.POSITIVE_ZERO)
        self.assertEqual(fp.sqrt(fp.POSITIVE_INF), fp.POSITIVE_INF)
        self.assertEqual(fp.sqrt(fp.NEGATIVE_INF), fp.CANONICAL_NAN)
        self.assertEqual(fp.sqrt(f(-1.0)), fp.CANONICAL_NAN)
        self.assertEqual(fp.sqrt(0x7FA00000), fp.CANONICAL_NAN)
        self.assertEqual(fp.sqrt(f(4.0)), f(2.0))
        self.assertEqual(fp.sqrt(f(2.0)), 0x3FB504F3)
        self.assertEqual(fp.sqrt(0x00800000), f(2.0 ** -63))
        self.assertEqual(fp.sqrt(0x7F7FFFFF), 0x5F7FFFFF)
        for _ in range(4000):
            x = random_normal(self.generator) & 0x7FFFFFFF
            result = fp.sqrt(x)
            below, centre, above = magnitude_neighbours(result)
            low_mid = (below + centre) / 2
            high_mid = (centre + above) / 2
            self.assertTrue(low_mid ** 2 < exact(x) < high_mid ** 2, f"sqrt 0x{x:08X}")
            double_root = struct.unpack(">I", struct.pack(">f", math.sqrt(fp.to_float(x))))[0]
            self.assertLessEqual(abs(double_root - result), 1)

    def test_from_u48(self):
        self.assertEqual(fp.from_u48(0), fp.POSITIVE_ZERO)
        self.assertEqual(fp.from_u48(1), fp.ONE)
        self.assertEqual(fp.from_u48((1 << 24) + 1), fp.from_float(2.0 ** 24))
        self.assertEqual(fp.from_u48((1 << 24) + 3), fp.from_float(2.0 ** 24 + 4))
        self.assertEqual(fp.from_u48((1 << 48) - 1), fp.from_float(2.0 ** 48))
        self.assertRaises(ValueError, fp.from_u48, 1 << 48)
        self.assertRaises(ValueError, fp.from_u48, -1)
        for _ in range(4000):
            n = self.generator.getrandbits(self.generator.randint(1, 48))
            assert_rounded(self, fp.from_u48(n), Fraction(n), "from_u48")
            if n < 1 << 24:
                self.assertEqual(fp.to_float(fp.from_u48(n)), float(n))

    def test_q214(self):
        f = fp.from_float
        cases = [
            (fp.POSITIVE_ZERO, 0), (fp.NEGATIVE_ZERO, 0), (0x00000005, 0),
            (fp.ONE, 16384), (f(-1.0), -16384), (f(0.5), 8192),
            (f(2.0), 32767), (f(-2.0), -32768), (f(1e30), 32767), (f(-1e30), -32768),
            (f(32767 / 16384), 32767), (f(-32767 / 16384), -32767),
            (f(2.0 ** -15), 0), (f(3 * 2.0 ** -15), 2), (f(-3 * 2.0 ** -15), -2),
            (f(5 * 2.0 ** -15), 2), (f(2.0 ** -15 + 2.0 ** -30), 1),
            (f(2.0 ** -40), 0), (fp.POSITIVE_INF, 32767), (fp.NEGATIVE_INF, -32768),
            (fp.CANONICAL_NAN, 0),
        ]
        for bits, expected in cases:
            with self.subTest(bits=hex(bits)):
                self.assertEqual(fp.q214(bits), expected)
        for _ in range(4000):
            x = random_normal(self.generator, -20, 2)
            scaled = exact(x) * 2 ** 14
            expected = max(-32768, min(32767, round(scaled)))
            self.assertEqual(fp.q214(x), expected)

    def test_helpers(self):
        self.assertTrue(fp.is_nan(0x7F800001))
        self.assertFalse(fp.is_nan(fp.POSITIVE_INF))
        self.assertTrue(fp.is_inf(fp.NEGATIVE_INF))
        self.assertTrue(fp.is_zero(0x807FFFFF))
        self.assertFalse(fp.is_positive(0x00000001))
        self.assertFalse(fp.is_positive(fp.CANONICAL_NAN))
        self.assertTrue(fp.is_positive(0x00800000))
        self.assertEqual(fp.neg(fp.ONE), 0xBF800000)
        self.assertEqual(fp.to_float(0x40490FDB), struct.unpack(">f", bytes.fromhex("40490FDB"))[0])
        self.assertEqual(fp.from_float(1e-40), fp.POSITIVE_ZERO)
        self.assertEqual(fp.from_float(1e39), fp.POSITIVE_INF)
        self.assertEqual(fp.to_fraction(fp.from_float(-0.375)), Fraction(-3, 8))


# ----------------------------------------------------------------------------
# Test images
# ----------------------------------------------------------------------------


def noise(generator, width, height):
    return [[generator.randrange(256) for _ in range(width)] for _ in range(height)]


def blurred(generator, width, height):
    source = noise(generator, width + 2, height + 2)
    return [[sum(source[y + i][x + j] for i in range(3) for j in range(3)) // 9
             for x in range(width)] for y in range(height)]


def constant(value, width, height):
    return [[value] * width for _ in range(height)]


def vertical_lines(width, height, period=4):
    return [[255 if x % period == 0 else 0 for x in range(width)] for _ in range(height)]


def horizontal_lines(width, height):
    return [[200 if y % 2 == 0 else 100] * width for y in range(height)]


def diagonal_lines(width, height, period=5):
    return [[250 if (x + y) % period == 0 else 10 for x in range(width)] for y in range(height)]


def bright_pixels(width, height, positions, value=255):
    image = constant(0, width, height)
    for y, x in positions:
        image[y][x] = value
    return image


def structured_images(generator, width, height):
    """Named test images of one size."""
    return {
        "noise": noise(generator, width, height),
        "blurred": blurred(generator, width, height),
        "vertical": vertical_lines(width, height),
        "horizontal": horizontal_lines(width, height),
        "diagonal": diagonal_lines(width, height),
        "constant": constant(255, width, height),
        "dim": constant(1, width, height),
        "bright": bright_pixels(width, height, [(0, 10), (1, 20), (2, 30)]),
        "corner": bright_pixels(width, height, [(0, 0)]),
        "edge": bright_pixels(width, height, [(height - 1, width - 1)]),
    }


def pixel(image, y, x):
    if 0 <= y < len(image) and 0 <= x < len(image[0]):
        return image[y][x]
    return 0


def is_positive_semidefinite(matrix):
    """Exact symmetric elimination; a zero pivot needs a zero column."""
    work = [[Fraction(value) for value in row] for row in matrix]
    size = len(work)
    for k in range(size):
        pivot = work[k][k]
        if pivot < 0:
            return False
        if pivot == 0:
            if any(work[i][k] != 0 for i in range(k + 1, size)):
                return False
            continue
        for i in range(k + 1, size):
            factor = work[i][k] / pivot
            for j in range(k + 1, size):
                work[i][j] -= factor * work[k][j]
    return True


def exact_solution(matrix, vector):
    """Gaussian elimination over the rationals."""
    size = len(matrix)
    work = [[Fraction(value) for value in row] + [Fraction(vector[i])]
            for i, row in enumerate(matrix)]
    for k in range(size):
        pivot_row = next(i for i in range(k, size) if work[i][k] != 0)
        work[k], work[pivot_row] = work[pivot_row], work[k]
        for i in range(size):
            if i != k and work[i][k] != 0:
                factor = work[i][k] / work[k][k]
                work[i] = [a - factor * b for a, b in zip(work[i], work[k])]
    return [work[i][size] / work[i][i] for i in range(size)]


IDENTITY_COEFFICIENTS = [0, 0, 0, 0, 16384, 0, 0, 0, 0]

# ----------------------------------------------------------------------------
# Lags
# ----------------------------------------------------------------------------


class LagTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(7)

    def brute_force(self, reference, test):
        """Sum over every ordered pair of pixel positions of the swath."""
        height, width = len(reference), len(reference[0])
        positions = [(y, x) for y in range(height) for x in range(width)]
        reference_index = {d: i for i, d in enumerate(model.REFERENCE_DISPLACEMENTS)}
        lags = [0] * model.LAG_COUNT
        for later in positions:
            for earlier in positions:
                displacement = (later[0] - earlier[0], later[1] - earlier[1])
                if displacement in reference_index:
                    lags[reference_index[displacement]] += (
                        reference[later[0]][later[1]] * reference[earlier[0]][earlier[1]])
        for (ty, tx) in positions:
            for (ry, rx) in positions:
                dy, dx = ry - ty, rx - tx
                if abs(dy) <= 1 and abs(dx) <= 1:
                    lags[13 + 3 * (dy + 1) + (dx + 1)] += test[ty][tx] * reference[ry][rx]
            lags[22] += test[ty][tx] ** 2
        return lags

    def test_against_pairs(self):
        for width, height in ((1, 1), (2, 3), (5, 3), (7, 4), (4, 6)):
            for _ in range(3):
                reference = noise(self.generator, width, height)
                test = noise(self.generator, width, height)
                with self.subTest(width=width, height=height):
                    self.assertEqual(model.swath_lags(reference, test),
                                     self.brute_force(reference, test))

    def test_arrival_products(self):
        # products formed at the arrival of each pixel, as the pipeline does
        for width, height in ((64, 3), (9, 5)):
            reference = noise(self.generator, width, height)
            test = noise(self.generator, width, height)

            def r(y, x):
                return pixel(reference, y, x)

            def t(y, x):
                return pixel(test, y, x)

            lags = [0] * model.LAG_COUNT
            for y in range(height):
                for x in range(width):
                    for dx in range(3):
                        lags[dx] += r(y, x) * r(y, x - dx)
                    for dx in range(-2, 3):
                        lags[3 + dx + 2] += r(y, x) * r(y - 1, x - dx)
                        lags[8 + dx + 2] += r(y, x) * r(y - 2, x - dx)
                    for dx in range(-1, 2):
                        lags[13 + dx + 1] += t(y, x) * r(y - 1, x + dx)
                        lags[19 + dx + 1] += r(y, x) * t(y - 1, x - dx)
                    lags[16] += t(y, x) * r(y, x - 1)
                    lags[17] += t(y, x) * r(y, x)
                    lags[18] += t(y, x - 1) * r(y, x)
                    lags[22] += t(y, x) ** 2
            self.assertEqual(model.swath_lags(reference, test), lags)

    def test_symmetry(self):
        reference = noise(self.generator, 11, 5)
        lags = model.swath_lags(reference, reference)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                direct = sum(pixel(reference, y, x) * pixel(reference, y - dy, x - dx)
                             for y in range(5) for x in range(11))
                self.assertEqual(lags[model.reference_lag_index(dy, dx)], direct)

    def test_normal_matrix_is_gram_matrix(self):
        reference = noise(self.generator, 8, 4)
        test = noise(self.generator, 8, 4)
        lags = model.swath_lags(reference, test)
        matrix = model.normal_matrix(lags)
        gram = [[0] * 9 for _ in range(9)]
        right = [0] * 9
        for y in range(-2, 6):
            for x in range(-2, 10):
                window = [pixel(reference, y + i // 3 - 1, x + i % 3 - 1) for i in range(9)]
                for i in range(9):
                    right[i] += pixel(test, y, x) * window[i]
                    for j in range(9):
                        gram[i][j] += window[i] * window[j]
        self.assertEqual(matrix, gram)
        self.assertEqual(model.rhs(lags), right)
        for i in range(9):
            for j in range(9):
                self.assertEqual(matrix[i][j], matrix[j][i])
        self.assertEqual(model.MATRIX_LAG_INDEX[0][4], model.reference_lag_index(1, 1))

    def test_identical_images_give_column_four(self):
        image = noise(self.generator, 64, 3)
        lags = model.swath_lags(image, image)
        matrix = model.normal_matrix(lags)
        self.assertEqual(model.rhs(lags), [matrix[i][4] for i in range(9)])
        self.assertEqual(lags[22], lags[0])

    def test_bad_images(self):
        self.assertRaises(ValueError, model.swath_lags, [[1, 2]], [[1, 2, 3]])
        self.assertRaises(ValueError, model.swath_lags, [[1, 256]], [[1, 2]])
        self.assertRaises(ValueError, model.swath_lags, [], [])


# ----------------------------------------------------------------------------
# Positive semi-definite normal matrix
# ----------------------------------------------------------------------------


class SemidefiniteTest(unittest.TestCase):

    def test_checker_rejects_indefinite_matrix(self):
        # complete-window lags of the 200/100/200 swath, A(0,3) = 2 A(0,0)
        matrix = [[0] * 9 for _ in range(9)]
        for i in range(9):
            matrix[i][i] = 620419
        matrix[0][3] = matrix[3][0] = 1239602
        self.assertFalse(is_positive_semidefinite(matrix))
        self.assertTrue(is_positive_semidefinite([[0] * 9 for _ in range(9)]))

    def test_minimum_and_full_size(self):
        generator = random.Random(11)
        for width, height in ((64, 3), (4096, 3), (4096, 4)):
            for name, image in structured_images(generator, width, height).items():
                with self.subTest(image=name, width=width, height=height):
                    lags = model.swath_lags(image, image)
                    self.assertTrue(is_positive_semidefinite(model.normal_matrix(lags)))

    def test_random_swaths(self):
        generator = random.Random(12)
        for _ in range(40):
            height = generator.randint(3, 8)
            image = generator.choice([noise, blurred])(generator, 64, height)
            lags = model.swath_lags(image, image)
            self.assertTrue(is_positive_semidefinite(model.normal_matrix(lags)))

    def test_minimum_textured_swaths_solve_without_load(self):
        generator = random.Random(13)
        for name in ("noise", "blurred", "vertical", "diagonal", "bright", "constant"):
            image = structured_images(generator, 64, 3)[name]
            test = noise(generator, 64, 3)
            with self.subTest(image=name):
                self.assertFalse(model.solve(model.swath_lags(image, test), 0).fault)

    def test_lines_200_100_200(self):
        image = horizontal_lines(64, 3)
        lags = model.swath_lags(image, image)
        self.assertTrue(is_positive_semidefinite(model.normal_matrix(lags)))
        result = model.solve(lags, fp.POSITIVE_ZERO)
        self.assertFalse(result.fault)
        self.assertEqual(result.coefs, IDENTITY_COEFFICIENTS)


# ----------------------------------------------------------------------------
# Identical images
# ----------------------------------------------------------------------------


class IdenticalImagesTest(unittest.TestCase):

    def test_three_bright_pixels(self):
        image = bright_pixels(64, 3, [(0, 10), (1, 20), (2, 30)])
        lags = model.swath_lags(image, image)
        result = model.solve(lags, fp.POSITIVE_ZERO)
        self.assertFalse(result.fault)
        self.assertEqual(result.coefs, IDENTITY_COEFFICIENTS)
        self.assertLess(abs(fp.to_float(result.h_bits[4]) - 1.0), 2.0 ** -20)

    def test_random_images(self):
        generator = random.Random(22)
        for _ in range(60):
            width = generator.choice([64, 66, 100, 256])
            height = generator.randint(3, 8)
            image = generator.choice([noise, blurred])(generator, width, height)
            result = model.solve(model.swath_lags(image, image), fp.POSITIVE_ZERO)
            self.assertEqual(result.coefs, IDENTITY_COEFFICIENTS)

    def test_structured_images(self):
        generator = random.Random(21)
        for width, height in ((64, 3), (64, 5), (4096, 3)):
            for name, image in structured_images(generator, width, height).items():
                with self.subTest(image=name, width=width, height=height):
                    result = model.solve(model.swath_lags(image, image), fp.POSITIVE_ZERO)
                    self.assertFalse(result.fault)
                    self.assertEqual(result.coefs, IDENTITY_COEFFICIENTS)


# ----------------------------------------------------------------------------
# Lag store
# ----------------------------------------------------------------------------


class LagStoreTest(unittest.TestCase):

    def test_recurrence(self):
        generator = random.Random(31)
        store = model.LagStore()
        expected = [0] * model.LAG_COUNT
        for count in range(1, 200):
            lags = [generator.getrandbits(40) for _ in range(model.LAG_COUNT)]
            k = generator.randint(1, 8)
            clear = generator.random() < 0.05
            store.fold(lags, k, clear)
            if clear:
                expected = list(lags)
            else:
                expected = [old - old // 2 ** k + new for old, new in zip(expected, lags)]
            self.assertEqual(store.values, expected)
            self.assertEqual(store.count, count)

    def test_largest_lags_stay_in_48_bits(self):
        largest = [(1 << 40) - 1] * model.LAG_COUNT
        for k in range(1, 9):
            store = model.LagStore()
            for _ in range(2000):
                store.fold(largest, k)
                self.assertLess(store.values[0], 1 << 48)
            store.values = [(1 << 48) - 1] * model.LAG_COUNT
            store.fold(largest, k)
            self.assertLess(store.values[0], 1 << 48)

    def test_clear_and_reset(self):
        store = model.LagStore()
        store.fold([5] * 23, 1)
        store.fold([7] * 23, 1)
        self.assertEqual(store.values, [5 - 2 + 7] * 23)
        store.fold([3] * 23, 4, clear=True)
        self.assertEqual(store.values, [3] * 23)
        self.assertEqual(store.count, 3)
        store.reset()
        self.assertEqual(store.values, [0] * 23)
        self.assertEqual(store.count, 0)

    def test_bad_arguments(self):
        store = model.LagStore()
        self.assertRaises(ValueError, store.fold, [0] * 23, 0)
        self.assertRaises(ValueError, store.fold, [0] * 23, 9)
        self.assertRaises(ValueError, store.fold, [1 << 40] + [0] * 22, 4)
        self.assertRaises(ValueError, store.fold, [0] * 22, 4)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


class SolveTest(unittest.TestCase):

    def test_operation_counts(self):
        image = noise(random.Random(41), 64, 3)
        trace = model.solve(model.swath_lags(image, image), 0).trace
        counts = {}
        for step in trace:
            counts[step.op] = counts.get(step.op, 0) + 1
        self.assertEqual(counts, {"cvt": 23, "fma": 264, "sqrt": 9, "recip": 9})
        first_fma = next(step for step in trace if step.op == "fma")
        self.assertEqual(first_fma.operands[:2], (0, fp.ONE))

    def test_operation_order(self):
        expected = []
        for j in range(9):
            expected.append(("fma", f"D[{j}] load"))
            expected += [("fma", f"D[{j}] k={k}") for k in range(j)]
            expected += [("sqrt", f"L[{j}][{j}]"), ("recip", f"r[{j}]")]
            for i in range(j + 1, 9):
                expected += [("fma", f"L[{i}][{j}] k={k}") for k in range(j)]
                expected.append(("fma", f"L[{i}][{j}]"))
        for i in range(9):
            expected += [("fma", f"y[{i}] k={k}") for k in range(i)] + [("fma", f"y[{i}]")]
        for i in range(8, -1, -1):
            expected += [("fma", f"h[{i}] k={k}") for k in range(i + 1, 9)] + [("fma", f"h[{i}]")]
        expected += [("fma", f"residual k={k}") for k in range(9)]

        image = blurred(random.Random(45), 64, 3)
        trace = model.solve(model.swath_lags(image, image), fp.from_float(3.0)).trace
        steps = [step for step in trace if step.op != "cvt"]
        self.assertEqual([(step.op, step.label) for step in steps], expected)

        # each accumulation feeds its own next term
        for previous, step in zip(steps, steps[1:]):
            if step.op != "fma" or "load" in step.label:
                continue
            same_chain = previous.op == "fma" and previous.label.split(" ")[0] == step.label.split(" ")[0]
            if " k=" in step.label:
                if same_chain:
                    self.assertEqual(step.operands[2], previous.result, step.label)
            else:
                self.assertEqual(step.operands[2], fp.POSITIVE_ZERO, step.label)
                if same_chain:
                    self.assertEqual(step.operands[0], previous.result, step.label)

    def test_against_exact_solution(self):
        generator = random.Random(42)
        for load in (0.0, 1000.0, 2.5e6):
            reference = noise(generator, 64, 4)
            test = blurred(generator, 64, 4)
            lags = model.swath_lags(reference, test)
            lambda_bits = fp.from_float(load)
            matrix = model.normal_matrix(lags)
            for i in range(9):
                matrix[i][i] += fp.to_fraction(lambda_bits)
            expected = exact_solution(matrix, model.rhs(lags))
            result = model.solve(lags, lambda_bits)
            self.assertFalse(result.fault)
            for h_bits, value in zip(result.h_bits, expected):
                self.assertAlmostEqual(fp.to_float(h_bits), float(value), delta=1e-4)
            residual = lags[22] - sum(h * b for h, b in zip(expected, model.rhs(lags)))
            self.assertAlmostEqual(fp.to_float(result.residual_bits) / lags[22],
                                   float(residual) / lags[22], delta=1e-4)

    def test_singular_matrix_faults(self):
        zero = model.solve([0] * 23, fp.POSITIVE_ZERO)
        self.assertTrue(zero.fault)
        self.assertTrue(zero.pivot_fault)
        dark = constant(0, 64, 3)
        bright = noise(random.Random(43), 64, 3)
        self.assertTrue(model.solve(model.swath_lags(dark, bright), 0).fault)

    def test_last_pivot_alone(self):
        # A = 4 I plus R(2,2) coupling positions 0 and 8, so only d8 = 4 - c * c / 4 fails
        for coupling, pivot in ((4, fp.POSITIVE_ZERO), (8, fp.from_float(-12.0)), (2, fp.from_float(3.0))):
            lags = [0] * 23
            lags[0] = 4
            lags[model.reference_lag_index(2, 2)] = coupling
            result = model.solve(lags, fp.POSITIVE_ZERO)
            pivots = [step.operands[0] for step in result.trace if step.op == "sqrt"]
            self.assertEqual(pivots, [fp.from_float(4.0)] * 8 + [pivot])
            self.assertEqual(result.pivot_fault, coupling != 2)
            self.assertEqual(result.fault, coupling != 2)

    def test_load_faults(self):
        image = noise(random.Random(44), 64, 3)
        lags = model.swath_lags(image, image)
        self.assertTrue(model.solve(lags, fp.from_float(-1e12)).pivot_fault)
        self.assertTrue(model.solve(lags, fp.CANONICAL_NAN).fault)
        self.assertTrue(model.solve(lags, fp.POSITIVE_INF).fault)
        self.assertFalse(model.solve(lags, fp.from_float(1e3)).fault)

    def test_fault_column_rules(self):
        def step(result, pivot=None):
            return model.TraceStep("fma", "x", (), result, pivot)
        one = fp.ONE
        cases = (
            ([step(one), step(one, 0), step(one, 1)], 0),
            ([step(one), step(fp.from_float(-2.0), 3)], 3),
            ([step(one), step(fp.NEGATIVE_ZERO, 4)], 4),
            ([step(one), step(fp.POSITIVE_ZERO, 5)], 5),
            ([step(one), step(fp.NEGATIVE_INF, 6)], 6),
            ([step(one), step(fp.CANONICAL_NAN, 7)], 7),
            ([step(one), step(0xFFC00001, 2)], 2),
            ([step(one), step(fp.POSITIVE_INF, 1)], 15),
            ([step(fp.POSITIVE_INF), step(fp.from_float(-1.0), 2)], 15),
            ([step(one, 0), step(fp.CANONICAL_NAN), step(fp.NEGATIVE_ZERO, 1)], 15),
            ([step(fp.from_float(-1.0), 0), step(fp.CANONICAL_NAN)], 0),
        )
        for trace, expected in cases:
            self.assertEqual(model.fault_column(trace), expected)

    def test_fault_column_of_solves(self):
        image = noise(random.Random(44), 64, 3)
        lags = model.swath_lags(image, noise(random.Random(45), 64, 3))
        for load, expected in ((fp.CANONICAL_NAN, 0), (fp.NEGATIVE_INF, 0), (fp.POSITIVE_INF, 15),
                               (fp.from_float(-1e12), 0), (fp.from_float(1e3), 0)):
            result = model.solve(lags, load)
            self.assertEqual(result.fault_column, expected)
            self.assertEqual(result.fault, load != fp.from_float(1e3))

        # The first pivot not above +0 is named, whatever follows it
        for load in (-869805.846, -877240.084, -1011056.368, -1016632.0465):
            result = model.solve(lags, fp.from_float(load))
            pivots = [step.operands[0] for step in result.trace if step.op == "sqrt"]
            first_bad = next(j for j, pivot in enumerate(pivots) if not fp.is_positive(pivot))
            self.assertEqual(result.fault_column, first_bad)
            self.assertGreater(first_bad, 0)

        pivots = [step for step in model.solve(lags, 0).trace if step.pivot is not None]
        self.assertEqual([step.pivot for step in pivots], list(range(9)))

    def test_pack_coefficients(self):
        data = model.pack_coefficients([1, -1, 0, 0, 16384, 0, 0, 0, -32768])
        self.assertEqual(data & 0xFFFF, 1)
        self.assertEqual((data >> 16) & 0xFFFF, 0xFFFF)
        self.assertEqual((data >> 64) & 0xFFFF, 0x4000)
        self.assertEqual(data >> 128, 0x8000)


# ----------------------------------------------------------------------------
# Fitter
# ----------------------------------------------------------------------------


class FitterTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(51)
        self.lags = []
        for _ in range(6):
            image = noise(generator, 64, 3)
            self.lags.append(model.swath_lags(image, image))

    def test_store_by_count(self):
        lags = self.lags
        swaths = [
            model.SwathRecord(lags[0], k=2),
            model.SwathRecord(lags[1], valid=False),
            model.SwathRecord(lags[2], enable=False),
            model.SwathRecord(lags[3], k=3, lambda_bits=fp.from_float(5.0)),
            model.SwathRecord(lags[4], k=1, clear=True),
        ]
        fitter = model.Fitter(swaths)
        self.assertEqual(fitter.count, 3)
        store = model.LagStore()
        self.assertEqual(fitter.store(0), store.values)
        store.fold(lags[0], 2)
        self.assertEqual(fitter.store(1), store.values)
        store.fold(lags[3], 3)
        self.assertEqual(fitter.store(2), store.values)
        self.assertEqual(fitter.store(3), lags[4])
        self.assertEqual(fitter.record(2).swath_number, 3)
        self.assertEqual(fitter.record(2).lambda_bits, fp.from_float(5.0))
        self.assertEqual(fitter.result(2).h_bits,
                         model.solve(fitter.store(2), fp.from_float(5.0)).h_bits)
        self.assertIsNone(fitter.add_swath(model.SwathRecord(None, valid=False)))
        self.assertEqual(fitter.add_swath(model.SwathRecord(lags[5])), 4)

    def test_hold_on_fault(self):
        good = self.lags[0]
        zero = [0] * 23
        fitter = model.Fitter([
            model.SwathRecord(zero, clear=True),
            model.SwathRecord(good, clear=True),
            model.SwathRecord(zero, clear=True),
            model.SwathRecord(self.lags[1], clear=True, lambda_bits=fp.from_float(1e4)),
        ])
        shown = fitter.outputs([1, 2, 3, 4])
        self.assertEqual([output.fault for output in shown], [True, False, True, False])
        self.assertEqual(shown[0].coefs, [0] * 9)
        self.assertEqual(shown[0].residual_bits, 0)
        self.assertEqual(shown[1].coefs, IDENTITY_COEFFICIENTS)
        self.assertEqual(shown[2].coefs, shown[1].coefs)
        self.assertEqual(shown[2].residual_bits, shown[1].residual_bits)
        self.assertEqual(shown[2].coef_data, 16384 << 64)
        self.assertNotEqual(shown[3].coefs, IDENTITY_COEFFICIENTS)
        self.assertEqual(shown[3].coefs, fitter.result(4).coefs)
        skipped = fitter.outputs([3, 4])
        self.assertEqual(skipped[0].coefs, [0] * 9)

    def test_bad_counts(self):
        fitter = model.Fitter([model.SwathRecord(self.lags[0])])
        self.assertRaises(ValueError, fitter.result, 0)
        self.assertRaises(ValueError, fitter.result, 2)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------


class FramingTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(61)

    def images(self, width, height):
        return noise(self.generator, width, height), noise(self.generator, width, height)

    def test_good_swaths(self):
        for lanes, width, height in ((2, 64, 3), (2, 66, 3), (2, 68, 4), (2, 70, 3),
                                     (2, 100, 5), (1, 65, 3), (2, 4096, 3)):
            reference, test = self.images(width, height)
            swaths = model.check_framing(model.swath_beats(reference, test, lanes), lanes)
            with self.subTest(lanes=lanes, width=width):
                self.assertEqual(len(swaths), 1)
                self.assertTrue(swaths[0].valid, swaths[0])
                self.assertEqual(swaths[0].width, width)
                self.assertEqual(swaths[0].lines, height)
                self.assertEqual(swaths[0].lags, model.swath_lags(reference, test))

    def test_tuple_beats_and_tdata(self):
        reference, test = self.images(64, 3)
        beats = [(beat.tuser, beat.tlast, model.unpack_tdata(model.pack_tdata(beat.pixels), 2))
                 for beat in model.swath_beats(reference, test)]
        self.assertEqual(model.pack_tdata([(0x12, 0x34), (0x56, 0x78)]), 0x78563412)
        self.assertTrue(model.check_framing(beats)[0].valid)

    def framed(self, beats):
        swaths = model.check_framing(beats)
        self.assertEqual(len(swaths), 1)
        return swaths[0]

    def test_errors(self):
        reference, test = self.images(64, 4)
        good = model.swath_beats(reference, test)

        missing_first_tuser = [model.Beat(False, b.tlast, b.pixels) if i == 0 else b
                               for i, b in enumerate(good)]
        self.assertIn("first beat", self.framed(missing_first_tuser).error)

        early_tuser = list(good)
        early_tuser[32 + 30] = model.Beat(True, False, good[62].pixels)
        self.assertIn("line 2", self.framed(early_tuser).error)

        late_tuser = list(good)
        late_tuser[64] = model.Beat(False, False, good[64].pixels)
        self.assertIn("longer", self.framed(late_tuser).error)

        early_tlast = good[:100] + [model.Beat(False, True, good[100].pixels)]
        self.assertIn("tlast", self.framed(early_tlast).error)

        two_lines = good[:63] + [model.Beat(False, True, good[63].pixels)]
        self.assertEqual(self.framed(two_lines).error, "2 lines")

        short_reference, short_test = self.images(62, 3)
        self.assertIn("first line", self.framed(model.swath_beats(short_reference, short_test)).error)

    def test_width_limits(self):
        reference, test = self.images(4098, 3)
        swath = self.framed(model.swath_beats(reference, test))
        self.assertIn("longer than 4096", swath.error)
        self.assertFalse(swath.valid)

    def test_bad_swath_after_good_one(self):
        reference, test = self.images(64, 3)
        good = model.swath_beats(reference, test)
        short = [model.Beat(i == 0, i == 7, good[i].pixels) for i in range(8)]
        swaths = model.check_framing(good + short + good)
        self.assertEqual([swath.valid for swath in swaths], [True, False, True])
        self.assertEqual([swath.first_beat for swath in swaths], [0, 96, 104])
        self.assertEqual(swaths[1].error, "1 lines")

    def test_open_swath_and_overflow(self):
        reference, test = self.images(64, 3)
        swaths = model.check_framing(model.swath_beats(reference, test)[:-1])
        self.assertFalse(swaths[0].closed)
        self.assertFalse(swaths[0].valid)
        overflowing = model.FramedSwath(0)
        overflowing.closed = True
        overflowing._lags = [1 << 40] + [0] * 22
        self.assertTrue(overflowing.overflow)
        self.assertFalse(overflowing.valid)


if __name__ == "__main__":
    unittest.main()
