# ----------------------------------------------------------------------------
# eqf_model.py  Bit-exact model of lags, lag store and solver
# ----------------------------------------------------------------------------
"""Reference model of the equalization fitter.

Images are lists of rows, each a list of 8-bit pixels, row 0 being the
first line of the swath. FP32 values are bit patterns (see eqf_fp).

Lags, in the index order of the lag store, snapshot and status::

    0 .. 2    R(0, dx)  dx = 0 .. 2      r(y, x) * r(y, x - dx)
    3 .. 7    R(1, dx)  dx = -2 .. 2     r(y, x) * r(y - 1, x - dx)
    8 .. 12   R(2, dx)  dx = -2 .. 2     r(y, x) * r(y - 2, x - dx)
    13 .. 21  C(dy, dx) dy, dx = -1 .. 1 t(y, x) * r(y + dy, x + dx)
    22        E                          t(y, x) ** 2

C(dy, dx) has index 13 + 3 * (dy + 1) + (dx + 1). Every sum runs over the
whole swath, and a pixel outside it reads as zero.
"""

import operator
from dataclasses import dataclass, field

import eqf_fp as fp

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LAG_COUNT          = 23
COEFFICIENT_COUNT  = 9
CROSS_BASE         = 13
ENERGY_INDEX       = 22
ACCUMULATOR_BITS   = 40
STORE_BITS         = 48
K_MIN              = 1
K_MAX              = 8
MIN_WIDTH          = 64
MAX_WIDTH          = 4096
MIN_LINES          = 3

REFERENCE_DISPLACEMENTS = (
    [(0, dx) for dx in range(0, 3)]
    + [(1, dx) for dx in range(-2, 3)]
    + [(2, dx) for dx in range(-2, 3)]
)
CROSS_DISPLACEMENTS = [(dy, dx) for dy in range(-1, 2) for dx in range(-1, 2)]

# ----------------------------------------------------------------------------
# Lags
# ----------------------------------------------------------------------------


def _check_image(rows, name):
    if not rows or not rows[0]:
        raise ValueError(f"{name}: empty image")
    width = len(rows[0])
    for row in rows:
        if len(row) != width:
            raise ValueError(f"{name}: rows of different width")
        for pixel in row:
            if not 0 <= pixel <= 255:
                raise ValueError(f"{name}: pixel {pixel} is not 8-bit")
    return width


def swath_lags(ref_rows, test_rows):
    """The 23 lags of one swath, exact, in lag index order.

    ref_rows and test_rows must have the same number of rows and width.
    No 40-bit limit is applied here (see FramedSwath.overflow).
    """
    width = _check_image(ref_rows, "reference")
    if _check_image(test_rows, "test") != width or len(test_rows) != len(ref_rows):
        raise ValueError("reference and test images differ in size")
    height = len(ref_rows)

    # reference rows padded by two zeros each side
    padded = [[0, 0] + list(row) + [0, 0] for row in ref_rows]

    def shifted(y, dx):
        # r(y, x + dx) for x = 0 .. width - 1
        if y < 0 or y >= height:
            return None
        return padded[y][2 + dx:2 + dx + width]

    def dot(first, second):
        if second is None:
            return 0
        return sum(map(operator.mul, first, second))

    lags = []

    # reference autocorrelation
    for dy, dx in REFERENCE_DISPLACEMENTS:
        lags.append(sum(dot(ref_rows[y], shifted(y - dy, -dx)) for y in range(height)))

    # cross correlation
    for dy, dx in CROSS_DISPLACEMENTS:
        lags.append(sum(dot(test_rows[y], shifted(y + dy, dx)) for y in range(height)))

    # test energy
    lags.append(sum(dot(row, row) for row in test_rows))
    return lags


def reference_lag_index(dy, dx):
    """Lag index of R(dy, dx), using R(dy, dx) = R(-dy, -dx)."""
    if dy < 0 or (dy == 0 and dx < 0):
        dy, dx = -dy, -dx
    return REFERENCE_DISPLACEMENTS.index((dy, dx))


