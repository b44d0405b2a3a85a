.. ---------------------------------------------------------------------------
.. ram128_05_layout.rst  Layout and sign-off of the 256x128 derivative
.. ---------------------------------------------------------------------------

==================================================
Runs D1 and DS2: release 1.4 layout and sign-off
==================================================

1 Runs
======

Run D1 is ``make ram128-layout`` at commit 2fdaf4d: synthesis of the patched
copy at 941 ps (36,567 cells, 10,751 registers, three ``fakeram_256x128``),
then the whole flow on floorplan B of ``runs/ram128_02_floorplan.rst`` with
the settings of ``ram128/flow.tcl`` (release 1.2's tree, hold repair to
10 ps, power recovery above 20 ps, 12% slew margins in the ECO stage and
leakage recovery), through the ECO stage and leakage recovery. Its final
DEF is ``build/ram128/pnr/10_leakage.def`` (sha256 29313526...), and its
views are in ``ram128/views``. The abstract LEF equals release 1.2's byte
for byte, so no line of it needs an explanation.

Run DS2 is the whole sign-off of that layout with ``--record``
(``signoff run signoff/eqf_ram128.toml --record -j 6``), whose figures are in
``runs/signoff.csv``. It ended in SIGNOFF PASS: 30 checks passed, antenna,
levels, faults and record not applicable. An earlier run, DS1, was stopped
and is not counted. Its ``frozen`` check failed to read release 1.2's DEF,
whose 256x64 SRAMs had no view in the configuration (now listed as a
second ``[[macro]]``), and the patched copy of the tree was made again while
it ran.

The project's own checks (``make ram128-checks``) passed on the same
layout: scan shift through the eight chains (1,599 cycles), four-state reset
of the RTL, the synthesis netlist and the final netlist, the Vt report and
the Vt of the worst paths, utilization on the kept outline, the clock
reports, clock gating, the floorplan and scan targets, and the lockstep
bench.

2 Plan against result
=====================

The plan was release 1.2's layout settings on a new floorplan, with the
power goal derived in the limits: release 1.2's 33.72 mW, less half its
2.58 mW of SRAM clock pulses and three SRAMs' leakage (0.39 mW), plus about
0.5 mW for the wider line buffer and the new floorplan. The next table gives
the figures of the plan against those of run DS2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Result (DS2)
   * - Setup at SS, func
     - at least 0 (release 1.2: +26.1 ps)
     - +24.5 ps
   * - Hold at FF
     - at least 0 (release 1.2: +7.2 ps)
     - +8.9 ps
   * - Power on the workload at TT
     - at most 32.6 mW
     - 31.866 mW
   * - SRAM clock pins and outputs
     - 1.29 mW (half of 2.58)
     - 1.323 mW
   * - Leakage
     - 0.40 mW
     - 0.407 mW
   * - Line buffer and floorplan
     - about +0.5 mW
     - see section 4
   * - Start utilization on the kept outline
     - near 56%
     - 57.07%

The power goal was met at the first layout, so no further power work was
done.

3 Timing and electrical figures
===============================

The next table gives the sign-off figures of run DS2, with ``core_clk`` at
941 ps, the specification's uncertainties and 5% OCV.

=================================  =========================
Figure                             Release 1.4 (DS2)
=================================  =========================
Setup, func SS, TT and FF          +24.5, +201.0, +272.6 ps
Setup, shift SS                    +852.4 ps
Hold, func SS and FF               +12.3, +8.9 ps
Worst signal slew at SS            208.2 ps (``rebuffer831/A``)
Clock slew at TT                   57.0 ps (limit 60)
Clock skew, port skew              26.5 ps, 11.1 ps
Static IR drop, VDD and VSS        0.66% (4.62 mV), 0.37%
Placed cells, cell area            42,527, 7,333.2 um^2
Utilization at the end             59.8%
Wire length                        251,289 um
=================================  =========================

The worst point of the VDD drop is at (52.2, 44.6) um, in the channel
between SRAMs 1 and 2 just above the south end of the SRAM row, where the
M5 macro straps of two SRAMs at 6 mW each meet the core grid. The cause of
the lower drop on VSS was not traced.

The flow's own reports after each stage gave +38.9 ps at placement, +36.0 ps
after the tree, +41.9 ps after the ECO stage and +20.0 ps after leakage
recovery, at SS with its own extraction. Sign-off's +24.5 ps is 4.5 ps
above the flow's last figure.

4 Power by group
================

The next table splits the power of run DS2 by group (``make power-reading``
on run DS2, with its own constraints and limits), beside release 1.2's run
P1, in mW.

=============================  ========  =========  ======
Group                          1.2       (P1)       1.4
=============================  ========  =========  ======
Clock buffers and inverters    1.970     1.866      -0.104
Clock gates                    0.163     0.157      -0.006
Register clock pins            3.369     3.396      +0.027
Register data                  1.885     1.877      -0.008
Hold buffers                   0.260     0.236      -0.024
Repair and port buffers        0.730     0.762      +0.032
SRAM clock pins and outputs    2.578     1.323      -1.255
Logic, u_corr_array            2.677     2.577      -0.100
Logic, other units, scan       1.238     1.241      +0.003
Leakage                        0.793     0.407      -0.386
SRAM fixed power               18.000    18.000     0
Sum of the groups              33.662    31.842     -1.820
Sign-off ``power_mw``          33.724    31.866     -1.858
=============================  ========  =========  ======

