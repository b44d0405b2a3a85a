.. ---------------------------------------------------------------------------
.. metal_02_layout.rst  Release 1.6 metal-only ECO, plan against result
.. ---------------------------------------------------------------------------

=========================================================
Runs MT1, MT2 and MS1: the metal-only ECO of release 1.6
=========================================================

1 Runs
======

The ECO ran as three scripted stages on release 1.5's final database
(``make metal-layout``), each saving a database: ``1_patch`` connects the
spare cell, ``2_route`` routes the touched nets incrementally and
``3_repair`` reads their timing and slew. The GDS and views follow from the
flow's rules (``make metal-views``). The next table lists the runs.

=====  =========================================  ==============================
Run    What                                       Result
=====  =========================================  ==============================
MT1    Trial of the whole ECO, route on M2 to     0 router violations, 5 nets
       M7, then ``signoff --only frozen``         rerouted, M7 to M9 and V6 to
                                                  V8 unchanged
MT2    Same, route held to M2 to M5 to keep M6    1,091 router violations, the
       and V5                                     stage stopped; not used
MS1    Whole sign-off of MT1's layout with        SIGNOFF OPEN, 29 passed,
       ``--record``                               mutants open alone
=====  =========================================  ==============================

The layout of MT1 is the release's. Its final DEF
(``build/metal/pnr/3_repair.def``) has sha256 98f36b6a6f4d..., which a
second run of the stages into another folder repeated, and which
``runs/release_checksums.txt`` now holds. The stages took 1 s, 5 s and
13 s. MT2 held the router below M6, and the net ``_10923_`` could not reach
its seven loads around the wiring of release 1.5 on those layers, so the
route on M2 to M7 was kept.

2 Plan against result
=====================

The next table compares the plan (``runs/metal_01_plan.rst``) with the
result of MT1 and MS1.

=============================  ===========================  ===========================
Item                           Plan                         Result
=============================  ===========================  ===========================
Spare cells used               ``spare_07_oa21``            ``spare_07_oa21``
Connections broken, made       4, 4                         4, 4
Nets touched                   5                            5
Nets rerouted                  about 5, more if the         5, all of them touched
                               router moves neighbours
Cells added, removed,          0, 0, 0, 0                   0, 0, 0, 0
resized, moved
Layers changed                 M1 to M4 and V1 to V3,       M1 to M6, V1 to V5
                               M5 and V4 possibly
Layers kept                    M7 and above, V7 and V8      M7, M8, M9, V6, V7, V8
Wire added                     about 50 um                  45.9 um (M2 +7.0, M3 +15.7,
                                                            M4 +11.8, M5 +4.9, M6 +6.4)
Repair                         none expected                none needed
=============================  ===========================  ===========================

The patch and route stages logged each lift and setting of ``dont_touch``
(``eco: dont_touch lifted from spare_07_oa21, was 1`` and ``eco: dont_touch
set again on spare_07_oa21``; the same for ``spare_07_low``, and in the
route for the tie cell ``spare_07_tie``, whose output is connected again to
mark the tie net for the incremental global route). The spare check of
``make metal-checks`` read the last stage's record: ``dont_touch set on 484
of 484: 440 spare cells and 44 tie nets``.

3 Changed layers
================

Each changed layer is a mask. Sign-off's ``frozen`` check counted 5 nets
whose wiring differs from release 1.5, and these are the five nets that the
patch touched, so no layer changed by a net that the patch did not touch.
The next table gives the layers of each touched net before and after.

==========================  ==================  ==================  ===================
Net                         Release 1.5         Release 1.6         Why it was routed
==========================  ==================  ==================  ===================
``spare_07_low``            M1 to M4            M1 to M4            Lost the three
                                                                    inputs of the spare
``_10923_``                 M1 to M5            M1 to M6            Gained the spare's
                                                                    A1, seven loads
``_10221_``                 M1 to M3            M1 to M3            Gained the spare's
                                                                    A2
``_10977_``                 M1 to M3            M1 to M4            Lost the inverter,
                                                                    gained the spare's B
``eco_lf_spare_07_oa21_Y``  none                M1 to M4            New, spare to
                                                                    inverter
==========================  ==================  ==================  ===================

M1 and V1 change at the pins of the spare and of the cells on these nets,
where the router draws its pin access. M2 to M4 and V2 and V3 carry the
local wiring of all five nets. M5 and V4 change because ``_10923_`` was
routed again whole and its new route is not its old one, and M6 and V5
because that route took M6 for 6.4 um. M7 to M9 and V6 to V8 are unchanged,
and ``frozen`` passed on them in MS1. The changed masks are M1, V1, M2, V2,
M3, V3, M4, V4, M5, V5 and M6.

4 Timing and slew on the touched paths
======================================

