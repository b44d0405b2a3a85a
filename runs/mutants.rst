.. ---------------------------------------------------------------------------
.. mutants.rst  Surviving mutants and the run-to-run verdict
.. ---------------------------------------------------------------------------

==================================
Mutants: survivors and their cause
==================================

1 Runs
======

Sign-off's mutants check was run ten times on the same RTL and bench, alone
and inside whole runs. The general draw caught 24 of 30 before the bench
checked the exact wait state after ``hresetn``, and 25 or 26 of 30 after it.
The control draw caught 19 of 20 in every run.

==============================  ========  ==============  ==================
Run                             Patience  General draw    Mutant 30
==============================  ========  ==============  ==================
Bench bring-up                  1         24 of 30        survived
Wait-state check added          1         25 of 30        survived
Whole run, first layout         1         25 of 30        survived
Clean clone, first              1         26 of 30        set aside
Mutants alone                   3         26 of 30        set aside
Whole run S1                    3         26 of 30        set aside
Clean clone, second             3         25 of 30        survived
Whole run S3                    3         25 of 30        survived
Release bars RB                 3         25 of 30        survived
Release run R1, clean checkout  3         25 of 30        survived
Whole run S4, 1.0 rebuilt       3         25 of 30        survived
Whole run S5, signoff 1.6d      3         26 of 30        set aside
Release bars RB2, signoff 1.6d  3         25 of 30        survived
Release run R2, signoff 1.6d    3         26 of 30        set aside
==============================  ========  ==============  ==================

Mutant 30 holds the write enable of coefficient register 0 on. The check sets
it aside when a proof shows that it changes only the order of words. That
proof ended after 11.9 s where it succeeded, and was stopped at its CPU limit
of 14 s where it did not. The limit did not follow the configuration's
patience. The verdict therefore depends on the run, and the row in
``signoff/pending`` starts with 'tool:'.

Signoff 1.6d sets such a mutant aside by rule, without a proof, when its
analysis ends, and keeps it as a survivor when the analysis does not end on a
large design. In run S5 it set mutant 30 aside and redrew, and the check
passed with 26 of 30. In run RB2, the release bars on the same layout,
started twenty minutes later while other runs loaded the machine, the
analysis did not end, mutant 30 survived and the check failed with
25 of 30. The verdict still depends on the run, so the row stays.

2 Survivors
===========

None of the survivors below was seen to change a port value, and each was
reasoned through from the RTL as follows. Section 4 gives the formal proofs
of mutants 5, 12, 19 and 30 that came later, and what they changed in this
reasoning. Mutant 15 (the first stage of the
fabric reset synchronizer never reset) survived until the specification fixed
the wait state of a transfer sampled at the second edge after ``hresetn``
rises, and the bench then caught it.

==========  ===============================================================
Mutant      Why no port value changes
==========  ===============================================================
5           The divider's exponent flop holds its value by feeding it back,
            and the inverted output toggles it on every edge. Exactly 13
            edges pass between its load and its use, so the value is right
            when it is used. A random run of 200,000 reciprocals and square
            roots gave identical results.
12          The SRAM's clock gate stays open. The extra edges come with
            ``ce_in`` low, and the read register samples only in the cycle
            after a real access.
19          The FMA takes a NaN operand for an infinity. The NaN check has its
            own test, and a NaN result wins at the output, so the result is
            0x7FC00000 either way.
21          Bit 41 of R >> k counts only when the lag store reaches 2^42,
            which needs about 68 million summed products since the last
            clear, far beyond the bench's 40 s.
30          Back substitution writes h(8) down to h(0), so register 0 ends on
            h(0). The output stage copies the coefficients only at the end of
            a solve.
110         The overflow flag's change pulse matters only on an overflow,
            which needs a swath of about 8.5 million beats.
==========  ===============================================================

3 Overflow run
==============

The overflow run (``make overflow-sim``) takes about 10 minutes, outside the
testbench runs of the design description, so sign-off's draw does not count
it. It sends two swaths of 4,129 full-scale lines that overflow the
accumulators, one 1,661 beats before its end and one in its last add only,
and checks that both are discarded and that OVERFLOW is set, stays set and
clears on CLEAR_FLAGS. It then folds five swaths of about 2^40 each with
k = 8, which brings every lag to between 4.94 and 4.96 x 2^40 (0.0194 of
2^48), and after one small swath folds a swath with k = 1. Every coefficient
is compared with the model.

