.. ----------------------------------------------------------------------------
.. release_1.2.rst  Steppe-EQF release 1.2 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.2
==========================


1 Release
=========

Release 1.2 is the function of release 1.1 (the Steppe-EQF specification,
revision 1.2, which changes only the clock tree of section 16), laid out
again for lower power on the sustained workload. Its abstract is that of
release 1.1, so the chip's floorplan, pin placement and port budgets stay as
they are: the abstract LEF (``power/views/eqf_top.lef``) is byte for byte
that of releases 1.0 and 1.1.

Release 1.2 has no RTL change of its own. It is built in a copy of the tree
with the patches of release 1.1, through the whole flow from synthesis, with
the settings of ``power/flow.tcl`` (``make power-layout``). The frozen RTL,
constraints and the flow's defaults are unchanged, and releases 1.0 and 1.1
still rebuild byte for byte (``runs/release_checksums.txt``). Its sign-off
configuration is ``signoff/eqf_power.toml`` (design ``eqf-power``), with the
same locked limits and the same bench runs as release 1.1, and its views are
in ``power/views/``.


2 Changes
=========

* The clock tree is built for power (specification, section 16.2): a skew
  limit of 64 ps, small buffers on slow edges above the leaves, leaves of up
  to 40 registers, and no dual-clock gates. The ``core_clk`` tree has six
  levels in place of nine, and the two trees 487 buffers in place of 970.
* Hold repair aims at 10 ps in place of 15 ps, and spare setup slack above
  20 ps is given back for power behind the tree.
* The ECO stage and leakage recovery keep a 10% margin below the Liberty
  slew limit of 320 ps.
* The floorplan copies the pins of release 1.1, since pin placement would
  otherwise follow the new netlist.

The record of the work, with the plan against the result, is
``runs/power_02_layout.rst``, and the reading of release 1.1 that the plan
came from is ``runs/power_01_reading.rst``.


3 Figures
=========

The next table compares release 1.2 (run P1, the whole sign-off with
``--record``) with release 1.1 (run E3).

=================================  ===============  ===============
Figure                             Release 1.1      Release 1.2
=================================  ===============  ===============
Power at TT on the workload        34.73 mW         33.72 mW
Clock network power                3.11 mW          2.14 mW
Internal, switching power          10.62, 5.32 mW   9.80, 5.13 mW
core_clk insertion at SS           291 ps           282 ps
Clock slew at TT                   30.5 ps          52.2 ps
Setup, func SS                     +24.4 ps         +26.1 ps
Hold, func FF                      +12.4 ps         +7.2 ps
Worst signal slew at SS            282.8 ps         272.8 ps
=================================  ===============  ===============


4 Open items
============

* The power goal of 33.70 mW is missed by 0.02 mW. Release 1.2 is 1.00 mW
  below release 1.1, and the clock network goal (2.20 mW) is met. The rest
  of the power is the SRAMs' fixed 18 mW, the register clock pins and the
  SRAM clock pulses, which only the RTL's gating could move.
* The mutants check stands at 25 of 30 (bar 26), as for release 1.1, whose
  RTL and bench release 1.2 shares.
* Hold at FF is thinner than in release 1.1 (+7.2 ps against +12.4 ps),
  since the tree's skew and the hold margin are wider.
* As in releases 1.0 and 1.1, the SRAM has a typical-only view and no
  layout.
