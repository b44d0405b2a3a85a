.. ---------------------------------------------------------------------------
.. signoff_rb.rst  Release bars on the layout of run S3
.. ---------------------------------------------------------------------------

================================
Run RB: release bars of sign-off
================================

1 Run
=====

The release bars were run once on the layout of run S3 (built by ``make
final`` at commit 425778b) with the views that ``make views`` built from it
and the committed views of commit 6217331, in a folder of their own.

::

    signoff run signoff/eqf.toml --release --out build/signoff/release

At the release bars nothing may be open, so a row of ``signoff/pending``
does not keep a failing check open. The run took 16 minutes.

2 Verdict
=========

The verdict was SIGNOFF FAIL: 29 checks passed, four had nothing to judge,
and one failed. The lines that differ from run S3 follow.

::

    PASS  rebuilt      10 of 10 items passed, 2 s
    FAIL  mutants      1 of 2 items passed, 664 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
            equivalent, 1 set aside)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL eqf (not signed off): 29 passed; failed: mutants; not
            applicable: frozen, antenna, levels, faults

The items that the run leaves open are the following:

* ``mutants:all``, 25 of 30 against a bar of 26. The survivors were the
  same five as in run S3 (5, 12, 19, 21 and 30), and mutant 30 again ran
  into its proof's CPU limit. This is the item of the 'tool:' row in
  ``signoff/pending``.

Every other check passed, among them the rebuilt check, which found each of
the ten committed views equal to the one just built (Liberty with no entry
differing), and the record check, whose 20 figures lay within 2% of run S3.
The timing, IR drop, power and size figures equal those of S3 (setup
+24.4 ps, hold +12.4 ps, 0.490% drop, 34.7 mW, 43,825 cells).
