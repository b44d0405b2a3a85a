.. ---------------------------------------------------------------------------
.. release_1.5.rst  Release run and CI run of release 1.5
.. ---------------------------------------------------------------------------

===========================================
Runs R7 and C5: release 1.5, clean checkout
===========================================

1 Release run
=============

The release commit of release 1.5 is 5c9b153. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once (run R7). Its first phase synthesized release 1.2's
patched copy once, then built releases 1.0, 1.1 and 1.2 in order, release
1.3 from its pin file, release 1.4 and release 1.5 from synthesis, with
their views, in four chains side by side. Its second phase signed off 1.0,
1.1 and 1.3 in one chain and 1.2, 1.4 and 1.5 in another, and ran the own
checks of 1.0 to 1.3 in a third and of 1.4 and 1.5 in a fourth. It then
held the six final DEFs against ``runs/release_checksums.txt``.

The run ended after 5,648 s (94 minutes) of wall time on 15 cores with
47 GB, with exit status 2: one step failed. The first phase took 2,065 s
(its longest chain, releases 1.0 to 1.2, 2,049 s; 1.3 took 1,208 s, 1.4
1,171 s and 1.5 1,122 s), and the second 3,583 s (the chain of 1.0, 1.1 and
1.3 took 3,575 s, that of 1.2, 1.4 and 1.5 2,942 s, the own checks 3,256 s
and 1,631 s). Every step passed but the sign-off of release 1.2
(``power-signoff``), which the machine's out-of-memory killer stopped 277 s
into its run (after its ``frozen`` check had passed), while a reading of
the static drop (run AI1) ran beside the release run and took several GB;
readings of the machine after the kill, with two sign-offs and the checks
running, showed 19 to 24 GB in use. The
six final DEFs matched ``runs/release_checksums.txt``:

::

  build/pnr/10_leakage.def: OK
  build/eco/pnr/6_fill.def: OK
  build/power/pnr/10_leakage.def: OK
  build/fast/pnr/10_leakage.def: OK
  build/ram128/pnr/10_leakage.def: OK
  build/area/pnr/10_leakage.def: OK

The sign-off of release 1.2 was run again alone in the same folder once the
second chain had ended (``make power-signoff``, run R7b), beside the last
sign-off of the first chain. It ended with exit status 0 after 920 s:
``SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants,
goals``, its lock check passing, its record check passing (20 of 20
items), and ``power_mw`` at 33.724 mW on its row as released.

Verdicts of the release run:

::

  SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-ram128: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals (run R7b)
  SIGNOFF OPEN eqf-area (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The lock check passed in each configuration, since the locked files stood
beside the checkout, and the record check passed in each against its
release's recorded run (release 1.5: 20 of 20 items, against run AS1).
Release 1.5's draw caught 25 of 30 (bar 26), as in AS1, open on its row;
every other check of release 1.5 passed, its goals among them. Release
1.4's draw caught enough to pass (2 of 2 items). Releases 1.0, 1.1 and 1.3
are open on their mutants rows as released.

The own checks of release 1.5 (``make area-checks``) printed on the rebuilt
layout, in excerpt:

::

  scan-sim: PASS, 8 chains, 1543 cycles
  vt-report: PASS
  utilization: PASS, outline of 402 rows x 2814 sites kept; start 66.31% on that outline (reported only)
  clock-gating: PASS, every clock pin reaches core_clk or hclk
  spare-check: PASS, 440 spares as recorded, inputs driven, outputs unloaded
  check_floorplan: all checks passed
  hold-split: 923 hold buffers in build/area/pnr/10_leakage.v

2 CI run
========

Run C5 was ``.ci/run`` on a clean clone of the release commit 5c9b153 with
an empty home folder, started with nothing else of the project's running
on the machine (15 cores); a reading of the layout's port arcs in Python, on
one core, ended in its first minutes. It passed 26 steps with 0 failed and
took 1,046 s including the package installation, within the 20-minute
limit. Release 1.5's flow through the stitch after the tree took 111 s and
the proof of that netlist 19 s; its setup at SS after the stitch read
+26.8 ps, as in run A1, and its ``7_restitch.def`` equals A1's. No step of
release 1.4's CI was moved to the release run. The steps took the times
below, in s.

===================  ====  ===================  ====
Step                 C5    Step                 C5
===================  ====  ===================  ====
model                3     fast-setup           0
vectors              3     fast-equivalence     17
bench                147   ram128-copy          4
eco-copy             3     ram128-bench         179
eco-bench            143   ram128-lockstep      26
flow                 36    ram128-flow          36
equivalence          16    ram128-floorplan     4
early                113   ram128-setup         0
floorplan            3     area-flow            111
power-flow           114   area-floorplan       4
power-floorplan      3     area-setup           0
fast-flow            37    area-equivalence     19
fast-floorplan       4     ram128-equivalence   16
===================  ====  ===================  ====

A clean clone's CI run of commit 05821f1, beside the whole sign-off AS0
and not counted, passed the same 26 steps in 973 s.