Each survivor was reasoned through against this run, and the two that it
reaches were applied to a copy of the RTL and run, as the next table shows.

==========  ====================================================  ==========
Mutant      Reached by the overflow run                           Result
==========  ====================================================  ==========
5           No. The flop is right when used, whatever the data.   Not run
12          No. The extra edges still come with ``ce_in`` low.    Not run
19          No. Every lag stays below 2^48, and no operand of     Not run
            the solves is an infinity.
21          Yes. With every lag above 2^42, bit 41 of R >> 1 is   Caught
            set in the fold with k = 1 (count 13).
30          No. The coefficient words still end in order.         Not run
110         Yes. After the first overflow nothing else in the     Caught
            status changes, so OVERFLOW is never sent.
==========  ====================================================  ==========

The two mutants failed the run with these lines.

::

    mutant 21:  BENCH FAIL test=overflow t=57599260.531 ns: coef_data for count 13 is
                00f603b6fc77043f272a0fa8fc760f4cf80d, expected 00f603b6fc77043e272a0fabfc7a0f4bf80b
    mutant 110: BENCH FAIL test=overflow t=7971891.800 ns: status after swath 2: STATUS.OVERFLOW is 0


4 Proofs of the survivors
=========================

Mutants 5, 12, 19 and 30 were checked formally with Yosys 0.69, SymbiYosys
and ABC. Each proof reads the RTL twice with ``SYNTHESIS`` defined, once
unmutated and once with the mutant applied as sign-off's mutant list gives it
(``tests/formal/mutant_NN.patch``), and compares the outputs of the two
copies in a miter. ``make mutant-proofs`` runs them through
``tests/formal/run_proofs.sh``, which stops each proof at 20 minutes and
fails unless every proof is complete.

The two copies start from one state. In the first step every register of the
mutated copy takes the value of the register of the same name in the
unmutated copy, and that value is free. "Any state" below means any state
that the two copies share. "Reset" means a reset in the first cycle. In both
cases the inputs, ``rst`` included, are free afterwards unless a minimum
reset length is given. ``test_enable`` is tied low, so scan shift is not
covered. Each clock gate is the testbench's latch model of the ICG cell
(``tb/models/icg_cell_model.v``), and ``formalff -declockgate`` turns it into
an enable on the registers behind it. This is exact because the latch holds
the enable while the clock is high. The engine is ABC's signal correspondence
(``scorr``) followed by property directed reachability (``pdr``). The depth
is the PDR frame in which the invariant closed, or for an undecided proof the
frame that PDR had reached. It differs by a few frames from run to run.

The next table gives the results of the last full run and of the two parts
of mutant 5, which ran separately
(``MUTANTS="05_divider 05_usage" tests/formal/run_proofs.sh``).

==========  ========================  ====================  =========  =====  ========  ==========
Mutant      Scope (modules)           Start state           Method     Depth  Run time  Result
==========  ========================  ====================  =========  =====  ========  ==========
5           eqf_solver,               Reset, later resets   scorr,     7      1,202 s   Undecided
            eqf_fp_divsqrt,           of 10 cycles or more  pdr
            eqf_fp_fma, eqf_coef_out
5, divider  eqf_fp_divsqrt            Reset, later resets   scorr,     20     110 s     Proved
                                      of any length         pdr
5, usage    eqf_solver (unmutated,    Reset, later resets   scorr,     30     3 s       Proved
            one copy), eqf_coef_out   of any length         pdr
12          eqf_line_buffer,          Any state, resets of  scorr,     8      8 s       Proved
            eqf_sram_256x64, free     10 cycles or more     pdr
            SRAM model
19          eqf_fp_fma                Any state             scorr,     4      4 s       Proved
                                                            pdr
30          eqf_solver, eqf_coef_out  Reset, later resets   scorr,     72     10 s      Proved
            (arithmetic results cut)  of any length         pdr
==========  ========================  ====================  =========  =====  ========  ==========

The full run printed the first four lines and exited with 1, because mutant 5
is open. The run of the two parts printed the last two and exited with 0. A
repeat of both, after comments in the scripts had changed, gave depths of 8,
4 and 69 for mutants 12, 19 and 30, and 19 and 28 for the two parts, whose
divider part took 170 s.

