.. ---------------------------------------------------------------------------
.. release_1.4.rst  Release run and CI run of release 1.4
.. ---------------------------------------------------------------------------

===========================================
Runs R6 and C4: release 1.4, clean checkout
===========================================

1 Release run
=============

The release commit of release 1.4 is 6da8884. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once (run R6). Its first phase built releases 1.0, 1.1
and 1.2 in order, release 1.3 from its pin file and release 1.4 from
synthesis, with their views, in three chains side by side. Its second phase
signed off 1.0, 1.1 and 1.3 in one chain and 1.2 and 1.4 in another, and ran
every release's own checks and the pin file check in a third. It then held
the five final DEFs against ``runs/release_checksums.txt``.

The run ended with exit status 0 after 5,464 s (91 minutes) of wall time,
on 15 cores with 47 GB. The first phase took 2,153 s (its longest chain,
releases 1.0 to 1.2; 1.3 took 1,277 s and 1.4 1,209 s), and the second
3,304 s (the own checks; the chain of 1.0, 1.1 and 1.3 took 3,198 s and that
of 1.2 and 1.4 2,337 s). Every step of every chain passed, and the five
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
release's recorded run (20 of 20 items). Release 1.4's own draw caught 27 of
30 (bar 26), as in run DS2: mutants 5, 19 and 21 survived, and 11, 23 and 31
were set aside. The draws of releases 1.0 to 1.3 caught 25 of 30 each.
Release 1.0's row whose reason starts with 'tool:' was tried again in this
run and stays open: mutant 23 was proved equivalent and mutant 30 survived.
Release 1.2 is also open on its goal on ``power_mw``, as released.

Among the own checks of the third chain, those of release 1.4
(``make ram128-checks``) printed on the rebuilt layout, in excerpt:

::

  scan-sim: PASS, 8 chains, 1599 cycles
  vt-report: PASS
  utilization: PASS, released outline kept; start 57.07% on that outline (sized at 56.00%)
  clock-gating: PASS, every clock pin reaches core_clk or hclk
  check_floorplan: all checks passed
  lockstep seed 1: PASS, 95753 core cycles, 83111 beats
  lockstep: 54 scan shift cycles with every 1.4 SRAM disabled, 4 of them with an access requested, 24 beats taken in scan
  lockstep two-state seed 1: PASS, 95753 core cycles, 83111 beats

3 Run R5, the commit before
===========================

Run R5 was the same ``make signoff`` from a clean checkout of commit 4c54e20,
the commit before the lockstep bench offered beats in scan (run L3 in
``runs/ram128_01_lockstep.rst``); no file that the layouts or sign-off read
changed between the two commits. It ended with exit status 0 after 5,768 s
(first phase 2,230 s, second 3,530 s), with the same five verdicts and the
five DEFs equal to their checksums. Release 1.4's draw caught 26 of 30 there:
mutant 23 survived where R6 and DS2 set it aside (``runs/mutants.rst``,
sections 5.1 and 6). Release 1.0's draw had mutant 23 set aside and 30
surviving (25 of 30). Its lockstep bench passed with no SRAM access
requested in scan.

4 Attempts not counted
======================

Four attempts from clean checkouts did not complete and are not counted. In the first (commit fac5c6e), two makes side by side checked the
same stage stamps of release 1.0 through one temporary file, and 1.2's
sign-off stopped at once; each process now writes its own file (commit
8e18e9e). In the second (commit 8e18e9e), the three sign-offs of the second
phase ran side by side and each was killed when the machine's 47 GB ran out;
``make signoff`` now runs at most two at once (commit cea9f94). In both, the
first phase rebuilt every final DEF to its checksum. The third (commit
cea9f94) was cut off in its second phase when the machine was shut down,
and its logs were lost with the build folder. The fourth (commit 6da8884)
was stopped after four minutes, when its folder was removed by mistake
while it ran; R6 then started again from a new clone.

5 CI runs
=========

Run C4 was ``.ci/run`` on a clean clone of the release commit 6da8884 with
an empty home folder and nothing else running on the machine (15 cores). It
passed 22 steps with 0 failed and took 980 s including the package
installation, within the 20-minute limit. Run C3, the same on commit 4c54e20,
passed 22 steps in 894 s; the two differ in the lockstep bench (32 s in C4,
25 s in C3) and otherwise by the spread of the machine's speed (the locked
bench took 171 s and 140 s). The steps took the times below, in s.

===================  ====  ====  ===================  ====  ====
Step                 C4    C3    Step                 C4    C3
===================  ====  ====  ===================  ====  ====
model                3     3     fast-flow            44    40
vectors              5     3     fast-floorplan       5     3
bench                171   140   fast-setup           0     0
eco-copy             5     3     fast-equivalence     20    18
eco-bench            164   132   ram128-copy          3     4
flow                 37    35    ram128-bench         182   190
equivalence          18    16    ram128-lockstep      32    25
early                111   110   ram128-flow          40    34
floorplan            3     3     ram128-floorplan     4     3
power-flow           104   106   ram128-setup         0     0
power-floorplan      4     4     ram128-equivalence   18    17
===================  ====  ====  ===================  ====  ====

Release 1.4's setup at SS after placement read +38.9 ps in both CI runs, as
in run DC1, and release 1.3's +37.5 ps. Run C2 (commit 99e7f3b, 22 passed
in 913 s) had the formal proof beside it in its first two minutes and is
superseded by C3 and C4.
