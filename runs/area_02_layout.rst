.. ---------------------------------------------------------------------------
.. area_02_layout.rst  Layout and sign-off of release 1.5
.. ---------------------------------------------------------------------------

=========================================================
Runs A1 and AS1: release 1.5 layout and its sign-off
=========================================================

Run A1 is ``make area-layout`` (release 1.2's synthesis, ``area/flow.tcl``,
the floorplan of run AC1) through leakage recovery at commit 2e7e98a,
followed by ``make -j4 area-views``; run AS1 is ``signoff run
signoff/eqf_area.toml --record`` on that layout, and the project's own
checks are ``make area-checks`` on the same database. The final DEF has
sha256 977704321f10... (the entry of ``runs/release_checksums.txt``). The
layout before it (run A0) kept the spare flops on their registers' clock
nets through the tree; its sign-off (run AS0) missed the power goal by
0.01 mW (section 8).

1 Stages
========

The flow's own figures after each stage, at SS with the stage's own
parasitics (``reports/*.metrics``), setup and hold in ps:

==============  ======  ===========  =====  ========  ========
Stage           Cells   Utilization  Setup  Hold FF   Time (s)
==============  ======  ===========  =====  ========  ========
4_place         37,195  67.01%       -13.5  (ideal)   8
6_detail        38,209  67.82%       +30.6  (ideal)   11
7_tree          38,799  68.37%       +28.0  -17.2     68
7_restitch      38,900  68.41%       +26.8  -17.5     19
7_cts (hold)    39,456  68.69%       +26.8  +10.1     16
8_route         39,799  68.91%       +30.2  +6.1      42
9_eco           39,799  68.91%       +30.2  +6.0      10
10_leakage      39,799  68.91%       +20.0  +6.0      181
==============  ======  ===========  =====  ========  ========

The stitch along the tree costs 1.2 ps of setup at the tree stage; its 108
hops longer than 20 um have a buffer beside the launching flop, without
which a few setup-critical flops would drive long scan wires. The ECO stage
had nothing to repair, and leakage recovery gives the slack above 20 ps
back for leakage. Hold at FF ends at +6.0 ps in the flow's extraction:
routing took 4 ps of the 10 ps that hold repair left. The whole layout
took 6 minutes on four threads.

2 Outline and utilization
=========================

``make utilization`` in the mode of the release's outline
(``build/area/checks/utilization.txt``):

::

  core 402 rows x 2814 sites, set 402 x 2814
  aspect: width 151.956 um against 1.40 x height 108.540 um, off by 0.000 um (up to 0.432 um)
  die 154.116 x 110.700 um, 17060.6 um2 (goal 17090.0 um2)
  utilization: PASS, outline of 402 rows x 2814 sites kept; start 66.31% on that outline (reported only)

The cells, taps and SRAMs fill 66.31% of the core at the start and 68.91%
at the end (39,853 placed cells by sign-off's count, 7,052.1 um^2; the plan
expected about 39,300 cells and 70%). ``make area-check-floorplan`` passed
every item, the outline judged on the core to one row and one site, the
start utilization against the release's own target of 66% +- 2%, and the
south pins with no SRAM against the south edge.

3 Scan stitch and hold
======================

The stitch after the tree (``reports/7_restitch.rpt``) against the stitch
of the placement stage, both read on the built tree at FF before hold
repair:

=====================================  ==========  =============
Reading                                Placement   Along the tree
=====================================  ==========  =============
Hops between clock leaves              7,718       515
Hops whose hold skew exceeds 10 ps     4,953       38
Length of the QN to SI hops            32,220 um   27,493 um
Scan inputs below the 10 ps margin     1,486       14
=====================================  ==========  =============

The chains hold 1,286 or 1,287 flops each (three of 1,286, five of
1,287), chain 7 ending in the ``hclk`` domain behind the lockup latch, and
the 44 spare flops are on none. ``make scan-sim`` shifted every chain of the
final netlist (PASS, 8 chains, 1,543 cycles), and ``make area-equiv-restitch``
proves the netlist of the stitch equal to the RTL with ``scan_en`` held at
0 (CI runs it; run C5).

The next table gives the hold plan of the floorplan record (section 4, at
the release's margin of 10 ps) against the result (``make hold-split`` on
the final netlist).

=====================================  ==========  ======  ======
Class at 10 ps                         1.2 (HS1)   Plan    1.5
=====================================  ==========  ======  ======
Scan shift, flop output to SI          2,217       30      36
Synchronizers and crossings            174         174     188
SRAM interface                         171         171     226
Functional, top-level logic            60          60      201
Functional, ``u_pixel_in``             92          92      93
Functional, ``u_line_buffer``          0           0       43
Functional, other units                34          34      134
No load found (output ports)           2           2       2
All                                    2,750       563     923
=====================================  ==========  ======  ======

The scan class is 36 buffers, 1.6% of release 1.2's 2,217 and within the
aim of a quarter (554); the plan gave 30. The other classes are 887
buffers against 533 in release 1.2, and the whole count is 1.6 times the
plan and a third of release 1.2's. The miss against the plan is in the
SRAM write path and in the top-level class: ``make hold-split
HOLD_SPLIT_OPTIONS=--trace-top`` (section 7) follows the top-level chains
to the SRAMs' ``wd_in`` pins behind the test line's queue registers
(``u_line_buffer.queue_test``), and the SRAM interface class holds the
chains of the same path that stand after the inverter in front of the
SRAM. A reading of the trial layout AT1 found those paths repaired well
past what the final timing needs (37.8 to 43.4 ps of hold slack at FF after
repair against the 10 ps margin, with the SRAM clock 14.5 to 21.6 ps
behind the queue registers' clock; ad hoc timing on AT1's final DEF and
SPEF, not repeated on A1). Hold repair runs on placement estimates, in a
stage of its own after the stitch as before inside the clock tree stage;
what limits the count is that estimate at the SRAM pins and the row of
SRAMs along the north edge, which this release did not change.

4 Spare cells
=============

``flow/spares.tcl`` placed 44 clusters of 10 cells after global placement
(``reports/6_spares.rpt``): a tie cell (``TIELOx1``), ``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1`` and
an ``SDFHx1`` scan flop, all RVT, 440 cells, 1.1% of the 40,025 placed
cells. The kit has no two-input multiplexer; ``AO22x1`` with the
cluster's inverter on the select serves as one. The clusters stand on a
grid of 8 x 6 tiles of 19.0 x 18.1 um, 17 of whose centres were moved off
the SRAMs, their halos and the channel mouths. Every input is tied to the
cluster's tie net, every output is open, and the cells are FIXED from the
first legalization on, with ``dont_touch`` on the logic cells and tie nets.
Each spare flop took the clock of its nearest register at insertion and the
leaf of its nearest register after the tree, where it was set
``dont_touch`` (``reports/7_spare_clocks.rpt``): 43 of the 44 stand behind
a clock gate, one on an ungated ``hclk`` leaf.

``make spare-check`` on the final layout:

::

  44 clusters, 440 spare cells, 44 spare flops
     44 cluster(s) of 10 cells: ao21 ao22 buf flop inv nand2 nor2 oa21 tie xor2
  worst distance 13.48 um to the nearest cluster centre at (153.04, 1.08) um, bound 15.0 um, 47133 points on a 0.5 um grid
  spare-check: PASS, 440 spares as recorded, inputs driven, outputs unloaded

The check fails on a bad input (``make spare-check-bad``, a copy of a final
DEF with one spare input taken off its net and one spare moved by a site):

::

  FAIL spare_00_inv is moved: (19872, 10800) N, recorded (19818, 10800) N
  FAIL spare_00_nand2/B is a floating input: no net
  spare-check: FAIL, 2 fault(s)

The clock gating check counts the 44 spare flops among the registers:
97.7% of 10,346 registers stand behind a gate, and one of the 239 ungated
registers is a spare flop. The floorplan check, the chains view, the
scan lengths and the views check name the spares and leave them out of the
chain counts. What sign-off says of them is in section 5.

5 Sign-off
==========

Run AS1 (``signoff run signoff/eqf_area.toml --record``, signoff 1.6d,
990 s) gave SIGNOFF OPEN with 29 checks passed, the mutants check open on
its row in ``signoff/pending``, and antenna, levels, faults and record not
applicable (record: the figures were written). The items that the release
names:

=====================================  ===========================================
Item                                   AS1
=====================================  ===========================================
Setup at SS, func / shift              +22.5 ps / +847.6 ps (core_clk 941 ps)
Hold at FF and SS, both modes          +5.6 ps (FF), +15.6 ps (SS)
Die area (goal at most 17,090 um^2)    17,060.6 um^2
Power on the workload at TT            33.586 mW (goal at most 33.70)
Clock network power                    2.098 mW (goal at most 2.20)
Static IR drop, 3 mW per SRAM          0.709% VDD, 0.725% VSS (at most 3%)
Worst signal slew at SS                278.2 ps at ``hold4738/Y`` (flow's 288 ps)
Clock slew at TT                       52.4 ps at a ``u_solver`` register (60)
Port skew, core_clk at SS              7.7 ps (at most 47.05)
Frozen, pin order of release 1.2       0 changes
equiv, rtl (release 1.1's RTL)         pass, pass
DRC and LVS                            0 violations; 7 of 7 LVS items
Placed cells                           39,853
Throughput, coefficient latency        2.0 pixel pairs per cycle, 2,603 cycles
Mutants, release 1.2's draw            25 of 30 (bar 26), open on its row
=====================================  ===========================================

Sign-off of the spares. The ``size`` check counts 35,854 logic cells,
buffers and ties aside; the spare cells are among the 39,853 placed cells.
``equiv`` and ``rtl`` passed with the spare flops and gates in the netlist,
which drive nothing. ``constrained`` and ``clocks`` passed: every spare flop
has a clock from a leaf of the tree (10,352 clock pins on the trees in both
modes). The spares' power is in the power check's total and in its own
group below. No check of sign-off names them.

The mutants check caught 25 of 30 of the draw that release 1.2 shares with
release 1.1 (survivors 5, 12, 19, 21 and 23, whose proofs and reasoning are
in ``runs/mutants.rst``), and its control draw passed.

6 Power, Vt and clock
=====================

The power check read 33.586 mW on the workload at TT, 0.138 mW below
release 1.2's 33.724 mW (run P1), and the clock network 2.098 mW against
release 1.2's 2.139 mW. The split by group is in the next table (``make
power-reading`` on run AS1).

=============================  ========  ========  ======
Group                          1.2 (P1)  1.5       Change
=============================  ========  ========  ======
Clock buffers and inverters    1.970     1.927     -0.043
Clock gates                    0.163     0.166     +0.003
Register clock pins            3.369     3.371     +0.002
Register data                  1.885     1.863     -0.022
Hold buffers                   0.260     0.155     -0.105
Repair and port buffers        0.730     0.811     +0.081
SRAM clock pins and outputs    2.578     2.578     0
Logic, ``u_corr_array``        2.677     2.639     -0.038
Logic, other units, scan       1.238     1.238     0
Spare cells                    --        0.021     +0.021
Leakage                        0.793     0.792     -0.001
SRAM fixed power               18.000    18.000    0
Sum of the groups              33.662    33.561    -0.101
Sign-off ``power_mw``          33.724    33.586    -0.138
=============================  ========  ========  ======

The hold buffers give back 0.105 mW and the smaller tree 0.043 mW; the
repair and port buffers cost 0.081 mW more, most of it in the longer port
wires of the pixel stream and the scan inputs. The spare cells take 0.021
mW, nearly all at the clock pins of their 44 flops (43 behind a clock
gate). In run AS0, whose spare flops stayed on their registers' nets while
the tree was built, the clock buffers and inverters took 2.027 mW (543
cells), 0.100 mW more than here, which put the total 0.010 mW over the goal.

The Vt mix (``make vt-report``): 485 SLVT (1.2%), 2,581 LVT (6.5%) and 36,787
RVT (92.3%) of 39,853 cells, 22.3 uW of cell leakage at TT. On the 200
worst setup paths 8.5% of the logic cells are SLVT and 43.4% LVT.

The ``core_clk`` tree (``make clock-tree``, at SS) has seven levels and a
mean insertion of 305.8 ps at SS (207.8 ps at TT, 153.8 ps at FF); the
``hclk`` tree six levels and 234.3 ps at SS. Sign-off's clock slew at TT is
52.4 ps against the limit of 60 ps, a margin of 12.7%, within the plan's
10% (finding 1); the worst clock pin is a register of the solver's store,
``u_solver.g_store[72].word_value[9]``. The clock gating check finds
97.7% of 10,346 registers behind a gate (97.8% of ``core_clk``'s 9,772).

7 Findings
==========

Finding 3, the top-level hold class. ``make hold-split
HOLD_SPLIT_OPTIONS=--trace-top`` follows each chain of that class forward
through the gates it drives. No cell of the flattened logic keeps a
hierarchical name, so the class holds every chain that ends on a gate
rather than on a register pin. In release 1.5 its chains end mostly on
the inverters in front of the SRAMs' write data (``wd_in``), from the test
line's queue registers ``u_line_buffer.queue_test``; a few end on port
buffers of ``s_axis_tdata`` in front of ``u_pixel_in.input_data``, on
the SRAMs' write enables, addresses and chip enables, and on one
synchronizer of ``u_cdc``. The class grew in release 1.4 and again here
because the SRAM write path moved: the chains that stand before the
inverter count here, and those after it as SRAM interface.

Finding 4, the static drop. Both rails' worst points lie together in the
channel east of SRAM 2 against the north edge: 0.709% (4.96 mV) on VDD at
(75.1, 101.8) um, at the clock buffer ``clkbuf_0__10825_``, and 0.725%
(5.08 mV) on VSS at (75.3, 101.5) um, at ``rebuffer833``. Run AI1
(``runs/area_03_ir.rst``) solved both rails of releases 1.2, 1.4 and 1.5:
the worst point of every rail is a large clock buffer at the far end of an
M1/M2 rail segment in an SRAM pin channel, fed through one M2-to-M5 stack,
and the rails alternate by row, so the cells that share a segment decide
each rail. Release 1.4's VDD drop was higher because its root clock buffer
shared a VDD segment with a 14.2 uA clock gate in the row below; release
1.5's root buffer has neighbours of about the same current on both rails,
and the grid gives VSS a small edge of 0.10 to 0.14 mV (its M7 straps lie
under its M9 straps, VDD's 1.93 um beside them), which the rail segments
outweigh.

Findings 1, 2 and 5 are in sections 6, the integration notes (port arcs
against release 1.2) and 3.

8 Trials and attempts
=====================

Run AT0 laid the chosen floorplan out with the stitch of the placement
stage and no spares (``scan_restitch 0``, ``spare_cells 0``): 3,306 hold
buffers after the ECO stage, and leakage recovery stopped at once, since
hold stood at 3.7 ps, below its 5 ps margin. Run AT1 added the stitch
along the tree: 1,213 hold buffers (33 in the scan class), setup +20.0 ps
and hold +11.6 ps after leakage recovery, and sign-off's power check alone
(``--only power -D layout=build/area/trial1``) read 33.562 mW, clock
network 2.087 mW. Run AF1 was ``frozen`` alone on AT1's placement.

Run A0 added the spare cells, with each spare flop on the clock net of its
nearest register from its insertion on, so that no register stood
unclocked, and moved to the leaf of its nearest register after the tree.
Its whole sign-off AS0 (with ``--record``, superseded by AS1) gave SIGNOFF
FAIL on the power goal alone: 33.710 mW against 33.70, clock network
2.198 mW, with 29 other checks passed (the mutants open as in AS1). The
power reading of AS0 put the spare cells' own power at 0.020 mW; the clock
tree had 543 buffers and inverters against AT1's 471, since the tree
builder had reached each spare flop as a sink of its own. A1 takes the
spare flops' clock pins off while the tree is built (``flow/cts.tcl``):
526 clock buffers, 33.586 mW and 2.098 mW in AS1.

Run AP1 was sign-off's power check alone on A1 (33.586 mW, clock network
2.098 mW) before the whole run. A clean clone's CI run on commit 05821f1,
beside AS0 and not counted, passed its 26 steps in 973 s; its release 1.5
flow through the stitch after the tree gave a DEF equal to this layout's
stage (``7_restitch.def``) from a synthesis equal to the one used here.
