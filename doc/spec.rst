.. ----------------------------------------------------------------------------
.. spec.rst  Steppe-EQF specification
.. ----------------------------------------------------------------------------

=========================
Steppe-EQF specification
=========================


1 Design
========

Steppe-EQF fits a 3x3 two-dimensional FIR filter by least squares, so that the
image of the reference die predicts the image of the neighbouring test die
while focus and illumination drift. The image processor carries eight of these
fitters, one for each sensor tap.

The block takes LANES pixel pairs in every ``core_clk`` cycle from an
AXI4-Stream slave and never stalls. Each pair is an 8-bit unsigned reference
pixel and an 8-bit unsigned test pixel, already aligned between the dies. For
every pixel the block forms 23 correlation products, and it sums them over a
swath. At the end of each valid swath it folds the sums into a leaky lag store,
builds the 9x9 normal equations, solves them by Cholesky factorization in FP32
and drives nine signed Q2.14 coefficients on a 144-bit bus. Control and status
use a 32-bit AHB-Lite slave on the fabric clock ``hclk``. The ports and
registers are given in the interface specification.

The block is one level (``eqf``, top module ``eqf_top``), hardened flat on the
ASAP7 7.5-track library. Setup is met at SS (0.63 V, 100 C) and hold at SS and
FF (0.77 V, 0 C), with 5% OCV.

LANES is a parameter of ``eqf_top``. The first synthesis counted
31,351 cells at one lane and 35,803 at two, and the value
nearer 52,000 placed cells was kept, so the block is built with LANES =
2. Three lanes are excluded. A 4,096-pixel line is not a whole number
of 3-pixel beats (the stream has no TKEEP), a 3-pixel beat straddles the 8-pixel
SRAM word, and a minimum swath of 66 beats would end sooner after the swath
before it than the 90-cycle snapshot hold allows (section 18.5).

The throughput follows from the lane count, as the next table shows.

=====  ==============  ===================
LANES  Bits of TDATA   Throughput
=====  ==============  ===================
1      16              1.0625 Gpixel/s
2      32              2.125 Gpixel/s
=====  ==============  ===================


2 Units and pipeline
====================

Each unit is one module in one file. The cell and flop counts in the next table
are estimates at two lanes, and the first synthesis replaces them. The units sum
to about 46,000 cells. Buffers, the clock tree, hold repair and the inverters
behind the QN outputs of the scan flops are expected to bring the block to about
52,000 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - Unit
     - Function
     - Cells
     - Flops
   * - ``eqf_pixel_in``
     - Input registers, column and row counters, window validity, framing
       checks
     - 600
     - 150
   * - ``eqf_line_buffer``
     - Two reference lines and one test line in six SRAMs, word pack and
       unpack
     - 2,500
     - 700
   * - ``eqf_window``
     - Reference neighbourhood (3 rows, LANES + 4 columns) and test pixels
     - 900
     - 200
   * - ``eqf_corr_array``
     - 23 x LANES products of 8 x 8 bits, lane sum for each lag
     - 17,000
     - 1,150
   * - ``eqf_accumulators``
     - 23 accumulators of 40 bits, swath snapshot
     - 5,000
     - 1,850
   * - ``eqf_swath_update``
     - 23 x 48-bit lag store, one lag per step
     - 3,500
     - 1,150
   * - ``eqf_solver``
     - Sequencer, matrix and vector store, INT48 to FP32, Q2.14 conversion
     - 8,000
     - 2,300
   * - ``eqf_fp_fma``
     - FP32 fused multiply-add, four pipeline stages
     - 4,000
     - 300
   * - ``eqf_fp_divsqrt``
     - Iterative FP32 divide and square root, radix 4
     - 1,500
     - 120
   * - ``eqf_coef_out``
     - Output registers, hold on fault
     - 800
     - 300
   * - ``eqf_ahb_regs``, ``eqf_cdc``
     - Register file in the fabric domain, crossings
     - 2,500
     - 700
   * - ``eqf_sram_256x64``, ``eqf_clock_gate``, ``eqf_sync``,
       ``eqf_reset_sync``
     - Wrappers around the SRAM, the clock gate cell and the synchronizers
     -
     -

Release 1.4 replaces ``eqf_line_buffer`` and ``eqf_sram_256x64`` with
``eqf_r128_line_buffer`` and ``eqf_r128_sram_256x128``, which hold the same
lines in three 256x128 SRAMs (section 10.2). Every other unit is that of
release 1.1.

The pixel path has five stages: input register, neighbourhood registers,
product register, lane-sum register and accumulator. It advances only on
accepted beats, and a valid bit travels with every beat, so gaps in
``s_axis_tvalid`` change no result and idle cycles add nothing. Every product of
a beat uses only the pixels of that beat, earlier pixels of the same row and the
two older rows from the line buffer, which are read two columns ahead. No
product waits for a later beat. The beat with ``s_axis_tlast`` therefore
reaches the accumulators exactly 5 cycles after it is accepted,
even when the stream stops after it.


3 Correlation lags
==================

3.1 Reference lags
------------------

Within a swath, r(y, x) is the reference pixel and t(y, x) the test pixel of
row y (0 for the first line of the swath) and column x (0 to W - 1). Every
pixel outside the swath (x < 0, x >= W, y < 0, or past the last line) reads
as zero.

The 13 reference lags are the zero-padded autocorrelation of the swath,
R(dy, dx) = sum of r(y, x) r(y - dy, x - dx) over the swath, with R(dy, dx) =
R(-dy, -dx). The displacements kept are dy = 0 with dx = 0 to 2, and dy = 1
and 2 with dx = -2 to 2. Each pair of pixels at one of these displacements is
counted once, when its later pixel arrives. The normal matrix built from
these lags is a Gram matrix, so it is positive semi-definite for every image.

3.2 Cross lags and test energy
------------------------------

The 9 cross lags C(dy, dx) = sum of t(y, x) r(y + dy, x + dx), for dy and dx
from -1 to 1, and the test energy E = sum of t(y, x)^2 are summed over the
whole zero-padded swath, like the reference lags. The products of all lanes of
a beat are added before accumulation, so each lag has one accumulator.

The 23 lags are kept in the index order of the next table. The snapshot, the
lag store, the solver and the model all use this order.

=========  ===========  ==================================================
Index      Lag          Product summed over every pixel (y, x) of the swath
=========  ===========  ==================================================
0 to 2     R(0, dx)     r(y, x) r(y, x - dx), dx = 0, 1, 2
3 to 7     R(1, dx)     r(y, x) r(y - 1, x - dx), dx = -2 to 2
8 to 12    R(2, dx)     r(y, x) r(y - 2, x - dx), dx = -2 to 2
13 to 21   C(dy, dx)    t(y, x) r(y + dy, x + dx), index 13 + 3 (dy + 1) + (dx + 1)
22         E            t(y, x)^2
=========  ===========  ==================================================

3.3 Products formed for each pixel
----------------------------------

Each lane forms its 23 products when its pixel (y, x) arrives, from that pixel
and earlier ones only. The cross lags with dy = +1 and the one with (dy, dx) =
(0, +1) are formed from the later reference pixel, as the next table shows.

==================  ====================================
Lag                 Product formed at pixel (y, x)
==================  ====================================
R(0, dx)            r(y, x) r(y, x - dx)
R(1, dx), R(2, dx)  r(y, x) r(y - dy, x - dx)
C(-1, dx)           t(y, x) r(y - 1, x + dx)
C(0, -1)            t(y, x) r(y, x - 1)
C(0, 0)             t(y, x) r(y, x)
C(0, +1)            t(y, x - 1) r(y, x)
C(+1, dx)           t(y - 1, x - dx) r(y, x)
E                   t(y, x)^2
==================  ====================================

A lane therefore reads r(y, x - 2 to x), r(y - 1, x - 2 to x + 2),
r(y - 2, x - 2 to x + 2), t(y, x), t(y, x - 1) and t(y - 1, x - 1 to x + 1).

3.4 Normal equations
--------------------

Coefficient i belongs to window position p(i) = (i / 3, i mod 3), row 0 being
the oldest line. The prediction is t'(y, x) = sum over i of
h(i) r(y + i / 3 - 1, x + (i mod 3) - 1). The normal matrix is A(i, j) =
R(p(j) - p(i)) and the right side is b(i) = C(i / 3 - 1, (i mod 3) - 1), which
is lag 13 + i. The next table gives the lag index of every entry of A.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==
i, j   0   1   2   3   4   5   6   7   8
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==
0      0   1   2   5   6   7   10  11  12
1      1   0   1   4   5   6   9   10  11
2      2   1   0   3   4   5   8   9   10
3      5   4   3   0   1   2   5   6   7
4      6   5   4   1   0   1   4   5   6
5      7   6   5   2   1   0   3   4   5
6      10  9   8   5   4   3   0   1   2
7      11  10  9   6   5   4   1   0   1
8      12  11  10  7   6   5   2   1   0
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==

When the test image equals the reference image, b is column 4 of A, and with a
zero load the coefficients are 16,384 for c4 and 0 for the others.


4 Number formats
================

The formats along the data path are listed in the next table.

=====================  ===================================================
Quantity               Format
=====================  ===================================================
Pixel                  8-bit unsigned
Product                16-bit unsigned, at most 65,025
Lane sum               17-bit unsigned at two lanes (at most 130,050)
Accumulator, snapshot  40-bit unsigned
Lag store              48-bit unsigned
Solver                 IEEE binary32 (FP32), rules below
Diagonal load          FP32 bit pattern, as written to the LOAD register
Coefficient            Q2.14, 16-bit two's complement
Residual               FP32
=====================  ===================================================

