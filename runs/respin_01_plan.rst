.. ---------------------------------------------------------------------------
.. respin_01_plan.rst  Plan of the release 1.7 layout
.. ---------------------------------------------------------------------------

==================================================
Respin plan: release 1.7 on release 1.5's abstract
==================================================

1 Start
=======

Release 1.7 lays release 1.6's function out anew. Its netlist is the
synthesis of release 1.6's patched copy (release 1.1's patches and
``eco/last_fault_rtl.patch``, ``make metal-synth``), which release 1.6's
sign-off already proves equal to the patched RTL. The RTL and the bench are
release 1.6's and are not changed for this release.

The layout runs through the whole flow with release 1.5's scripts,
release 1.5's settings (``area/flow.tcl``) and the settings of
``respin/flow.tcl`` read after them. The new features of the flow are
settings that are empty by default (``port_register_ports``,
``spare_free_running``, ``route_hold_margin``), so releases 1.0 to 1.6 run
exactly the code they ran before, and ``make signoff`` holds their final
DEFs to their checksums.

The chip keeps the block's abstract: release 1.6's outline (core 402 rows
by 2,814 sites), its pins on their edges in their order and the M8 and M9
supply straps. The floorplan of release 1.5 is kept inside it, since none of
the targets below needs it changed: six SRAMs in a row against the north
edge with their 8 um pin channels, the logic in the 65 um below them, and
the lower grid and the SRAM grids that follow from it. Section 7 gives the
reason for each part that stays.

The next table gives the targets, release 1.5's figure, the cause as the
readings found it and the change. Sections 2 to 6 derive each figure.

================  ========================  ============================  ==========================  ===========
Target            Release 1.5               Cause                         Change                      Expected
================  ========================  ============================  ==========================  ===========
Pixel ports       57 to 141 um (4 ports),   Global placement pulls the    First registers, the input  Within
                  ready driver 79.3 um      registers to their loads      gate, the ready driver and  10 um
                                                                          the coefficient registers
                                                                          placed beside their pins
                                                                          and held (FIRM)
Hold buffers      923 (plan 563)            Two repairs at 10 ps on two   One repair to the margin    Section 3
                                            estimates, each above the     on extracted parasitics
                                            last                          behind the route, at 6 ps
Spare flops       1 of 44 free-running      Each spare flop takes its     Six spare flops on free-    6 free-
                                            nearest register's leaf       running leaves beside the   running
                                                                          fabric registers and the
                                                                          four core control units
Power             33.586 mW, clock          (goals met)                   Fewer hold buffers, six     At most
                  2.098 mW (run AS1)                                      free-running spare flops    33.62 mW
Scan              8 chains, 36 scan hold    (met)                         Unchanged stitch along the  Within 10%,
                  buffers                                                 tree                        about 40
================  ========================  ============================  ==========================  ===========

2 Pixel and coefficient ports
=============================

``make pixel-ports`` on release 1.5's final DEF put 31 of the 32 data
registers within 11 um of their pins, but ``s_axis_tdata[8]``'s register at
59.9 um, ``u_pixel_in.input_last`` at 67.0 um, ``input_user`` at 141.3 um,
``input_valid`` at 102.0 um, the input gate ``u_pixel_in.u_input_gate`` at
58.5 um and the ``s_axis_tready`` port buffer at 79.3 um. The port buffers
stand beside their pins, but global placement puts each register at the
centre of its loads, and the framing registers drive logic spread over the
pixel path. Nothing held them to the edge.

The layout stage of global placement places the listed ports' cells first
(``port_register_ports`` is ``s_axis_t*`` and ``coef_*``), on the free site
nearest the pin, and sets them FIRM, so that global placement builds the
logic around them and no later legalization moves them:

- for each input, every register and clock gate that the port reaches
  through logic, as ``make pixel-ports`` finds them;
- for each output, the register behind it through buffers and inverters, or
  the port's driver where logic stands in between (``s_axis_tready``).

The search stops at ``port_register_reach`` (10 um), half the 20 um limit,
so that the port buffers and any repair cell between pin and register keep
room. The 146 coefficient pins lie 0.19 um apart between y = 5.1 and
32.1 um on the east edge, and the 36 west pins between 31.7 and 37.0 um, so
about 0.4 rows of cells stand beside each pin, which the 10 um reach holds
several times. A smoke test of the stage alone on the patched netlist
placed 183 cells, the worst 4.1 um from its pin, before any trial (placement
only, not recorded as a run).

The cost is in the registers' outputs. ``input_valid``, ``input_user`` and
``input_last`` drive the framing logic over 60 to 140 um, which the placer
and the repair now buffer behind the register rather than in front of it;
these paths start a full cycle of 941 ps at the register, against the 425 ps
input budget in front of it, so the move adds slack to the port paths and
takes a few tens of ps of wire from paths that have several hundred. The
coefficient registers are loaded by the output stage's rounding logic,
which lies against the east edge already. The port budgets are judged by
sign-off and must still pass.

3 Hold repair
=============

3.1 How release 1.5 repaired
----------------------------

