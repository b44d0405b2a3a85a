.. ---------------------------------------------------------------------------
.. release_1.3_1.4.rst  Release run and CI run of releases 1.3 and 1.4
.. ---------------------------------------------------------------------------

================================================================
Runs R11, C10 and C11: releases 1.8, 1.3 and 1.4, clean checkout
================================================================

1 Release run R11
=================

Run R11 is ``make signoff`` on a clean clone of commit c602b0e, beside the
lock, with ``build/`` linked to an empty folder and with the peak memory
traced (``scripts/memory_peak.sh``). CI run C10 ran beside it for its first
1,956 s. ``make signoff`` is now the release run of releases 1.8, 1.3 and
1.4. It built five layouts four at a time: release 1.7's (the frozen start
of release 1.8), release 1.2's with those of 1.0 and 1.1 before it (the
frozen start of releases 1.3 and 1.4), and the copies, synthesis, layouts
and views of releases 1.8, 1.3 and 1.4. The three sign-offs followed one
after another, then the project's checks of the three layouts side by side,
the benches of releases 1.3 and 1.4 with and without the mends, the three
long overflow runs side by side and the overflow run on the mutant of the
clear hand-off. The seven final DEFs were then held against
``runs/release_checksums.txt``.

The run ended after 7,329 s with exit status 0, and every step passed. The
next table gives the start of each step in seconds of the run.

=========================  ======================================================  =========
Step                       Content                                                 Start (s)
=========================  ======================================================  =========
``release-layouts``        Releases 1.7, 1.0 to 1.2, 1.8, 1.3 and 1.4, four at a   2
                           time, with the views of 1.8, 1.3 and 1.4
``fix-signoff``            Release 1.8's whole sign-off                            2,047
``fast-signoff``           Release 1.3's whole sign-off                            3,078
``ram128-signoff``         Release 1.4's whole sign-off                            4,182
``release-checks``         The project's checks on the three layouts, side by      5,246
                           side
``fast-bench``             Release 1.3's bench with the transfer checker, 12 of    5,767
                           12 passed
``ram128-bench``           Release 1.4's bench with the transfer checker, 12 of    5,864
                           12 passed
``fast-bench-unmended``    Release 1.3's bench without the mends, failing as it    5,953
                           must
``ram128-bench-unmended``  Release 1.4's bench without the mends, failing as it    6,052
                           must
``release-overflow``       The three long overflow runs, side by side, each        6,158
                           ``overflow-sim: PASS``
``fix-overflow-mutant``    The overflow run on the mutant, both new cases failing  7,031
=========================  ======================================================  =========

Every final DEF matched its record:

::

  build/pnr/10_leakage.def: OK
  build/eco/pnr/6_fill.def: OK
  build/power/pnr/10_leakage.def: OK
  build/fast/pnr/10_leakage.def: OK
  build/ram128/pnr/10_leakage.def: OK
  build/respin/pnr/10_leakage.def: OK
  build/fix/pnr/10_leakage.def: OK

Each sign-off gave the figures of its recorded run, and its record check
against that run passed:

::

  SIGNOFF PASS eqf-fix: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-fast: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS eqf-ram128: 31 passed; not applicable: antenna, levels, faults

The general draws of releases 1.8 and 1.3 again set mutant 23 aside by rule
and caught 26 of 30. Release 1.4's draw set mutant 11 aside and caught 26
of 30, with mutant 23 among the survivors, where run DS3 caught 27. The
control draws caught 19 of 20 (1.8 and 1.3) and 18 of 20 (1.4, survivors
94 and 108), as in the recorded runs.

The machine's memory in use (total less available, sampled every 5 s) was
1.2 GB at the start and peaked at 19.0 of 48.3 GB at 4,447 s, during
release 1.4's sign-off, after CI had ended. No process was killed for
memory. The layouts took 2,045 s side by side with CI beside them, and the
three sign-offs 1,031, 1,104 and 1,064 s.


2 CI runs C10 and C11
=====================

Run C10 is ``.ci/run`` on a clean clone of commit c602b0e with an empty
home, beside release run R11 for its whole length. It passed 36 steps and
failed none in 1,956 s. The steps of releases 1.3 and 1.4 that are new
are the sign-off benches, coverage and mutants of both copies (136 s each)
and the project's benches with and without the mends (84 to 96 s each).
With release 1.8's two such benches, the six project benches took 591 s one
after another. They now run side by side in one group (commit 7a0f555).
Run C11, on a clean clone of commit 8e6fa47 alone on the machine, passed the
same 36 steps in 1,500 s, with the group of six benches taking 134 s. CI
stays above its aim of 20 minutes. The sign-off benches, coverage and
mutants of the RTL and of the copies of releases 1.8, 1.3 and 1.4 take
592 s of it.


3 Not run
=========

- The layouts of releases 1.5 and 1.6 were not rebuilt. Release run R9 at
  commit 82f0066 rebuilt them last, with releases 1.3 and 1.4 before the
  mends.
- C10 did not run alone on the machine, so its time is not that of a quiet
  machine.
