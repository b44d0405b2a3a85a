.. ---------------------------------------------------------------------------
.. release_1.1.rst  Release run of release 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

==================================
Run R2: release run of release 1.1
==================================

1 Run
=====

The release commit of release 1.1 is 5c646b9. It was cloned into a new
folder whose build folder was an empty folder, and ``make signoff`` was run
once. It rebuilt release 1.0 from the frozen files (synthesis, the layout to
GDS, the hand-off views and their check), ran its whole sign-off and every
check of the project's own, and then built release 1.1 on it: the patched
copy of the tree and its synthesis, the ECO's stages on the release 1.0
database, the ECO's views, its whole sign-off and its own checks.

::

    git clone <repository> eqf && cd eqf && git checkout 5c646b9
    make signoff

The run ended with exit status 0 after 3,917 s (65.3 minutes) of wall time,
which divided as follows, by the times of the files that each step wrote.

=============================================  ==========
Step                                           Wall time
=============================================  ==========
Release 1.0: synthesis, layout and GDS         4.2 min
Release 1.0: views, their check and sign-off   22.1 min
Release 1.0: own checks (overflow run); then   24.3 min
release 1.1: copy, synthesis, ECO stages,
views and their check
Release 1.1: sign-off                          13.2 min
Release 1.1: own checks                        1.5 min
=============================================  ==========

The final DEF of release 1.0 (``build/pnr/10_leakage.def``, sha256
db7b9deb...) and that of the ECO (``build/eco/pnr/6_fill.def``, sha256
c1edcdc9...) were byte for byte those of the builds of runs S5 and E3.

2 Verdicts
==========

Release 1.0 (``signoff/eqf.toml``) gave SIGNOFF PASS with 29 checks passed.
Mutant 30 was set aside by rule in this run, so the general draw caught 26
of 30. The verdict on the same inputs still varies between runs (run RB2,
``runs/mutants.rst``, section 1), so the 'tool:' row stays in
``signoff/pending``. The lock check had nothing to compare, because the
clean checkout has no copy of the locked limits beside it.

Release 1.1 (``signoff/eqf_eco.toml``) gave SIGNOFF OPEN with 29 checks
passed, and only the mutants check open on its row (25 of 30).

::

    SIGNOFF PASS eqf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  rtl          7 of 7 items passed, 779 s
    PASS  goals        8 of 8 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 429 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN eqf-eco (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, levels, faults

In both configurations the rebuilt check found the ten committed views equal
to the ones that the run built, and the record check found its 20 figures
within 2% of ``runs/signoff.csv``.

Every own check passed on each layout. On release 1.0: scan shift through
all eight chains (1,541 cycles), the four-state reset runs of the RTL and
both netlists, the Vt mix, the Vt of the worst paths, the starting
utilization (55.99%), the clock report, the clock tree reading, clock
gating, the floorplan and scan checks, and the long overflow run. On release
1.1: scan shift through the eight chains of the ECO's stitch report (1,551
cycles), the four-state reset runs of the patched RTL, its netlist and the
ECO netlist, the Vt mix, the Vt of the worst paths, the starting
utilization, clock gating, and the floorplan and scan checks.

3 Figures against the README
============================

The figures of the run equal those that the README and the release notes
give, as the next table shows.

===================================  ======================  ======================
Figure                               Release 1.0 (R1, R2)    Release 1.1 (E3, R2)
===================================  ======================  ======================
Setup at SS, func / shift            +24.4 / +886.7 ps       +24.4 / +887.6 ps
Hold at SS / FF                      +26.0 / +12.4 ps        +26.0 / +12.4 ps
Static IR drop, VDD                  0.490%                  0.490%
Placed cells, cell area              43,825, 7,388.0 um^2    43,961, 7,405.3 um^2
Power at TT on the workload          34.72 mW                34.73 mW
Coverage, lines / branches           99.6% / 99.0%           99.6% / 99.0%
Mutants, general / control draw      25 (R1), 26 (R2) / 19   25 / 19
ECO extent: added, removed, sized,   none                    162, 26, 8, 0, 408
moved, nets rerouted
===================================  ======================  ======================
