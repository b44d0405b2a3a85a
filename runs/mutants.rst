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
==============================  ========  ==============  ==================

Mutant 30 holds the write enable of coefficient register 0 on. The check sets
it aside when a proof shows that it changes only the order of words. That
proof ended after 11.9 s where it succeeded, and was stopped at its CPU limit
of 14 s where it did not. The limit did not follow the configuration's
patience. The verdict therefore depends on the run, and the row in
``signoff/pending`` starts with 'tool:'.

2 Survivors
===========

None of the survivors below was seen to change a port value, and each was
reasoned through from the RTL as follows. Mutant 15 (the first stage of the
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