The next table gives the touched nets' worst load slew, from the stage's
own reading with both corners loaded, and the worst hold at FF and setup at
SS through each, from ``make metal-hold-touched`` (one corner a session, on
MS1's parasitics), against release 1.5 (the same reading on its final DEF
and AS1's parasitics).

==========================  ===========  ===========  ============  ============  ============
Net                         Slew (ps,    Hold FF,     Hold FF,      Setup SS,     Setup SS,
                            limit 288)   1.5 (ps)     1.6 (ps)      1.5 (ps)      1.6 (ps)
==========================  ===========  ===========  ============  ============  ============
``_10923_``                 75.5         124.4        115.6         690.4         680.8
``_10221_``                 67.1         25.4         29.8          2,236.4       940.9
``_10977_``                 51.5         84.2         106.4         683.5         625.2
``eco_lf_spare_07_oa21_Y``  31.6         none         83.6          none          625.2
==========================  ===========  ===========  ============  ============  ============

The worst touched path at FF is ``u_cdc.status_result_fault`` to the scan
input of ``u_cdc.status_coefs[94]``, which the patch loads with one more
pin. No repair was needed, so no spare buffer or inverter was used.

The worst hold at FF through a touched net is 29.8 ps, against 25.4 ps
through the same net in release 1.5, since the added pin slows the flop's
output. Through ``_10923_`` the hold falls from 124.4 to 115.6 ps, because
its worst path now ends at ``hrdata[9]``, well above every margin.

The ECO gives away no hold margin. Sign-off's hold at FF is +6.3 ps against
+5.6 ps in release 1.5, on the same path from ``scan_in[4]`` to
``u_accumulators.snapshot[313]``, which the patch does not touch. Its input
delay is taken from a reference register at the mean clock arrival, and
sign-off chose ``u_accumulators.snapshot[58]`` where it chose
``u_solver.g_store[64].word_value[17]`` in release 1.5, which sets the
budget 0.7 ps later. Setup at SS is +22.5 ps, as in release 1.5.

The functional models change only at ``hrdata[9]``: its late clock to
output grows by 34.0 ps at SS (672.5 to 706.5 ps, fall) and 13.4 ps at FF,
since the bit now passes through the spare and reads
``status_result_fault``. Every other port group moves by less than 5 ps
(``make port-arc-diff`` with a limit of 5 ps against ``area/views``). The
abstract LEF and the chain description are byte for byte those of release
1.5.

5 Sign-off and own checks
=========================

Run MS1 gave SIGNOFF OPEN with 29 checks passed and mutants open alone (25
of 30, bar 26, the draw of release 1.5, ``signoff/pending``). ``frozen``
passed on base layers, clock tree, pins, pin order, outline and the six
kept layers, with the figures below, and ``equiv`` (against the
resynthesized patched design) and ``rtl`` (against the patched RTL)
passed.

::

    PASS  frozen       11 of 11 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF OPEN eqf-metal (not signed off): 29 passed; open: mutants

The next table compares the recorded figures with release 1.5 (run AS1).

=================================  ===============  ===============
Figure                             Release 1.5      Release 1.6
=================================  ===============  ===============
Setup, func SS                     +22.5 ps         +22.5 ps
Hold, func FF and SS               +5.6, +15.6 ps   +6.3, +16.1 ps
Power at TT on the workload        33.586 mW        33.586 mW
Clock network power                2.098 mW         2.098 mW
Static IR drop, worst rail         0.73%            0.73%
Clock slew at TT                   52.4 ps          52.4 ps
Placed cells                       39,853           39,853
Wire length                        255,251 um       255,297 um
=================================  ===============  ===============

The bench's eleven runs took 8.3 s of simulator wall time together in MS1
(11.2 s in AS1), within sign-off's 40 s, with the LAST_FAULT checks and the
added reads of the fault and reset runs.

The project's checks passed on the ECO layout (``make metal-checks``): scan
shift through all eight chains (1,543 cycles), the four-state reset runs on
the RTL, the synthesized netlist and the ECO netlist, the Vt mix and the Vt
of the worst paths, utilization, clock gating, the clock tree reading, the
floorplan and scan targets, the hold split and the spare check with the
used spare, whose bad copy failed as it must (``FAIL spare_07_oa21/A1 is
used but on tie net spare_07_low of cluster 7``). ``make metal-cone-proof``
passed on all 2^18 assignments of the 18 cut points of ``hrdata[9]``.

6 Not run or open
=================

- The mutants check is open by one mutant, as in every release since 1.1.
- The spare OA21 is RVT, like every spare, and the Vt mix is unchanged.
- The SRAM view is typical only, so power and IR are estimates.
- Release 1.6 was not laid out from its own RTL through the flow, since the
  ECO must keep release 1.5's base layers.