The model and the RTL follow the same FP32 rules, so their results are
identical bit for bit:

* A denormal input is taken as zero.
* Every operation forms the exact result and rounds it once to nearest even,
  with a 24-bit significand.
* A rounded result below 2^-126 in magnitude is flushed to zero.
* Every zero result is +0, whether exact or flushed.
* Overflow gives an infinity of the right sign.
* A NaN result is always 0x7FC00000. It arises from any NaN input, 0 x Inf,
  Inf - Inf and the square root of a negative non-zero number.
* recip(x) = 1 / x, with recip(+-0) = +-Inf and recip(+-Inf) = +0.
  sqrt(+-0) = +0 and sqrt(+Inf) = +Inf.
* fma(a, b, c) = a x b + c with one rounding. Negation flips the sign bit.
* A lag converts from unsigned INT48 to FP32 with rounding to nearest even.

A coefficient is v = h x 2^14 rounded to an integer, ties to even, and
saturated to the range -32,768 to 32,767.


5 Accumulation and the lag store
================================

Each of the 23 accumulators adds the lane sum of its lag in every cycle that
carries a valid product. The product that ends a swath is added as usual, but
the sum is written to the snapshot register and the accumulator is cleared in
the same cycle. This 40-bit add and clear is the one loop that pipelining
cannot cut.

Only a swath that passed the framing checks (section 9) and did not overflow
loads the snapshot. A discarded swath only clears the accumulators, so it never
overwrites a snapshot that waits for its update. A carry out of bit 39 of any
accumulator discards the swath and sets the sticky OVERFLOW flag, and later
swaths run normally.

The swath update reads the snapshot one lag per step and writes the lag store,
in at most 26 cycles for all 23 lags. For lag i it computes
the following in 48 bits.

::

    R[i] = R[i] - (R[i] >> k) + A[i]

A[i] is the snapshot, and k (1 to 8) is the value that the swath started
with. A swath that carries the clear (section 8) computes R[i] = A[i]
instead. Core reset clears the lag store to zero.

The lag store is never written while the solver converts it. A snapshot that
arrives meanwhile waits, and the update follows when the conversion ends.


6 Solver
========

6.1 Start
---------

A solve starts when an update ends and the solver is idle. When the solver is
busy, one solve is queued, and it starts with the newest lags when the running
solve ends. A solve starts only between updates, so it never reads a partly
updated store. At its start the solver latches the swath count and the diagonal
load of the last swath folded into the store.

6.2 Operation order
-------------------

The solver converts the 23 lags to FP32 (F[0] to F[22], in index order), adds
the load to the diagonal, factors A = L L^T column by column and solves by
forward and back substitution with the same reciprocals. Every sum runs over k
in ascending order with one FMA per term, in the order listed below. Here
cvt is the conversion from INT48 to FP32, and load is the diagonal load
latched at the start.

::

    F[i] = cvt(lag[i])                            i = 0 .. 22

    for j in 0 .. 8
        acc = fma(load, 1.0, F[0])
        for k in 0 .. j-1
            acc = fma(-L[j][k], L[j][k], acc)
        d = acc                                   fault unless d > +0
        L[j][j] = sqrt(d)
        r[j] = recip(L[j][j])
        for i in j+1 .. 8
            acc = A(i, j)                         F of the lag in section 3.4
            for k in 0 .. j-1
                acc = fma(-L[i][k], L[j][k], acc)
            L[i][j] = fma(acc, r[j], +0)

    for i in 0 .. 8
        acc = F[13 + i]
        for k in 0 .. i-1
            acc = fma(-L[i][k], y[k], acc)
        y[i] = fma(acc, r[i], +0)

    for i in 8 .. 0
        acc = y[i]
        for k in i+1 .. 8
            acc = fma(-L[k][i], h[k], acc)
        h[i] = fma(acc, r[i], +0)

    acc = F[22]
    for k in 0 .. 8
        acc = fma(-h[k], F[13 + k], acc)
    residual = acc

The solve takes 264 FMAs (9 for the load, 156 for the factor, 90 for the
substitutions and 9 for the residual), 9 square roots and 9 reciprocals. The
FMA has four pipeline stages and its operations are not interleaved. The
divide and square root unit is iterative, radix 4.

6.3 Cycle count
---------------

Every solve runs to its end, whatever the data, and takes exactly
1,332 core cycles from its start to its result. Of these, the
conversion of the 23 lags takes 24 cycles, during which the lag
store is held.

6.4 Results and faults
----------------------

A solve faults when a pivot d is not above +0 (a NaN included), or when any
conversion, FMA, square root, reciprocal or the residual gives an infinity or a
NaN. The coefficients are c[i] = q214(h[i]), and ``coef_data[16i+15:16i]``
carries c[i]. ``coef_valid`` pulses for one cycle at the end of every solve, and
``coef_fault`` is updated in the same cycle, high after a faulted solve. After a
fault the coefficient outputs and the reported residual keep their previous
values. Core reset sets ``coef_data``, ``coef_valid`` and ``coef_fault`` to 0.

From revision 1.1, each solve also gives a fault column, which software reads
as RESULT_STATUS.FAULT_COLUMN. The first fault event of the solve, in the
operation order of section 6.2, decides its value, as the next table shows. A
pivot d is the result of the last FMA of its sum, and is judged before the
square root that follows it. A NaN pivot gives its column, even though it is a
special value too.

=============================================  ============
First fault event in operation order           Fault column
=============================================  ============
Pivot d[j] not above +0 (negative, +0, -0,     j (0 to 8)
-Inf or NaN; a denormal reads as +0)
Pivot d[j] of +Inf                             15
Any other result that is an infinity or NaN    15
No fault event (the solve did not fault)       0
=============================================  ============

A solve with a fault column of 0 faulted at column 0 only if its fault flag is
set. The fault column travels with the fault flag of the same solve. It does
not reach the coefficient bus, and ``coef_fault`` and the holding of the
previous coefficients are unchanged.

From revision 1.6, STATUS.LAST_FAULT gives the fault flag of the newest
solve that the status transfer has carried into the fabric domain
(``status_result_fault``), so software that polls STATUS sees whether that
solve faulted without a RESULT_COUNT read (interface specification, section
6.2). The bit follows the rules of the other copies of core state in STATUS.


7 Latency
=========

New coefficients are due within 4,000 cycles of the last beat of a swath. The
terms of the delay are listed in the next table.

======  ====================================================  =================
Symbol  Interval                                              Cycles
======  ====================================================  =================
D       ``s_axis_tlast`` beat accepted to snapshot loaded     5
C       conversion of the lag store by a solve                24
U       swath update                                          26
Ts      solver free to the start of the next solve            2
S       solve, start to result                                1,332
To      result to ``coef_valid``                              1
======  ====================================================  =================

When the solver is idle at the end of a swath, the coefficients arrive
D + U + Ts + S + To = 1,366 cycles after the last beat.

The worst case is a swath whose snapshot is loaded just after a solve has
started. Its update waits for that solve's conversion and is folded in long
before that solve ends. The queued solve then waits at most for the update of
a later swath, and runs once more. The coefficients arrive at most
D + S + U + Ts + S + To = 2,698 cycles after the last beat, against
the 4,000 required. The requirement holds while S stays below
(4,000 - D - U - Ts - To) / 2.

The sustained workload (``test=workload``) measured 2,603
cycles as its longest delay.


8 Swath configuration and counts
================================

The core applies a new configuration only at the start of a swath. Every swath
carries the enable, k and load that were in force when its first beat was
accepted, and its update and the solve that covers it use those values. The
swath that carries a clear is given below.

* A swath that starts while ENABLE is 0 is accepted and dropped. It is not
  accumulated, sets no flag, leaves WIDTH unchanged, is not folded and is not
  counted.
* CLEAR_LAGS sets a core-side CLEAR_PENDING bit when it is captured. The
  first swath that starts with ENABLE 1 after the capture carries the clear.
  A later swath does not, however soon it starts, unless another CLEAR_LAGS
  is captured before it starts. The update of a valid swath that carries the
  clear computes R = A and clears CLEAR_PENDING, unless another CLEAR_LAGS
  was captured after that swath started. A swath that is discarded after it
  took the clear leaves CLEAR_PENDING set and passes the clear on: to the
  swath in progress if that one started with ENABLE 1, or else to the next
  swath that does. A CLEAR_LAGS captured after a swath started never clears
  that swath.
* CLEAR_FLAGS clears the sticky FRAMING_ERROR and OVERFLOW flags when it is
  captured.

The core counts the swaths folded into the store with a 32-bit swath count.
Core reset sets it to 0, and the first folded swath has count 1. Three counts
are reported, as the next table shows.

=============  ====================================================================
Count          Meaning
=============  ====================================================================
SWATH_COUNT    Count of the last swath folded into the store
CONFIG_COUNT   Count of the first folded swath that started after the newest
               configuration capture, 0 until such a swath is folded
RESULT_COUNT   Count of the last swath that the newest solve covers
=============  ====================================================================

Which swaths a solve covers depends on timing, so the result count is reported
with the coefficients, the residual and the fault. The model gives the expected
results for any count and any history of configurations.


9 Framing
=========

A swath starts at the first accepted beat after core reset or after a beat with
``s_axis_tlast``. A line starts at a beat with ``s_axis_tuser``. The line width
W is measured on the first line of the swath, from its ``s_axis_tuser`` beat up
to the next one. W may be any multiple of LANES from 64 to 4,096 pixels, and a
swath has at least 3 lines.

``s_axis_tlast`` closes the swath in every case, and the next accepted beat
starts a new one. The conditions in the next table set the sticky
FRAMING_ERROR flag at the beat at which they are detected, and discard the
swath.

