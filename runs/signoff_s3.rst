.. ---------------------------------------------------------------------------
.. signoff_s3.rst  Whole sign-off with the wider margins
.. ---------------------------------------------------------------------------

==========================================
Run S3: whole sign-off with wider margins
==========================================

1 Run
=====

The layout was built by ``make final`` at commit 425778b, in which hold
repair aims at 15 ps and leakage recovery keeps 20 ps of setup slack (run
pnr-7). The limits now include the die-area goal of the frozen outline. Sign-off
was run in full and its figures were recorded in ``runs/signoff.csv``.

::

    make final
    signoff run signoff/eqf.toml --record --out build/signoff/eqf

The verdict was SIGNOFF OPEN: 27 checks passed, six had nothing to judge,
and only the mutants check was open, on its row in ``signoff/pending``. The
general draw caught 25 of 30 in this run, with mutant 30 kept as a survivor
because its proof was stopped at its CPU limit (``runs/mutants.rst``). The
check lines that differ from run S1 follow.

::

    PASS  goals        3 of 3 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 622 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN eqf (not signed off): 27 passed; open: mutants; not applicable:
            frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the run are given in the next table, beside those of S1.

==========================================  ==========================  ===========================
Figure                                      S1 (b928cdc)                S3 (425778b)
==========================================  ==========================  ===========================
Setup slack, func, SS / TT / FF (ps)        +13.8 / +195.9 / +277.5     +24.4 / +201.8 / +278.5
Setup slack, shift, SS (ps)                 +894.5                      +886.7
Hold slack, SS / TT / FF (ps)               +26.1 / +15.6 / +7.8        +26.0 / +19.4 / +12.4
Worst setup path                            lane sum to accumulator     accumulator 1, bit 0 to
                                                                        bit 38
core_clk mean arrival, SS / FF (ps)         290.6 / not recorded        291.3 / 156.0
Port skew at SS, core_clk (ps)              8.0 (limit 47.1)            8.5 (limit 47.1)
Worst signal slew at SS (ps)                not recorded                316.2 (limit 320)
Static IR drop, VDD / VSS                   0.485% / 0.414%             0.490% / 0.417%
Power at TT on ``test=workload``            34.6 mW                     34.7 mW (SRAMs 21.4)
Placed cells, cell area                     41,611, 7,212 um^2          43,825, 7,388 um^2
Utilization (cells, taps, SRAMs)            59.1%                       60.0%
Die area (goal at most 20,107 um^2)         20,106.6 um^2               20,106.6 um^2
Router violations, DRC violations           0, 0                        0, 0 (32,884 markers in
                                                                        stock classes)
Coverage, lines / branches                  99.6% / 99.0%               99.6% / 99.0%
Mutants, general / control draw             26 of 30 / 19 of 20         25 of 30 / 19 of 20
==========================================  ==========================  ===========================

3 Notes
=======

The worst signal slew is that of a hold buffer's output at SS, 3.8 ps under
the Liberty limit. The notes of S1 hold here too: SRAM paths, power and IR
drop rest on the SRAM's typical-only view and are estimates, the SRAM is a
black box in DRC and LVS, the DRC deck ran on 45 of the die's 221 windows,
and the rtl check left 409 of 31,477 compare points to 64 random runs of
20,000 cycles.