::

    mutant 5: undecided after 1202 s (PDR frame 7)
    mutant 12: proved by abc scorr then pdr (depth 8) in 8 s
    mutant 19: proved by abc scorr then pdr (depth 4) in 4 s
    mutant 30: proved by abc scorr then pdr (depth 72) in 10 s
    mutant 5 (divider): proved by abc scorr then pdr (depth 20) in 110 s
    mutant 5 (usage): proved by abc scorr then pdr (depth 30) in 3 s

4.1 Mutant 19
-------------

The proof holds from any state with free inputs, so the FMA gives the same
``result`` and ``result_next`` with and without the mutant in every context.
A NaN operand a now also sets ``inf_a``, but it sets ``nan_a`` as well, and
the NaN flag travels through the three stages beside the infinity flag and
wins at the packing. This confirms the reasoning in section 2.

4.2 Mutant 30
-------------

The proof confirms section 2. Register 0 takes every coefficient from h(8)
down to h(0) and ends on h(0) before the solve ends, and the output stage
copies the coefficients only with ``result_valid``. The FMA and divider
results are cut to free values, the same in both copies, after the script has
checked that no path leads from ``g_coef[0].coef_write`` to them. The proof
therefore holds for any data, and the arithmetic takes no part in it. With
the arithmetic left in, PDR had not finished after about 20 minutes (frame 16
after ``scorr``, frame 4 without it), in a run with the same start state. The
proof was not tried from any state.

To see that this miter finds a wrong coefficient at the end of a solve, a
temporary patch in the place of mutant 30 inverted bit 0 of coefficient 0 at
the solver output. It gave a counterexample at step 1,334 in 96 s. The trace
has a reset, ``solve_grant`` in step 1, a whole solve and ``result_valid`` in
step 1,333, after which ``coef_data`` ends in 0x7FFE against 0x7FFF. The patch
was not kept.

4.3 Mutant 12
-------------

The SRAM macro is replaced in both copies by a model whose word read in an
access, and whose word after an idle clock edge, are free values, the same in
both copies in the same step. The SRAM inputs of each copy are compared like
its outputs, so the common words stand for any contents. The patched wrapper
is used in instance ``g_buffer[2].g_half[0]`` only. Outputs are compared
outside reset and from the fourth cycle of a reset on. The window, the only
reader of these outputs, loads again in the later cycles of a reset, because
every clock gate is open during reset.

The reasoning in section 2 misses one case. The read register is also
clocked during reset (its gate enable includes ``rst``), and then samples the
SRAM output, which in the mutant may be the word of an idle edge. With resets
of one cycle allowed, the proof gives a counterexample at step 2, as the next
table shows.

==========  =====  ================  =================================================
Step        rst    Beat inputs       Effect
==========  =====  ================  =================================================
0           0      idle              The mutated SRAM takes an idle edge, and the
                                     unmutated SRAM keeps its last word (0x400).
1           1      idle              The read register samples both SRAM outputs.
2           0      word switch,      ``ahead_test`` shows 0x400 against the idle word
                   no read
==========  =====  ================  =================================================

With resets of two cycles the proof fails at step 3 through ``current_test``,
and with three or more it holds. The core reset lasts more than 10 cycles (the
specification, section 11.2), so the mutant changes no output of the line
buffer that the window keeps. The
values that it changes after a short reset are, in the unmutated design, the
words read before that reset.

4.4 Mutant 5
------------

The full proof was undecided at its limit. The reasoning in section 2 holds
where the solver uses the divider, but it leaves out reset. The divider's
unit gate is open during reset, so the mutated exponent register toggles in
every reset cycle, and ``result_next`` differs from the unmutated one.
Operand registers A and B, whose gates are also open during reset, load it.
A bounded run with these registers brought out as outputs shows operand A
differing in step 1, the second reset cycle (0x06230104 against 0x16230104).
From there the values reach the FMA pipeline, the FMA result and the
coefficient registers, which also load during reset. Reading the RTL, the
next solve loads them all again before a port shows them. The full proof has
to follow them through a whole solve of about 1,330 cycles, and ``scorr`` can
merge few registers of the two copies (7,211 of 7,569 latches remain). An
earlier run with PDR alone and resets of any length stopped at 1,500 s in
frame 34.

