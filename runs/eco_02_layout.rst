.. ---------------------------------------------------------------------------
.. eco_02_layout.rst  Release 1.1 ECO: result against its plan
.. ---------------------------------------------------------------------------

==========================================
ECO runs E1 to E3: the fault column on 1.0
==========================================

1 Runs
======

``make eco-layout`` took the released database through the six ECO stages in
about one minute, and ``make eco-views`` followed. The layout is the one that
the ECO stages build at commit 3bf1032 and at every later commit, since later
commits change no input of the stages. Three whole sign-off runs of the ECO
layout (``signoff run signoff/eqf_eco.toml``) were made on it, as the next
table shows.

=====  ==========  ============  ==============================================
Run    Commit      signoff       Verdict
=====  ==========  ============  ==============================================
E1     3bf1032     before 1.6d   SIGNOFF FAIL on the record check alone, which
                                 had no row for the ECO yet; mutants open on
                                 its row (25 of 30); 29 checks passed
E2     e86b872     1.6d          SIGNOFF OPEN, mutants open on its row (25 of
                                 30); its record was not kept, because the
                                 patched copy of the tree was written again
                                 while it ran
E3     2ba2b5d     1.6d          SIGNOFF OPEN, mutants open on its row (25 of
                                 30), 29 checks passed; figures written to
                                 ``runs/signoff.csv`` with ``--record``
=====  ==========  ============  ==============================================

Every figure of E1, E2 and E3 is the same. The excerpt of run E3 follows.

::

    PASS  frozen       3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  rtl          7 of 7 items passed, 863 s
    PASS  goals        8 of 8 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 457 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN eqf-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

The project's checks on the same layout (``make eco-checks``, inside the
``make signoff`` run of the same session) passed: scan shift through the
eight chains of the ECO's stitch report (1,551 cycles), four-state reset on
the patched RTL, its synthesized netlist and the ECO netlist, Vt mix (SLVT
1.1%, RVT 91.7%, TT cell leakage 25.5 uW), Vt of the worst paths,
utilization (start 55.99%), clock gating (97.7% of 10,302 registers behind
a gate) and the floorplan and scan targets.

2 Plan against result
=====================

The plan (``runs/eco_01_plan.rst``) against the figures of sign-off's frozen
check and of the stages is given in the next table.

=============================  ==================================  ==================================
Item                           Plan                                Result (E3)
=============================  ==================================  ==================================
Cells added                    113, and a few tens of repair       162: 113 by the patch, 49 by the
                                                                   repair of touched nets
Cells removed                  26                                  26
Cells sized                    not planned                         8, by the repair
Released cells moved           none                                none
Nets                           about 250 touched                   354 routed again by the stages,
                                                                   408 counted as rerouted
New flops on chains            12 core ahead of the latch, 8       as planned, chains of 1,284 to
                               fabric behind it                    1,295 flops
Clock gates added              none                                none
Abstract LEF                   unchanged                           byte for byte release 1.0's
=============================  ==================================  ==================================

The goals of the ECO's configuration bound the extent at 180 cells added, 30
removed, 12 sized, none moved and 450 nets rerouted, about 10% above the
trial, which run E1 is.

3 Stages
========

The stages and what each did are given in the next table, with the flow's own
timing where a stage reports it.

==========  ============================================================  ==================
Stage       Result                                                        Setup SS, hold FF
==========  ============================================================  ==================
patch       113 cells added (20 flops), 4 port buffers reconnected, 26
            removed, 21 new loads moved onto nearer nets of repair trees
place       3,124 fillers removed around the new cells; new cells moved
            1.36 um on average, 8.64 um at most
scan        20 flops stitched, each in front of the nearest chain flop
            of its domain
route       266 nets routed again, no router violation                    +17.1 ps, +1.3 ps
repair      7 listed slew nets and the touched nets: 49 cells added, 8    +17.1 ps, +13.0 ps
            sized, 88 nets routed again, no pin above the slew margin
fill        Fillers in every gap                                          +17.1 ps, +13.0 ps
==========  ============================================================  ==================

The setup and hold figures of this table are the flow's own, from its
estimate of the routed parasitics. Sign-off's are in section 4.


