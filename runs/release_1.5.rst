.. ---------------------------------------------------------------------------
.. release_1.5.rst  Release run and CI run of release 1.5
.. ---------------------------------------------------------------------------

===========================================
Runs R7 and C5: release 1.5, clean checkout
===========================================

1 Release run
=============

@R7@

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