def window_position(i):
    """(row, column) of coefficient i, row 0 being the oldest line."""
    return i // 3, i % 3


def _matrix_lag_index():
    table = []
    for i in range(COEFFICIENT_COUNT):
        row_i, column_i = window_position(i)
        entries = []
        for j in range(COEFFICIENT_COUNT):
            row_j, column_j = window_position(j)
            entries.append(reference_lag_index(row_j - row_i, column_j - column_i))
        table.append(entries)
    return table


MATRIX_LAG_INDEX = _matrix_lag_index()


def normal_matrix(lags):
    """9 x 9 matrix A(i, j) = lags[MATRIX_LAG_INDEX[i][j]], any element type."""
    return [[lags[index] for index in row] for row in MATRIX_LAG_INDEX]


def rhs(lags):
    """Right side b(i) = C(i / 3 - 1, i % 3 - 1) = lags[13 + i]."""
    return list(lags[CROSS_BASE:CROSS_BASE + COEFFICIENT_COUNT])


# ----------------------------------------------------------------------------
# Lag store
# ----------------------------------------------------------------------------


class LagStore:
    """48-bit leaky lag store, R = R - (R >> k) + A per folded swath.

    With every A below 2**40 and k in 1 .. 8 the store stays below 2**48,
    so no bits are ever lost. A fold with clear computes R = A.
    """

    def __init__(self):
        self.values = [0] * LAG_COUNT
        self.count = 0

    def reset(self):
        """Core reset: every lag and the swath count to zero."""
        self.values = [0] * LAG_COUNT
        self.count = 0

    def fold(self, lags, k, clear=False):
        """Fold one valid swath into the store and count it."""
        if len(lags) != LAG_COUNT:
            raise ValueError("fold: 23 lags expected")
        if not K_MIN <= k <= K_MAX:
            raise ValueError(f"fold: k = {k} is outside 1 .. 8")
        for value in lags:
            if not 0 <= value < 1 << ACCUMULATOR_BITS:
                raise ValueError(f"fold: lag {value} does not fit 40 bits")

        if clear:
            updated = list(lags)
        else:
            updated = [old - (old >> k) + new for old, new in zip(self.values, lags)]
        for value in updated:
            if value >> STORE_BITS:
                raise AssertionError("fold: lag store exceeded 48 bits")
        self.values = updated
        self.count += 1

    def copy(self):
        duplicate = LagStore()
        duplicate.values = list(self.values)
        duplicate.count = self.count
        return duplicate


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


@dataclass
class TraceStep:
    """One FP32 operation of the solve, in execution order."""
    op: str
    label: str
    operands: tuple
    result: int
    pivot: int = None


@dataclass
class SolveResult:
    """Outcome of one solve.

    coefs are q214(h) even for a faulted solve; the hold rule is applied
    by Fitter.outputs. fault covers a pivot that is not above +0 and any
    Inf or NaN result, and fault_column names the first of these events
    (see fault_column). The trace lists every operation (23 conversions,
    264 FMAs, 9 square roots, 9 reciprocals).
    """
    coefs: list
    fault: bool
    pivot_fault: bool
    fault_column: int
    residual_bits: int
    h_bits: list
    converted: list
    lower: list
    reciprocals: list
    forward: list
    trace: list = field(repr=False)


FAULT_COLUMN_SPECIAL = 15


def fault_column(trace):
    """RESULT_STATUS.FAULT_COLUMN of a solve, from its trace.

    The first event in operation order decides. A pivot that is not above
    +0 (negative, zero, -Inf or NaN) gives its column. Any other Inf or NaN
    result, a pivot of +Inf included, gives 15. No event gives 0.
    """
    for step in trace:
        if step.pivot is not None and step.result != fp.POSITIVE_INF:
            if not fp.is_positive(step.result):
                return step.pivot
        if not fp.is_finite(step.result):
            return FAULT_COLUMN_SPECIAL
    return 0


