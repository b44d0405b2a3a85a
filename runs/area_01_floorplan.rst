.. ---------------------------------------------------------------------------
.. area_01_floorplan.rst  Floorplan reading and plan of release 1.5
.. ---------------------------------------------------------------------------

=====================================================
Run AC1: floorplan of release 1.5 on the smaller die
=====================================================

1 Outline
=========

Release 1.5 lays release 1.2 out again on a die of at most 17,090 um^2, 85%
of the released 20,106.6 um^2, with a core 1.4 times as wide as it is high
and the released core margins of 1.08 um. The largest such core on the
placement grid (rows of 0.270 um, sites of 0.054 um) is 402 rows by 2,814
sites, 151.956 x 108.540 um (16,493.3 um^2), whose die of 154.116 x 110.700
um is 17,060.6 um^2. Its width is exactly 1.4 times its height. 403 rows
(2,821 sites, 152.334 x 108.810 um) give a die of 17,144.2 um^2, over the
goal. ``area/flow.tcl`` sets the rows and sites; the floorplan then places
release 1.2's netlist (from the synthesis of its patched copy) and its
taps at a starting utilization of 66.3% (the utilization check of the
final layout, section 2 of the layout record), against 56% on the released
outline. The die goal takes the place of the 56% start in this release.

A die 1.4 times as wide as it is high cannot have a core of that shape with
equal margins on all sides (the margins add 2.16 um to both sides), so the
aspect is judged on the core, to within one row and one site, and the die
area against the goal. The utilization check's mode for this outline
(``OUTLINE_ROWS_SITES``) passes on the release's floorplan and fails on a
core of 403 rows (``make area-utilization-403``):

::

  utilization: PASS, outline of 402 rows x 2814 sites kept; start 66.20% on that outline (reported only)
  utilization: FAIL, core of 403 rows and 2821 sites, not 402 and 2814; die 17144.2 um2 over the 17090.0 um2 goal; start 65.87% on that outline (reported only)

Both lines are from that mode run on floorplans of release 1.2's netlist
with release 1.2's settings (66.20%); the release's own floorplan starts at
66.31% (section 3).

2 Data flow and pins
====================

The pixels enter on the west edge, are registered in ``u_pixel_in``, packed
into words by the line buffer, written to and read from the six SRAMs (two
per delayed line, sharing address and write data), and leave the line
buffer for the window and the correlation array, whose accumulators, swath
update and solver follow to the east. The coefficients leave on the east
edge; AHB-Lite, the clocks, resets and scan are on the south edge.

Every signal pin keeps its released edge, its order along that edge, its
layer and shape (``flow/pin_order.tcl``, from the released pin file of
release 1.2). The pins of each edge form groups at gaps wider than 1 um,
and each group moves as a whole by whole track pitches:

- West, pixel stream (36 pins, M4): centred on the middle of the logic area
  below the SRAM row, y = 31.692 to 36.972 um (released 48.108 to 53.388).
- East, coefficients and fault (146 pins, M4): each group at its released
  height scaled by 110.700 / 120.150, y = 5.052 to 32.124 um (released
  5.484 to 32.556).
- South (107 pins, M5): each group at its released x scaled by
  154.116 / 167.346: ``core_clk`` at 88.140 um, ``scan_out`` 89.148 to
  89.820, ``scan_en`` 103.260, ``scan_in`` and ``core_rst_n`` 115.020 to
  116.940, ``hclk`` 119.676, ``hresetn`` 121.596, AHB-Lite 122.556 to
  141.948 um.

The pin document lists every pin's position. ``frozen`` (``pin_order``
against release 1.2's final DEF) passed alone on the first placed
floorplan with this pin placement (run AF1, ``--only frozen -D
layout=build/area/trial1 -D stage=6_detail``, 73 s).

3 Candidates
============

Two SRAMs of 16.72 x 42.0 um stacked take 84 um of the 108.54 um core, so
release 1.2's arrangement of three against each of the north and south
edges leaves a band of 22.5 um between the halos for the pixel path, against
32 um in release 1.2. Three candidates were placed with the power grid in,
from the same synthesis (35,862 cells after the scan swap), with
``area/flow.tcl`` and one file of ``area/candidates`` each (``make
area-floorplan-reading``), and read on their global routes
(``scripts/floorplan_reading.tcl``) and their routing demand
(``scripts/congestion_picture.tcl``). The reading places no spare cells and
uses the stitch of the placement stage.

- A, ``band_west``: release 1.2's band, three columns in the west, one SRAM
  of each pair against each edge.
- B, ``row_north``: the six SRAMs side by side against the north edge, each
  with its 8 um channel to the east, 148.3 um of the 151.956 um width.
- C, ``band_channel``: A moved 8 um off the west core edge, so that the
  pixel inputs also have a west channel.

The next table gives the readings; setup is at SS in ps, wire lengths are
half the perimeter of each net's pins.

.. list-table::
   :header-rows: 1

   * - Reading
     - A band west
     - B row north
     - C band, west channel
   * - Start utilization (cells, taps, SRAMs)
     - 66.20%
     - 66.31%
     - 66.31%
   * - Setup placed / global routes
     - +31.2 / +41.2
     - +29.8 / +25.0
     - +34.6 / +29.3
   * - Pixel inputs, worst setup slack
     - 255.9
     - 274.4
     - 216.7
   * - SRAM inputs, worst setup slack
     - 195.8
     - 271.2
     - 285.1
   * - SRAM interface, 532 nets: wire length
     - 25,971.6 um (longest 169.9)
     - 13,952.6 um (longest 124.5)
     - 26,698.4 um (longest 154.0)
   * - Pixel ports, 36 nets: wire length
     - 358.2 um (longest 128.5)
     - 404.3 um (longest 68.2)
     - 1,126.7 um (longest 72.3)
   * - All nets, global routes
     - 344,705 um
     - 328,207 um
     - 345,411 um
   * - Overflow after global routing
     - 0
     - 0
     - 0
   * - Fullest area of the global routes
     - 90% at (17.1, 39.9)
     - 89% at (30.8, 73.0)
     - 92% at (74.1, 52.4)

