.. ---------------------------------------------------------------------------
.. power_02_layout.rst  Release 1.2 layout for power, plan against result
.. ---------------------------------------------------------------------------

=========================================================
Run pw-2: release 1.2 laid out for power, plan and result
=========================================================

1 Result
========

Release 1.2 was built from the synthesis of the patched copy of the tree
through the whole flow, with the settings of ``power/flow.tcl`` (``make
power-layout``), and signed off whole with ``--record`` in run P1. Sign-off
gave SIGNOFF OPEN with 28 checks passed. Two checks are open on their rows
in ``signoff/pending``: mutants (25 of 30, the draw of release 1.1) and the
goal on ``power_mw``.

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 33.724 (at most 33.7)
    PASS  frozen       3 of 3 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 634 s
    SIGNOFF OPEN eqf-power (not signed off): 28 passed; open: mutants, goals

The power on the workload fell from 34.727 mW to 33.724 mW, 1.003 mW below
release 1.1, and 0.024 mW over the goal of 33.70 mW. The clock network fell
from 3.106 mW to 2.139 mW (31% less), within its goal of 2.20 mW. Every
target of the specification was met on the same database, and the abstract
LEF equals that of release 1.1 byte for byte.

2 Plan against result
=====================

The next table sets each step of the plan (``runs/power_01_reading.rst``,
section 3) against what run P1 measured, by the groups of ``make
power-reading`` on run E3 (release 1.1) and run P1 (release 1.2), in mW.

=============================  ========  ========  ======  ======================
Group                          1.1 (E3)  1.2 (P1)  Change  Step
=============================  ========  ========  ======  ======================
Clock buffers and inverters    2.955     1.970     -0.985  1
Clock gates                    0.144     0.163     +0.019  2
Register clock pins            3.388     3.369     -0.019
Register data                  1.888     1.885     -0.003
Hold buffers                   0.332     0.260     -0.072  3
Repair and port buffers        0.666     0.730     +0.064  3, 4
SRAM clock pins and outputs    2.578     2.578     0
Logic, u_corr_array            2.629     2.677     +0.048
Logic, other units, scan       1.289     1.238     -0.051
Leakage                        0.794     0.793     -0.001
SRAM fixed power               18.000    18.000    0
Sum of the groups              34.664    33.662    -1.002
Sign-off ``power_mw``          34.727    33.724    -1.003
=============================  ========  ========  ======  ======================

Step 1 and step 2 together were planned at -0.7 to -1.05 mW and gave
-0.97 mW on the network. The gates' own power rose a little, since each
gate now drives its tree's first buffers with a smaller cell, but the clock
pins that they load on the tree above are 2.2 fF in place of 6 fF. Step 3
was planned at -0.1 to -0.15 mW: the hold buffers fell from 5,301 to 2,750
and saved 0.07 mW, while repair and port buffers rose by 0.06 mW, since the
new layout's repair added buffers that the 1.1 layout did not have. Logic
power moved within 0.05 mW per unit, as placement and repair changed.

The SRAM clock pulses (0.149 per SRAM per cycle) and their 2.58 mW are
those of release 1.1, since release 1.2 has no RTL change.

3 Clock tree of release 1.2
===========================

``make clock-tree`` on the final layout gives the levels of each tree at SS
with the routed SPEF, as the next table shows for ``core_clk``. Delays and
arrivals are in ps.

=====  =====  ===============================  ======  =====  =======  =======
Level  Cells  Main masters                     Fanout  Delay  Arrival  Span um
=====  =====  ===============================  ======  =====  =======  =======
1      1      BUFx12f (root)                   2.0     36.3   21.9     65
2      1      BUFx12f                          12.0    43.9   63.4     147
3      11     BUFx6f, ICGx3                    5.0     49.4   119.1    35
4      44     BUFx6f, BUFx8, ICG               5.5     38.8   175.6    25
5      199    ICGx5, ICGx4, BUFx6f             22.5    44.3   222.0    33
6      329    BUFx6f, BUFx4                    18.6    41.1   240.3    18
=====  =====  ===============================  ======  =====  =======  =======

The sinks arrive between 272.1 and 296.6 ps (mean 281.2 ps), against 284.0
to 300.1 ps (mean 290.5 ps) in nine levels for release 1.1. The root now
fans out to 12 branches across the core on slow edges, and the levels
below spread the clock by 5 to 22 cells each, where release 1.1 had levels
of 3.4 to 4.2. The ``hclk`` tree has five levels and arrives at 194.4 ps
(207 ps in release 1.1).

