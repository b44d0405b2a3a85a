.. ---------------------------------------------------------------------------
.. signoff_s1.rst  First whole sign-off run of the routed block
.. ---------------------------------------------------------------------------

=====================================
Run S1: whole sign-off, both modes
=====================================

1 Run
=====

The layout was rebuilt by ``make final views`` from the committed files at
commit b928cdc (synthesis, floorplan to ECO, leakage recovery and GDS), and
sign-off was run on it in full with its figures recorded in
``runs/signoff.csv``.

::

    make final views picture-routed
    signoff run signoff/eqf.toml --record --out build/signoff/eqf

The verdict was SIGNOFF PASS, 28 checks passed and five had nothing to judge
(no frozen start, no antenna rules in the kit, no rebuilt views, no hardened
level, no listed fault). The check lines of the report follow.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  macros       7 of 7 items passed, 57 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  corners      11 of 11 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  routing      6 of 6 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  exceptions   3 of 3 items passed, 342 s
    PASS  constrained  19 of 19 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 343 s
    PASS  sdc          21 of 21 items passed, 343 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  gatesim      22 of 22 items passed, 424 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eqf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The main figures of the run are given in the next table.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Setup slack, func, SS / TT / FF             +13.8 / +195.9 / +277.5 ps
Setup slack, shift, SS                      +894.5 ps
Hold slack, SS / TT / FF (both modes)       +26.1 / +15.6 / +7.8 ps
Worst setup path                            ``u_corr_array.lane_sum[136]`` to
                                            ``u_accumulators.accumulator[8][26]``
core_clk insertion at SS, skew              290.6 ps, 14.3 ps
Port skew at SS, core_clk / hclk            8.0 ps (limit 47.1) / 5.6 ps (limit 125)
Clock slew at TT                            30.8 ps (limit 60)
Static IR drop, VDD / VSS                   0.485% / 0.414% (limit 3%)
Power at TT on ``test=workload``            34.6 mW, of which SRAMs 21.4 mW
Placed cells, cell area                     41,611, 7,212 um^2
Utilization (cells, taps, SRAMs)            59.1%
Router violations, DRC violations           0, 0 (33,131 markers in stock classes)
Coverage, lines / branches                  99.6% / 99.0%
Mutants, general / control draw             26 of 30 / 19 of 20
==========================================  ===================================

3 Notes and what is not checked
===============================

The sign-off notes say that paths through the SRAM, its power and so the IR
drop rest on its typical-only view and are estimates, that the SRAM has no
layout of its own and is a black box in DRC and LVS, that the DRC deck ran on
45 of the die's 221 windows, and that ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins. The rtl check proved all but
409 of 31,477 compare points, and those rest on 64 random runs of 20,000
cycles. The drop is fed at the macro's M9 straps, as a hard macro is fed from
the chip's grid, so the chip's own drop up to those straps comes on top.

The leakage stage left setup at SS at +13.8 ps, against +40.5 ps before it
(the earlier layout's run of the same checks), which is the margin that the
stage keeps. The project's own checks were run on the same layout afterwards
and passed (``runs/own_checks.rst``).

4 Repeat from a clean checkout
==============================

make signoff was then run in a fresh clone of commit 270bde5 with an empty
build folder (run S2). It rebuilt the layout from synthesis to GDS, gave
SIGNOFF PASS with the same figures as S1 (setup +13.8 ps, hold +7.8 ps, the
record check within 2% of runs/signoff.csv), and the project's scan shift,
reset, Vt, utilization, clock and floorplan checks all passed on the new
layout. The lock check had no copy of the locked files beside that clone and
was not applicable there.