============================  ===================================================
Condition                     Detected
============================  ===================================================
Missing line start            The first beat of the swath has no ``s_axis_tuser``
First line too short          The first line ends before 64 pixels
First line too long           The first line reaches 4,096 pixels without a new
                              ``s_axis_tuser``, and then continues
Later line of another width   ``s_axis_tuser`` at a column other than W,
                              ``s_axis_tlast`` not on the last beat of a full
                              line, or 4,096 pixels without ``s_axis_tuser``
                              and then a further beat
Too few lines                 The swath ends before its third line is complete
============================  ===================================================


10 Line-delay buffer
====================

10.1 Releases 1.0 to 1.3
------------------------

The line buffer holds the two previous reference lines and the previous test
line, up to 4,096 pixels each. A line is 512 words of eight pixels, kept in two
``eqf_sram_256x64`` SRAMs. Word w of a line lies in SRAM w[8] at address
w[7:0], so only one SRAM of a pair is active at a time.

Reference lines rotate. At row y, buffer P holds row y - 1 and buffer Q holds
row y - 2, and row y overwrites Q word by word right after each word is read.
The test buffer is read and rewritten in the same way. A word spans four beats
at two lanes and eight at one, so each active SRAM needs one read and at most
one write in four cycles. Reads are issued one word ahead and writes one word
behind, through a write queue. Read data is registered beside the SRAM pins
before it is unpacked.

Word 0 of every stored line is also kept in registers. A new line therefore
needs no SRAM read at its start, and the end of the first line of a swath can
be learnt from the next ``s_axis_tuser``. A partial last word is written whole,
and its unused pixels are never used. At two lanes a last word can last one to
three beats (W = 66, 68 or 70), and the queued writes drain past it with no gap
in the stream.

``ce_in`` is low in idle cycles and in scan shift. The clock of each SRAM is
gated off while that SRAM is idle.

10.2 Release 1.4
----------------

Release 1.4 keeps the 8-pixel word and the word 0 registers of section 10.1,
and holds each line in one ``eqf_r128_sram_256x128``. Word w of a line lies at SRAM address w[8:1], in
bits [63:0] when w is even and in bits [127:64] when w is odd. Buffers 0 and 1
hold the reference lines and swap roles at every line as before, and buffer 2
holds the test line.

The 256x128 has no write mask, so the two words of a pair are written
together. A complete even word waits in the even-word register until its odd
partner is complete, and the pair then enters the write queue, which holds
2 x 128 bits. A line that ends on an even word or on a partial word writes its
last pair at the next line start. Where that last word is even, complete or
partial, the odd half of the pair is a copy of it and is never read. Word 0 is
written with word 1, but it is still read from its registers.

The input stage requests reads as in release 1.1 (word 1 at a line start, and
word m + 1 when the lookahead columns enter word m). A request for an even
word, or for word 1 at a line start, reads the whole pair from the three SRAMs
into 128-bit read registers. A request for any other odd word makes no SRAM
access, because its pair already stands in the read registers. The half that
the window sees is switched at every request, with or without an access, in
the cycle in which an 8-pixel read would land. The window therefore sees the
same values in the same cycles as in release 1.1, and every latency of
section 7 is unchanged.

A queued pair is written in the next cycle without an SRAM read. SRAM reads
are at least three cycles apart, and two pair stores at least two, even where
the last word of a line lasts a single beat (W = 66 at two lanes). The one
queue entry is therefore written before the next pair arrives.

``ce_in`` is low in idle cycles and in scan shift, and the clock of each SRAM
is gated off while it is idle, as in release 1.1. For each pair of 8-pixel
words the SRAM clocks take 5 pulses (one read of three SRAMs and one write of
two) in place of 10 in release 1.1 (two reads of three SRAMs and two writes of
two). On the workload the three SRAMs take 0.456 pulses per core cycle in all,
against 0.892 for the six 256x64, and the block 32.01 mW at TT (run DS3).

10.3 SRAMs
----------

The SRAMs of each release are listed in the next table. Both masters come
from the kit and have the same timing and power view: 218 ps from clock to
read data, 50 ps of setup and of hold on every input, 1.345 pJ at each clock
edge and 128.9 uW of leakage. Neither has a write mask.

===========  ================  =====  ===============  ============
Releases     Master            Count  Size             Area
===========  ================  =====  ===============  ============
1.0 to 1.3   fakeram_256x64    6      16.72 x 42.0 um  4,213.4 um^2
1.4          fakeram_256x128   3      16.72 x 84.0 um  4,213.4 um^2
===========  ================  =====  ===============  ============

In releases 1.0 to 1.3 the macro of buffer b and word bit 8 equal to h is
``u_line_buffer.g_buffer[b].g_half[h].u_sram.u_ram``, and in release 1.4 the
macro of buffer b is ``u_line_buffer.g_buffer[b].u_sram.u_ram``. Release 1.4
thus keeps the SRAM area, and its three SRAMs have half the leakage of the six
in the view.


11 Clocks and resets
====================

11.1 Clocks
-----------

The block has two clocks, as the next table shows. They are asynchronous in the
functional mode. In scan shift both run at 10 ns from their own ports and are
timed as related.

==========  ==========  ==========  =============================================
Clock       Functional  Scan shift  Domain
==========  ==========  ==========  =============================================
core_clk    941 ps      10 ns       Pixel path, lag store, solver, outputs
hclk        2.5 ns      10 ns       AHB-Lite slave, every programmable register
==========  ==========  ==========  =============================================

The 1.2 GHz speed grade (release 1.3) runs ``core_clk`` at 833 ps, so that
each fitter takes 2.4 Gpixel/s at two pixel pairs per cycle. Its ``hclk``,
both shift clocks and every uncertainty are those of the table. Latencies
in cycles are unchanged, so a coefficient set arrives 11% sooner in time.

11.2 Resets
-----------

``core_rst_n`` and ``hresetn`` are active low. Each is asserted asynchronously
and released through an ``eqf_reset_sync`` in its own domain, and also through
an ``eqf_reset_sync`` in the other domain. The half of each crossing in the
fabric domain is reset by ``hresetn`` or by the fabric copy of ``core_rst_n``.
The half in the core domain is reset by ``core_rst_n`` or by the core copy of
``hresetn``. The transfer registers of the two handshakes take no reset
(section 12). Every other register has a synchronous reset.

A reset of one domain alone has the effects listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``core_rst_n`` low
     - ``hresetn`` low
   * - Core domain
     - Pipeline, accumulators, snapshot, lag store, counts, width, sticky
       flags, CLEAR_PENDING, solver and its queue are cleared. The configuration is
       marked absent. ``coef_data``, ``coef_valid`` and ``coef_fault`` are 0.
     - Only the core half of both crossings is reset, and no configuration is
       captured. Pixels are accepted, swaths are folded and solved, and
       coefficients are driven as before.
   * - Fabric domain
     - The fabric half of both crossings is reset. STATUS bits 2 to 9,
       WIDTH and the three counts read 0. CTRL, LOAD, COMMAND and the result
       shadow keep their values, and AHB-Lite transfers complete normally,
       with STATUS.CORE_RESET at 1.
     - Every register but the configuration transfer register returns to
       its reset value, and the copies of status read 0. ``hreadyout`` is
       high and ``hresp`` low from the first ``hclk`` edge.
   * - After release
     - The configuration in the registers is sent again. ``s_axis_tready``
       rises when it has been captured. Status is sent again.
     - The reset configuration (ENABLE 0, k = 4, load 0) is sent and applies
       from the next swath that starts after its capture. Status is sent
       again.
   * - ``s_axis_tready``
     - Low from assertion until the configuration is captured
     - Unchanged

Each reset must be held low for at least 10 ns while both clocks run. That is 4
``hclk`` cycles and more than 10 ``core_clk`` cycles. The synchronizers assert
at once, every clock gate is open during reset, and every synchronous reset
needs one edge of its clock. The slowest to clear is the fabric half of a
crossing behind the fabric copy of ``core_rst_n``, which needs at most two
``hclk`` edges (5 ns), so 10 ns leaves a factor of two.

``s_axis_tready`` rises at most 10.32 ns (three hclk cycles and three core cycles) after the later release of
``core_rst_n`` and ``hresetn`` (when both were low). This covers the reset
synchronizer of each domain and one full configuration handshake.


12 Crossings
============

Every register sits in one of the two domains. Two handshakes cross between
them, each with a toggle request through ``eqf_sync`` (two flops), an
acknowledge back and a transfer register that stays unchanged until the
acknowledge returns.

The configuration handshake carries ENABLE, K_MINUS_1, the load, CLEAR_LAGS
and CLEAR_FLAGS from the fabric to the core. A write during a transfer sets a
pending bit, which raises the next request after the acknowledge. The core
captures the transfer register on the synchronized request, and its capture
enables are gated by the core copy of ``hresetn``. The transfer register takes
no reset and changes only when a transfer starts, so a capture that races a
fabric reset takes the whole transfer in flight and never a changing one. The fabric half leaves reset with a transfer pending, so the
configuration is sent again after the release of either reset.

The status handshake carries the configured flag, the sticky flags,
CLEAR_PENDING, the width, the swath and configuration counts, the result set
and the solved flag from the core to the fabric. The core sends when any of them has changed and the
handshake is idle. The core half leaves reset with a send pending. Its
transfer register also takes no reset, so a fabric capture that races a core
reset takes a whole set.

The timing constraints bound each crossing path with
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (941 ps,
833 ps in the speed grade) and ``set_false_path -hold``, and bound the reset
inputs in the same way. No clock groups are used.


13 Scan and clock gating
========================