The worst setup path at SS moved from an accumulator to itself (bit 0 to
bit 38, +24.4 ps, 31.2 ps of reconvergence credit) to a lane sum into an
accumulator (+26.1 ps, 16.4 ps of credit), whose data arrives at 1,132 ps
against 1,157 ps.

The slower edges cost no setup: the flow's final setup at SS is the 20 ps
that leakage recovery keeps, and sign-off reads +26.1 ps, against +24.4 ps
in release 1.1. The clock slew at TT rose from 30.5 ps to 52.2 ps, against
the limit of 60 ps.

4 Hold repair and leakage recovery
==================================

The wider skew limit lets the tree's branches differ more, which hold repair
pays for. With the hold margin of 10 ps, hold repair behind the tree
inserted 1,674 buffers, and the final layout has 2,750 hold
buffers in all against 5,301. Hold at FF is +7.2 ps at sign-off, against
+12.4 ps in release 1.1.

Leakage recovery started from 2,369 SLVT cells, more than the 1,993 that the
1.0 settings gave on the same synthesis. It swapped 1,480
SLVT and 2,263 LVT cells to RVT and 300 SLVT cells to LVT, and ended at 662
SLVT (1.6%), 2,351 LVT and 37,949 RVT cells with 162.8 uW of cell leakage at
SS (37.9% less). ``make vt-report`` reads 24.9 uW at TT, against 25.5 uW in
release 1.1. Leakage recovery and the slew margin of step 4 left the worst
signal slew at SS at 272.8 ps, within the flow's 288 ps.

5 Runs
======

Every layout was built through the whole flow from the same synthesis, and
judged by sign-off with ``--only power,frozen,clocks,electrical,slack``
before run P1. The next table lists them (``runs/runs.csv``).

=====  ==========================================  ========  ========  ======  =======
Run    Settings                                    Power mW  Clock mW  Setup   Hold FF
=====  ==========================================  ========  ========  ======  =======
E3     Release 1.1 (ECO on release 1.0)            34.727    3.106     +24.4   +12.4
PW1    Step 1 with 100 ps above the leaves, pins   34.23     2.453     --      --
       placed anew
PW2    The same with the pins of release 1.1       34.044    2.415     +23.3   +11.1
PW3    Steps 1 to 5 (150 ps, the layout of P1)     33.724    2.139     +26.1   +7.2
PW4    PW3 with the SRAM gates where placement     33.732    2.143     +24.6   +6.2
       put them
=====  ==========================================  ========  ========  ======  =======

PW1 failed ``frozen``: 276 pins moved, since pin placement follows the new
netlist. The floorplan then copied every signal pin from the final DEF of
release 1.1 (step 5), and PW2 passed ``frozen``.

Two further layouts stopped in the flow before sign-off. Power recovery
above a margin of 10 ps left setup at +13.4 ps after routing, below the
20 ps that leakage recovery keeps. A slew of 200 ps above the leaves left
hold at FF at +3.3 ps after routing, below leakage recovery's 5 ps. Both
were left out.

The flow's own power report (``flow/power.tcl``) takes the activity of the
1.1 layout by pin name, and the combinational cells of a new synthesis are
named apart, so it read the whole power about 0.9 mW above sign-off. Its
clock network figure was within 0.07 mW of sign-off's, so it served to judge
the tree, and sign-off judged the rest. PW4 read 0.06 mW lower than PW3 in
that report, and 0.01 mW higher at sign-off.

CI takes the 1.2 flow through its clock tree stage, with the floorplan and
scan target check on that stage (``make ci``). From a clean clone with an
empty home folder it passed 11 steps in 1,155 s, while a whole sign-off ran
beside it. The 1.2 steps took 476 s of that, most of it the 1.0 layout and
the 1.1 ECO that give the pins.

6 Open and unchecked
====================

* The goal on ``power_mw`` is missed by 0.024 mW after three layouts with
  the plan's changes (PW2, PW3 and PW4) and two that missed timing. What is
  left above the fixed 18 mW is mostly the register clock pins (3.37 mW),
  the SRAM clock pulses (2.58 mW) and the datapath logic, which the layout
  cannot move. Finer gating would have to come from the RTL, and the
  reading found no gate that opens without need on the workload.
* Hold at FF is +7.2 ps, thinner than release 1.1's +12.4 ps.
* The flow's power report is not exact for a new synthesis, as above.
* The SRAM has a typical-only view, so its clock-pin energy is the
  Liberty's at TT.
