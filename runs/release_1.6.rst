.. ---------------------------------------------------------------------------
.. release_1.6.rst  Release run and CI run of release 1.6
.. ---------------------------------------------------------------------------

===========================================
Runs R8 and C6: release 1.6, clean checkout
===========================================

1 Release run
=============

The release commit of release 1.6 is 3e7e428. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once, alone on the machine from start to end, under
``scripts/memory_peak.sh`` (run R8). Its first phase synthesized release
1.2's patched copy once, then built releases 1.0, 1.1 and 1.2 in order,
release 1.3 from its pin file, release 1.4, and release 1.5 followed by the
ECO of release 1.6 on release 1.5's rebuilt database, with their views, in
four chains side by side. Its second phase signed off 1.0, 1.1 and 1.3 in
one chain and 1.2, 1.4, 1.5 and 1.6 in another, and ran the own checks of
1.0 to 1.3 in a third and of 1.4 to 1.6 in a fourth. It then held the seven
final DEFs against ``runs/release_checksums.txt``. The ECO starts from
release 1.5's routed database, which CI does not build, so the ECO is built
and signed off here and not in CI.

The run ended with exit status 0 after 7,386 s (123 minutes) on 15 cores
with 47 GB. The next table gives the time of each chain.

=====================  ==========================================  ========
Chain                  Steps                                       Time (s)
=====================  ==========================================  ========
release-build-1.0      1.0, 1.1 and 1.2 layouts and views          2,283
release-build-1.3      1.3 layout and views                        1,277
release-build-1.4      1.4 layout and views                        1,192
release-build-1.5      1.5 layout and views, 1.6 ECO and views     1,621
release-signoff-a      sign-off of 1.0, 1.1 and 1.3                3,870
release-signoff-b      sign-off of 1.2, 1.4, 1.5 and 1.6           5,079
release-checks         own checks of 1.0 to 1.3                    3,810
release-checks-b       own checks of 1.4, 1.5 and 1.6              2,575
=====================  ==========================================  ========

The machine's memory in use (total less available, sampled every 5 s) was
0.8 GB at the start and peaked at 46.5 GB of 48.3 GB, 2,599 s in, when the
sign-offs of releases 1.0 and 1.2 and the two chains of checks had just
started. No process was killed for memory, so the seven releases fit at two
sign-offs at once, with 1.8 GB to spare at the peak:

::

  command        make signoff
  exit_status    0
  seconds        7386
  samples        1474
  total_mb       48330
  in_use_at_start_mb 773
  peak_in_use_mb 46500
  peak_at_s      2599
  oom_kills      0

The seven final DEFs matched ``runs/release_checksums.txt``:

::

  build/pnr/10_leakage.def: OK
  build/eco/pnr/6_fill.def: OK
  build/power/pnr/10_leakage.def: OK
  build/fast/pnr/10_leakage.def: OK
  build/ram128/pnr/10_leakage.def: OK
  build/area/pnr/10_leakage.def: OK
  build/metal/pnr/3_repair.def: OK

Verdicts of the release run:

::

  SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-ram128: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-area (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-metal (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The lock check passed in all seven configurations, since the locked files
stood beside the checkout, and the record check passed in each against its
release's recorded run (release 1.6: 20 of 20 items, against run MS1).
Release 1.6's ``frozen`` check passed on its 11 items with 0 cells added,
removed, resized or moved and 5 nets rerouted, and its draw caught 25 of 30
(bar 26) as in MS1, open on its row; every other check of release 1.6
passed, ``equiv``, ``rtl`` and its goals among them. Releases 1.0 to 1.5
gave the verdicts with which they were released: 1.4 PASS, 1.2 open on its
mutants and power rows, and 1.0, 1.1, 1.3 and 1.5 open on their mutants
rows.

The own checks of release 1.6 (``make metal-checks``) printed on the
rebuilt layout, in excerpt:

::

  eco-cone-proof: PASS, 1 endpoints proved
  scan-sim: PASS, 8 chains, 1543 cycles
  spare-check: PASS, 440 spares as recorded, 1 used and connected, 439 unused with inputs tied and outputs unloaded, dont_touch set
  spare-check-bad-used: build/metal/checks/spares_bad_used.def, spare_07_oa21/A1 back on its tie net
  FAIL spare_07_oa21/A1 is used but on tie net spare_07_low of cluster 7
  check_floorplan: all checks passed
  hold-split: 923 hold buffers in build/metal/pnr/3_repair.v

The FAIL line is the spare check on the bad copy, which the target requires.

2 CI run
========

CI's command (``make ci``) ran on a clean clone of the release commit with
an empty home and build folder, alone on the machine (run C6). It passed
26 steps and failed none in 1,004 s, 196 s inside the 20 minutes. The steps
of release 1.6's copy took 4 s (``metal-copy``) and 128 s (``metal-bench``:
bench, coverage and mutants on the patched RTL), in place of release 1.1's
copy and bench, which took 3 s and 143 s in run C5 (1,046 s in all). The
next table lists the longer steps.

=====================  ========
Step                   Time (s)
=====================  ========
bench                  162
metal-bench            128
ram128-bench           181
area-flow              105
power-flow             96
early                  93
fast-flow              43
ram128-flow            38
flow                   30
ram128-lockstep        26
=====================  ========

3 Not run
=========

- The release run was not repeated. Its memory peak left 1.8 GB, so a
  heavier step would need fewer sign-offs at once.
- CI does not build release 1.5's layout, so the ECO's stages, its cone
  proof on the layout's netlist and its sign-off run only in the release
  run.