Every flop except the two of each ``eqf_reset_sync`` is a scan flop (``SDFH*``,
whose QN output inverts the chain). Eight chains, stitched by location after
the first global placement, are balanced to within 10% of each other
(seven of 1,284 and one of 1,285 flops). The one chain that passes from the core domain
to the fabric domain does so once, through a ``DLLx1`` lockup latch. No chain
ends on the first stage of a synchronizer. ``scan_en`` drives the test enable of
every clock gate and has its own buffer tree. ``scan_out`` is tied low in the
RTL until the chains are stitched.

``eqf_clock_gate`` wraps an ``ICGx1_ASAP7_75t_R``. The enable of every gate
includes the reset of its domain, and the gate of the lag store also includes
its clear, so the synchronous resets act while the logic is idle. Clock gates
cover the following:

* the window and correlation pipeline when no valid beat is present,
* the pack and unpack registers of the line buffer and each SRAM,
* the snapshot and the lag store,
* the matrix and vector store of the solver, the FMA and the divider when idle,
* the output registers and the AHB-Lite register file.

In release 1.4 the line buffer has 450 more flops (section 18.6), and the
eight chains are balanced to within 10% as before. The even-word register has
a gate of its own, and three SRAM gates take the place of six, so the line
buffer has 9 clock gates in place of 11. Release 1.4's chains hold six of
1,343 flops and two of 1,344 (10,746 in all).

Release 1.5 stitches the chains a second time, after the clock tree is
built. The clock tree stage stops after the tree, its setup repair and
power recovery, and a stitch stage runs before hold repair. It walks the
tree of each domain depth first from the root and cuts the flops, in that
order, into eight chains of equal count. Within one leaf the flops follow a
nearest-neighbour path. The next child of a branch is the one with the
smallest distance plus a weighted hold skew, where the skew counts only
above 5 ps. A hop longer than 20 um gets a buffer (``scan_hop_buffer_N``).
The rules of the first stitch still hold: the ``core_clk`` flops come
first, the ``hclk`` flops end chain 7 behind the lockup latch, and no chain
ends on the first stage of a synchronizer. The netlist after the second
stitch is proved equal to the RTL with ``scan_en`` held at 0. Release 1.5's
chains hold three of 1,286 flops and five of 1,287 (10,293 in all).

The next table compares the two stitches on the tree of the release 1.5
layout, before hold repair (run A1). A hop has hold skew when its capture
clock arrives later than its launch clock, less the pessimism of the shared
clock path, as hold sees it at FF.

=====================================  ============  ============
Figure                                 First stitch  Second stitch
=====================================  ============  ============
Hops between clock leaves              7,718         515
Hops with more than 10 ps hold skew    4,953         38
Wire of the QN to SI hops              32,220 um     27,493 um
Scan inputs below the 10 ps margin     1,486         14
=====================================  ============  ============

Release 1.5 also carries spare cells for metal-only fixes. There are 44
clusters of the ten cells in the next table, 440 cells in all, which is
1.16% of the cells placed at detailed placement. Every spare is RVT and is
named ``spare_NN_kind``, where NN is the cluster number.

=========  ==============  ===============================================
Kind       Cell            Use
=========  ==============  ===============================================
``tie``    TIELOx1         Drives the cluster's tie net ``spare_NN_low``
``inv``    INVx2           Inverter, also the select inverter of ``ao22``
``buf``    BUFx2           Buffer
``nand2``  NAND2x1         Two-input NAND
``nor2``   NOR2x1          Two-input NOR
``ao21``   AO21x1          AND-OR
``oa21``   OA21x2          OR-AND
``ao22``   AO22x1          Two-input multiplexer with ``inv`` on its select,
                           since the kit has no multiplexer cell
``xor2``   XOR2x1          Two-input XOR
``flop``   SDFHx1          Spare register
=========  ==============  ===============================================

The clusters are placed on a grid of 8 x 6 tiles of 19.0 x 18.1 um over the
core. A tile centre that falls on an SRAM, its halo or the mouth of a pin
channel moves to the nearest free point, so 32 clusters stand in four rows
under the SRAM row and 12 in the six pin channels, two in each. No point of
the standard-cell area is more than 13.48 um from a cluster centre, against
a goal of 15 um.

Every input of a spare is tied to its cluster's tie net and every output is
left open. The logic cells and the tie nets are ``dont_touch`` from
insertion, and the placement of every spare is fixed after the first
legalization. The data, scan input and scan enable of a spare flop are tied
low. Its clock pin is connected at insertion to the clock net of its nearest
register, so that no flop is left unclocked through placement. The clock
pins of the spare flops are taken off while the tree is built, because a
spare flop on the tree is a sink of its own, far from the registers of its
net. The second stitch then connects each to the leaf of its nearest
register and makes it ``dont_touch``. On the final layout 43 of the 44
spare flops are clocked behind a clock gate and one from an ungated
``hclk`` leaf. The spare flops are not on the chains, and
the chain description and the chain counts leave them out. Timing repair,
the ECO stage and leakage recovery leave the spares alone: the ECO stage
sets ``dont_touch`` on every spare and fails when one changes, and a check
of the final layout fails when a spare is missing, moved, resized or
loaded, when an input floats, when a spare flop's clock is not a driven
clock net, or when a point is more than 15 um from a cluster.

Release 1.6 uses one spare, ``spare_07_oa21``, which leaves its tie net and
takes three signal nets and a new output net. Its master, place and
``dont_touch`` stay as they were. The check of the final layout reads the
used spares from the patch, fails when a used spare is still on a tie net or
drives nothing, and holds the 439 others to the rules above.

Release 1.7 keeps the clusters, cells and grid of release 1.5, and no point
of the standard-cell area is more than 13.51 um from a cluster centre. Six
spare flops take free-running leaves, so that a fix that needs a register
clocked in every cycle finds one beside the fabric registers and beside each
of the four core control units. The second stitch gives each of the six the
leaf of the nearest ungated register of its unit in its own domain, and the
other 38 keep the leaf of their nearest register. The six take existing
leaves, so the tree gains no leaf. The next table lists them, with the
distance to the register whose leaf each takes.

=================  ========  ================================  ========
Spare flop         Clock     Unit                              Distance
=================  ========  ================================  ========
``spare_06_flop``  hclk      ``u_ahb_regs``                    0.97 um
``spare_05_flop``  hclk      ``u_cdc``, fabric half            10.23 um
``spare_35_flop``  core_clk  ``u_pixel_in``                    1.35 um
``spare_41_flop``  core_clk  ``u_line_buffer``                 4.27 um
``spare_22_flop``  core_clk  ``u_solver``                      1.70 um
``spare_15_flop``  core_clk  ``u_coef_out``                    9.45 um
=================  ========  ================================  ========

The list of free-running spare flops is kept with the layout settings of
release 1.7, and the check of the final layout also fails when a listed
flop is clocked behind a gate. On the final layout 37 of the 44 spare flops
are clocked behind a clock gate and seven from ungated leaves, since the
nearest register of ``spare_11_flop`` also stands on one (``make
spare-flops``).


14 Floorplan
============

14.1 Releases 1.0 to 1.3
------------------------

The outline is a rectangle 1.4 times as wide as it is high, sized at 56%
starting utilization (cell and SRAM area over core area) and fixed at RTL
freeze. The floorplan follows the data flow from west to east, as drawn below.

::

          north
         +-----------------------+------------------+---------------+-----------------+
         | S0 |: | S1 |: | S2 |: |                  |               |                 |
         |    |: |    |: |    |: |                  | accumulators, | solver,         |
         |    |: |    |: |    |: |                  | snapshot,     | FMA, divide and |
         +-----------------------+                  | lag store     | square root     |
    west |                                          |               |                 | east
  pixels -> input registers, window -> correlation  |               +-----------------+
         |                            array (46     |               | output regs     -> coef_*
         +-----------------------+    multipliers)  |               +-----------------+
         | S3 |: | S4 |: | S5 |: |                  |               | AHB-Lite,       |
         |    |: |    |: |    |: |                  |               | crossings       |
         +-----------------------+------------------+---------------+-----------------+
          south                     core_clk  core_rst_n  scan_*  hclk  hresetn  h*

          ':' marks the pin side of each SRAM and its channel

Three SRAMs stand against the north edge and three against the south edge, in
the west 75 um of the core. They are placed in orientation MY, so that their M4
pins face east. A channel of about 8 um on the pin side of each SRAM holds its
interface registers and hold buffers, and soft placement blockages keep the
mouths of the channels open. The band between the two groups carries the pixel
input and the window registers.

The correlation array fills the centre. The accumulators and the lag store lie
east of it, the solver east of those, and the output registers against the east
edge. The AHB-Lite block and the crossings sit near the south edge under the
solver, beside their pins.

The pins of each interface are placed on the edge given in the next table.

======================================  =====  ================================
Interface                               Edge   Placement
======================================  =====  ================================
Pixel stream                            west   Across the band between the SRAM
                                               groups
Coefficients and fault                  east   Along the edge, beside the
                                               output registers
AHB-Lite, clocks, resets, scan          south  East of the SRAM group,
                                               ``core_clk`` near the centre of
                                               the correlation array
======================================  =====  ================================

14.2 Release 1.4
----------------

Release 1.4 keeps the outline and the pins of release 1.2 and changes the west
part of the floorplan, as drawn below.