The picture (``doc/area_candidates.png``, generated by the same target)
shows each placement above its routing demand, A to C from the left; the
red blocks are the SRAMs' own pin demand. In A and C the 22.5 um band
between the SRAM groups is the most used part of the logic, and the
channels between the columns fill with the line buffer's registers. In B
the logic fills one rectangle of 152 x 65 um below the row, with the most
even demand of the three.

B was chosen. It halves the SRAM interface wiring (13,953 um against about
26,000), needs 4.8% less wire in all, keeps the pixel wires within 13% of
A's, and has no overflow. Its setup slack on the global routes (+25.0 ps)
is the lowest of the three; the worst paths are in the correlation array
and the solver, not at the SRAMs or the pixel inputs, and repair after the
tree takes them to the release's target (section 4). The power goal of
33.70 mW, which release 1.2's layout missed by 0.02 mW, weighs the wire in
favour of B.

4 Plan of the chosen floorplan
==============================

SRAMs. The six SRAMs stand in one row against the north edge at x = 2.580,
27.300, 52.020, 76.740, 101.460 and 126.180 um and y = 67.584 um (lower
left, die coordinates), in orientation MY, pins facing east, buffer 0's two
halves in the west and buffer 2's in the east. Each is moved by less than
one M4 track off the core edge so that its pins lie on tracks, and keeps a
halo of 1 um.

Pin channels and interface registers. Each SRAM's 8 um channel to its east
(6 um between halos) takes its 133 signal wires on M4 and the registers and
hold buffers of its inputs; a soft blockage 4 um either side of the channel's
south end keeps its mouth open. The read registers of each line stand at
the channel mouths and in the area below, beside the window.

Pixel inputs. The 36 pixel pins enter at y = 31.7 to 37.0 um on the west
edge, in the middle of the logic area, and the 32 data registers of
``u_pixel_in`` stand within 56 um east of them, at y = 33 to 44 um, south of
SRAM 0 and 1 (section 6 of the layout record gives them as placed).

Power grid. Release 1.2's grid over the new outline: M1 and M2 rails, M5
and M6 straps at 5.4 um, M7 at 10.8 um, and the M8 and M9 straps at 10.8 um
from 2.0 um, which are the block's supply pins. Each SRAM has a macro grid
of M5 straps at 2.16 um over its width, which picks up its M4 supply pins
and hands them to the core grid's M6 straps. The plan expects the static
drop with 3 mW per SRAM below 1% on each rail (release 1.2: 0.475% VDD
and 0.481% VSS; release 1.4, 6 mW per SRAM on the same grid: 0.66% VDD), with its worst point
on VDD along the SRAM row, where six SRAMs draw 18 mW along the north
edge.

Clock tree. Release 1.2's settings: slow edges above the leaves (150 ps at
SS), clusters of up to 40 registers within 50 um, skew bounded at 64 ps.
Each SRAM clock gate is moved beside its SRAM's clock pin, at the north end
of its pin side, and the tree balances it as a leaf. The clock slew at TT
is planned with a margin of 10% on its limit of 60 ps, at most 54 ps,
against 57.0 ps in release 1.4 (finding 1); the shorter leaves of the
smaller die and the unchanged clustering are expected to give that.

Scan stitch and hold. The chains are stitched again after the tree, along
the built leaves (section 5). The hold plan is at the release's margin of
10 ps, by class, from release 1.2's split (run HS1) and the stitch's own
reading on release 1.2's tree (``reports/7_restitch.rpt`` of a trial of the
stitch on release 1.2's tree stage): there, 1,107 scan inputs stood below
the margin before hold repair with the placement's stitch, and 15 with the
stitch along the tree.

=====================================  ============  ==============
Class at 10 ps                         1.2 (HS1)     Plan for 1.5
=====================================  ============  ==============
Scan shift, flop output to SI          2,217         30
Synchronizers and crossings            174           174
SRAM interface                         171           171
Functional, top-level logic            60            60
Functional, ``u_pixel_in``             92            92
Functional, other units                34            34
No load found (output ports)           2             2
All                                    2,750         563
=====================================  ============  ==============

The scan class of the plan is release 1.2's scaled by the share of scan
inputs that stay below the margin (15 of 1,107); the other classes are
release 1.2's, since the stitch does not touch them. The aim of the
request, at most a quarter of 2,217 (554), is planned with room.

Spare cells. Clusters on a grid of 8 x 6 tiles of 19.0 x 18.1 um, whose
half diagonal is 13.1 um, each cluster's centre moved off the SRAMs, their
halos and the channel mouths; about 440 cells (1.1% of the placed cells),
every point of the standard-cell area within 15 um of a cluster.

Expected size. Release 1.2 had 40,973 cells; the plan takes off about
2,190 scan hold buffers and adds 440 spare cells and about 90 buffers on
long scan hops, for about 39,300 cells, and an end utilization of about
70% of the core (cells, taps and SRAMs), with the fullest routing area in
the channel mouths of the SRAM row, as the global routes of B show.

5 Result
========

The layout of the chosen floorplan and its sign-off, with the plan against
the result, are in the layout record of release 1.5
(``runs/area_02_layout.rst``).
