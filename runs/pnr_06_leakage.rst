.. ---------------------------------------------------------------------------
.. pnr_06_leakage.rst  Vt swaps for leakage on the routed layout
.. ---------------------------------------------------------------------------

==========================================
Run pnr-6: leakage recovery by Vt swaps
==========================================

1 Run
=====

The routed layout met the Vt mix of the specification before this run, but
its SLVT cells carried 69% of the TT leakage. The leakage stage
(``flow/leakage.tcl``) opens ``9_eco.odb`` with its SPEF in both modes at SS
and FF, and swaps each SLVT cell to RVT, or else to LVT, and each LVT cell
to RVT. A swap is kept only if every pin that it touches, and the output of
each driver whose load it changes, keeps 10 ps of setup slack and 5 ps of
hold slack in all four scenes. Cells with the most slack go first. Clock
gates and other cells on a clock path are left alone, so that the clock
arrivals stay as the tree was built. Only masters of the same size and pin
shapes are exchanged, so no wire is touched and the ECO stage's SPEF still
holds. The fillers are placed again, because they follow the implant of
their neighbours.

The stage ran on a copy of the layout folder. Make first rebuilt the copy
to the current functional constraints, and its ECO figures then equalled
those of ``build/pnr``. The commands were the following.

::

    make PNR_DIR=build/pnr-views leakage
    make vt-report FINAL_DEF=build/pnr-views/9_eco.def
    make vt-report FINAL_DEF=build/pnr-views/10_leakage.def
    make PNR_DIR=build/pnr-views PNR_FINAL_STAGE=10_leakage views

The last command ran with the GDS rule taking ``10_leakage.def``. Setup and
hold were also read in separate openroad sessions with one corner and one
mode each, from the DEF and SPEF, as sign-off reads them.

2 Findings
==========

The first two tries ran on the layout of run pnr-5. After the swaps the
worst setup slack at SS was 8.8 ps, below the 10 ps margin, on a path from
``u_window.window_bottom[23]`` to ``u_corr_array.product[4][0][14]``. Each
swap on it had passed its own pin checks. Small changes that those checks
do not see, such as the load of a swapped flop's clock pin on its leaf
buffer, can add up along a path. The stage now takes back every swap on
each path that ends below a margin, and repeats until none is left.

The second try then stopped on five slew, capacitance or fanout
violations, since a slower flavour drives its load more weakly. The swapped cell at each violating pin and the driver of its net
now get their flavour back in the same loop. In this run the loop took back
27 of 3,943 swaps.

The stage log reported the following.

::

    leakage: before, SLVT 1912, LVT 5124, RVT 34565 cells, SS cell leakage 256.1 uW
    leakage: 6891 SLVT and LVT cells to try, 145 clock path cells kept
    leakage: 1275 SLVT to RVT, 237 SLVT to LVT, 2431 LVT to RVT, 2948 kept
    leakage: 27 swaps taken back on paths below a margin or at a broken limit
    leakage: after,  SLVT 424, LVT 2930, RVT 38247 cells, SS cell leakage 164.1 uW (35.9% less)

3 Results
=========

The Vt mix and the TT leakage by class, as ``make vt-report`` gives them,
are compared in the next table.

========  ==============  ==============  =================  =================
Class     Cells before    Cells after     TT leakage         TT leakage
                                          before (uW)        after (uW)
========  ==============  ==============  =================  =================
SLVT      1,912 (4.6%)    424 (1.0%)      31.280 (68.6%)     11.876 (49.9%)
LVT       5,134 (12.3%)   2,940 (7.1%)    7.816 (17.1%)      4.927 (20.7%)
RVT       34,565 (83.1%)  38,247 (91.9%)  6.503 (14.3%)      7.000 (29.4%)
Total     41,611          41,611          45.599             23.803
========  ==============  ==============  =================  =================

The standard-cell leakage falls by 48% at TT and by 36% at SS. Of the 424
SLVT cells left, 104 are clock gates, which carry a little over half of the
SLVT leakage that remains. Both layouts pass the mix of the specification.