::

          north
         +--+----+--+----+--+----+--+----------------+---------------+-----------------+
         |  | S0 |: | S1 |: | S2 |: |                |               |                 |
         |  |    |: |    |: |    |: |                | accumulators, | solver,         |
         |  |    |: |    |: |    |: |                | snapshot,     | FMA, divide and |
  pixels -> |    |: |    |: |    |: |  correlation   | lag store     | square root     |
    west |  |    |: |    |: |    |: |  array (46     |               |                 | east
         |  |    |: |    |: |    |: |  multipliers)  |               +-----------------+
         |  +----+--+----+--+----+--+                |               | output regs     -> coef_*
         | input stage,             |                |               +-----------------+
         | line buffer logic    ->  |                |               | AHB-Lite,       |
         |                          |                |               | crossings       |
         +--------------------------+----------------+---------------+-----------------+
          south                     core_clk  core_rst_n  scan_*  hclk  hresetn  h*

          ':' marks the pin side of each SRAM and its channel

The three SRAMs stand in one row against the north edge, buffers 0, 1 and 2
from west to east, in orientation MY so that their pins face east. Their
lower left corners lie at x = 9.080, 33.800 and 58.520 um and y = 35.040 um
(die coordinates). Each SRAM is moved down by less than one M4 track, so that
its pins lie on tracks, and it ends 0.03 um below the north edge of the core.

A channel of 8 um on the pin side of each SRAM holds its read registers and
the hold buffers of its inputs, as in release 1.1. Soft placement blockages
reach 4 um on either side of the south end of each channel and keep its mouth
open for the wires to the band below. One more channel of 8 um
(``sram_row_offset``) lies between the west edge of the core and the first
SRAM. The pixel-stream pins of release 1.2 sit on the west edge at y = 48.1
to 53.4 um, beside that SRAM, and the input registers of
``s_axis_tdata`` stand in this channel (section 18.2). The widths of the group and its channels are derived in
section 18.6.

A band of about 34 um below the row holds the pixel input stage and the logic
of the line buffer. The correlation array and the units east of it are placed
as in section 14.1, and every pin is where release 1.2 has it.

Two other rows were placed as candidates, one against the north edge with no
west channel and one against the south edge behind the same west channel.
The floorplan reading (run DC1) compares the three at placement with the power
grid in. The chosen row keeps the pixel wires at a sixth of the west-edge
row's length and the best setup slack, and no candidate overflowed.

14.3 Release 1.5
----------------

Release 1.5 lays release 1.2 out on the smaller outline of section 18.1,
154.116 x 110.700 um. The six SRAMs stand in one row against the north
edge, and the logic fills the 152 x 65 um below them, as drawn below.

::

          north
         +-+----+--+----+--+----+--+----+--+----+--+----+--+--+
         | | S0 |: | S1 |: | S2 |: | S3 |: | S4 |: | S5 |: |  |
         | |    |: |    |: |    |: |    |: |    |: |    |: |  |
         | |    |: |    |: |    |: |    |: |    |: |    |: |  |
         | +----+--+----+--+----+--+----+--+----+--+----+--+  |
         |  window,                        solver,            |
    west |  correlation array              FMA, divide and    | east
  pixels ->                                square root        |
         |                                                    +-> coef_*
         |  accumulators,      lag store         AHB-Lite,    |
         |  snapshot                             crossings,   |
         |                                       output regs  |
         +----------------------------------------------------+
          south            core_clk  scan_*  core_rst_n  hclk  hresetn  h*

          ':' marks the pin side of each SRAM and its channel

The SRAMs hold buffers 0, 1 and 2 from west to east, the two halves of each
buffer side by side. They stand in orientation MY, so that their pins face
east, with their lower left corners at x = 2.580, 27.300, 52.020, 76.740,
101.460 and 126.180 um and y = 67.584 um (die coordinates). Each SRAM is
moved by less than one M4 track so that its pins lie on tracks, and keeps a
halo of 1 um. An 8 um channel on the pin side of each SRAM holds its
registers and the hold buffers of its inputs, and soft placement blockages
4 um either side of the south end of each channel keep its mouth open. The
row with its channels is 6 x (16.72 + 8.0) = 148.32 um wide.

Below the row, the window and the correlation array take the west part, the
accumulators and the snapshot the south-west, the lag store the south, and
the solver the east. The AHB-Lite block, the crossings and the output
registers stand in the south-east, between the south and the east pins.

Every signal pin keeps the edge, the order along the edge, the layer and
the shape that it has in release 1.2. The pins of one edge form groups at
gaps wider than 1 um, and each group moves as a whole by whole track
pitches, to the positions in the next table. The chip therefore takes a new
abstract, whose pins are listed in the integration notes.

=====================================  =====  =====  =============================
Pins                                   Edge   Layer  Position (um)
=====================================  =====  =====  =============================
Pixel stream (36 pins)                 west   M4     y = 31.692 to 36.972, centred
                                                     on the logic area
Coefficients and fault (146 pins)      east   M4     y = 5.052 to 32.124, release
                                                     1.2's heights scaled by
                                                     110.700 / 120.150
``core_clk``                           south  M5     x = 88.140
``scan_out``                           south  M5     x = 89.148 to 89.820
``scan_en``                            south  M5     x = 103.260
``scan_in``, ``core_rst_n``            south  M5     x = 115.020 to 116.940
``hclk``                               south  M5     x = 119.676
``hresetn``                            south  M5     x = 121.596
AHB-Lite (86 pins)                     south  M5     x = 122.556 to 141.948
=====================================  =====  =====  =============================

The south pins keep release 1.2's x scaled by 154.116 / 167.346.

