.. ---------------------------------------------------------------------------
.. release_1.4.rst  Release run and CI run of release 1.4
.. ---------------------------------------------------------------------------

===========================================
Runs R5 and C3: release 1.4, clean checkout
===========================================

1 Release run
=============

The release commit of release 1.4 is 4c54e20. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once (run R5). Its first phase built releases 1.0, 1.1
and 1.2 in order, release 1.3 from its pin file and release 1.4 from
synthesis, with their views, in three chains side by side. Its second phase
signed off 1.0, 1.1 and 1.3 in one chain and 1.2 and 1.4 in another, and ran
every release's own checks and the pin file check in a third. It then held
the five final DEFs against ``runs/release_checksums.txt``.

The run ended with exit status 0 after 5,768 s (96 minutes) of wall time,
on 15 cores with 47 GB. The first phase took 2,230 s (its longest chain,
releases 1.0 to 1.2; 1.3 took 1,303 s and 1.4 1,227 s), and the second
3,530 s (the chain of 1.0, 1.1 and 1.3; that of 1.2 and 1.4 took 2,462 s and
the own checks 3,503 s). Every step of every chain passed, and the five
final DEFs matched ``runs/release_checksums.txt``:

::

  build/pnr/10_leakage.def: OK
  build/eco/pnr/6_fill.def: OK
  build/power/pnr/10_leakage.def: OK
  build/fast/pnr/10_leakage.def: OK
  build/ram128/pnr/10_leakage.def: OK

2 Verdicts
==========

::

  SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-ram128: 31 passed; not applicable: antenna, levels, faults

The lock check passed in each configuration, since the locked files stood
beside the checkout, and the record check passed in each against its
release's recorded run (20 of 20 items). Release 1.4's own draw caught 26 of
30 (bar 26): mutants 5, 19, 21 and 23 survived and 11 was set aside and
redrawn. Run DS2 had caught 27, with 23 set aside; the verdict on mutant 23
varies between runs as in release 1.1's draw, and its proof is in
``runs/mutants.rst``, section 5.1. The draws of releases 1.0 to 1.3 caught
25 of 30 each. Release 1.0's row whose reason starts with 'tool:' was tried
again in this run and stays open: mutant 30 survived and 23 was set aside.
Release 1.2 is also open on its goal on ``power_mw``, as released.

Among the own checks of the third chain, those of release 1.4
(``make ram128-checks``) printed on the rebuilt layout, in excerpt:

::

  scan-sim: PASS, 8 chains, 1599 cycles
  vt-report: PASS
  utilization: PASS, released outline kept; start 57.07% on that outline (sized at 56.00%)
  clock-gating: PASS, every clock pin reaches core_clk or hclk
  check_floorplan: all checks passed
  lockstep seed 1: PASS, 95752 core cycles, 83111 beats
  lockstep: 54 scan shift cycles with every 1.4 SRAM disabled
  lockstep two-state seed 1: PASS, 95752 core cycles, 83111 beats

3 Attempts before R5
====================

Three earlier attempts from clean checkouts did not complete and are not
counted. In the first (commit fac5c6e), two makes side by side checked the
same stage stamps of release 1.0 through one temporary file, and 1.2's
sign-off stopped at once; each process now writes its own file (commit
8e18e9e). In the second (commit 8e18e9e), the three sign-offs of the second
phase ran side by side and each was killed when the machine's 47 GB ran out;
``make signoff`` now runs at most two at once (commit cea9f94). In both, the
first phase rebuilt every final DEF to its checksum. The third (commit
cea9f94) was cut off in its second phase when the machine was shut down,
and its logs were lost with the build folder.

4 CI run
========

Run C3 was ``.ci/run`` on a clean clone of the release commit 4c54e20 with
an empty home folder and nothing else running on the machine (15 cores). It
passed 22 steps with 0 failed and took 894 s including the package
installation, within the 20-minute limit. The steps took the times below,
in s.

===================  ====  ===================  ====
Step                 Time  Step                 Time
===================  ====  ===================  ====
model                3     fast-flow            40
vectors              3     fast-floorplan       3
bench                140   fast-setup           0
eco-copy             3     fast-equivalence     18
eco-bench            132   ram128-copy          4
flow                 35    ram128-bench         190
equivalence          16    ram128-lockstep      25
early                110   ram128-flow          34
floorplan            3     ram128-floorplan     3
power-flow           106   ram128-setup         0
power-floorplan      4     ram128-equivalence   17
===================  ====  ===================  ====

Release 1.4's setup at SS after placement read +38.9 ps in the CI run, as
in run DC1, and release 1.3's +37.5 ps. Run C2 (commit 99e7f3b, 22 passed
in 913 s) had the formal proof beside it in its first two minutes and is
superseded by C3.
