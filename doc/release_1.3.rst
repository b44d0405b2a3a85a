.. ----------------------------------------------------------------------------
.. release_1.3.rst  Steppe-EQF release 1.3 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.3
==========================


1 Release
=========

Release 1.3 is the 1.2 GHz speed grade of the fitter: the function of
release 1.1 with ``core_clk`` at 833 ps, so that each fitter takes
2.4 Gpixel/s (the Steppe-EQF specification, revision 1.9, sections 11.1,
16.3, 17 and 18). It carries the three RTL mends of release 1.8 and its
shift constraints (specification, sections 8, 11.2, 12 and 18.2; interface
specification, revision 1.9, sections 5.2 and 10). Its abstract is that of
release 1.2, so it drops into the floorplan of the slower part: the abstract
LEF (``fast/views/eqf_top.lef``) is byte for byte that of releases 1.0 to
1.2. The fabric clock, the shift clocks, the uncertainties, every port
budget in ps, the latencies in cycles and the die area are unchanged.

Release 1.3 is built in a copy of the tree with the patches of release 1.1
and then release 1.8's RTL patch (``eco/fix_rtl.patch``) and bench patch on
release 1.1's bench (``eco/fix_bench_grades.patch``). It is synthesized at
833 ps and taken through the whole flow with the gate split after the route,
the ECO stage and leakage recovery, with its own constraints
(``constraints/eqf_fast_func.sdc`` and ``eqf_fast_shift.sdc``) and the
settings of ``fast/flow.tcl`` (``make fast-layout``). The pins come from
``fast/released_pins.def``, written from release 1.2's final DEF. Its
sign-off configuration is ``signoff/eqf_fast.toml`` (design ``eqf-fast``),
with the speed grade's limits and the bench runs of release 1.1 and
``clear_chain``, and its views are in ``fast/views/``.

The release commit is c602b0e, and its release run R11 with releases 1.4
and 1.8 is recorded in ``runs/release_1.3_1.4.rst``.


2 Changes
=========

* After CLEAR_LAGS, only the first valid swath that starts after the
  capture is folded as R = A, however soon the next one starts.
* ``hresp`` is low and ``hreadyout`` high from the first ``hclk`` edge after
  ``hresetn`` falls.
* The transfer registers of the clock-domain crossings take no reset, so a
  capture that races a reset of the other domain takes a whole transfer.
* Scan shift holds the SE pins of the scan flops at 1 and leaves
  ``scan_en`` and the clock gates' SE pins free, so every register is timed
  in shift, and the hand-off shift SDCs do the same (integration notes,
  section 17).
* Synthesis maps the logic to RVT and LVT at 833 ps. The layout repairs may
  use SLVT, and leakage recovery swaps cells back towards RVT above 20 ps of
  setup slack.
* The outline and pins of release 1.2 are kept, and the larger netlist
  starts at 56.81% in the same core.
* The clock tree settings of release 1.2 are kept, and the clock gate of
  solver word 5 is split after the route (specification, section 16.3).
* Hold repair aims at 15 ps, and the ECO stage and leakage recovery keep 12%
  below the Liberty slew limit, so that sign-off's extraction stays within
  288 ps.
* Scan ports in the functional mode are held to half the shorter cycle
  (416.5 ps).

The bench of release 1.3 fails on its RTL without the mends on each of the
three faults (``make fast-bench-unmended``). The layout and its sign-off
are recorded in ``runs/grades_01_layout.rst``.


3 Figures
=========

The next table compares release 1.3 (run FS4, the whole sign-off with
``--record``) with release 1.2 (run P1).

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.3
=================================  ===============  ===============
core_clk period                    941 ps           833 ps
Setup, func SS                     +26.1 ps         +21.4 ps
Hold, FF and SS                    +7.2, +17.8 ps   +10.0, +33.2 ps
Power at TT on the workload        33.72 mW         36.13 mW
Clock network power                2.14 mW          2.43 mW
core_clk insertion at SS           282 ps           281 ps
Clock slew at TT                   52.2 ps          50.5 ps
Worst signal slew at SS            272.8 ps         279.8 ps
Placed cells                       40,973           44,419
SLVT, LVT, RVT of cells            1.6, 5.7, 92.6%  1.5, 10.6, 87.9%
Static IR drop                     0.48%            0.56%
=================================  ===============  ===============

Release 1.3's hold figures hold in both modes with every register timed in
scan shift. Release 1.2's are those of the functional mode. Sign-off gave
SIGNOFF PASS with 30 checks passed. The power goal of the speed grade
(37.0 mW) is met by 0.87 mW.


4 Open items
============

* The mutant verdict varies between runs on the same inputs: mutant 23 is
  set aside by rule in some runs (26 of 30) and survived in another of
  release 1.8 (25 of 30), so the mutants row is a tool row.
* The transfer checker runs in the project's bench only.
* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, as in earlier releases, so
  the power and IR figures are estimates.
* The chip's clock tree must allow for the block's insertion (integration
  notes, section 12).