Three floorplans were placed as candidates with the power grid in: release
1.2's band of SRAMs in the west, the row against the north edge, and the
band moved 8 um east behind a west channel. The floorplan reading (run AC1)
chose the row. It halves the wire of the SRAM interface (13,953 um against
about 26,000 um), needs 4.8% less wire in all (328,207 um against
344,705 um for release 1.2's band), and no candidate overflowed. Its setup
slack on the global routes (+25.0 ps) was the lowest of the three, with the
worst paths in the correlation array and the solver.

14.4 Release 1.7
----------------

Release 1.7 keeps the floorplan of section 14.3 with its outline and pins.
Before global placement, the first registers of the pixel inputs, the input
clock gate ``u_pixel_in.u_input_gate``, the driver of ``s_axis_tready`` and
the coefficient output registers are placed on the free sites nearest their
pins and fixed (FIRM). Global placement then builds the logic around them,
and no later legalization moves them. The search for a site stops 10 um
from the pin, half the 20 um rule of section 18.2, so that the port buffers
and any repair cell between pin and register keep room. The stage places
183 cells, the farthest 4.1 um from its pin, and section 18.2 gives their
distances on the final layout.


15 Power grid
=============

15.1 Releases 1.0 to 1.3
------------------------

The grid uses the layers in the next table. Signals use M1 to M7 only.

======  ==========  ====================================================
Layer   Direction   Use
======  ==========  ====================================================
M1, M2  horizontal  Rails along the cell rows
M5      vertical    Straps over the core, and over each SRAM
M6      horizontal  Straps over the core
M8      horizontal  Mesh
M9      vertical    Mesh, whose straps are the supply pins VDD and VSS
======  ==========  ====================================================

Each SRAM has its supply pins on M4. A macro grid of M5 straps over each SRAM
reaches them and joins the M6 straps above. The rails stop at the SRAM edges.

Static IR drop is held to 3% of the supply on each rail, which is 18.9 mV at
0.63 V, with each SRAM taken at 3 mW. One SRAM then draws 4.8 mA, so the path
from the M9 pins to its M4 pins must stay well below 4 ohm to leave room for
the cells around it. The sign-off power adds these 3 mW to the clock power of
the SRAM view itself, so the figure is conservative. The idle clock gating of
each SRAM keeps that overlap small.

15.2 Release 1.4
----------------

Release 1.4 keeps the grid of release 1.2 over the core, with its rails, its
M5, M6 and M7 straps and the M8 and M9 straps that form the supply pins, at
the same widths, pitches and offsets. Each 256x128 has 109 VDD and 110 VSS
stripes on M4 across its whole width. A macro grid of M5 straps, 0.120 um
wide at a pitch of 2.16 um, picks them up over each SRAM and hands them to
the M6 straps of the core grid, as in section 15.1.

Each 256x128 is taken at 6 mW, as much as two 256x64, so the SRAMs are again
taken at 18 mW in all. One SRAM then draws 9.5 mA at 0.63 V, and the path from
the M9 pins to its M4 pins must stay well below 2 ohm. The SRAM has twice the
supply stripes of a 256x64 and is crossed by twice as many M6 straps, so every
via and strap segment below M6 carries about the current that it carried in
release 1.1. Above M6 the mesh now feeds the 18 mW from one row against the
north edge instead of two groups. The measured static drop is 0.45% on VDD
and 0.44% on VSS (run DS3). The worst points lie in the band below the SRAM
row, at x = 53.6 um, y = 24.0 um on VDD and x = 58.2 um, y = 18.4 um on VSS,
under the channel between the second and third SRAM. The sign-off power adds the 6 mW of each SRAM to the
clock power of its view, as before.

15.3 Release 1.5
----------------

Release 1.5 lays release 1.2's grid over the new outline, with the layers of
section 15.1: rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um,
M7 at 10.8 um, and the M8 and M9 straps at release 1.2's pitch of 10.8 um,
width of 1.6 um and offset of 2.0 um. The M9 straps are the supply pins, 14
for VDD and 14 for VSS, each running the height of the core, against 15 and
16 on the released outline. Each SRAM has a macro grid of M5 straps at
2.16 um over its width, which picks up its M4 supply pins and hands them to
the M6 straps of the core grid.

Each SRAM is again taken at 3 mW. The six SRAMs now draw their 18 mW along
the north edge, in one row, so the plan expected the worst point of the VDD
drop along the row and both rails below 1%. The measured static drop is
0.71% on VDD (4.96 mV) and 0.73% on VSS (5.08 mV) (run AS1). The worst
points of both rails lie within 0.3 um of each other at x = 75.1 um, y =
101.5 to 101.8 um, at the north end of the pin channel between the third
and fourth SRAMs. There the channel holds the line buffer's pack gate and
the root buffer of a gated clock tree.


16 Clock tree
=============

16.1 Releases 1.0 and 1.1
-------------------------

The ``core_clk`` tree is built from the south pin near the centre of the
correlation array, with skew bounded to 25 ps and clock wires
estimated on M5. The SRAM clock pins hang on the register tree, behind their
clock gates, not on a tree of their own. The ``hclk`` tree serves the AHB-Lite
block and the fabric half of the crossings near the south edge. The registers
on port paths are clocked within 30 ps of the mean clock arrival, from which
the port budgets count.

16.2 Release 1.2
----------------

From revision 1.2 the tree is built for power. Most of the clock network's
power is the switching of the register clock pins and their wires, which no
tree can change, so the tree saves on the cells above them. The clock pins
are those of release 1.1, and each SRAM gate still stands beside its SRAM's
clock pin. The structure is as follows.

* Every clock gate sits at the centroid of its registers, where placement
  already puts it, and drives its own tree. The gates of the datapath open
  in 0.88 of the workload's cycles, so the trees behind them cost nearly as
  much as free-running ones, and the gates themselves toggle at their clock
  pins in every cycle. The gates use sizes up to ICGx5, with a 2.2 fF clock
  pin, and never the dual-clock gates with 6 fF.
* The tree uses BUFx4, BUFx6f and BUFx8. BUFx12f is kept for the top two
  levels of ``core_clk`` and a few cells of the ``hclk`` tree. The levels above the leaves run with slow edges (up to
  150 ps at SS), so that few, small buffers carry the clock across the core.
* The leaves drive up to 40 registers within 50 um and aim at about 75 ps at
  SS, which gives about 52 ps at TT against the limit of 60 ps.
* Skew is bounded to 64 ps, the builder's own estimate of what its
  legalization and routing need, in place of 25 ps. Sign-off reads 23 ps
  of skew.

The ``core_clk`` tree then has six levels in place of nine and 282 ps of
insertion at SS in place of 291 ps, and the two trees have 487 buffers in
place of 970. A shorter path from the root to the leaves also leaves less of the launch
and capture branches apart for the derates. The registers on port paths
stay within 30 ps of the mean arrival.

16.3 Release 1.3
----------------

The speed grade keeps the tree settings of release 1.2 (section 16.2)
unchanged. A faster tree was not needed, because the 833 ps period closes
with LVT and some SLVT in the logic (section 17), and any tree with more
or larger buffers adds to the clock network's 2.4 mW on the workload,
against a power goal with about 1 mW to spare.

Built on the 833 ps netlist, the ``core_clk`` tree has seven levels in
place of six, and the seventh holds five buffers in front of 36 registers.
Its sinks arrive at 272 to 290 ps at SS (mean 280 ps, 281 ps in release
1.2), which is 34% of the period (``make clock-tree`` on the final layout).
The derates act on the part of each path that launch and capture do not
share. The worst setup path in sign-off (run FS4) runs through 22 cells
from ``u_accumulators.accumulator[22][0]`` to
``u_accumulators.status_changed``, and launch and capture share the root
and the level below it. The launch clock then passes the accumulator clock
gate and two buffers, and the capture clock three buffers with no gate. The
launch clock arrives 45 ps after the capture clock. About 17 ps of that is
the derates on the shared part, which reconvergence gives back, about 17 ps
the derates on the two unshared branches of about 170 and 160 ps, and about
12 ps the skew between the two branches. The registers on port paths stay
within 30 ps of the mean arrival. Hold repair aims at 15 ps again, as in
release 1.0, because the faster cells at FF leave less hold slack.

Release 1.3 also takes the clock gate split of release 1.8 (section 16.7),
at the same 75 ps of sink slew at SS. On the final layout it splits one
gate, that of word 5 of the solver store, whose 32 registers saw 77.8 ps at
SS on the flow's extraction. The twin takes 16 of them, and the worst sink
slew of the two gates falls to 43.3 ps on the same extraction. Sign-off
reads a clock slew of 50.5 ps at TT (run FS4).

16.4 Release 1.4
----------------

Release 1.4 keeps the tree settings of release 1.2 (section 16.2), and hold
repair aims at 10 ps as there. Detailed routing can take up to 10 ps of hold
from a path that the repair after global routing left at its margin, so the
ECO stage repairs hold on the routed layout to the same 10 ps, ahead of
leakage recovery. The three SRAM clock pins lie at the north end of their
pin sides, and each SRAM gate stands beside its pin. The ``core_clk`` tree
of release 1.4 has seven levels and a mean insertion of 304 ps at SS (run
DS3).

16.5 Release 1.5
----------------

Release 1.5 keeps the tree settings of release 1.2 (section 16.2) and its
hold margin of 10 ps. Each SRAM clock gate is placed beside its SRAM's clock
pin, at the north end of the pin side, and the tree balances it as a leaf.
On the final layout every one of the six gates stands within 1.4 um of its
pin.

The clock slew at the registers is planned with a margin of 10% on its limit
of 60 ps at TT, so at most 54 ps. The plan counted on the shorter wires
above the leaves of the smaller die, with the clustering of the leaves
unchanged.

The trees are stitched into the scan chains after they are built
(section 13). On the final layout the ``core_clk`` tree has seven levels,
where release 1.2's has six, and the ``hclk`` tree six in place of five
(``make clock-tree`` on both final layouts). Most clock gates stand at the
fifth level, as in release 1.2, and 81 buffers form a seventh level below
some of them. The mean sink arrival at SS is 286.8 ps on ``core_clk``
(276.5 ps in release 1.2) and 219.4 ps on ``hclk`` (192.4 ps). Sign-off
reads a mean insertion of 287.1 ps on ``core_clk`` and 219.6 ps on ``hclk``
at SS, and a clock slew of 52.4 ps at TT, within the planned 54 ps (run
AS1). The worst clock pin is a register of ``u_solver.g_store[72]``, on the
net that the word gate ``u_solver.g_store[72].u_word_gate`` (ICGx4) drives
to its 32 registers.

16.6 Release 1.7
----------------

Release 1.7 keeps the tree settings of release 1.5 (section 16.5). Each of
the six SRAM clock gates takes its clock from the tree net two buffer
levels above its leaf, in place of being balanced as a leaf. In release 1.7
that net is the root net ``clknet_0_core_clk``. The SRAM clocks therefore
arrive ahead of the queue registers that write them, and the hold time of
the write pins is met by the tree in place of hold buffers. Hold repair
aims at 0 ps on the placement estimates, just under 0 ps (-0.1 ps) on the
global routes and 6 ps on the extracted parasitics of the detailed route.

The final layout holds 557 hold buffers, against 923 in release 1.5 (trial
T5, whose DEF the final layout repeats). The two classes that hold the write
data paths (``make hold-split``) hold none in the SRAM interface and 21 at
the top level, where release 1.5 held 398 on the write data paths alone and
29 at the other SRAM pins.

The earlier SRAM clocks have a cost. Sign-off reads a clock slew of
58.06 ps at TT (run RT5), within the limit of 60 ps but above the 54 ps
that section 16.5 plans, where release 1.5 read 52.4 ps. An earlier SRAM
clock also leaves less setup at the SRAM address and enables and less hold
at the read data registers. Both are read in the layout record of release
1.7.

16.7 Release 1.8
----------------

Release 1.8 keeps the tree of release 1.7 and adds one step after the
route. A clock gate that drives registers alone, and whose registers see a
clock slew above 75 ps at SS on the flow's extraction, gets a twin on the
same clock, enable and scan enable, which takes the half of the registers on
the far side of the median along the longer side of their box. The ECO
stage then repairs the layout. By the ratio of the TT and SS readings of the
worst gate of the first layout (0.80), 75 ps at SS stands for the limit of
60 ps at TT. In release 1.8 one gate is split, that of word 34 of the
solver store, whose 32 registers saw 63.3 ps at TT without the split. Gates
in front of tree buffers are left alone, because a split there moves the
clock of every register behind the buffers. Sign-off reads 52.76 ps at TT
(run XS2).


17 Vt mix
=========

Flops and clock buffers are RVT. Logic is mapped to RVT and LVT, and SLVT is
used only where timing repair needs it, aiming at no more than 15% of cells
at closure. After timing closure, leakage recovery swaps cells towards RVT until SLVT is
at most 25% and RVT at least 35% of the cells, with setup and hold met at both
corners. A script reports the mix by cell count and the TT leakage by Vt class
on the signed-off database.

For the speed grade, synthesis maps the logic to RVT and LVT at 833 ps,
and the repair of placement, clock tree and routing may use SLVT. Leakage
recovery then swaps cells back towards RVT wherever 20 ps of setup slack
stays. Release 1.3 ends at 1.5% SLVT, 10.6% LVT and 87.9% RVT of 44,419
cells, with 29.8 uW of cell leakage at TT (``make vt-report`` on the final
layout).

Release 1.4 follows the first paragraph at 941 ps. Its 43,732 cells are
1.2% SLVT, 7.4% LVT and 91.4% RVT, with 24.5 uW of cell leakage at TT
(``make vt-report`` on the final layout).

Release 1.5 also follows the first paragraph at 941 ps, on release 1.2's
netlist. Its 39,853 cells are 1.2% SLVT, 6.5% LVT and 92.3% RVT, with
22.3 uW of cell leakage at TT (``make vt-report`` on the final layout). The
440 spare cells are RVT and count among them.


18 Sizes and margins
====================

18.1 Area and outline
---------------------

The core size follows from the areas in the next table.

==================================  ============  ===================
Quantity                            Estimate      RTL freeze
==================================  ============  ===================
Placed cells                        52,000        41,611
Cell area                           6,500 um^2    6,612 um^2
SRAM area (6 x 16.72 x 42.0 um)     4,213 um^2    4,213 um^2
Core area, (cells + SRAM) / 0.56    19,130 um^2   19,490 um^2
Core height, sqrt(area / 1.4)       116.9 um      117.99 um
Core width, 1.4 x height            163.7 um      165.19 um
==================================  ============  ===================

Rounded to the placement grid, the estimate gives a core of about 165 x 118 um.

The estimate of 52,000 placed cells was about 20% high at LANES = 2, the
largest lane count that the block allows. The planned size is therefore about
42,000 placed cells. The layout at RTL freeze held 41,611, and 43,825 once hold
repair aimed at 15 ps (run S3). No logic was added or removed to reach a size.

The RTL is frozen, and the outline with it. The core is 165.186 x 117.990 um
(19,490.3 um^2), sized from the scan-swapped netlist, the taps and the SRAMs
at 56% utilization (0.5599 as placed) and an aspect ratio of 1.400. The die is
167.346 x 120.150 um (20,106.6 um^2). A later change of the RTL needs a reason
from a report, a review or a failing test.
The speed grade keeps this outline and the pins of release 1.2, so that
it is a drop-in for the slower part. Its 833 ps netlist is about 2% larger
in cell area and starts at 56.81% in the same core.
The two SRAM groups take 2 x 42.0 = 84 um of its height, which leaves a band of
about 34 um for the pixel input and the window. Three SRAMs with their 8 um
channels take 3 x (16.7 + 8) = 74 um of its width.

Release 1.4 also keeps this outline and the pins of release 1.2. Its three
SRAMs take the same 4,213 um^2 as the six of release 1.0, and its line buffer
adds the registers of section 18.6. Its starting utilization on the kept
outline is 56.96%.

Release 1.5 is sized by a die goal in place of the 56% start. The 56% stands
for die cost, since eight fitters share the die, and a smaller die serves
that cost directly. The die must be at most 17,090 um^2, 85% of the
released 20,106.6 um^2. The core keeps its aspect of 1.4 and the released
margins of 1.08 um, and it is fixed by whole rows of 0.270 um and sites of
0.054 um. Its width must lie within one site plus 1.4 rows of 1.4 times its
height (0.054 + 1.4 x 0.270 = 0.432 um), and the die within the goal. The
largest such core is derived in the next table, beside the core one row
taller.

==================================  ================  ================
Quantity                            402 rows          403 rows
==================================  ================  ================
Sites, 1.4 x rows x 0.270 / 0.054   2,814             2,821
Core height, rows x 0.270           108.540 um        108.810 um
Core width, sites x 0.054           151.956 um        152.334 um
Core area                           16,493.3 um^2     16,575.5 um^2
Die, core + 2 x 1.08 um             154.116 x         154.494 x
                                    110.700 um        110.970 um
Die area                            17,060.6 um^2     17,144.2 um^2
Against the goal of 17,090 um^2     met               over
==================================  ================  ================

The core of 402 rows and 2,814 sites is exactly 1.4 times as wide as it is
high. The die is 1.392 times as wide as it is high, because the margins add
the same 2.16 um to both sides, so the aspect is held on the core. The
starting utilization no longer sizes the outline. Release 1.2's netlist,
its taps and the SRAMs take 66.31% of this core at the floorplan
(6,622.3 um^2 of cells, 100.8 um^2 of taps and 4,213.4 um^2 of SRAMs), and
68.91% on the final layout. The utilization check reports the start, and
the floorplan check holds it to 66% within 2 points, so that a change of
the netlist or the floorplan shows. The SRAM row takes 42.0 um of the core height
and leaves about 65 um below its halos for the logic.

18.2 Port budgets
-----------------

A port budget counts from the mean clock arrival at the port registers. The
time left inside the block is the period less the external delay and the setup
uncertainty, as the next table shows. Every minimum delay is 0.

=================================  ======  ========  ===========  ======
Path                               Period  External  Uncertainty  Inside
=================================  ======  ========  ===========  ======
``s_axis_t*`` in to register       941     425       28           488
Register to ``s_axis_tready``      941     425       28           488
Register to ``coef_*``             941     375       28           538
AHB-Lite in to register            2,500   1,250     75           1,175
Register to AHB-Lite out           2,500   1,250     75           1,175
``scan_in`` to register (shift)    10,000  5,000     75           4,925
Register to ``scan_out`` (shift)   10,000  5,000     75           4,925
=================================  ======  ========  ===========  ======

All figures are in ps. The scan rows take the larger uncertainty of the two
clocks, because a scan port can serve a chain of either domain. In scan shift
the chip's test logic and its wires to the block get half of the 10 ns cycle,
as the AHB-Lite ports get half of theirs, so each scan port has an external
delay of 5,000 ps. The pixel and
coefficient budgets leave no room for logic, so each input register stands
within 20 um of its pin and the output registers stand against the east edge. Every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. The functional mode holds
``scan_en`` at 0. Scan shift holds the SE pin of every scan flop on the
chains at 1 and leaves ``scan_en`` and the SE pins of the clock gates free,
because a constant SE makes the timer drop a gate's clock arc and leaves the
registers behind it without a clock. Releases 1.0 to 1.2 and 1.5 to 1.7 hold ``scan_en`` at 1
in scan shift, so their shift timing leaves out every register behind a
clock gate and the SRAM clocks.

The final layouts of releases 1.0 to 1.4 keep the 20 um rule for the 32
data registers only. The registers of ``s_axis_tuser`` and ``s_axis_tvalid``
stand beside the framing logic that they feed in releases 1.0 to 1.6, and
release 1.5 places the first cells of ``s_axis_tdata[8]``, ``s_axis_tlast``,
``s_axis_tuser`` and ``s_axis_tvalid`` 57 to 64 um from their pins. Release
1.7 places every input register beside its pin (section 14.4). The next
table gives the farthest input register of each kind of pixel input, in um
from the pin centre to the register centre in x plus y, read on the final
layout of each release (``make pixel-ports``).

=======  ==================  ================  ================  =================  ==========
Release  ``s_axis_tdata``    ``s_axis_tlast``  ``s_axis_tuser``  ``s_axis_tvalid``  Rule holds
=======  ==================  ================  ================  =================  ==========
1.0      10.0                11.4              60.5              94.7               Data only
1.1      10.0                11.4              60.5              94.7               Data only
1.2      7.8                 12.6              89.4              123.6              Data only
1.3      6.9                 9.4               58.5              76.9               Data only
1.4      8.7                 77.0              103.4             111.2              Data only
1.5      59.9 (bit 8)        67.0              141.3             102.0              No
1.6      As 1.5              As 1.5            As 1.5            As 1.5             No
1.7      3.6 (bit 15)        3.0               3.2               3.4                Yes
=======  ==================  ================  ================  =================  ==========

Release 1.1 keeps the pixel input cells of release 1.0, since its ECO
legalizes the new cells with every cell of release 1.0 fixed. Release 1.6
is a metal-only change and keeps the placement of release 1.5.

The next table gives, on the same layouts and measured in the same way, the
input clock gate ``u_pixel_in.u_input_gate``, the driver of
``s_axis_tready`` and the farthest output register of each kind of
coefficient output, in um.

=======  ==========  ============  ==================  ==============  ==============
Release  Input gate  Ready driver  ``coef_data``       ``coef_valid``  ``coef_fault``
=======  ==========  ============  ==================  ==============  ==============
1.0      47.7        4.4           15.6                40.5            6.8
1.1      47.7        4.4           15.6                40.5            6.8
1.2      25.9        19.0          16.7                25.9            3.6
1.3      9.7         43.9          20.9                38.6            3.9
1.4      32.7        32.7          24.1                35.1            3.6
1.5      58.5        79.3          22.6 (bit 59)       40.4            2.7
1.6      As 1.5      As 1.5        As 1.5              As 1.5          As 1.5
1.7      3.2         2.7           4.1 (bit 139)       3.5             2.1
=======  ==========  ============  ==================  ==============  ==============

Release 1.7 meets the 20 um rule for every cell that ``make pixel-ports``
judges: each input register, the input gate, the ``s_axis_tready`` driver
and each coefficient output register.

The speed grade keeps every budget in ps, since the neighbours' clock to
output and wires do not shrink with the faster clock, so less time is left
inside the block, as the next table shows. In the functional mode the scan
ports are held to half a cycle (416.5 ps) in place of 470 ps.

=================================  ======  ========  ===========  ======
Path (speed grade)                 Period  External  Uncertainty  Inside
=================================  ======  ========  ===========  ======
``s_axis_t*`` in to register       833     425       28           380
Register to ``s_axis_tready``      833     425       28           380
Register to ``coef_*``             833     375       28           430
=================================  ======  ========  ===========  ======

18.3 Internal paths
-------------------

The paths that set the clock are budgeted as follows.

* SRAM read. The access takes 218 ps, derated by 10% to 240 ps because the
  SRAM has a typical view only. 941 - 28 - 240 = 673 ps remain, and OCV and
  setup take about 70 ps of that, so about 600 ps are left for the wire to the
  register beside the pins.
* Accumulator. The lane sum and the 40-bit accumulator with its clear close in
  one cycle with a parallel-prefix adder and no SLVT.
* Product. Each 8 x 8 product takes one cycle from the window register. Each
  window pixel fans out to about 15 multipliers.
* FMA stages, INT48 to FP32 and Q2.14 conversion are pipelined to one cycle
  each.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be
within 5% of the period before routing starts.

At 833 ps the SRAM read leaves 833 - 28 - 240 = 565 ps, still far more
than its path needs. The products and the FMA stages set the speed grade's
clock, with 13 to 23 cells a path, so they are closed with LVT and SLVT
cells rather than with a deeper pipeline, which would change the latency
in cycles of section 7.

In release 1.4 each read register takes its data straight from the pins of
one SRAM, with no select between the two SRAMs of a line in front of it, and
the SRAM read keeps its 673 ps. The select of the half moves behind the read
registers, so the path from them to the window gains one 2:1 select. The write
queue drives each bit of write data into two SRAMs (reference) or one (test),
in place of four and two, and the address into three SRAMs in place of six.

18.4 Accumulator and lag store bounds
-------------------------------------

A product is at most 255^2 = 65,025, and each lag takes at most one product
per pixel. A 40-bit accumulator holds (2^40 - 1) / 65,025 = 16,909,060 such
products, so a swath of up to 4,096 lines of 4,096 pixels (16,777,216 pixels)
cannot overflow. A longer swath can, and the overflow check then discards it.

The lag store stays below 2^48. With A <= 2^40 - 1 and any k from 1 to 8,
R - (R >> k) does not decrease as R grows, so R <= 2^8 (2^40 - 1) before an
update gives the following bound after it.

::

    R - (R >> k) + A  <=  2^8 (2^40 - 1) - 2^(8 - k) (2^40 - 1) + (2^40 - 1)
                      <=  2^8 (2^40 - 1)  =  2^48 - 256

Reset and the clear start the store at 0 and at A, both within the bound, so
it holds for every sequence of k.

18.5 Swath-end spacing
----------------------

A valid swath has at least 3 lines of 64 pixels, which is 96 beats at two lanes
and 192 at one. A snapshot waits at most for one conversion and its own
update, C + U = 24 + 26 cycles. C is held to
at most 40 cycles and U to at most 50, so the hold is at most 90 cycles.
Because 90 < 96, the snapshot is free before the next valid swath ends. A discarded swath may end sooner, but it only clears the
accumulators.

18.6 Line buffer of release 1.4
-------------------------------

A 256x128 has 267 signal pins (128 of write data, 128 of read data, 8 of
address, chip enable, write enable and clock). At the M4 pin pitch of 0.288 um
they need 76.9 um of its 84 um edge, against 40.0 um of 42 um for the 139
pins of the 256x64. The read data take the southern 36.6 um of the edge,
nearest the mouth of the channel, and the write data, the address and the
controls follow to the north.

The registers of the line buffer follow from the RTL, as the next table shows.
The small terms are word addresses, buffer selects and flags.

===========  ============  =====  ============  =====
Group        Release 1.1   Flops  Release 1.4   Flops
===========  ============  =====  ============  =====
Pack         2 x 64 + 11   139    2 x 64 + 11   139
Word 0       3 x 64        192    3 x 64        192
Even word    none          0      2 x 64 + 1    129
Write queue  2 x 64 + 11   139    2 x 128 + 10  266
Read         3 x 64 + 2    194    3 x 128 + 4   388
Unpack       3 x 64        192    3 x 64        192
Total                      856                  1,306
===========  ============  =====  ============  =====

The 450 added flops take about 164 um^2 at the area of the SDFHx1 scan flop
(0.3645 um^2).

Each pin-side channel is 8 um wide, and 6 um of it hold rows between the
1 um halos of two SRAMs (7 um behind the last SRAM). The 128 read registers of
one SRAM take about 47 um^2, a fifth of the 6 x 36.6 um beside its read data
pins, and the rest of the channel is left to the hold buffers of its inputs.

The pixel-stream pins lie at y = 48.1 to 53.4 um, beside the first SRAM. Were
the first SRAM against the west edge of the core, the nearest rows would be
those of the band, whose top row lies at about y = 34 um, 14 to 19 um below
those pins. That would leave almost none of the 20 um that section 18.2
allows between an input register and its pin. The west channel is therefore
8 um wide, with 7 um of rows outside the halo of the first SRAM, and holds
the 32 data input registers of the stream beside their pins.

The SRAM group with its channels is 8.0 + 3 x (16.72 + 8.0) = 82.16 um wide,
within the 83 um set for it (``sram_band_width``), against 74.16 um in
release 1.0. The row leaves
35.04 - 1.08 = 33.96 um below it, the same height as the band between the two
groups of release 1.0 (117.99 - 2 x 42.0 = 33.99 um), now against the south
edge.


19 Revisions
============

The next table lists the revisions of this specification and what each
changed. Revision 1.0 describes release 1.0. Revision 1.1 describes release
1.1, which is made as an ECO on the released layout of 1.0, so its outline,
pins and budgets are those of 1.0. Revision 1.2 describes release 1.2, the
function of 1.1 laid out again for power with the outline, pins and budgets
of 1.1. Revision 1.3 describes release 1.3, the function of 1.1 as a 1.2 GHz
speed grade on the outline and pins of 1.2. Revision 1.4 describes release
1.4, a derivative with the function of 1.1 at 941 ps whose line buffer is
held in three 256x128 SRAMs, laid out on the outline and pins of 1.2.
Revision 1.5 describes release 1.5, release 1.2 laid out again on a smaller
outline with its pins on their released edges in their released order.
Revision 1.6 describes release 1.6, a metal-only change of release 1.5.
Revision 1.7 describes release 1.7, release 1.6's netlist laid out anew on
the abstract of release 1.6. Revision 1.8 describes release 1.8, release 1.7
with four faults mended, synthesized and laid out anew on the abstract of
release 1.7. Revision 1.9 describes releases 1.3 and 1.4 with the same four
faults mended, each synthesized and laid out anew on the abstract of release
1.2.

========  ===========  ======================================================
Revision  Release      Change
========  ===========  ======================================================
1.0       1.0          First release
1.1       1.1          Fault column of each solve (section 6.4), read as
                       RESULT_STATUS.FAULT_COLUMN (interface specification,
                       sections 6.1, 6.3 and 7). No port, budget or timing
                       target changes
1.2       1.2          Clock tree built for power (section 16.2), laid out
                       again on the abstract of release 1.1. No change of
                       function, port, budget or timing target
1.3       1.3          Speed grade at 833 ps (sections 11.1, 16.3, 17 and
                       18), laid out again on the abstract of release 1.2.
                       No change of function, port, budget in ps or latency
                       in cycles
1.4       1.4          Line buffer in three 256x128 SRAMs in place of six
                       256x64 (sections 2, 10.2, 10.3, 13, 14.2, 15.2, 16.4,
                       17 and 18), laid out again on the abstract of release
                       1.2. No change of function, port, budget or latency
                       in cycles
1.5       1.5          Release 1.2 on an outline sized by a die goal
                       (sections 14.3 and 18.1), with a scan stitch along
                       the clock tree and spare cells (sections 13, 15.3,
                       16.5 and 17). New abstract with every pin on its
                       released edge in its released order. No change of
                       function, port, budget or latency in cycles
1.6       1.6          STATUS.LAST_FAULT (section 6.4; interface
                       specification, section 6.2), made in the metal and
                       via layers of release 1.5 with one spare cell
                       (section 13). Statement of the pixel input distances
                       per release (section 18.2). No change of port,
                       budget, timing target or latency in cycles
1.7       1.7          Release 1.6's netlist laid out anew on the abstract
                       of release 1.6, with the port registers beside their
                       pins (sections 14.4 and 18.2), six spare flops on
                       free-running leaves (section 13) and the SRAM clocks
                       taken above their leaves (section 16.6). No change
                       of function, port, register, budget, timing target
                       or latency in cycles
1.8       1.8          The clear of swaths back to back (section 8), the
                       transfer registers without reset (sections 11.2 and
                       12) and scan shift timed behind the clock gates
                       (section 18.2), with ``hresp`` low in a fabric reset
                       (interface specification, section 5.2). No change of
                       port, register map, budget, timing target or latency
                       in cycles
1.9       1.3, 1.4     The mends of revision 1.8 (sections 8, 11.2, 12 and
                       18.2) in releases 1.3 and 1.4, laid out anew on the
                       abstract of release 1.2 (sections 13, 16.3, 16.4
                       and 17). No change of port, register map, budget,
                       timing target or latency in cycles
========  ===========  ======================================================

Release 1.6 keeps every cell of release 1.5 in its place, with its master,
and changes only the wiring. The patch takes ``spare_07_oa21`` of cluster 7
between the read data logic of ``hrdata[9]`` and its output inverter, and
routes the five nets that it touches. The masks of M1 to M6 and V1 to V5
change, and those of M7 to M9, V6 to V8 and every base layer stay those of
release 1.5. The 439 spare cells left stand as release 1.5 placed them.

Release 1.7 is laid out again in every base layer and in M1 to M7 and V1
to V6. It keeps the outline, the pins in their order and the M8, M9, V7 and
V8 layers of release 1.6, so that the chip places it on the same abstract.
Release 1.8 is laid out in the same way on the abstract of release 1.7.

Releases 1.0 to 1.2 and 1.5 to 1.7 keep the four faults that releases 1.3,
1.4 and 1.8 mend: a swath that starts within 29 idle cycles after the tlast
beat of a clearing swath is cleared too, ``hresp`` can read 1 after the
first ``hclk`` edge of a fabric reset, a capture that races a reset of the
other domain can take a reset or torn transfer, and their shift constraints
leave the registers behind the clock gates untimed.