The SRAMs take 0.127, 0.140 and 0.189 clock pulses per core cycle of 941 ps,
0.456 in all, against 0.892 for the six 256x64 of the same workload (0.149
each, run FR2 under the corrected reading). The pulses halve because one
access serves a pair of 8-pixel words, and the SRAM pin power follows them.
The 450 registers that the wider line buffer adds cost 0.027 mW at their
clock pins, since their clock gates open about once a word pair, and
the floorplan moved the logic power by less than 0.1 mW per group. The
clock tree has 451 buffers and inverters in the reading's groups (release
1.2: 487 buffers for both clocks).

5 Clock tree
============

The next tables give the ``core_clk`` and ``hclk`` trees at SS by level
(``make clock-tree`` on the final layout, as the step writes them).

.. core_clk at SS, delays and arrivals in ps

=====  =====  ====================  ======  =====  =======  =======
Level  Cells  Main masters          Fanout  Delay  Arrival  Span um
=====  =====  ====================  ======  =====  =======  =======
1      1      BUFx12f (root)        8.0     48.6   28.0     162
2      7      BUFx6f, BUFx4         2.4     43.2   90.7     16
3      10     BUFx8, ICGx5, BUFx6f  5.8     38.9   136.0    56
4      48     ICGx3, BUFx8, BUFx6f  5.6     40.6   185.7    41
5      220    BUFx6f, BUFx4, ICGx4  20.9    51.4   231.9    27
6      210    BUFx6f, ICGx5, BUFx4  24.8    46.7   247.1    28
7      52     BUFx6f, BUFx4         21.8    43.0   257.2    19
=====  =====  ====================  ======  =====  =======  =======

.. hclk at SS, delays and arrivals in ps

=====  =====  =====================  ======  =====  =======  =======
Level  Cells  Main masters           Fanout  Delay  Arrival  Span um
=====  =====  =====================  ======  =====  =======  =======
1      1      BUFx12f (root)         4.0     41.5   36.3     19
2      3      BUFx6f, BUFx4          3.7     29.8   78.2     8
3      8      BUFx4, BUFx6f, ICGx5   2.2     33.2   117.7    7
4      10     BUFx4, BUFx8, ICGx3    5.4     30.6   154.0    9
5      17     BUFx8, BUFx12f, ICGx5  23.0    46.8   157.7    17
6      9      BUFx8                  21.1    42.8   166.4    11
=====  =====  =====================  ======  =====  =======  =======

The ``core_clk`` tree has 7 levels (release 1.2: 6, release 1.3: 8). Sign-off
gives a mean insertion of 296.1 ps at SS and 153.2 ps at FF for ``core_clk``
(release 1.2: 281.8 and 147.9), and 207.7 ps and 105.6 ps for ``hclk``
(194.7 and 99.0). The three SRAM clock gates stand beside the SRAMs' clock pins, which lie at
the north ends of their pin edges, and the pins see the clock within the
registers' spread (section 3 of the floorplan record).

6 Vt mix and worst paths
========================

The final layout has 630 SLVT cells (1.5%), LVT 7.4% and RVT 91.2% by the
flow's count of 42,517 cells. ``make vt-paths`` gives the worst 200
endpoints from +20.1 to +23.8 ps in the flow's timing, with 10.7% SLVT and
46.0% LVT among their logic cells; 44 of them are accumulator registers and
17 lane sum registers. The worst setup path in sign-off runs from the window
to the correlation array's products (``u_window.window_test_bottom[20]`` to
``u_corr_array.product[14][1][15]``, +24.5 ps), and the worst hold path at FF
from one solver store word to another (+8.9 ps). The launch and capture clocks
of the ten worst paths and the hold buffers are read in
``runs/ram128_04_hold_clock.rst``.

7 Picture
=========

``doc/layout_routed_1.4.png`` is the routed layout of run D1 (``make
ram128-picture``): the three SRAMs against the north edge in the west, the
line buffer in their channels, the pixel path below them, the correlation
array across the middle and the solver in the east.

8 Not checked or open
=====================

- The SRAM timing view is typical only, so paths at the SRAM pins are
  estimates in sign-off, as in every release.
- Sign-off's ``rtl`` check rests 406 of 32,851 compare points in the
  solver's FMA on 20,000 random cycles, and ``equiv`` passed on all of
  them.
- The clock slew at TT is 57.0 ps, 3 ps under its limit of 60 ps.
- Mutant 11 of the new draw (the 256x128 wrapper's chip enable without
  ``test_enable``) was set aside by sign-off's rule as a change seen only in
  scan mode. The lockstep bench of this layout's commit did not catch it,
  since no SRAM access was requested in the scan cycles it drove; the bench
  now offers beats in scan and catches it (run L4, ``runs/mutants.rst``,
  section 6).
