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

4 Not checked
=============

Sign-off was not run on ``10_leakage.def``, so the figures above are the
flow's and openroad's, not sign-off's. DRC of the new GDS was not run.
Leakage rests on the kit's Liberty as given. Clock gates were not tried,
and cells were not swapped to a smaller size.