def solve(lags, lambda_bits):
    """Cholesky solve of (A + lambda I) h = b in the hardware's order.

    lags are the 23 unsigned 48-bit store values; lambda_bits is the
    diagonal load as an FP32 pattern. Every sum runs over k ascending
    with one FMA per term.
    """
    if len(lags) != LAG_COUNT:
        raise ValueError("solve: 23 lags expected")
    trace = []
    non_finite = False

    def record(op, label, operands, result, pivot=None):
        nonlocal non_finite
        trace.append(TraceStep(op, label, operands, result, pivot))
        if not fp.is_finite(result):
            non_finite = True
        return result

    def fma(label, a, b, c, pivot=None):
        return record("fma", label, (a, b, c), fp.fma(a, b, c), pivot)

    # INT48 to FP32
    converted = [record("cvt", f"F[{i}]", (lags[i],), fp.from_u48(lags[i]))
                 for i in range(LAG_COUNT)]

    # factor, column by column
    size = COEFFICIENT_COUNT
    lower = [[fp.POSITIVE_ZERO] * size for _ in range(size)]
    reciprocals = [fp.POSITIVE_ZERO] * size
    pivot_fault = False
    for j in range(size):
        # the last FMA of the sum gives the pivot
        acc = fma(f"D[{j}] load", lambda_bits, fp.ONE, converted[0],
                  j if j == 0 else None)
        for k in range(j):
            acc = fma(f"D[{j}] k={k}", fp.neg(lower[j][k]), lower[j][k], acc,
                      j if k == j - 1 else None)
        if not fp.is_positive(acc):
            pivot_fault = True
        lower[j][j] = record("sqrt", f"L[{j}][{j}]", (acc,), fp.sqrt(acc))
        reciprocals[j] = record("recip", f"r[{j}]", (lower[j][j],), fp.recip(lower[j][j]))

        for i in range(j + 1, size):
            acc = converted[MATRIX_LAG_INDEX[i][j]]
            for k in range(j):
                acc = fma(f"L[{i}][{j}] k={k}", fp.neg(lower[i][k]), lower[j][k], acc)
            lower[i][j] = fma(f"L[{i}][{j}]", acc, reciprocals[j], fp.POSITIVE_ZERO)

    # forward substitution
    b = converted[CROSS_BASE:CROSS_BASE + size]
    forward = [fp.POSITIVE_ZERO] * size
    for i in range(size):
        acc = b[i]
        for k in range(i):
            acc = fma(f"y[{i}] k={k}", fp.neg(lower[i][k]), forward[k], acc)
        forward[i] = fma(f"y[{i}]", acc, reciprocals[i], fp.POSITIVE_ZERO)

    # back substitution
    h_bits = [fp.POSITIVE_ZERO] * size
    for i in reversed(range(size)):
        acc = forward[i]
        for k in range(i + 1, size):
            acc = fma(f"h[{i}] k={k}", fp.neg(lower[k][i]), h_bits[k], acc)
        h_bits[i] = fma(f"h[{i}]", acc, reciprocals[i], fp.POSITIVE_ZERO)

    # residual energy
    acc = converted[ENERGY_INDEX]
    for k in range(size):
        acc = fma(f"residual k={k}", fp.neg(h_bits[k]), b[k], acc)
    residual_bits = acc

    return SolveResult(
        coefs=[fp.q214(value) for value in h_bits],
        fault=pivot_fault or non_finite,
        pivot_fault=pivot_fault,
        fault_column=fault_column(trace),
        residual_bits=residual_bits,
        h_bits=h_bits,
        converted=converted,
        lower=lower,
        reciprocals=reciprocals,
        forward=forward,
        trace=trace,
    )


def pack_coefficients(coefs):
    """coef_data[143:0] with coefficient i in bits [16i+15:16i]."""
    data = 0
    for i, value in enumerate(coefs):
        data |= (value & 0xFFFF) << (16 * i)
    return data


# ----------------------------------------------------------------------------
# Swath sequence
# ----------------------------------------------------------------------------


