.. ---------------------------------------------------------------------------
.. release_1.0.rst  Release run of release 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

==================================
Run R1: release run of release 1.0
==================================

1 Run
=====

The release commit 1ea3b11 was cloned into a new folder with no build folder
and an empty home folder, and ``make signoff`` was run once. It rebuilt
synthesis, the layout to GDS, every hand-off view and its check, ran the
whole sign-off and then every check of the project's own.

::

    git clone <repository> eqf && cd eqf && git checkout 1ea3b11
    make signoff

The run ended with exit status 0 after 2,751 s (45.9 minutes) of wall time,
which divided as follows.

=============================================  ==========
Step                                           Wall time
=============================================  ==========
Synthesis                                      7 s
Floorplan to leakage recovery and GDS          5.8 min
Hand-off views and their check                 12.6 min
Sign-off                                       12.3 min
Own checks (overflow run about 9 minutes)      15.1 min
=============================================  ==========

2 Verdict
=========

Sign-off gave SIGNOFF OPEN: 28 checks passed, and only the mutants check was
open, on its row of ``signoff/pending`` (25 of 30 in the general draw, 19 of
20 in the control draw). The lock check had nothing to compare, because the
clean checkout has no copy of the locked limits beside it, and the four
other checks without anything to judge were those of run S3. The rebuilt
check found the ten committed views equal to the ones that the run built,
and the record check found its 20 figures within 2% of ``runs/signoff.csv``.

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    OPEN  mutants      1 of 2 items passed, 536 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN eqf (not signed off): 28 passed; open: mutants; not
            applicable: lock, frozen, antenna, levels, faults

Every own check passed: scan shift through all eight chains, the four-state
reset runs of the RTL and both netlists, the Vt mix, the Vt of the worst
paths, the starting utilization (55.99%), the clock report, the clock tree
reading, clock gating, the floorplan and scan checks, and the long overflow
run (``BENCH PASS`` after 61.2 million cycles).

3 Figures against the README
============================

The figures of the run equal those of run S3, which the README and the
release notes give, as the next table shows.

========================================  ==================  ==================
Figure                                    README (S3)         Release run R1
========================================  ==================  ==================
Setup at SS, func / shift                 +24.4 / +886.7 ps   +24.4 / +886.7 ps
Hold at SS / FF                           +26.0 / +12.4 ps    +26.0 / +12.4 ps
Static IR drop, VDD / VSS                 0.490% / 0.417%     0.490% / 0.417%
Placed cells, cell area                   43,825, 7,388 um^2  43,825, 7,388 um^2
Die area                                  20,106.6 um^2       20,106.6 um^2
Power at TT on the workload               34.7 mW             34.7 mW
Coverage, lines / branches                99.6% / 99.0%       99.6% / 99.0%
Mutants, general / control draw           25 / 19             25 / 19
Starting utilization                      55.99%              55.99%
Vt mix, SLVT / RVT                        1.1% / 91.7%        1.1% / 91.7%
========================================  ==================  ==================