Two parts were proved instead. The divider part runs the two dividers from a
reset, with ``start`` only while the divider is idle. It compares ``done``
and the state flags in every cycle, ``result_next`` in every rounding cycle
outside reset, and ``result`` after a rounding cycle until the next reset.
Without the rule on ``start`` it fails at step 15, where a start in the last
iteration cycle (digit count 12) makes the rounding cycle use the new
exponent after no toggle. The usage part shows, on one copy of the unmutated
solver, that outside reset the solver starts the divider only when it is
idle, loads ``result_next`` into an operand register only in the rounding
cycle, and takes ``result`` only after a rounding cycle. Together they show
that outside reset the solver reads the divider only where both dividers
agree. It is not proved that the values loaded during a reset never reach a
port, so mutant 5 stays a reasoned survivor for that path.

4.4.1 Values loaded during reset
--------------------------------

The reset part asks whether a value that the solver's data registers hold at
the end of a reset can reach a port. It runs on the unmutated solver and
output stage, so it holds for any value that a reset leaves, including the
values of mutant 5.

Two copies of the unmutated solver and output stage
(``tests/formal/mutant_05_reset.sby``) start from one free state with a
reset in the first cycle, and take the same inputs. Every reset lasts at
least 10 cycles (the specification, section 11.2). One reset cycle is
simulated from an unknown state, and every register bit that it leaves
unknown takes a free value in each reset cycle, chosen apart in each copy
(``free_reset_loads.py``). These are 1,011 bits in each copy: the operand
registers, the FMA stages, the divider's datapath, the coefficient
registers, the conversion registers, ``lambda``, ``result_count`` and
``result_residual``. The 41 registers (306 bits) that one reset cycle sets
start equal in both copies. Every output is compared in every cycle.

The store is cut as for mutant 23. Its words load one free value, the same
in both copies, in place of ``write_data``, and the cut data is compared
while a word is written outside reset. A second proof on one copy
(``mutant_05_store.sby``) must show that the solver reads a store word into
an operand register only after a write since the last reset, so that the
common value can be the word that both copies wrote. Each arithmetic cell of
the FMA and of the divider's datapath (31 cells, the digit counter excepted)
is a free value in each copy, the same in both when the cell inputs are
equal (``share_free_results.py``). Every function behaves like that, so a
proof of this miter holds for the real cells.

Neither part ended within its limit of 2,400 s, as the next table shows.

==========  ========================  ====================  =========  =====  ========  ==========
Mutant      Scope (modules)           Start state           Method     Depth  Run time  Result
==========  ========================  ====================  =========  =====  ========  ==========
5, reset    eqf_solver, eqf_fp_fma,   Reset, later resets   scorr,     40     2,402 s   Undecided
            eqf_fp_divsqrt,           of 10 cycles or more  pdr
            eqf_coef_out (store cut,
            arithmetic cells shared)
5, store    eqf_solver (unmutated,    Reset, later resets   scorr,     452    2,402 s   Undecided
            one copy), eqf_coef_out   of any length         pdr
            (arithmetic results cut)
==========  ========================  ====================  =========  =====  ========  ==========

The runner printed these lines.

::

    mutant 5 (reset): undecided after 2402 s (PDR frame 40)
    mutant 5 (store): undecided after 2402 s (PDR frame 452)

The two parts were reached after the runs in the next table, in this order.
The first two and the last ran to their limit of 2,400 s, and their depth
is the frame reached. The others were stopped by hand when a smaller model
was ready, and their depth is the highest frame in the log.

===============================================  ========  =====  ==========
Model                                            Run time  Depth  Result
===============================================  ========  =====  ==========
Miter, store and arithmetic kept                 2,402 s   15     Undecided
One copy, reset loads tagged by ``dft_tag``      2,401 s   41     Undecided
Miter, store kept, FMA cells shared              2,300 s   35     Stopped
Miter, store cut, FMA cells shared, store        1,170 s   168    Stopped
reads checked in the same proof
As above, divider cells shared too               1,130 s   164    Stopped
Store part, words counted from each grant        2,401 s   377    Undecided
===============================================  ========  =====  ==========

