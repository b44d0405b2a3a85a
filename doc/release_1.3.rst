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
2.4 Gpixel/s (the Steppe-EQF specification, revision 1.3, sections 11.1,
16.3, 17 and 18). Its abstract is that of release 1.2, so it drops into the
floorplan of the slower part: the abstract LEF (``fast/views/eqf_top.lef``)
is byte for byte that of releases 1.0 to 1.2. The fabric clock, the shift
clocks, the uncertainties, every port budget in ps, the latencies in cycles
and the die area are unchanged.

Release 1.3 has no RTL change of its own. It is built in a copy of the tree
with the patches of release 1.1, synthesized anew at 833 ps and taken
through the whole flow with the ECO stage and leakage recovery, with its own
constraints (``constraints/eqf_fast_func.sdc`` and ``eqf_fast_shift.sdc``)
and the settings of ``fast/flow.tcl`` (``make fast-layout``). The pins come
from ``fast/released_pins.def``, written from release 1.2's final DEF and
held against it by ``make signoff``. Its sign-off configuration is
``signoff/eqf_fast.toml`` (design ``eqf-fast``), with the speed grade's
limits and the bench runs of releases 1.1 and 1.2, and its views are in
``fast/views/``. Releases 1.0, 1.1 and 1.2 still rebuild byte for byte
(``runs/release_checksums.txt``).


2 Changes
=========

* Synthesis maps the logic to RVT and LVT at 833 ps. The layout repairs may
  use SLVT, and leakage recovery swaps cells back towards RVT above 20 ps of
  setup slack.
* The outline and pins of release 1.2 are kept (``core_rows_sites`` and the
  pin file), so the larger netlist starts at 56.97% in the same core.
* The clock tree settings of release 1.2 are kept. Built on the new netlist,
  the ``core_clk`` tree has eight levels and 297 ps of insertion at SS.
* Hold repair aims at 15 ps again (10 ps in release 1.2).
* The ECO stage and leakage recovery keep 12% below the Liberty slew limit
  (10% in release 1.2), so that sign-off's extraction stays within 288 ps.
* Scan ports in the functional mode are held to half the shorter cycle
  (416.5 ps).

The reading of release 1.2 at 833 ps and the plan are in
``runs/fast_01_reading.rst``, and the record of the work with the plan
against the result is ``runs/fast_02_layout.rst``.


3 Figures
=========

The next table compares release 1.3 (run FS2, the whole sign-off with
``--record``) with release 1.2 (run P1).

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.3
=================================  ===============  ===============
core_clk period                    941 ps           833 ps
Setup, func SS                     +26.1 ps         +25.5 ps
Hold, func FF and SS               +7.2, +17.8 ps   +10.1, +30.1 ps
Power at TT on the workload        33.72 mW         36.39 mW
Clock network power                2.14 mW          2.57 mW
core_clk insertion at SS           282 ps           297 ps
Clock slew at TT                   52.2 ps          50.4 ps
Worst signal slew at SS            272.8 ps         277.9 ps
Placed cells                       40,973           44,696
SLVT, LVT, RVT of cells            1.6, 5.7, 92.6%  1.8, 9.1, 89.1%
Static IR drop                     0.48%            0.56%
=================================  ===============  ===============


4 Open items
============

* The mutants check stands at 25 of 30 (bar 26), as for releases 1.1 and
  1.2, whose RTL and bench release 1.3 shares.
* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, as in earlier releases, so
  the power and IR figures are estimates.
* The chip's clock tree must allow for the block's later insertion
  (integration notes, section 12).


5 Known faults
==============

Release 1.3 keeps four faults of its RTL and shift constraints, which
release 1.8 mends in its own copy. They are not mended in release 1.3.

* A valid swath that starts within 29 idle cycles after the tlast beat of a
  swath that carries CLEAR_LAGS is cleared too, so the lags of the first
  swath are lost (interface specification, sections 8 and 10).
* ``hresp`` can read 1 after the first ``hclk`` edge of a fabric reset, when
  the reset falls in the wait state of a transfer sampled at the end of an
  earlier reset, or at power-up (interface specification, section 5.2).
* A capture that races a reset of the other domain can take a reset or torn
  configuration or status transfer (interface specification, section 10).
* The shift constraints hold ``scan_en`` at 1, so the timer drops the clock
  arc of every clock gate and no register behind a gate is timed in scan
  shift. The hold figures of its sign-off in scan shift cover only the
  registers on free-running clocks and the scan ports.
