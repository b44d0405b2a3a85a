# ----------------------------------------------------------------------------
# eqf_fp.py  FP32 arithmetic with one exact rounding
# ----------------------------------------------------------------------------
"""FP32 operations of the solver, bit-exact with the hardware.

Values are IEEE binary32 bit patterns held as Python ints (0 .. 2**32-1).
Every operation forms its exact result with integers and rounds it once
to nearest even, with a 24-bit significand and an unbounded exponent.
The rounded result is then mapped as follows.

* A magnitude below 2**-126 becomes +0, and so does an exact zero.
* A magnitude of 2**128 or more becomes Inf of the result's sign.
* Every NaN result is the canonical 0x7FC00000.

Denormal inputs read as zero of their sign.
"""

import math
import struct
from fractions import Fraction

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE           = 0x3F800000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
CANONICAL_NAN = 0x7FC00000

SIGN_BIT      = 0x80000000
FRACTION_MASK = 0x007FFFFF
HIDDEN_BIT    = 0x00800000

Q214_MIN      = -32768
Q214_MAX      = 32767

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------


def sign_of(x):
    """Sign bit of x (0 or 1)."""
    return (x >> 31) & 1


def exponent_field(x):
    """Biased exponent field of x (0 .. 255)."""
    return (x >> 23) & 0xFF


def is_nan(x):
    """True for any NaN pattern."""
    return exponent_field(x) == 0xFF and (x & FRACTION_MASK) != 0


def is_inf(x):
    """True for +Inf and -Inf."""
    return (x & 0x7FFFFFFF) == POSITIVE_INF


def is_zero(x):
    """True for +0, -0 and every denormal, which all read as zero."""
    return exponent_field(x) == 0


def is_finite(x):
    """True unless x is Inf or NaN."""
    return exponent_field(x) != 0xFF


def is_positive(x):
    """x > +0 with denormals read as zero, False for NaN."""
    return sign_of(x) == 0 and not is_zero(x) and not is_nan(x)


def neg(x):
    """Exact negation: the sign bit is inverted, NaN patterns included."""
    return x ^ SIGN_BIT


# ----------------------------------------------------------------------------
# Decode and round
# ----------------------------------------------------------------------------


def _decode(x):
    """(sign, significand, exponent) of a finite x, value = s * 2**e."""
    sign = sign_of(x)
    field = exponent_field(x)
    if field == 0:
        return sign, 0, 0
    return sign, (x & FRACTION_MASK) | HIDDEN_BIT, field - 150


def _pack(sign, significand, exponent):
    """Pattern of (-1)**sign * significand * 2**(exponent - 23).

    The significand must lie in [2**23, 2**24), and exponent is that of
    its leading bit.
    """
    if exponent > 127:
        return NEGATIVE_INF if sign else POSITIVE_INF
    if exponent < -126:
        return POSITIVE_ZERO
    return (sign << 31) | ((exponent + 127) << 23) | (significand & FRACTION_MASK)


def _round(sign, numerator, denominator, scale):
    """Round (-1)**sign * numerator / denominator * 2**scale once.

    numerator >= 0 and denominator > 0 are integers.
    """
    if numerator == 0:
        return POSITIVE_ZERO

    # leading bit: 2**lead <= numerator / denominator < 2**(lead + 1)
    lead = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -lead)) < (denominator << max(0, lead)):
        lead -= 1

    # 24-bit quotient and remainder
    shift = 23 - lead
    if shift >= 0:
        dividend = numerator << shift
        divisor = denominator
    else:
        dividend = numerator
        divisor = denominator << -shift
    quotient, remainder = divmod(dividend, divisor)

    # nearest, ties to even
    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1

    exponent = lead + scale
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1
    return _pack(sign, quotient, exponent)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------