@dataclass
class SwathRecord:
    """One closed swath and the configuration that it started with.

    lags may be None for a swath that is not valid. clear is the clear
    flag that the swath carries (CLEAR_PENDING at its start).
    """
    lags: list
    valid: bool = True
    enable: bool = True
    k: int = 4
    lambda_bits: int = 0
    clear: bool = False


@dataclass
class FoldRecord:
    """A folded swath: its count, its position in the input and its settings."""
    count: int
    swath_number: int
    k: int
    lambda_bits: int
    clear: bool


@dataclass
class Output:
    """What the ports and result registers show after one solve."""
    count: int
    coefs: list
    coef_data: int
    fault: bool
    residual_bits: int
    fault_column: int = 0


class Fitter:
    """Swath history since one core reset, with solve results by count.

    A swath is folded only when it is valid and started with enable set.
    Count n is the n-th folded swath; store(0) is the reset store. The
    solve at count n uses store(n) and the lambda of swath n.
    """

    def __init__(self, swaths=()):
        self.stores = [[0] * LAG_COUNT]
        self.records = [None]
        self.swath_total = 0
        self._results = {}
        self._store = LagStore()
        for swath in swaths:
            self.add_swath(swath)

    @property
    def count(self):
        """Number of swaths folded so far."""
        return self._store.count

    def add_swath(self, swath):
        """Apply one closed swath; return its count, or None if dropped."""
        number = self.swath_total
        self.swath_total += 1
        if not swath.enable or not swath.valid:
            return None
        self._store.fold(swath.lags, swath.k, swath.clear)
        self.stores.append(list(self._store.values))
        self.records.append(FoldRecord(self._store.count, number, swath.k,
                                       swath.lambda_bits, swath.clear))
        return self._store.count

    def store(self, n):
        """Lag store values after n folds."""
        return list(self.stores[n])

    def record(self, n):
        """FoldRecord of the swath with count n (n >= 1)."""
        if n < 1:
            raise ValueError("record: counts start at 1")
        return self.records[n]

    def result(self, n):
        """SolveResult of a solve that started with count n (n >= 1)."""
        if n < 1 or n > self.count:
            raise ValueError(f"result: no swath with count {n}")
        if n not in self._results:
            self._results[n] = solve(self.stores[n], self.records[n].lambda_bits)
        return self._results[n]

    def outputs(self, counts):
        """Outputs of a run of solves at the given counts, in order.

        A faulted solve keeps the coefficients and residual of the one
        before it (zero after reset) and reports its own fault.
        """
        coefs = [0] * COEFFICIENT_COUNT
        residual_bits = fp.POSITIVE_ZERO
        shown = []
        for n in counts:
            result = self.result(n)
            if not result.fault:
                coefs = list(result.coefs)
                residual_bits = result.residual_bits
            shown.append(Output(n, list(coefs), pack_coefficients(coefs),
                                result.fault, residual_bits, result.fault_column))
        return shown


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------


@dataclass
class Beat:
    """One accepted beat: tuser, tlast and LANES (reference, test) pairs."""
    tuser: bool
    tlast: bool
    pixels: list


def pack_tdata(pixels):
    """s_axis_tdata of one beat, lane 0 in the low bits."""
    data = 0
    for lane, (reference, test) in enumerate(pixels):
        data |= (reference & 0xFF) << (16 * lane)
        data |= (test & 0xFF) << (16 * lane + 8)
    return data


def unpack_tdata(tdata, lanes):
    """(reference, test) pairs of one beat's s_axis_tdata."""
    return [((tdata >> (16 * lane)) & 0xFF, (tdata >> (16 * lane + 8)) & 0xFF)
            for lane in range(lanes)]


