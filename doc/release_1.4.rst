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
place of six 256x64 (the Steppe-EQF specification, revision 1.4, sections
10.2, 10.3, 14.2, 15.2 and 18.6). Its function is that of release 1.1 in
every cycle at every port, with ``core_clk`` at 941 ps. Its abstract is that
of release 1.2, so it drops into the same slot of the chip: the abstract LEF
(``ram128/views/eqf_top.lef``) is byte for byte that of releases 1.0 to 1.3,
with the same pins, pin order, outline and M8 and M9 supply straps.

The derivative is built in a copy of the tree with the patches of release
1.1 and its own patch ``ram128/line_buffer.patch``, which replaces the line
buffer and the SRAM wrapper with ``eqf_r128_line_buffer`` and
``eqf_r128_sram_256x128``. It is synthesized and taken through the whole
flow with the ECO stage and leakage recovery (``make ram128-layout``), with
its own constraints (``constraints/eqf_ram128_func.sdc`` and
``eqf_ram128_shift.sdc``, which differ from the block's only in the SRAM's
name) and the settings of ``ram128/flow.tcl``. Its sign-off configuration
is ``signoff/eqf_ram128.toml`` (design ``eqf-ram128``), with the locked
limits of the derivative and the bench runs and cases of release 1.1, and
its views are in ``ram128/views/``. Releases 1.0 to 1.3 still rebuild byte
for byte (``runs/release_checksums.txt``).

The release commit is 6da8884. Its release run R6 (``make signoff`` from a
clean checkout with an empty build folder, ``runs/release_1.4.rst``) built
and signed off all five releases in 5,464 s, gave SIGNOFF PASS for release
1.4 with 31 checks passed, the lock and record checks among them, and found
every final DEF equal to its checksum.


2 Changes
=========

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
  release 1.2. The ECO stage and leakage recovery keep 12% below the
  Liberty slew limit, as in release 1.3.

The lockstep bench of release 1.1 against the derivative is recorded in
``runs/ram128_01_lockstep.rst``, the formal check of the line buffer in
``runs/ram128_03_proof.rst``, the hold buffers and clock paths in
``runs/ram128_04_hold_clock.rst``, and the layout with the plan against the
result in ``runs/ram128_05_layout.rst``.


3 Figures
=========

The next table compares release 1.4 (run DS2, the whole sign-off with
``--record``) with release 1.2 (run P1).

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.4
=================================  ===============  ===============
SRAMs                              6 x 256x64       3 x 256x128
Setup, func SS                     +26.1 ps         +24.5 ps
Hold, func FF and SS               +7.2, +17.8 ps   +8.9, +12.3 ps
Power at TT on the workload        33.72 mW         31.87 mW
Clock network power                2.14 mW          2.03 mW
SRAM clock pulses per cycle        0.892            0.456
core_clk insertion at SS           282 ps           296 ps
Clock slew at TT                   52.2 ps          57.0 ps
Worst signal slew at SS            272.8 ps         208.2 ps
Placed cells                       40,973           42,527
SLVT, LVT, RVT of cells            1.6, 5.7, 92.6%  1.5, 7.4, 91.1%
Start utilization                  56.04%           57.07%
Static IR drop, VDD                0.48%            0.66%
=================================  ===============  ===============

Sign-off gave SIGNOFF PASS for the derivative, with 27 of 30 mutants caught
in its own draw in run DS2 and in the release run R6, and 26 of 30 in run
R5 of the commit before, where mutant 23 survived instead of being set
aside (``runs/mutants.rst``, sections 5.1 and 6). The power goal of the derivative's limits (32.6 mW) is met
by 0.73 mW.


4 Open items
============

* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, as in earlier releases, so
  the power and IR figures are estimates.
* The chip's clock tree must allow for the block's insertion (integration
  notes, section 13).
* The clock slew at TT is 3 ps under its limit.
* Sign-off sets aside mutant 11 (the SRAMs' chip enable in scan mode); only
  the project's lockstep bench covers it (``runs/mutants.rst``, section 6).


5 Known faults
==============

Release 1.4 keeps four faults of its RTL and shift constraints, which
release 1.8 mends in its own copy. They are not mended in release 1.4.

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
