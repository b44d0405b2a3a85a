.. ---------------------------------------------------------------------------
.. release_1.2.rst  Release run of release 1.2 from a clean checkout
.. ---------------------------------------------------------------------------

==================================
Run R3: release run of release 1.2
==================================

1 Run
=====

The release commit of release 1.2 is 629f9f0. It was cloned into a folder
with the locked files beside it and an empty build folder, and ``make
signoff`` was run once. It rebuilt release 1.0, signed it off with its own
checks, rebuilt the 1.1 ECO on it, signed that off with its checks, held
both final DEFs against ``runs/release_checksums.txt``, and then built
release 1.2 from synthesis, its views, its sign-off and its own checks.

The run ended with exit status 0 after 7,033 s (117.2 minutes). Both
release DEFs matched their checksums, and the final DEF of release 1.2
(sha256 9475a2345cdd3b0b...) equals that of run P1.

2 Verdicts
==========

::

    SIGNOFF OPEN eqf (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN eqf-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    SIGNOFF OPEN eqf-power (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, levels, faults

The lock check passed in each configuration, since the locked files stood
beside the checkout. Release 1.0 caught 25 of 30 mutants in this run, on its
'tool:' row, as in runs R1 and RB2. Release 1.2 is open on its mutants row
(25 of 30) and on the goal on ``power_mw`` (33.72 mW against 33.70 mW), and
its record check passed against run P1. Every own check passed on the three
layouts.