def swath_beats(ref_rows, test_rows, lanes=2):
    """Beats of one well-formed swath (width a multiple of lanes)."""
    width = len(ref_rows[0])
    if width % lanes:
        raise ValueError("swath_beats: width is not a multiple of lanes")
    beats = []
    for y, (reference, test) in enumerate(zip(ref_rows, test_rows)):
        for x in range(0, width, lanes):
            pixels = [(reference[x + lane], test[x + lane]) for lane in range(lanes)]
            last = y == len(ref_rows) - 1 and x + lanes == width
            beats.append(Beat(x == 0, last, pixels))
    return beats


class FramedSwath:
    """One swath cut from a beat stream by check_framing.

    first_beat and last_beat index the stream. closed is False for a swath
    still open at the end of the stream. error names the first framing
    error, or is None. ref_rows and test_rows hold the lines as received.
    """

    def __init__(self, first_beat):
        self.first_beat = first_beat
        self.last_beat = first_beat
        self.closed = False
        self.error = None
        self.width = None
        self.ref_rows = []
        self.test_rows = []
        self._lags = None

    @property
    def lines(self):
        return len(self.ref_rows)

    @property
    def framing_error(self):
        return self.error is not None

    @property
    def lags(self):
        """Exact lags of a framed swath, None after a framing error."""
        if self.error is not None or not self.closed:
            return None
        if self._lags is None:
            self._lags = swath_lags(self.ref_rows, self.test_rows)
        return self._lags

    @property
    def overflow(self):
        """True when a lag reaches 2**40, which discards the swath."""
        lags = self.lags
        return lags is not None and any(value >> ACCUMULATOR_BITS for value in lags)

    @property
    def valid(self):
        """Closed, framed correctly and no accumulator overflow."""
        return self.closed and self.error is None and not self.overflow

    def __repr__(self):
        return (f"FramedSwath(beats {self.first_beat}..{self.last_beat}, width {self.width}, "
                f"lines {self.lines}, closed {self.closed}, error {self.error!r})")


def check_framing(beats, lanes=2):
    """Split accepted beats into swaths and find the framing errors.

    Each beat is a Beat or a (tuser, tlast, pixels) tuple. A swath starts
    at the first beat and after every tlast. Its first line, from its
    tuser beat up to the next tuser beat, sets the width, which must be
    64 .. 4096 pixels. Every later line must have that width, and the
    swath must close with tlast on the last beat of its third or a later
    line. The first error is kept, and the swath is discarded.
    """
    swaths = []
    current = None
    column = 0

    for number, beat in enumerate(beats):
        if isinstance(beat, Beat):
            tuser, tlast, pixels = beat.tuser, beat.tlast, beat.pixels
        else:
            tuser, tlast, pixels = beat
        if len(pixels) != lanes:
            raise ValueError(f"beat {number}: {len(pixels)} pixel pairs, {lanes} expected")

        # swath start
        if current is None:
            current = FramedSwath(number)
            column = 0
            if not tuser:
                current.error = "first beat without tuser"
        current.last_beat = number

        if current.error is None:
            lines = current.lines

            # line boundaries
            if tuser:
                if lines == 1:
                    if column < MIN_WIDTH:
                        current.error = f"first line of {column} pixels"
                    else:
                        current.width = column
                elif lines > 1 and column != current.width:
                    current.error = f"line {lines} of {column} pixels, width {current.width}"
                if current.error is None:
                    current.ref_rows.append([])
                    current.test_rows.append([])
                    column = 0
            elif lines == 1 and column >= MAX_WIDTH:
                current.error = f"first line longer than {MAX_WIDTH} pixels"
            elif lines > 1 and column >= current.width:
                current.error = f"line {lines} longer than width {current.width}"

            # pixels
            if current.error is None:
                current.ref_rows[-1].extend(pair[0] for pair in pixels)
                current.test_rows[-1].extend(pair[1] for pair in pixels)
                column += lanes

            # swath end
            if tlast and current.error is None:
                if current.lines < MIN_LINES:
                    current.error = f"{current.lines} lines"
                elif column != current.width:
                    current.error = f"tlast after {column} of {current.width} pixels"

        if tlast:
            current.closed = True
            swaths.append(current)
            current = None

    if current is not None:
        swaths.append(current)
    return swaths
