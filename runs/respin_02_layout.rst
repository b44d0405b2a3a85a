.. ---------------------------------------------------------------------------
.. respin_02_layout.rst  Layout and sign-off of release 1.7
.. ---------------------------------------------------------------------------

=========================================================
Trials T1 to T5, layout RL1 and sign-off RS1: release 1.7
=========================================================

Release 1.7 is release 1.6's patched netlist (synthesis sha256
1170f522da8e..., the netlist of release 1.6's sign-off) laid out anew with
release 1.5's scripts and settings and ``respin/flow.tcl`` after them. Layout
RL1 is ``make respin-layout`` at commit 86515db, followed by ``make
respin-views``. Run RS1 is ``signoff run signoff/eqf_respin.toml --record``
on it, and the project's own checks are ``make respin-checks`` on the same
database. The final DEF has sha256 237a1f025e43..., the entry of
``runs/release_checksums.txt``, and equals that of trial T5. The plan is
the plan record of release 1.7; section 7 compares it with the result.

1 Trials
========

Every trial ran the whole flow on the same netlist with four threads, in
about seven minutes, and each was read before the next. The next table
gives the hold buffers that each stage inserted and the count of ``make
hold-split`` after the ECO stage.

=====  ===========================================  =====  =====  =====  =====
Trial  Settings beyond the plan's                   Hold   Route  ECO    Count
                                                    stage  stage  stage
=====  ===========================================  =====  =====  =====  =====
T1     none: margins 0, 0 and 6 ps                  495    508    69     1,057
T2     route stage at -0.1 ps                       495    70     294    844
T3     no repair before the ECO stage               0      64     973    1,022
T4     T2 with the SRAM clocks one level early      --     --     --     675
T5     T2 with the SRAM clocks two levels early     375    0      180    557
=====  ===========================================  =====  =====  =====  =====

T4's buffers were not split by stage.

T1 followed the plan. Its route stage found three endpoints below 0 ps on
the global routes and inserted 438 buffers after them: at a margin of
exactly 0 the repair pads every endpoint that meets hold narrowly, as its
log says (484 endpoints, "a margin just under 0 leaves that out"). T2 set
the route stage's margin to -0.1 ps, and the ECO stage then inserted 294 on
the extracted parasitics, so most of T1's padding had been needed; T2 kept
844. T3 left every repair to the ECO stage, which put one chain behind the
fanout inverter at each write pin (458 in the SRAM interface class) and
rerouted 1,432 nets.

In T2 the write data paths (SRAM interface and top-level classes) held 444
buffers, against about 261 that the plan had read as needed. Their need is
the timed skew at the write pins (plan, section 5), so T4 and T5 clock the
six SRAM clock gates from the tree net one and two buffer levels above
their leaves (``sram_clock_advance``). Two levels up is the root net
``clknet_0_core_clk``: the SRAM clock pins then arrive at 182.9 ps at SS,
against a register mean of 293.2 ps, and the write paths need no hold
buffer at all (SRAM interface 0, top level 21). T5's settings became the
release's.

2 Stages
========

The flow's own figures after each stage of RL1, at SS with the stage's own
parasitics, setup and hold in ps:

==============  ======  ===========  =====  ========  ========
Stage           Cells   Utilization  Setup  Hold FF   Time (s)
==============  ======  ===========  =====  ========  ========
4_place         36,971  66.88%       +33.8  (ideal)   8
6_detail        37,976  67.50%       +34.1  (ideal)   8
7_tree          38,586  68.06%       +25.4  -35.1     69
7_restitch      38,694  68.11%       +14.1  -19.1     13
7_cts (hold)    39,069  68.30%       +14.1  +3.1      13
8_route         39,069  68.30%       +28.7  -2.4      30
9_eco           39,249  68.39%       +28.7  +8.4      20
10_leakage      39,249  68.39%       +20.0  +8.4      175
==============  ======  ===========  =====  ========  ========

The place stage put 183 port cells on the free sites nearest their pins
and set them FIRM, the farthest 4.1 um away. The ECO stage found hold at
-1.7 ps on the extracted parasitics, inserted 180 buffers, rerouted 437
nets with no router violation and left hold at +8.4 ps. The layout has
550 fewer cells than release 1.5's at the same stage.

3 Sign-off
==========

Run RS1 (``signoff run signoff/eqf_respin.toml --record``, signoff 1.6d)
gave SIGNOFF FAIL on the mutants check alone, because the release's row in
``signoff/pending`` was added after the run had started. Run RS2 repeated
the whole sign-off on the same layout with the row in place and gave
SIGNOFF OPEN, 29 checks passed, the mutants check open on its row, and antenna, levels, faults and record not applicable (record: the figures were written). Run RT5 was sign-off's timing, clocks, electrical and power
checks alone on trial T5, before layout RL1. The items that the release
names:

=====================================  ===========================================
Item                                   RS2
=====================================  ===========================================
Setup at SS, func / shift              +24.8 ps / +898.1 ps (core_clk 941 ps)
Setup at FF, func                      +299.6 ps
Hold at FF and SS, both modes          +8.1 ps (FF), +24.1 ps (SS)
Die area (goal at most 17,090 um^2)    17,060.6 um^2
Power on the workload at TT            33.465 mW (goal at most 33.70)
Clock network power                    2.086 mW (goal at most 2.20)
Static IR drop, 3 mW per SRAM          0.823% VDD, 0.663% VSS (at most 3%)
Clock slew at TT                       58.06 ps (at most 60)
Port skew, core_clk at SS              20.6 ps (at most 47.05)
Frozen, release 1.6's abstract         pins, pin order, outline, M8, M9, V7 and
                                       V8: 0 changes
equiv, rtl (release 1.6's RTL)         pass, pass
DRC and LVS                            0 violations; 7 of 7 LVS items
Placed cells                           39,303
Throughput, coefficient latency        2.0 pixel pairs per cycle, 2,603 cycles
Mutants, release 1.6's draw            25 of 30 (bar 26), survivors 5, 12, 19,
                                       21 and 23, open on its row
=====================================  ===========================================

The worst setup path at SS runs from ``u_window.window_test_bottom[18]`` to
``u_corr_array.product[13][1][14]`` (+24.8 ps), as in the earlier releases
through the window's fan-out into the multipliers. The worst hold path at FF
and SS, in both modes, runs from ``u_solver.u_divsqrt.root[25]`` to
``root[24]`` (+8.1 ps at FF, +24.1 ps at SS), a shift of the divider's root
register, with paths between the window registers next (+8.6 ps). The VDD drop's
worst point is the root clock buffer ``clkbuf_0__10825_`` at (75.1,
101.8) um, as in release 1.5, which now also drives the six SRAM gates
(0.709% in release 1.6).

4 Ports, spares and scan
========================

``make pixel-ports`` judged release 1.7 against 20 um and passed. The next
table gives the judged distances (x plus y, pin centre to cell centre)
against release 1.5's.

=====================================  ========  ========
Cell                                   1.5 (um)  1.7 (um)
=====================================  ========  ========
Worst ``s_axis_tdata`` register        59.9      3.6
``input_last`` (``s_axis_tlast``)      67.0      3.0
``input_user`` (``s_axis_tuser``)      141.3     3.2
``input_valid`` (``s_axis_tvalid``)    102.0     3.4
Input clock gate                       58.5      3.2
``s_axis_tready`` driver               79.3      2.7
Worst ``coef_data`` register           22.6      4.1
``coef_valid`` register                40.4      3.5
``coef_fault`` register                2.7       2.1
=====================================  ========  ========

``make pixel-ports-bad`` enforces the same rule on release 1.5's final DEF
and fails, naming its ten misses.

The spare check passed: 440 spares in 44 clusters as recorded, the worst
point 13.51 um from a cluster, and the six listed spare flops on ungated
leaves of their own clock (``respin/free_running_spares.txt``). ``make
spare-check-bad-gated`` moves ``spare_06_flop`` behind the ``hclk`` gate
``u_ahb_regs.u_shadow_gate`` and the check fails on it. ``make spare-flops``
traces 37 spare flops behind a gate and 7 free-running: the six of the plan
and ``spare_11_flop``, whose nearest register is itself ungated.

=================  ========  ==========================  =============
Spare flop         Clock     Unit beside it              Distance (um)
=================  ========  ==========================  =============
``spare_06_flop``  hclk      ``u_ahb_regs``              0.97
``spare_05_flop``  hclk      ``u_cdc``, fabric half      10.23
``spare_35_flop``  core_clk  ``u_pixel_in``              1.35
``spare_41_flop``  core_clk  ``u_line_buffer``           4.27
``spare_22_flop``  core_clk  ``u_solver``                1.70
``spare_15_flop``  core_clk  ``u_coef_out``              9.45
=================  ========  ==========================  =============

The distance is to the ungated register whose leaf the flop takes.

The chains hold 1,286 or 1,287 flops each, stitched along the tree, with one
lockup latch and the 44 spare flops on none. ``make scan-sim`` shifted every
chain of the final netlist (PASS, 8 chains, 1,543 cycles) and ``make
reset-sim`` passed on the RTL, the synthesized and the final netlist. The
floorplan check passed every item at the final stage (start utilization
66.21%, the outline of 402 rows by 2,814 sites kept). The Vt mix is 508
SLVT (1.3%), 3,068 LVT (7.8%) and 35,727 RVT (90.9%) of 39,303 cells, with
23.4 uW of cell leakage at TT. 97.6% of 10,346 registers stand behind a
clock gate.

5 Hold, clock and the SRAM pins
===============================

The hold stage inserted 375 buffers on placement estimates, the route stage
none (its hold repair found no endpoint below -0.1 ps on the global routes),
and the ECO stage 180 on the flow's extraction, so ``make hold-split`` on
the final netlist gives 557 against release 1.5's 923. Run AH3 read the
classes on the final layout with sign-off's parasitics of run RS2, as run
AH2 did for release 1.5. The next table gives the classes against the plan.

=============================  =====  =====  =====  ========  ==================================
Class                          1.5    Plan   1.7    Skew at   Endpoints and cause read
                                                    FF, 1.7
                                                    (1.5)
=============================  =====  =====  =====  ========  ==================================
Write data paths, SRAM         427    305    21     --        The SRAM clocks stand 110 ps
interface and top level                                       before the register mean at SS
``u_pixel_in``                 93     45     188    43.5      ``input_data`` from the ports (91),
                                                    (23.6)    ``beat_reference`` and
                                                              ``beat_test`` (73), the beat
                                                              registers' gate on a root leaf
Synchronizers and crossings    188    140    141    32.2      ``u_cdc.cfg_lambda`` and ``cfg_k``
                                                    (27.2)    in the shift mode, as in 1.5
Functional, other units        134    30     174    25.1      ``u_window`` (52) from the line
                                                    (24.3)    buffer's current registers on
                                                              another branch, 18.7 ps later;
                                                              ``snapshot`` and ``lambda`` (94)
                                                              from the ECO stage
Functional, ``u_line_buffer``  43     5      1      --        Read data met by the tree
Scan shift (to SI)             36     25     32     23.3      Hops between branches, ECO margin
No load found                  2      2      0      --
All                            923    552    557
=============================  =====  =====  =====  ========  ==================================

The skew is the median capture less launch clock arrival on the worst path
through each chain. The write data paths no longer need a buffer, as the
plan's cause said, but the same change of the tree moved need into three
other classes. The tree builder put five leaf buffers and the six SRAM gates
on the root net ``clknet_0_core_clk`` (one load in release 1.5), and the
beat and window registers' gates hang on such root leaves with two levels
below them, so they capture 14 to 19 ps later than in release 1.5 from
registers whose clock did not move. The plan had taken these classes at
release 1.5's skew. Of the ECO stage's 180 buffers, 84 stand on
``u_accumulators.snapshot`` and ``u_solver.lambda`` endpoints that every
estimate read at 9.7 ps or more before the ECO stage, above its 6 ps
margin; why the repair chose them was not traced.

Setup and hold at the SRAM pins were read with ``make hold-through`` on
every read data, address and enable pin of the six SRAMs (444 pins),
sign-off's parasitics of each release and one corner a session. The next
table gives the worst slack of each kind of pin.

==========================  =========  =========  =========  =========
Pin kind                    Hold FF,   Hold FF,   Setup SS,  Setup SS,
                            1.5        1.7        1.5        1.7
==========================  =========  =========  =========  =========
Read data ``rd_out`` (384)  179.2      123.3      507.9      633.4
Address ``addr_in`` (48)    25.6       56.4       322.2      354.0
Chip enable ``ce_in`` (6)   26.6       69.4       252.0      269.8
Write enable ``we_in`` (6)  25.7       42.6       327.7      350.1
==========================  =========  =========  =========  =========

All figures are in ps and rest on the typical-only SRAM model, so they are
estimates. The earlier SRAM clock takes 55.9 ps of hold from the read data
and gives 125.5 ps of setup to it, and every address and enable pin keeps
more slack than in release 1.5 at both corners. ``make shift-wd-trace`` on
the final layout times no write pin with the shift constraints as written
and all 384 with the clock gates' test enables free: worst hold 35.1 ps at
FF (``wd_in[20]`` of SRAM 2.0) and setup 9,556.3 ps at SS, with the
design's worst shift hold 5.9 ps there (findings record, section 1).

The ``core_clk`` tree (``make clock-tree``, at SS) has six levels, the six
SRAM clock pins at level 2 and arrivals from 182.9 ps (the SRAMs) to
311.0 ps, with a register mean of 293.2 ps; the ``hclk`` tree has seven
levels and 225.7 ps. Sign-off's clock slew at TT is 58.06 ps against the
limit of 60 ps (52.4 ps in release 1.5), the smallest margin of the
release, at a register of the solver's store
(``u_solver.g_store[17].word_value[18]``). Why the tree's worst slew grew
by 5.7 ps was not traced. The skew among the port registers of
``core_clk`` is 20.6 ps at SS (7.7 ps in release 1.5, at most 47.05).

6 Power
=======

Run RS2 read 33.465 mW on the workload at TT, 0.121 mW below release 1.6's
33.586 mW (run MS1), and the clock network 2.086 mW against 2.098 mW. The
split by group is in the next table (``make power-reading`` on runs MS1 and
RS2).

=============================  ========  ========  ======
Group                          1.6       1.7       Change
=============================  ========  ========  ======
Clock buffers and inverters    1.927     1.919     -0.008
Clock gates                    0.166     0.162     -0.004
Register clock pins            3.371     3.379     +0.008
Register data                  1.863     1.889     +0.026
Hold buffers                   0.155     0.084     -0.071
Repair and port buffers        0.811     0.782     -0.029
SRAM clock pins and outputs    2.578     2.578     0
Scan and ECO cells             0.019     0.013     -0.006
Spare cells                    0.021     0.024     +0.003
Logic, ``u_corr_array``        2.639     2.559     -0.080
Logic, ``u_line_buffer``       0.141     0.178     +0.037
Logic, ``u_solver``            0.327     0.341     +0.014
Logic, other units             0.751     0.739     -0.012
Leakage                        0.792     0.793     +0.001
SRAM fixed power               18.000    18.000    0
Sum of the groups              33.561    33.441    -0.120
Sign-off ``power_mw``          33.586    33.465    -0.121
=============================  ========  ========  ======

The groups that grow and their causes, as the reading shows them:

- Register clock pins and spare cells (+0.011 mW): the six spare flops on
  free-running leaves, which toggle their clock pins every cycle, and a
  register count of the same total on a new tree.
- Register data (+0.026 mW): the input and coefficient registers now drive
  their logic over the long wires that stood in front of them in release
  1.6.
- Logic of ``u_line_buffer`` (+0.037 mW): its larger inverters (INVx4,
  0.07 mW) drive the write data and read data wires of a new placement.
- Logic of ``u_solver`` (+0.014 mW) and leakage (+0.001 mW): a new
  placement and sizing of the same netlist.

The hold buffers give back 0.071 mW and the correlation array 0.080 mW.

7 Plan against result
=====================

The next table holds the plan's expected figure of each target against the
result.

=============================  ==========================  ==========================  ======
Target                         Plan                        Result                      Met
=============================  ==========================  ==========================  ======
Pixel ports and coefficient    within 10 um (rule 20 um)   4.1 um at worst             yes
registers
Hold buffers                   at most 552                 557                         no, by 5
Spare flops                    six on free-running leaves  six, and ``spare_11_flop``  yes
                                                           by its nearest register
Power                          at most 33.62 mW            33.465 mW, clock 2.086 mW   yes
Scan                           8 chains within 10%, scan   8 chains of 1,286 and       yes
                               class about 25              1,287, scan class 32
Frozen abstract                pins, order, outline, M8,   0 changes                   yes
                               M9, V7, V8
=============================  ==========================  ==========================  ======

The hold target was missed after three well-founded attempts on routed
layouts. T2 answered T1's padding at a margin of exactly zero, T3 tried a
single repair behind the route and was worse, and T4 and T5 answered the
write paths' skew with the tree. The best figure is T5's, 557, which RL1
repeats. What keeps it above the plan is the skew that the moved SRAM gates
and the new tree brought to the pixel framing and window registers (section
5), which a further trial would attack by keeping the other leaves off the
root net; no such trial was run.

The plan expected no tree target that moves the SRAM clocks (plan, section
5). Trial T2 showed the write paths at 444 buffers with the scheme of
section 3 alone, so the trial sequence added one; the SRAM read data,
address and enable pins keep their setup and hold (section 5).

8 Failed or unchecked
=====================

- RS1 failed on the mutants check because the pending row came after its
  start; RS2 is the record.
- The hold count misses the plan by 5 buffers, and 84 of the ECO stage's
  180 buffers stand on endpoints that every estimate read above the 6 ps
  margin before the ECO stage; why the repair chose them was not traced.
- The clock slew at TT is 58.06 ps against the limit of 60 ps; the cause of
  its growth from 52.4 ps was not traced.
- The VDD drop rose from 0.709% to 0.823% at the root clock buffer; the
  share of the six SRAM gates in it was not separated.
- Shift-mode hold as sign-off's constraints are written times only the
  ungated registers in the installed timer (findings record, section 1);
  whether sign-off's own shift timing times the gated registers was not
  traced. The flow's repair times them with the scan enable free, and the
  reading with the gates' test enables free gives 5.9 ps at worst.
- Trial T4's buffers were not split by stage.
- Every figure at the SRAM pins rests on the typical-only SRAM model.