4 What the ECO kept
===================

The reference run (``make eco-reference``) took the patched copy through the
whole 1.0 flow from synthesis to routing, without the ECO and without leakage
recovery. Its setup, hold and power come from sign-off on its routed DEF
(``signoff run signoff/eqf_eco.toml -D layout=build/eco/reference/8_route
--only slack,power,electrical,clocks``), its cells from the flow. The next
table sets it beside release 1.0 (run S5) and the ECO (run E3).

===============================  ==============  ==============  ======================
Figure                           Release 1.0     ECO, E3         Reference, routed
===============================  ==============  ==============  ======================
Setup, func SS                   +24.4 ps        +24.4 ps        +39.8 ps
Hold, FF                         +12.4 ps        +12.4 ps        +12.1 ps
Power at TT on the workload      34.72 mW        34.73 mW        35.11 mW
Placed cells                     43,825          43,961          43,266 (flow)
Cell area                        7,388.0 um^2    7,405.3 um^2    7,345.4 um^2 (flow)
SLVT and RVT share               1.1%, 91.7%     1.1%, 91.8%     4.6%, 84.6% (flow)
Worst signal slew, SS            316.2 ps        282.8 ps        260.0 ps
===============================  ==============  ==============  ======================

The ECO kept release 1.0's timing to within 0.01 ps, its Vt mix and its
power, and it added 136 placed cells to it. The reference run has more setup
slack and fewer cells, but it has not been through leakage recovery, so its
SLVT share is four times the ECO's, and it would need its own recovery,
views and sign-off, with a new layout for the chip. The ECO gave away the
chance to use the reference's lower cell count.

5 Slew of the released layout
=============================

The repair stage listed the nets of the released layout above the flow's own
margin of 10% of the 320 ps limit at SS, by the flow's timing of the routed
ECO before repair, as the next table shows. Each is the output of a hold
buffer, and each was brought within the margin by sizing or buffering.

==========  ==========  ============  =====================
Net         Driver      Slew before   After the repair
==========  ==========  ============  =====================
net3173     hold3910    318.4 ps      within 288 ps
net3136     hold3873    305.9 ps      within 288 ps
net3175     hold3912    305.7 ps      within 288 ps
net3172     hold3909    299.9 ps      within 288 ps
net3166     hold3903    298.9 ps      within 288 ps
net3151     hold3888    298.3 ps      within 288 ps
net3140     hold3877    289.5 ps      within 288 ps
==========  ==========  ============  =====================

Sign-off's worst signal slew at SS went from 316.2 ps at ``hold3910/Y`` (run
S5) to 282.8 ps at ``hold7968/A`` (run E3). Two earlier tries left two pins at
295 ps: one with every cell locked during the repair, which kept it from
sizing the hold buffers, and one that repaired hold last, whose new delay
cells were slow drivers.

6 Tries that failed
===================

The following tries of the stages failed and were mended before E1:

* The first patch reused frozen gates by name. Layout repair had moved
  gate ``_38141_`` behind a new inverter, so the four ``hrdata[7:4]``
  outputs differed from the patched synthesis (``equiv``: 4 of 181 outputs
  differ). Nets are now matched in the layout's own netlist, each over its
  whole truth table.
* New loads on the core reset synchronizer's root net slowed
  ``s_axis_tready`` to -104.7 ps by the flow's timing. They now go onto the
  nearest net of the repair tree with the same polarity.
* The repair legalized 6,323 released cells out of place. Every held cell
  is now locked while the repair runs.
* New registers were named without the escapes that the database uses for
  bus indices, so the SPEF did not fit the DEF in ``make vt-paths``.

7 Not checked
=============

``make eco-patch-proof``, which proves the patch applied to the released
layout's netlist equal to the patched RTL, ended inconclusive after 2,345 s
(exit 2). The same proof on the frozen synthesized netlist, with the first
patch, proved equivalence in about 4 minutes. The final layout stands on
sign-off's ``equiv`` and ``rtl`` checks, which passed. The ECO's layout stages
are not in CI, because CI runs the flow only to detailed placement.
