.. ---------------------------------------------------------------------------
.. release_1.3.rst  Release run and CI run of release 1.3
.. ---------------------------------------------------------------------------

===========================================
Runs R4 and C1: release 1.3, clean checkout
===========================================

1 Release run
=============

The release commit of release 1.3 is 4ebf301. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once (run R4). It rebuilt releases 1.0, 1.1 and 1.2 and
signed each off with its own checks, held the pin file of release 1.3
against the rebuilt 1.2 DEF, built release 1.3 from synthesis with its views,
signed it off with its own checks, and held the four final DEFs against
``runs/release_checksums.txt``.

The run ended with exit status 0 after 9,386 s (156.4 minutes). All four
DEFs matched their checksums, so the final DEF of release 1.3 (sha256
ab476d8196d64288...) equals that of run FS2, and the pin file equals the
pins of the rebuilt 1.2 DEF.

2 Verdicts
==========

::

    SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
    SIGNOFF OPEN eqf-fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The lock check passed in each configuration, since the locked files stood
beside the checkout. Each draw caught 25 of 30 mutants, on release 1.0's
'tool:' row and on the rows of releases 1.1 to 1.3. Release 1.2 is also open
on its goal on ``power_mw`` (33.72 mW against 33.70 mW). Release 1.3's
record check passed against run FS2 (36.387 mW against its goal of
37.0 mW). Every own check passed on the four layouts, the crossing run of
release 1.3 at 820 ps among them (12 of 12 phase bins).

3 CI run
========

Run C1 was ``.ci/run`` on a clean clone of commit 4ebf301 with an empty home
folder, with nothing else running on the machine. It passed 15 steps with 0
failed and took 642 s including the package installation, within the
20-minute limit. The steps took the times below, in s.

===================  ====  ===================  ====
Step                 Time  Step                 Time
===================  ====  ===================  ====
model                2     early                104
vectors              3     floorplan            3
bench                143   power-flow           111
eco-copy             2     power-floorplan      3
eco-bench            154   fast-flow            42
flow                 33    fast-floorplan       3
equivalence          15    fast-setup           0
fast-equivalence     19
===================  ====  ===================  ====

Release 1.3's setup at SS after placement printed as +37.5 ps with a TNS of
0. The earlier record timed CI at 1,155 s beside a whole sign-off, when its
release 1.2 step still built the 1.0 and 1.1 layouts.