In the first miter PDR held about 9,000 clauses in its last frame when it
stopped. The copies differ in every store word and pipeline register until
the solve writes it, and each such bit needs its own clauses. With the store
cut and the arithmetic shared, the last frame of the reset part held about
1,500 clauses after 2,402 s. The store part and its variant ran to frames
452 and 377 without closing. Their invariant has to tie each written word to
a point in the solve sequence of about 1,330 cycles.

Two temporary changes, in copies of the RTL outside ``rtl/``, show that
the miters find a reset value at a compared output. Neither change was
kept.

* Coefficient register 4 never written (``& (index != 4)`` in
  ``coef_write``), on the first miter with the inputs fixed to one solve
  (reset for 10 cycles, a grant in cycle 12, lags 0, load 1.0). BMC
  (``abc bmc3``) gave a counterexample at step 1,345 after 8.9 s, and the
  run with its trace took 401 s. ``result_valid`` rises in step 1,344, and
  coefficient 4 of ``coef_data`` then reads 0x0020 against 0x0000.
* ``lambda`` never loaded (``lambda <= lambda`` at a grant), on
  ``mutant_05_reset.sby`` as it stands, with free inputs. BMC gave a
  counterexample at step 49 after 381 s (408 s in all). ``lambda`` ends the
  reset as 0x04000000 against 0x12000000, the grant comes in step 10, and
  the store write of the first pivot's reciprocal (word 59) in step 49 is
  0x552DF134 against 0x5521C130.

The first change was also run on the fifth model of the table, whose
arithmetic values are free. Its counterexample needs 1,345 steps there, and
BMC had reached step 120 after 143 s when it was stopped.

``make mutant-05-proofs`` runs the divider, usage, reset and store parts
through ``tests/formal/run_proofs.sh``, and fails while a part is open. The
divider and usage parts still prove that outside reset the solver reads the
divider only where both dividers agree. It is still not proved that the
values loaded during a reset never reach a port, so mutant 5 stays a
reasoned survivor for that path.

4.5 Runner check
----------------

A temporary patch in the place of mutant 19 inverted bit 0 of the FMA's
``result_next``. The runner printed "mutant 19: counterexample at step 0"
after 4 s and exited with 1. The patch was not kept.

4.6 Not run
-----------

No proof covers scan shift (``test_enable`` high) or the whole design at
``eqf_top``. The proofs use the testbench's models of the ICG cell and, for
mutant 12, a free-data model of the SRAM, not the cells' own views. Mutants 5
and 30 were not proved from any state.


5 Release 1.1 draw
==================

Sign-off draws the mutants of release 1.1 from the patched RTL, in the
ECO's configuration (design ``eqf-eco``). The runs of the whole ECO sign-off
are given in the next table.

==============================  ==============  ==================================
Run                             General draw    Survivors
==============================  ==============  ==================================
E1                              25 of 30        5, 12, 19, 21, 23
E2                              25 of 30        5, 12, 19, 21, 23
E3                              25 of 30        5, 12, 19, 21, 23
R2, release run                 25 of 30        5, 12, 19, 21, 23
==============================  ==============  ==================================

One more whole run of the ECO sign-off gave 26 of 30 and is not counted. In
it, mutant 21 failed ``test=cdc`` at its first coefficient set, 0.09 s after
the patched copy of the tree had been written again during the run, while
that copy still held the release 1.0 expected results of the run. The copy
is now left alone while sign-off runs.

The control draw caught 19 of 20 in each run. Its survivor is the status
pulse of the accumulators (mutant 110 of section 2).

Survivors 5, 12, 19 and 21 are the changes of the same numbers in the
general draw of release 1.0, in files that the patch leaves byte for byte as
they are (``eqf_fp_divsqrt.sv``, ``eqf_sram_256x64.sv``, ``eqf_fp_fma.sv``,
``eqf_swath_update.sv``). Sections 2 to 4 hold for them: 12 and 19 are
proved, 5 is proved for its divider and its use outside reset, and 21 is
caught only by the long overflow run.

5.1 Mutant 23
-------------

Mutant 23 holds the enable of the solver's datapath clock gate at 1
(``'busy | accept' stuck at 1``). The registers behind that gate then load
at every edge. In the general draw of release 1.0 the same change is number
23 too, and sign-off proved it equivalent and drew another. In the release
1.1 draw its proof, which starts from a state of zeros without a reset,
found a difference in frame 2 (``proof23.log`` of the mutants check), and the
mutant stayed a survivor. No bench run shows a difference.