def fma(a, b, c):
    """a * b + c with one rounding.

    NaN input, 0 * Inf and Inf - Inf give the canonical NaN. A zero
    result is +0 whatever the operand signs.
    """
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    # infinite operands
    product_sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return NEGATIVE_INF if product_sign else POSITIVE_INF
    if is_inf(c):
        return c

    # exact sum at the lower exponent
    _, significand_a, exponent_a = _decode(a)
    _, significand_b, exponent_b = _decode(b)
    sign_c, significand_c, exponent_c = _decode(c)
    product = significand_a * significand_b
    exponent_product = exponent_a + exponent_b
    if product == 0:
        exponent_product = exponent_c
    if significand_c == 0:
        exponent_c = exponent_product
    low = min(exponent_product, exponent_c)
    term_product = product << (exponent_product - low)
    term_addend = significand_c << (exponent_c - low)
    if product_sign:
        term_product = -term_product
    if sign_c:
        term_addend = -term_addend
    total = term_product + term_addend

    return _round(1 if total < 0 else 0, abs(total), 1, low)


def recip(x):
    """1 / x with one rounding; recip(+-0) = +-Inf, recip(+-Inf) = +0."""
    if is_nan(x):
        return CANONICAL_NAN
    if is_inf(x):
        return POSITIVE_ZERO
    if is_zero(x):
        return NEGATIVE_INF if sign_of(x) else POSITIVE_INF
    sign, significand, exponent = _decode(x)
    return _round(sign, 1, significand, -exponent)


def sqrt(x):
    """Square root with one rounding.

    sqrt(+-0) = +0, sqrt(+Inf) = +Inf, and a negative non-zero input
    (-Inf included) gives the canonical NaN.
    """
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return POSITIVE_ZERO
    if sign_of(x):
        return CANONICAL_NAN
    if is_inf(x):
        return POSITIVE_INF

    # even exponent, 47 or 48 bits under the root
    _, significand, exponent = _decode(x)
    shift = 24 if (exponent - 24) % 2 == 0 else 23
    radicand = significand << shift
    root = math.isqrt(radicand)
    remainder = radicand - root * root

    # sqrt(radicand) > root + 1/2 exactly when remainder > root, and a tie
    # is impossible for an integer radicand
    if remainder > root:
        root += 1
    result_exponent = 23 + (exponent - shift) // 2
    if root == 1 << 24:
        root >>= 1
        result_exponent += 1
    return _pack(0, root, result_exponent)


def from_u48(n):
    """Unsigned 48-bit integer to FP32, nearest even."""
    if not 0 <= n < 1 << 48:
        raise ValueError(f"from_u48: {n} is not a 48-bit unsigned value")
    return _round(0, n, 1, 0)


def q214(x):
    """x * 2**14 rounded to nearest even and saturated to 16 bits signed.

    Inf saturates by its sign and NaN gives 0. The solver never releases
    either, because such a solve faults and its coefficients are held.
    """
    if is_nan(x):
        return 0
    if is_inf(x):
        return Q214_MIN if sign_of(x) else Q214_MAX
    sign, significand, exponent = _decode(x)
    shift = exponent + 14
    if shift >= 0:
        value = significand << shift
    else:
        value = significand >> -shift
        remainder = significand & ((1 << -shift) - 1)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and value & 1):
            value += 1
    if sign:
        value = -value
    return max(Q214_MIN, min(Q214_MAX, value))


# ----------------------------------------------------------------------------
# Debugging aids
# ----------------------------------------------------------------------------


def to_float(x):
    """Python float of the pattern x, exactly (denormals as IEEE does)."""
    return struct.unpack(">f", struct.pack(">I", x & 0xFFFFFFFF))[0]


def from_float(value):
    """Nearest FP32 pattern of a Python float; a zero or denormal gives +0.

    Meant for tests and debugging, where the value is usually exact.
    """
    if math.isnan(value):
        return CANONICAL_NAN
    try:
        bits = struct.unpack(">I", struct.pack(">f", value))[0]
    except OverflowError:
        return NEGATIVE_INF if value < 0 else POSITIVE_INF
    if is_zero(bits):
        return POSITIVE_ZERO
    return bits


def to_fraction(x):
    """Exact value of a finite x as a fractions.Fraction; denormals are 0."""
    if not is_finite(x):
        raise ValueError(f"to_fraction: 0x{x:08X} is not finite")
    sign, significand, exponent = _decode(x)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value