Setup and hold slack are given in the next table, first as the stage reads
them with all four scenes loaded, then from one session for each corner and
mode.

=====================================  ===========  ===========
Figure (ps)                            Before       After
=====================================  ===========  ===========
Setup, func SS, stage                  +40.4        +10.0
Setup, func FF, stage                  +293.2       +257.1
Setup, shift SS, stage                 +872.6       +893.1
Setup, shift FF, stage                 +911.4       +920.5
Hold, func SS, stage                   +22.4        +25.8
Hold, func FF, stage                   +8.2         +8.2
Hold, shift SS, stage                  +22.4        +25.8
Hold, shift FF, stage                  +8.2         +8.2
Setup, func SS, one corner             +40.7        +10.0
Setup, func FF, one corner             +304.3       +274.9
Setup, shift SS, one corner            +872.6       +893.1
Hold, func FF, one corner              +8.1         +8.1
Hold, shift FF, one corner             +11.3        +11.0
=====================================  ===========  ===========

The stage found no slew, capacitance or fanout violation after the swaps,
and its constraint, macro and supply checks passed. The NETS section of
``10_leakage.def`` equals that of ``9_eco.def``. The stage took 141 s on
four threads.

The hand-off views written from ``10_leakage`` passed their read-back. The
models give a clock-to-output of 289 to 772 ps at SS and 149 to 372 ps at
FF.

4 Vt mix on the critical paths
==============================

The specification expects leakage recovery to press on the accumulator adds
and the lane sums. ``make vt-paths`` (``scripts/vt_paths.tcl``) times the
final layout at SS with its SPEF and the functional constraints, takes the
worst path to each of the 200 worst setup endpoints, and counts the Vt of
the cells on them, each cell once. It counts the same for the fan-in cones
of the data pins of the 920 accumulator registers and of the 391 lane-sum
registers, back to the registers before them. Clocked cells (flops, clock
gates and the lockup latch) are counted apart, because nearly all flops are
RVT and would hide the mix of the logic.
The paths were read on the layout that the flow now builds, in which the
leakage stage keeps 20 ps of setup slack instead of 10 (43,825 cells, SLVT
1.1%, LVT 7.1%, RVT 91.7%).

The logic cells of each set by Vt, with the worst setup slack of the set,
are given in the next table.

==================  ===========  ============  =============  ==============  ===========
Set                 Logic cells  SLVT          LVT            RVT             Slack (ps)
==================  ===========  ============  =============  ==============  ===========
Block               33,396       355 (1.1%)    2,822 (8.5%)   30,219 (90.5%)  +20.0
Worst 200 paths     1,891        149 (7.9%)    896 (47.4%)    846 (44.7%)     +20.0
Accumulator cone    3,726        119 (3.2%)    169 (4.5%)     3,438 (92.3%)   +20.7
Lane-sum cone       860          17 (2.0%)     325 (37.8%)    518 (60.2%)     +20.2
==================  ===========  ============  =============  ==============  ===========

The clocked cells are 95.8% RVT in the block, 82.9% on the worst paths and
95% in both cones. The worst 200 endpoints lie between +20.0 and +23.4 ps,
the margin that the leakage stage keeps and little more. The report groups
them by register, and its largest groups are the following (count and worst
slack in ps).

::

    u_accumulators.accumulator                               14      20.7
    u_corr_array.lane_sum                                    21      20.2
    u_corr_array.product                                     51      20.1
    u_swath_update.g_store[*].value                          65      20.0

Most of the rest end in the solver's operand and FMA stage registers. The
worst paths keep seven times the block's share of SLVT and over five times
its share of LVT. The accumulator cone as a whole is as RVT as the block,
and only 14 of its 920 registers are among the worst endpoints. The
lane-sum cone keeps 38% LVT.

5 Not checked
=============

Sign-off was not run on ``10_leakage.def``, so the figures above are the
flow's and openroad's, not sign-off's. DRC of the new GDS was not run.
Leakage rests on the kit's Liberty as given. Clock gates were not tried,
and cells were not swapped to a smaller size. The Vt mix on the critical
paths was read at SS in the functional mode alone, with one path to each
endpoint.