Release 1.5 repaired hold three times in both modes at both corners: in the
hold stage at a margin of 10 ps on placement estimates (556 buffers), in
the route stage at 10 ps on global routes (343 buffers, 314 of them in its
hold repair and 29 in the setup repair's own hold step), and in the ECO
stage at 0 ps on extracted parasitics (none). Run AH1 read the write data
paths at the SRAMs: the placement estimate reads their hold 9.6 ps better
than the extraction (median), the global routes 11 to 17 ps worse than the
placement estimate, so each repair lifted paths that the extraction reads
well above the margin, and 125 of the 398 write path buffers are not needed
at extracted parasitics (AH1, section 7).

3.2 Scheme of release 1.7
-------------------------

The hold stage and the route stage repair to 0 ps on their own estimates
(``hold_margin 0``, ``route_hold_margin 0``), and the ECO stage repairs to
6 ps on the extracted parasitics of the detailed route
(``eco_hold_margin 6``), once, with incremental routing of the nets it
touches. Leakage recovery then keeps 5 ps in every scene, as in release
1.5. Sign-off's extraction read hold 0.4 ps below the flow's in release 1.5
(run AS1 against A1's 10_leakage), so 5 ps at the flow is a margin of about
4.5 ps at sign-off.

The first two repairs still insert the buffers that their estimates show
as needed at zero, because a layout that enters the detailed route with
hundreds of violations needs hundreds of cells added behind it. Neither
adds a buffer for margin alone.

3.3 Expected count by class
---------------------------

Run AH2 read release 1.5's hold buffers outside the write data paths on
its final layout (the final DEF with sign-off's parasitics, one corner a
session, the shift mode with its D pins timed as sign-off times them), with
the stage that inserted each buffer taken from the netlists of the hold
stage and the route stage. For each class it then took out buffers, the
smallest delay first, first against the hold stage's placement estimate at
0 ps and then against the extraction at 6 ps, as long as every endpoint that
a buffer serves keeps that margin, as AH1 did for the write paths. The
selection was checked in the timer with the removed buffers at zero delay.
The next table gives the result; "needed" is that selection.

=============================  =====  =====  =====  ======  ======================================
Class (``make hold-split``)    1.5    Hold   Route  Needed  Cause read
                                      stage  stage
=============================  =====  =====  =====  ======  ======================================
Write data paths (AH1)         398    256    122    about   SRAM clock late against the queue
                                                    240     clock by the derate on unshared
                                                            branches, repaired twice
Synchronizers and crossings    188    153    33     116     Shift mode, in which the two clocks are
                                                            related: ``cfg_lambda`` and ``cfg_k``
                                                            captured 55 ps after launch at FF
SRAM interface, other pins     25     10     15     19      Addresses and chip enables, SRAM clock
                                                            29 ps later and its 50 ps hold time
Functional, other units        134    34     98     12      Route stage's margin on global routes
                                                            (``store_lambda``, ``snapshot``,
                                                            ``lane_sum``), and ``hwdata`` ports
Functional, top level, other   4      2      2      2       SRAM enables from ``queue_select``
Functional, ``u_line_buffer``  43     0      43     0       Route stage's margin on read data
Functional, ``u_pixel_in``     93     80     13     34      Pixel data ports against the mean
                                                            clock arrival, capture 23.6 ps later
Scan shift (to SI)             36     21     15     13      ``scan_in`` ports and hops between
                                                            tree branches
No load found                  2      0      2      0       ``scan_out[7]`` port buffer
All                            923    556    343    about
                                                    436
=============================  =====  =====  =====  ======  ======================================

The selection keeps every buffer at its place and delay, so a new layout
whose repair works on estimates will insert more than it: each estimate
reads some paths worse than the extraction, and each buffer adds a whole
step. The plan's figure for each class below is the needed count with room
for that. AH2 did not model the global routes, on which release 1.5 read
the other units and the line buffer 11 to 17 ps lower than the placement;
a repair there at 0 ps could add up to about 140 buffers that the plan
does not hold.

=============================  ==========  ======  =====
Class                          1.5's plan  Needed  Plan
=============================  ==========  ======  =====
Write data paths, SRAM and     231         261     305
top-level classes
Synchronizers and crossings    174         116     140
Functional, other units        34          12      30
Functional, ``u_line_buffer``  0           0       5
Functional, ``u_pixel_in``     92          34      45
Scan shift (to SI)             30          13      25
No load found                  2           0       2
All                            563         436     552
=============================  ==========  ======  =====

The write data paths, with the SRAM interface and top-level classes that
hold them, stay above release 1.5's plan because the floorplan and the
tree keep the SRAM clocks where they are (sections 5 and 7): their need
comes from the 13 to 24 ps timed skew at the write pins, which release
1.5's plan had not read. The line buffer's five allow for its read data
registers, which stand 20 to 27 ps of skew from the registers that they
feed. The total of 552 lies below the aim of 563 and below 798, and ``make
hold-split`` on the final netlist must give at most 552.

The first version of this table, committed with the plan, took AH2's
figures before its shift-mode reading was complete (crossings 2, all 322,
plan 502). The figures above are AH2's final ones and replace it; trial T1
(section 8 of the layout record) had run by then.

4 Spare cells
=============

The clusters keep release 1.5's mix, grid and density: 44 clusters of ten
cells on the grid of 8 x 6 tiles, every point of the standard-cell area
within 15 um of a cluster, a tie cell in each, and ``dont_touch`` on every
spare cell and tie net. The port registers now stand against the west and
east edges, which the clusters' legalization passes by.

``make spare-flops`` found 43 of release 1.5's 44 spare flops behind a
clock gate, because each takes the leaf of its nearest register and 97.7%
of the registers are gated. A fix that needs a register on a condition of
its own has no flop to take. Run AS0 showed that a tree that took every
spare flop as a sink cost 0.10 mW of clock power, so release 1.7 adds no
leaf: six spare flops take existing free-running leaves, each the flop
nearest to an ungated register of its unit in its domain
(``spare_free_running``). The next table gives the units and their ungated
registers in release 1.5 (``make clock-gating``).

===================  ========  ===========================================  =======
Unit                 Domain    Kind of register on a free-running leaf      Ungated
===================  ========  ===========================================  =======
``u_ahb_regs``       hclk      AHB-Lite response and data phase             14
``u_cdc``            hclk      Fabric half of the crossings                 13
``u_pixel_in``       core_clk  Pixel framing                                33
``u_line_buffer``    core_clk  Line-buffer control                          3
``u_solver``         core_clk  Solver control                               99
``u_coef_out``       core_clk  Output stage                                 1
===================  ========  ===========================================  =======

Every point lies within 15 um of a cluster, so each chosen flop lies within
about 15 um of a register of its unit. The other 38 spare flops keep their
nearest register's leaf. Each free-running flop toggles its clock pin in
every cycle, about 1 uW at ``core_clk`` on the flop's pin and leaf wire,
so the six cost under 0.01 mW. The spare check of release 1.7 reads the
list of free-running flops that the stitch stage reports
(``respin/free_running_spares.txt``, committed with the layout) and fails
on a copy where one is behind a gate.

5 Clock tree
============

The tree settings stay release 1.5's (skew bound 64 ps, slew 150 ps at SS,
sink clusters of 40 within 50 um). No target moves the SRAM clocks. Run
AH1 put the SRAM clocks 2.5 to 7.8 ps after the queue registers' clocks at
the midway of early and late arrival, and the timed skew of 13.2 to 24.0 ps
is mostly the 5% derate on the branches that the two do not share. A tree
target that brought the SRAM clocks 13 to 24 ps earlier is bounded by
179.2 ps of hold on the read data at FF and 252.0 ps of setup on address and
enables at SS, which leaves room, but the tree builder has no per-sink
target that keeps the rest of the tree balanced, and the hold scheme of
section 3 takes the excess without it. The SRAM read data, address and
enables are read in the layout record.

6 Power and scan
================

The power goals stay (``power_mw`` at most 33.70 mW, ``clock_power_mw`` at
most 2.20 mW). Against release 1.6 (33.586 mW and 2.098 mW, run MS1), the
hold buffers took 0.155 mW for 923 cells (0.17 uW each), so about 200
fewer save about 0.03 mW. The free-running spare flops add under 0.01 mW.
The port registers move the long wires from in front of the registers to
behind them, which changes the repair and port buffer group by an amount
that was not estimated. The expected total is at most 33.62 mW, and every
group that grows gets its cause in the record.

The scan chains are stitched along the tree as in release 1.5: eight
chains within 10% of each other and a scan hold class within its aim of 554
buffers (36 in release 1.5). The 183 port cells hold the same scan flops as
before, so the chain count and lengths are unchanged.

7 Floorplan kept
================

The floorplan reading of release 1.5 (run AC1) chose the row of SRAMs
against the north edge for its channel congestion and SRAM wire length. Of
the targets above, only the write path hold class depends on it, through
the distance from the queue registers to the SRAMs (AH1, section 8.2),
and the scheme of section 3 takes that class to the margin without moving
the SRAMs. The lower grid (M1 rails, M5 and M6 straps, M7) and the SRAM
grids follow from the SRAM positions and stay release 1.5's, and with them
M8 and M9, which the chip keeps.

8 Trials and judgement
======================

Placement and global route decide the port cells and the floorplan. Hold,
the tree, the spare flops' clocks and power are judged on routed trials
through leakage recovery, with sign-off's timing and power checks on the
trial's layout (``signoff run --only``), since release 1.5's write pins
read 11 to 17 ps apart between placement, global route and extraction. Each
trial's paths, congestion and picture are read before the next. A trial
that misses a target is followed by at most two more with a change that
its reading justifies.

9 Findings of release 1.6 and the review
========================================

The findings of the reading of release 1.6 and the faults of the review of
this plan each get a run and a row in the review table:

- the write data pins in scan shift (run SW1);
- the support of two ``u_solver.convert_result`` endpoints and a repeated
  synthesis of the patched copy (run SR1);
- the spare check with inputs that a patch leaves tied;
- the memory of ``make signoff`` with eight releases (release run of 1.7);
- a metal ECO route that keeps a touched net's unchanged wiring (run MK1
  and those after it).
