.. ---------------------------------------------------------------------------
.. release_1.7.rst  Release run and CI run of release 1.7
.. ---------------------------------------------------------------------------

=====================================================
Runs R9, R9b and C7: release 1.7, clean checkout
=====================================================

1 Release run
=============

The release commit of release 1.7 is 82f0066. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once, alone on the machine from start to end, under
``scripts/memory_peak.sh`` with its memory trace (run R9). Its first phase
built releases 1.0 to 1.2 in order, release 1.3, release 1.4, and release
1.5 followed by release 1.6's ECO and release 1.7's layout, with their
views, in four chains side by side, and the shorter chains went on to own
checks. Its second phase ran two chains, each of four sign-offs followed by
own checks. It then held the eight final DEFs against
``runs/release_checksums.txt``.

The run ended after 8,912 s (149 minutes) with exit status 2, because two
steps failed; section 2 gives both, and run R9b ran them again. The next
table gives each chain, with the start of each step in seconds of the run
in its log.

=====================  ==================================================  ========  ======
Chain                  Steps                                               Time (s)  Status
=====================  ==================================================  ========  ======
release-build-1.0      1.0, 1.1 and 1.2 layouts and views, 1.2 checks      3,108     0
release-build-1.3      1.3 layout and views, overflow run                  2,061     0
release-build-1.4      1.4 layout and views, 1.4 checks                    1,678     1
release-build-1.5      1.5 layout and views, 1.6 ECO and views, 1.7        2,739     0
                       layout and views
release-signoff-a      sign-off of 1.0, 1.1, 1.3 and 1.4, checks of 1.0,   4,512     1
                       1.1 and 1.3
release-signoff-b      sign-off of 1.2, 1.5, 1.6 and 1.7, checks of 1.5,   5,777     0
                       1.6 and 1.7
=====================  ==================================================  ========  ======

All eight final DEFs matched ``runs/release_checksums.txt``:

::

  build/pnr/10_leakage.def: OK
  build/eco/pnr/6_fill.def: OK
  build/power/pnr/10_leakage.def: OK
  build/fast/pnr/10_leakage.def: OK
  build/ram128/pnr/10_leakage.def: OK
  build/area/pnr/10_leakage.def: OK
  build/metal/pnr/3_repair.def: OK
  build/respin/pnr/10_leakage.def: OK

Verdicts of the release run:

::

  SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN eqf-fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-ram128: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-area (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-metal (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  SIGNOFF OPEN eqf-respin (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The lock check passed in all seven configurations that ran, and the record
check passed in each against its release's recorded run (20 of 20 items;
release 1.7 against run RS2). Release 1.7 gave the verdict of RS2 with its
record check added: ``frozen`` passed on the pins, pin order, outline and
M8, M9, V7 and V8, its draw caught 25 of 30 (bar 26), open on its row, and
every other check passed. Releases 1.0 and 1.2 to 1.6 gave the verdicts with
which they were released.

The own checks of release 1.7 (``make respin-checks``) printed on the
rebuilt layout, in excerpt:

::

  scan-sim: PASS, 8 chains, 1543 cycles
  vt-report: PASS
  utilization: PASS, outline of 402 rows x 2814 sites kept; start 66.21% on that outline (reported only)
  clock-gating: PASS, every clock pin reaches core_clk or hclk
  spare-check: PASS, 440 spares as recorded, inputs driven, outputs unloaded, 6 listed flop(s) on ungated leaves of their own clock
  FAIL spare_06_flop/CLK on net _10688_ is behind clock gate u_ahb_regs.u_shadow_gate.u_icg (ICGx4_ASAP7_75t_SL), listed as free-running on hclk
  check_floorplan: all checks passed
  pixel-ports: PASS, 1.7 within 20 um
  hold-split: 557 hold buffers in build/respin/pnr/10_leakage.v

The FAIL line is the spare check on the bad copy (``make
spare-check-bad-gated``), which the target requires.

2 Failed steps and run R9b
==========================

Two steps of R9 failed, each a fault of the release commit, not of a
layout:

- ``eco-signoff``. Release 1.1's sign-off builds on its patch check, which
  writes the release 1.1 netlist patch again from the netlists and compares
  it with the committed one. The corrected netlist comparison (findings
  record, section 2) wrote a different patch, so the check failed and the
  sign-off did not start. Commits d064085 and f6c322c give the comparison
  an option that evaluates cells as when that patch was derived, and the
  patch check takes it, so release 1.1 rebuilds and signs off as released.
- ``ram128-checks``. The new schedule ran release 1.4's own checks in the
  first phase, but their utilization check reads release 1.2's final DEF,
  which chain 1.0 had not yet built. Commit 54d5642 moves them to the
  second phase. Every other check of release 1.4 in that step passed.

Run R9b then ran ``make eco-signoff`` and ``make ram128-checks`` in R9's
checkout and build folder at commit f6c322c, alone on the machine, under
``scripts/memory_peak.sh``:

::

  eco-patch-check: eco/fault_column_netlist.txt equals the patch written from the netlists
  SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
  eco-signoff 0 ram128-checks 0
  peak_in_use_mb 18028
  exit 0 after 1294 s

Release 1.1 gave the verdict with which it was released, with lock and
record passing, and release 1.4's own checks all passed, its utilization
check among them. The one sign-off alone peaked at 18.0 GB, 181 s after its
start.

3 Memory
========

The machine's memory in use (total less available, sampled every 5 s) was
at most 11.9 GB in the first phase and peaked at 47.0 of 48.3 GB at
3,402 s, 275 s into the second phase, when the sign-offs of releases 1.0
and 1.2 had started together at 3,127 s and no check ran beside them. The
burst above 40 GB lasted about a minute, and no process was killed for
memory.
The next peak, 35.6 GB at 4,649 s, came when the sign-offs of releases 1.3
and 1.5 had started 77 s apart.

The schedule of the release commit therefore did not meet the aim of 4 GB
to spare: it kept the checks away from two sign-offs, but the peak of R8
and R9 alike is the first minutes of two sign-offs together, each taking
about 20 GB more than in its later steps. Commit 1c4caf0 makes each
sign-off of ``make signoff`` hold a lock through its first 450 s, so that
no two sign-offs start within that time of each other. It was tried on a
small make file with three dummy steps, not in a release run, so its peak
is not measured.

4 CI run
========

CI's command (``make ci``) ran on a clean clone of the release commit with
an empty home and build folder, alone on the machine (run C7). It passed
27 steps and failed none in 1,016 s, 184 s inside the 20 minutes. Release
1.7's steps took 139 s: its synthesis of release 1.6's patched copy 13 s,
its flow through the stitch after the tree 102 s, the floorplan and scan
targets 4 s and the equivalence proof of that netlist 20 s, in place of
release 1.5's flow steps (127 s in C6). The stitch's DEF equals that of
layout RL1, and its setup at SS was +14.1 ps. The next table lists the
longer steps.

=====================  ========
Step                   Time (s)
=====================  ========
ram128-bench           179
bench                  158
metal-bench            132
power-flow             103
respin-flow            102
early                  93
fast-flow              39
flow                   36
ram128-flow            33
=====================  ========

5 Not run
=========

- The release run was not repeated with the commits that followed it, so
  the sign-off lock and the moved checks of release 1.4 were not run in a
  whole ``make signoff``.
- The peak memory of a release run with the lock is not known.
