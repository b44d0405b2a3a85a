.. ----------------------------------------------------------------------------
.. release_1.0.rst  Steppe-EQF release 1.0 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.0
==========================


1 Release
=========

Release 1.0 is the first hand-off of the Steppe-EQF hard macro: the frozen RTL
at two lanes, hardened flat on ASAP7 in the frozen outline, with leakage
recovered to the specification's Vt mix and every hand-off view. The views
and how to use them are given in the Steppe-EQF integration notes.

The layout of the release is the one that ``make final`` builds at commit
425778b and at every later commit, since later commits change no input of
the flow. Its whole sign-off was run S3. The release commit and the run of
``make signoff`` from a clean checkout of it (run R1) are given in section 5.


2 Sign-off
==========

Run S3 gave SIGNOFF OPEN. Every check passed but mutants, whose only open
item is the row of ``signoff/pending`` whose reason starts with 'tool:'. The
release bars (``signoff run --release``) were run once on the same layout, as
run RB, and gave SIGNOFF FAIL on the mutants check alone (section 4). The
block is therefore not signed off. The project's own checks passed on the same layout.


3 Targets and figures
=====================

The targets of the specification against the figures of run S3 and the
project's checks on the same layout are given in the next table.

=====================================  ======================  ==========================
Target                                 Specification           Release 1.0
=====================================  ======================  ==========================
Setup at SS, 5% OCV, both modes        slack at least 0        +24.4 ps (func), +886.7 ps
                                                               (shift)
Hold at SS and FF, both modes          slack at least 0        +26.0 ps (SS), +12.4 ps
                                                               (FF)
Throughput                             2 pixel pairs a cycle   2.0
Coefficient latency                    within 4,000 cycles     2,603 cycles
Scan chains                            8, within 10%           7 x 1,284 and 1 x 1,285
Clock gating                           throughout              97.7% of registers
Vt mix                                 SLVT at most 25%, RVT   SLVT 1.1%, RVT 91.7%
                                       at least 35%
Starting utilization, aspect ratio     56%, 1.4                55.99%, 1.400
Die area                               at most 20,107 um^2     20,106.6 um^2
Static IR drop, each rail              at most 3%              0.490% (VDD), 0.417% (VSS)
DRC, LVS                               no class beyond stock   0 violations, clean
Mutants, general and control draws     26 of 30, 14 of 20      25 of 30, 19 of 20
=====================================  ======================  ==========================

IR drop, power and the SRAM paths rest on the SRAM's typical-only view and
are estimates. The cell leakage at TT is 25.4 uW, and the power on the
workload at TT is 34.7 mW, of which the SRAMs take 21.4 mW.


4 Open items
============

The following items are open in release 1.0:

* Mutants. The general draw caught 25 of 30 in run S3 against a bar of 26,
  and 26 in run S1 on the same RTL. Mutant 30 is set aside only when its
  proof ends within a fixed CPU limit of 14 s, which the configuration's
  patience does not raise, so the verdict varies between runs. The row in
  ``signoff/pending`` starts with 'tool:', and the survivors are reasoned
  through in ``runs/mutants.rst``. The long overflow run catches two of the
  five survivors of the general and control draws.
* Release bars. Run RB of ``signoff run --release`` on the same layout gave
  SIGNOFF FAIL, with 29 checks passed and the mutants check failed on the
  item above, since the release bars let no row keep an item open. The
  rebuilt check found every committed view equal to the one just built
  (``runs/signoff_rb.rst``).
* The SRAM has no layout and a typical-only view. DRC and LVS take it as a
  black box, and its timing, power and the IR drop are estimates.
* ASAP7 has no LVS deck, so sign-off traced metal and vias to the cells'
  pins and extracted no devices. Sign-off's DRC ran on 45 of the die's 221
  windows.


5 Release commit and run
========================

The release commit is 1ea3b11. ``make signoff`` was run once from a clean
checkout of it with an empty build folder (run R1, ``runs/release_1.0.rst``).
It rebuilt synthesis, the layout, the views and their checks, ran the whole
sign-off and every check of the project's own in 2,751 s, and ended with
exit status 0. Sign-off gave SIGNOFF OPEN with the mutants check open on its
'tool:' row alone (25 of 30), as in run S3. The rebuilt check found the ten
committed views equal to the rebuilt ones, and every figure of section 3
came out equal to run S3's. Commits after the release commit change records,
documents and comments only.
