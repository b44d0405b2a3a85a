.. ---------------------------------------------------------------------------
.. release_1.8.rst  Release run and CI run of release 1.8
.. ---------------------------------------------------------------------------

=============================================
Runs R10 and C8: release 1.8, clean checkout
=============================================

1 Release run R10
=================

Run R10 is ``make signoff`` on a clean clone of commit 176e424, beside the
lock, with ``build/`` linked to an empty folder and with the peak memory
traced (``scripts/memory_peak.sh``). For its first 1,100 s CI run C8 ran
beside it. ``make signoff`` is now the release run of release 1.8 alone: it
built release 1.7's layout, the frozen start, then release 1.8's patched
copy, synthesis, layout and views, ran release 1.8's whole sign-off, its own
checks, the long overflow run and that run on the mutant of the clear
hand-off, and held both final DEFs against ``runs/release_checksums.txt``.

The run ended after 3,537 s with exit status 0, and every step passed. The
next table gives the start of each step in seconds of the run.

=======================  ======================================================  =========
Step                     Content                                                 Start (s)
=======================  ======================================================  =========
``respin-layout``        Release 1.7's synthesis and layout (the frozen start)   1
``fix-views``            Release 1.8's copy, synthesis, layout, GDS and views    336
``fix-signoff``          Release 1.8's whole sign-off                            1,365
``fix-checks``           The project's checks on release 1.8's layout            2,270
``fix-overflow-sim``     The long overflow run, ``overflow-sim: PASS``           2,592
``fix-overflow-mutant``  The same run on the mutant, both new cases failing      3,309
=======================  ======================================================  =========

Both final DEFs matched their records:

::

  build/respin/pnr/10_leakage.def: OK
  build/fix/pnr/10_leakage.def: OK

The sign-off gave the figures of run XS2, and its record check against XS2
passed:

::

  SIGNOFF PASS eqf-fix: 31 passed; not applicable: antenna, levels, faults

Its general mutant draw again set mutant 23 aside by rule and caught 26 of
30, and the control draw caught 19 of 20. The project's checks passed as on
layout XL2.

The machine's memory in use (total less available, sampled every 5 s) was
0.55 GB at the start and peaked at 16.3 of 48.3 GB at 1,512 s, during the
views with CI beside them. No process was killed for memory.


2 CI run C8
===========

Run C8 is ``.ci/run`` on a clean clone of commit 176e424 with an empty home,
beside release run R10 for its whole length. It passed 30 steps and failed
none in 1,102 s. Release 1.8's steps replace those of releases 1.6 and 1.7:
its copy, bench, coverage and mutants (119 s), its own bench with the
transfer checker (89 s), the bench on release 1.7's RTL, which must fail
(86 s), its flow through the stitch after the tree (80 s, setup +24.1 ps at
SS there), the early sign-off of its placement (79 s) and the equivalence
proof of its stitched netlist.


3 Not run
=========

- Releases 1.0 to 1.7 were not rebuilt. Their release runs are those of
  their records, and release run R9 at commit 82f0066 rebuilt them last.
- C8 did not run alone on the machine, so its time is not that of a quiet
  machine.