``make eco-mutant-proofs`` runs two proofs on the patched RTL, as the
next table shows. The miter (``mutant_23.sby``) compares the solver and
output stage with and without the mutant, from a reset in the first cycle
with resets of any length later, the arithmetic left in and the store's
write port compared as an output (the same scope as mutant 30 in section
4.2, with the new fault column). The usage proof (``mutant_23_usage.sby``,
``solver_datapath_proof.sv``) runs one unmutated copy from a reset and shows
that the gate is open in every cycle where ``value_valid`` or
``convert_valid`` is high, or where the residual register loads.

==========  ========================  ====================  =========  =====  ========  ==========
Proof       Scope (modules)           Start state           Method     Depth  Run time  Result
==========  ========================  ====================  =========  =====  ========  ==========
23          eqf_solver, eqf_fp_fma,   Reset, later resets   scorr,     45     89 s      Proved
            eqf_fp_divsqrt,           of any length         pdr
            eqf_coef_out
23          as above                  as above              scorr,     11     2,401 s   Undecided
                                                            pdr
23, usage   eqf_solver (unmutated,    Reset, later resets   scorr,     147    16 s      Proved
            one copy), eqf_coef_out   of any length         pdr
==========  ========================  ====================  =========  =====  ========  ==========

The two runs of the miter used the same script and RTL; the undecided one
ran first, with a limit of 2,400 s, beside two sign-off runs. ABC's PDR
gives up on an output for a while after a time-out of its own and tries it
again in a later pass, so its path, and whether it ends, depends on the
load of the machine. The proved run is a complete proof.

The usage proof gives the same result by a short argument. The registers
behind the gate are ``convert_value``, ``convert_leading``, ``convert_zero``,
``convert_index``, ``convert_result``, ``write_index``, ``lambda``,
``result_count`` and ``result_residual``. The last three load only under a
condition (``accept``, or a residual result), and the proof shows that the
gate is open wherever that condition holds, so they load at the same edges
with and without the mutant. The conversion registers are read only through
the store's write port while ``write_convert`` is high, and the value then
read was loaded at the two edges before, where ``convert_valid`` and
``value_valid`` were high and the gate was therefore open. With ``busy``
taken out of the gate in the proof, it failed at step 3, so the proof does
see a gate that closes too early. The usage proof passed again with
``accept`` taken out, so ``value_valid`` never rises in the cycle of
``accept``.

Neither proof covers a start without a reset, which is where sign-off's
proof found its difference, or scan shift (``test_enable`` is tied low).


6 Release 1.4 draw
==================

Sign-off draws the mutants of release 1.4 from its patched RTL in the
derivative's configuration (design ``eqf-ram128``). The draw differs from
release 1.1's where the texts differ, since each mutant is drawn from its
expression's own text. Run DS2 caught 27 of 30 in the general draw (bar 26)
and 19 of 20 in the control draw, so the check passed.

==========  ==========  ==================================================
Mutant      Verdict     Change
==========  ==========  ==================================================
5           survived    the divider's exponent flop inverted
19          survived    the FMA's infinity test with a stuck mantissa term
21          survived    bit 41 of the decay term stuck at 1
11          set aside   ``eqf_r128_sram_256x128``: chip enable without
                        ``~test_enable``
23          set aside   the solver's datapath gate enable stuck at 1
31          set aside   coefficient 0's write enable decode stuck at 1
107         survived    control draw: the accumulators' status change pulse
                        stuck at 0
==========  ==========  ==================================================

Survivors 5, 19 and 21 are the changes of the same numbers in sections 2 to
4, in files that the patches leave as they are, and the reasons and proofs
given there hold for them. Mutant 107 is the status pulse of the
accumulators, the control draw's survivor of earlier releases (mutant 110
of section 2): it matters only on an overflow, which the long overflow run
reaches.

