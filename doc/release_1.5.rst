.. ----------------------------------------------------------------------------
.. release_1.5.rst  Steppe-EQF release 1.5 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.5
==========================


1 Release
=========

Release 1.5 is release 1.2 on a smaller die. Its function, netlist and
``core_clk`` period of 941 ps are those of release 1.2, and its die of
154.116 x 110.700 um (17,060.6 um^2) is 85% of the released 20,106.6 um^2
(the Steppe-EQF specification, revision 1.5, sections 14.3 and 18.1). The
chip takes a new abstract (``area/views/eqf_top.lef``). Every signal pin
keeps its released edge, its order along the edge, its layer and its
shape, and the port budgets are unchanged, but the outline, the pin
positions and the extent of the supply straps change (integration notes,
section 14.1).

Release 1.5 is laid out from the synthesis of release 1.2's patched copy
through the whole flow with the ECO stage and leakage recovery (``make
area-layout``), with the settings of ``area/flow.tcl``. Its sign-off
configuration is ``signoff/eqf_area.toml`` (design ``eqf-area``), with
release 1.2's bench runs and cases, locked limits that add the die goal of
17,090 um^2 to release 1.2's goals, and a ``[frozen]`` table that holds the
pin order against release 1.2's final layout. Its views are in
``area/views/``. With the new settings off, the new scripts rebuild the
released final layouts of releases 1.0, 1.2 and 1.4 byte for byte (DEF
db7b9deb..., 9475a234... and 29313526...).

The release commit is 5c9b153. Its release run R7 (``make signoff`` from
a clean checkout, 5,648 s) rebuilt all six releases to their recorded final
DEFs and gave release 1.5 SIGNOFF OPEN on its mutants row alone, with 30
checks passed.


2 Changes
=========

* The core is fixed by rows and sites, 402 rows of 2,814 sites (151.956 x
  108.540 um), the largest core 1.4 times as wide as it is high whose die
  meets the goal of 17,090 um^2. For this release the die goal takes the
  place of the 56% starting utilization, and the start is reported: 66.31%.
  The utilization check and the floorplan check judge the outline on the
  core, to within one row and one site.
* The six SRAMs stand in one row against the north edge, pins facing east
  into 8 um channels, and the logic fills the 152 x 65 um below them. The
  floorplan reading (run AC1) placed three candidates and chose this one.
* The pins of release 1.2 keep their edges and their order
  (``flow/pin_order.tcl``). The pixel pins are centred on the logic area,
  and the east and south pins keep release 1.2's positions scaled to the
  new edges.
* The power grid of release 1.2 is laid over the new outline, with the M8
  and M9 straps at its pitch, width and offset.
* The clock tree settings and the hold margin of 10 ps are those of release
  1.2, and the clock slew at TT is planned with a margin of 10% (at most
  54 ps).
* The scan chains are stitched again after the clock tree, along its
  leaves, ahead of hold repair (``flow/scan_restitch.tcl``). On the tree of
  release 1.5 the second stitch leaves 14 scan inputs below the hold margin
  before hold repair, against 1,486 with the stitch of the placement stage.
* 44 clusters of ten spare cells (440 cells, 1.16% of the placed cells) are
  placed on an 8 x 6 grid of tiles, tied off, fixed and kept off the chains
  (``flow/spares.tcl``, integration notes, section 14.7). ``make
  spare-check`` holds them to their record on the final layout.

The layout of release 1.5 (run A1) is recorded with the plan against the
result in the layout record of the release.


3 Figures
=========

The next table compares release 1.5 (run AS1, the whole sign-off with
``--record``, and the project's own checks of its final layout) with
release 1.2 (run P1).

=================================  ===============  ==============================
Figure                             Release 1.2      Release 1.5
=================================  ===============  ==============================
Die                                167.346 x        154.116 x 110.700 um
                                   120.150 um
Die area                           20,106.6 um^2    17,060.6 um^2
Start utilization                  56.04%           66.31%
Setup, func SS                     +26.1 ps         +22.5 ps
Hold, func FF and SS               +7.2, +17.8 ps   +5.6, +15.6 ps
Power at TT on the workload        33.72 mW         33.59 mW
Clock network power                2.14 mW          2.10 mW
core_clk insertion at SS           282 ps           287 ps
Clock slew at TT                   52.2 ps          52.4 ps
Worst signal slew at SS            272.8 ps         278.2 ps
Placed cells                       40,973           39,853
Hold buffers                       2,750            923
SLVT, LVT, RVT of cells            1.6, 5.7, 92.6%  1.2, 6.5, 92.3%
Static IR drop, VDD and VSS        0.48%, 0.48%     0.71%, 0.73%
=================================  ===============  ==============================

Run AS1 gave SIGNOFF OPEN for release 1.5, with 29 checks passed. The one
open check is mutants: 25 of 30 caught in the release's draw against a bar
of 26, with the survivors of release 1.1's draw (5, 12, 19, 21 and 23),
which stand in ``signoff/pending`` with their proofs, as for releases 1.0
to 1.3. Every goal of its limits is met: the die of 17,061 um^2 (at most
17,090), 33.59 mW (at most 33.70, which release 1.2 missed by 0.02 mW) and
2.10 mW of clock power (at most 2.20). The ``frozen`` check
found no change of pin order against release 1.2, and the ``rebuilt``
check found the committed views equal to the built ones.


4 Open items
============

* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, as in earlier releases, so
  the power and IR figures are estimates.
* The chip must move its neighbours to the new pin positions, land its grid
  on the new straps and balance its clock tree to the block's insertion
  (integration notes, sections 14.1 and 14.5).
* The input buffers of ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``
  and ``s_axis_tdata[8]`` and the output buffer of ``s_axis_tready`` stand
  57 to 79 um from their pins, so these pins carry 10 to 12 fF of wire
  (integration notes, section 14.2).
* The worst hold slack, +5.6 ps at FF, is on the port path from
  ``scan_in[4]`` to the first flop of chain 4 in the functional mode, 95 um
  from its pin (integration notes, section 14.3).
* Hold repair placed 923 buffers against the 563 planned. The scan class
  met its plan (36 against 30). The write data from the line buffer's queue
  to the SRAMs took 201 against 60, and the SRAM interface 226 against 171
  (run A1).
