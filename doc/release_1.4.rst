.. ----------------------------------------------------------------------------
.. release_1.4.rst  Steppe-EQF release 1.4 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.4
==========================


1 Release
=========

Release 1.4 is a derivative of the fitter for a chip that builds its line
buffers from the kit's 256x128 SRAM (``fakeram_256x128``, 16.72 x 84.0 um).
It holds the three delayed lines in three 256x128 SRAMs, one per line, in
place of six 256x64 (the Steppe-EQF specification, revision 1.9, sections
10.2, 10.3, 14.2, 15.2 and 18.6). Its function is that of release 1.1 in
every cycle at every port, with ``core_clk`` at 941 ps, and it carries the
three RTL mends of release 1.8 and its shift constraints (specification,
sections 8, 11.2, 12 and 18.2; interface specification, revision 1.9,
sections 5.2 and 10). Its abstract is that of release 1.2, so it drops into
the same slot of the chip: the abstract LEF (``ram128/views/eqf_top.lef``)
is byte for byte that of releases 1.0 to 1.3, with the same pins, pin
order, outline and M8 and M9 supply straps.

The derivative is built in a copy of the tree with the patches of release
1.1, its own patch ``ram128/line_buffer.patch``, which replaces the line
buffer and the SRAM wrapper with ``eqf_r128_line_buffer`` and
``eqf_r128_sram_256x128``, and then release 1.8's RTL patch
(``eco/fix_rtl.patch``) and bench patch on release 1.1's bench
(``eco/fix_bench_grades.patch``). It is synthesized and taken through the
whole flow with the ECO stage and leakage recovery (``make ram128-layout``),
with its own constraints (``constraints/eqf_ram128_func.sdc`` and
``eqf_ram128_shift.sdc``, which differ from release 1.2's in the SRAM's
name and the shift mode) and the settings of ``ram128/flow.tcl``. Its
sign-off configuration is ``signoff/eqf_ram128.toml`` (design
``eqf-ram128``), with the locked limits of the derivative and the bench
runs and cases of release 1.1 and ``clear_chain``, and its views are in
``ram128/views/``.

The release commit is c602b0e, and its release run R11 with releases 1.3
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
* A 16-pixel SRAM word holds an even and an odd 8-pixel word. The even word
  waits in a register for its odd partner, and a line that ends on an even
  or partial word writes its last pair at the next line start, since the
  256x128 has no write mask.
* One SRAM read serves a pair of words: the 128-bit read registers keep the
  pair, and the half that the window sees changes in the cycle in which an
  8-pixel read would have landed. The window sees the same pixels in the
  same cycles, and the latencies are unchanged (1,366 cycles to the first
  coefficients of a swath that finds the solver idle).
* The line buffer has 450 more registers (1,306 in all) and two clock gates
  fewer. The SRAM clock pulses halve, from 0.892 to 0.456 per core cycle on
  the workload.
* The three SRAMs stand in a row against the north edge behind an 8 um west
  channel for the pixel inputs, pins facing east, with 8 um channels
  between them. Each gets a grid of M5 straps at 2.16 um over its M4 supply
  pins. The reading of three candidate floorplans is in
  ``runs/ram128_02_floorplan.rst``.
* The clock tree, hold margin (10 ps) and power recovery are those of
  release 1.2, and the ECO stage repairs hold on the routed layout to the
  same 10 ps. The ECO stage and leakage recovery keep 12% below the Liberty
  slew limit, as in release 1.3.

The bench of release 1.4 fails on its RTL without the mends on each of the
three faults (``make ram128-bench-unmended``). The lockstep bench of release
1.1 against the derivative is recorded in ``runs/ram128_01_lockstep.rst``
and the formal check of the line buffer in ``runs/ram128_03_proof.rst``.
The layout and its sign-off are recorded in ``runs/grades_01_layout.rst``.


3 Figures
=========

The next table compares release 1.4 (run DS3, the whole sign-off with
``--record``) with release 1.2 (run P1).

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.4
=================================  ===============  ===============
SRAMs                              6 x 256x64       3 x 256x128
Setup, func SS                     +26.1 ps         +23.0 ps
Hold, FF and SS                    +7.2, +17.8 ps   +11.3, +25.9 ps
Power at TT on the workload        33.72 mW         32.01 mW
Clock network power                2.14 mW          2.11 mW
core_clk insertion at SS           282 ps           304 ps
Clock slew at TT                   52.2 ps          53.6 ps
Worst signal slew at SS            272.8 ps         226.2 ps
Placed cells                       40,973           43,732
SLVT, LVT, RVT of cells            1.6, 5.7, 92.6%  1.2, 7.4, 91.4%
Start utilization                  56.04%           56.96%
Static IR drop, VDD                0.48%            0.45%
=================================  ===============  ===============

Release 1.4's hold figures hold in both modes with every register timed in
scan shift. Release 1.2's are those of the functional mode. Sign-off gave
SIGNOFF PASS with 30 checks passed, with 27 of 30 mutants caught in its own
draw (26 of 30 in release run R11, where mutant 23 survived). The power goal of the derivative's limits (32.6 mW) is met by
0.59 mW.


4 Open items
============

* The transfer checker runs in the project's bench only.
* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, as in earlier releases, so
  the power and IR figures are estimates.
* The chip's clock tree must allow for the block's insertion (integration
  notes, section 13).
* Sign-off sets aside mutant 11 (the SRAMs' chip enable in scan mode); only
  the project's lockstep bench covers it (``runs/mutants.rst``, section 6).
* Sign-off's control draw leaves mutant 108 (the OVERFLOW change pulse),
  which only the long overflow run reaches (``runs/mutants.rst``, section
  10).