Two of the three mutants set aside by sign-off's rule are those of earlier
draws (23 in section 5.1, and 31 as mutant 30 of section 2). Mutant 11 is
the only one in the new line buffer and SRAM wrapper. It leaves
``test_enable`` out of the SRAM's chip enable, so an SRAM could be accessed
while scan shifts its neighbours. In the RTL, where ``scan_en`` only opens
the clock gates, the line buffer requests no access while the stream is
idle, so no port and no used value changes. The lockstep bench checks in
every scan cycle that each 1.4 SRAM's ``ce_in`` is low. Its first version
did not catch mutant 11 (run of ``make lockstep-mutant`` with the change),
because no access was requested in the 54 scan cycles that it drove, and
sign-off's ``equiv`` and ``rtl`` compare only with ``scan_en`` at 0. The
bench now offers a beat in every cycle of its scan episode before a core
reset, so that the line buffer requests accesses in scan, and fails if no
scan cycle with a request is checked. ``make lockstep-mutant-scan`` applies
mutant 11 and passes only when the bench stops on that check, which it did
at core cycle 20,287 (run L4, ``runs/ram128_01_lockstep.rst``, section 5.1).
Sign-off still sets mutant 11 aside by its rule. The new line buffer has no
survivor.

The release run R6 (``runs/release_1.4.rst``) gave the verdicts of DS2
(27 of 30, with 11, 23 and 31 set aside). In run R5 of the commit before,
the same draw caught 26 of 30, still at the bar of 26, so the check passed
again: mutants 5, 19, 21 and 23 survived, and only 11 was set aside and
redrawn. Mutant 23 is the solver's datapath gate enable of section 5.1, in
``eqf_solver.sv``, which the 1.4 patch leaves as it is (the four files of
that proof's scope were equal in the copies of 1.1 and 1.4 that R5 built).
Sign-off set it aside in DS2 and R6 and kept it as a survivor in R5, and the
proofs of section 5.1 hold for it. Mutant 31 was not drawn in R5, since
only one mutant was redrawn.


7 Release 1.6 draw
==================

Sign-off draws the mutants of release 1.6 from its patched RTL in the
configuration of the metal ECO (design ``eqf-metal``), with the bench of
release 1.6, which checks STATUS.LAST_FAULT. One run with patience 3
(``--only lock,design,bench,coverage,mutants``) caught 25 of 30 in the
general draw (bar 26) and 19 of 20 in the control draw (bar 14), where one
more mutant was proved equivalent and drawn again. The general draw fails
by one, as in releases 1.1 to 1.5. Coverage passed with 1,035 of 1,039 lines
(99.6%) and 402 of 406 branches (99.0%).

The draw is that of the release 1.5 sign-off (``eqf-area``) mutant for
mutant: the same 51 changes at the same lines, with the same verdicts. The
release 1.6 patch adds one term to the STATUS word in ``eqf_ahb_regs.sv``,
and no mutant was drawn in that word. The survivors are listed in the next
table.

==========  ========  ===============================================  ==============
Mutant      Draw      Change                                           Earlier
==========  ========  ===============================================  ==============
5           general   the divider's exponent flop inverted (bit 5)     Sections 2, 4.4
12          general   the ``rst`` term of the SRAM clock gate enable   Sections 2, 4.3
                      stuck at 1
19          general   the FMA's infinity test with its mantissa term   Sections 2, 4.1
                      stuck at 1
21          general   bit 41 of the decay term stuck at 1              Sections 2, 3
23          general   the solver's datapath gate enable stuck at 1     Section 5.1
110         control   the accumulators' status change pulse stuck      Sections 2, 3
                      at 0
==========  ========  ===============================================  ==============

Each survivor is the change of the same number in the release 1.1 draw, in
a file that the release 1.6 patches leave as it is (``eqf_fp_divsqrt.sv``,
``eqf_sram_256x64.sv``, ``eqf_fp_fma.sv``, ``eqf_swath_update.sv``,
``eqf_solver.sv``, ``eqf_accumulators.sv``). The proofs and reasoning of the
sections given hold for them, and the draw has no new survivor.

The new bit was also checked against two wrong versions of it, built as
copies of the tree in place of the release 1.6 RTL patch. Each run below
passes only when the bench fails on LAST_FAULT, and both did with the
lines that follow.

==============================  ==========================  =================
Run                             Bit 9 of STATUS             Runs that failed
==============================  ==========================  =================
``make metal-bench-unpatched``  0, as in release 1.5        fault,
                                                            reset_fabric
``make metal-bench-shadow``     The shadow FAULT            fault,
                                                            reset_fabric
==============================  ==========================  =================

::

    unpatched  test=fault t=4357.789 ns: STATUS read after swath 2:
               STATUS.LAST_FAULT is 0, expected 1
               test=reset_fabric t=17997.789 ns: STATUS read after the
               faulted solve of swath 8: STATUS.LAST_FAULT is 0, expected 1
    shadow     test=fault t=36255.289 ns: STATUS read in a core reset after
               a faulted solve: STATUS.LAST_FAULT is 1, expected 0
               test=reset_fabric t=18045.289 ns: STATUS read once the status
               is sent again after hresetn: STATUS.LAST_FAULT is 0, expected 1

A third copy, whose STATUS read also copied the result set into the shadow
registers, was run once in the same way with a temporary patch that was not
kept. The bench of release 1.6 failed its ahb, fault and reset_fabric runs
on the shadow words read after a STATUS read. The bench of release 1.5,
run on the same RTL in the simulator outside sign-off, passed every run.

8 Release 1.7 draw
==================

Release 1.7 has release 1.6's patched RTL and bench, so sign-off draws the
same mutants. Run RS2 caught 25 of 30 of the general draw, with the
survivors 5, 12, 19, 21 and 23 of section 7, and 19 of 20 of the control
draw with one proved equivalent. The proofs and reasoning of the survivors
stand as given above.

9 Release 1.8 draw
==================

Release 1.8 changes four RTL files (``eqf_pixel_in.sv``,
``eqf_accumulators.sv``, ``eqf_ahb_regs.sv``, ``eqf_cdc.sv``) and the top,
and its bench adds the ``clear_chain`` run and the reset cases of the
``ahb`` run. Sign-off draws its general mutants as for release 1.7: run XB1
(``--only lock,design,bench,coverage,mutants``) and the whole run XS1 drew
the same 30 changes, whose survivors in XB1 are mutants 5, 12, 19, 21 and 23
of section 7, in files that release 1.8 leaves as they are. XB1 caught 25 of
30 (bar 26). XS1 set mutant 23 aside by rule, without proof, and drew
another in its place, so its general draw passed and the pending row made
the check fail. The verdict therefore varies between runs on the same
inputs, and the row in ``signoff/pending`` is a tool row. The proofs and
reasoning of section 4 hold for each survivor.

The control draw changed with the RTL. Both runs caught 19 of 20 (bar 14),
with one mutant proved equivalent. Its survivor is new: mutant 94 inverts
``swath_enable`` in the clear hand-off (``clear_takeover`` in
``eqf_pixel_in.sv``), which acts only when a swath that holds a pending
CLEAR_LAGS is dropped after it closed. That drop comes only from an
accumulator overflow, which takes a swath of about 8.5 million beats, so no
run of sign-off's bench reaches it. The long overflow run covers it (below).

10 Releases 1.3 and 1.4 with the mends
======================================

Releases 1.3 and 1.4 take release 1.8's RTL patch and bench on release
1.1's RTL and bench, so their draws change with the RTL as release 1.8's
did.

Release 1.3's general draw is release 1.8's. Runs FS3 and FS4 set mutant 23
aside by rule, without proof, drew another in its place and caught 26 of 30,
with the survivors 5, 12, 19 and 21 of section 7, in files that the mends
leave as they are. Release 1.8's run XB1 saw mutant 23 survive, and run MR1
(release 1.8's bench, coverage and mutants again) set it aside once more.
Release 1.3's row in ``signoff/pending`` is therefore a tool row, as release
1.8's is. Its control draw caught 19 of 20 with survivor 94, release 1.8's
mutant of the clear hand-off (section 9).

Release 1.4's general draw set aside mutant 11, the 256x128 wrapper's chip
enable in scan mode, as in run DS2 (section 6), and caught 27 of 30 in run
DS3, with the survivors 5, 19 and 21. In release run R11 mutant 23 survived
as well (26 of 30), as it did in release 1.8's run XB1, and the draw still
met its bar. Its control draw caught 18 of 20 in both runs.
Besides mutant 94, mutant 108 survived, which holds the accumulators'
``status_changed`` at 0, so that a change of OVERFLOW starts no status
transfer. It is the change of mutant 110 (sections 2 and 3), reached only
by an accumulator overflow. Run OM1 applied it to a copy of release 1.4 and
ran the long overflow run, which failed as it did on mutant 110:

::

    mutant 108: BENCH FAIL test=overflow t=23898904.300 ns: status after swath 2:
                STATUS.OVERFLOW is 0
