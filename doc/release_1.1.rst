.. ----------------------------------------------------------------------------
.. release_1.1.rst  Steppe-EQF release 1.1 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.1
==========================


1 Release
=========

Release 1.1 adds one register field to release 1.0: RESULT_STATUS bits [7:4],
FAULT_COLUMN, which names where a faulted solve failed (the Steppe-EQF
specification, revision 1.1, section 6.4, and the interface specification,
revision 1.1, sections 6.1, 6.3 and 7). Nothing else changes in function:
ports, budgets, timing targets, the coefficient bus, ``coef_fault`` and every
other register behave as in 1.0.

Release 1.0 was handed off, so the chip's floorplan holds its pins and
outline. Release 1.1 is therefore made as an ECO on the released layout, the
1.0 database after leakage recovery, which ``make final`` rebuilds from the
frozen files. The frozen RTL, constraints and flow scripts are unchanged, and
release 1.0 is still built and signed off exactly as before. The RTL and
bench changes are patches in ``eco/`` that ``make`` applies to a copy of the
tree. The ECO is a sequence of scripted stages on the released database
(``eco/*.tcl``), with its own sign-off configuration
(``signoff/eqf_eco.toml``, design ``eqf-eco``) that includes the same locked
limits. Its plan is ``runs/eco_01_plan.rst`` and its record, with the plan
against the result, is ``runs/eco_02_layout.rst``.

The hand-off views of release 1.1 are in ``eco/views/``. The abstract LEF is
byte for byte that of release 1.0, since the ECO keeps the outline, the pins
and the grid. The Liberty models, the hand-off SDCs and the scan chain
description change (``eco/views/README.rst``).


2 Changes
=========

* RESULT_STATUS.FAULT_COLUMN: for a faulted solve, the column (0 to 8) of
  the first pivot that is not above +0 (negative, zero, -Inf and NaN pivots
  included), or 15 where an earlier operation of the solve gave a NaN or an
  infinity, or where the pivot itself is +Inf. It reads 0 after a solve that
  did not fault, and FAULT tells a column-0 fault from no fault. It belongs
  to the result set that RESULT_COUNT names and follows every rule of FAULT.
* The ECO adds 20 flops (12 on ``core_clk``, 8 on ``hclk``) and the logic
  between them, each on a scan chain as a scan flop: 113 cells by the patch
  and 49 by the repair of the nets that the patch touched, with 26 cells
  removed and 8 sized. No released cell moved.
* The repair stage also brought the seven hold-buffer nets above the flow's
  10% slew margin at SS within it. The worst signal slew at SS fell from
  316.2 ps (release 1.0) to 282.8 ps, against the Liberty limit of 320 ps.
* Scan: chain 6 has 1,294 flops and chain 7 has 1,295 and the lockup latch,
  with the other six at 1,284, within 10% of each other. The ``core_clk``
  flops of chain 7 stand ahead of the lockup latch and its ``hclk`` flops
  after it.


3 Sign-off
==========

Run E3, the whole sign-off of the ECO layout with ``--record``, gave SIGNOFF
OPEN with 29 checks passed. Every check passed but mutants, whose only open
item is the ECO's row in ``signoff/pending``: the release 1.1 draw caught 25
of 30 against a bar of 26. That row is not a tool row, so release 1.1 is not
signed off. ``frozen`` (pins, pin order and outline of release 1.0),
``equiv`` (the ECO netlist against the resynthesized patched design), ``rtl``
(against the patched RTL) and the goals of the ECO's extent passed. The
project's own checks passed on the same layout (``runs/eco_02_layout.rst``).

Release 1.0 is still built from the frozen files and signed off by its own
configuration. With signoff 1.6d its layout gave SIGNOFF PASS in runs S5 and
R2, and SIGNOFF FAIL on the mutants check alone in run RB2, the release bars,
where mutant 30 survived (section 5).


4 Targets and figures
=====================

The targets of the specification against the figures of release 1.0 (run R1)
and release 1.1 (run E3, the whole sign-off of the ECO layout, and the
project's checks on the same layout) are given in the next table.

=====================================  ======================  ======================  ======================
Target                                 Specification           Release 1.0 (R1)        Release 1.1 (E3)
=====================================  ======================  ======================  ======================
Setup at SS, 5% OCV, both modes        slack at least 0        +24.4 ps (func),        +24.4 ps (func),
                                                               +886.7 ps (shift)       +887.6 ps (shift)
Hold at SS and FF, both modes          slack at least 0        +26.0 ps (SS),          +26.0 ps (SS),
                                                               +12.4 ps (FF)           +12.4 ps (FF)
Throughput                             2 pixel pairs a cycle   2.0                     2.0
Coefficient latency                    within 4,000 cycles     2,603 cycles            2,603 cycles
Scan chains                            8, within 10%           7 x 1,284, 1 x 1,285    6 x 1,284, 1,294,
                                                                                       1,295
Clock gating                           throughout              97.7% of registers      97.7% of registers
Vt mix                                 SLVT at most 25%, RVT   SLVT 1.1%, RVT 91.7%    SLVT 1.1%, RVT 91.7%
                                       at least 35%
Starting utilization, aspect ratio     56%, 1.4                55.99%, 1.400           55.99%, 1.400
Die area                               at most 20,107 um^2     20,106.6 um^2           20,106.6 um^2
Static IR drop, each rail              at most 3%              0.490%, 0.417%          0.490%, 0.417%
DRC, LVS                               no class beyond stock   0 violations, clean     0 violations, clean
Mutants, general and control draws     26 of 30, 14 of 20      25 of 30, 19 of 20      25 of 30, 19 of 20
Placed cells                           about 52,000            43,825                  43,961
Power at TT on the workload            no target               34.72 mW                34.73 mW
Worst signal slew at SS                320 ps (Liberty)        316.2 ps                282.8 ps
=====================================  ======================  ======================  ======================

IR drop, power and the SRAM paths rest on the SRAM's typical-only view and
are estimates.


5 Open items
============

The following items are open in release 1.1:

* Mutants of the release 1.1 draw: 25 of 30 against a bar of 26, on the
  row of ``signoff/pending``. Survivors 12, 19 and 23 are proved formally to
  change no output from a reset (12 for resets of three cycles or more, as
  the specification requires), 5 is proved for its divider and its use
  outside reset, and 21 is caught only by the long overflow run, which sign-off
  does not count (``runs/mutants.rst``, sections 4 and 5).
* Mutants of release 1.0: the verdict still varies between runs on the same
  inputs (mutant 30, a 'tool:' row), 26 of 30 in runs S5 and R2 and 25 in
  run RB2.
* The proof of the ECO's netlist patch on the released layout's netlist
  (``make eco-patch-proof``) ended inconclusive after 2,345 s. The ECO layout
  stands on sign-off's ``equiv`` and ``rtl`` checks, which passed. The same
  proof on the frozen synthesized netlist proved the patch equivalent.
* The ECO's layout stages are not run in CI, which runs the flow to detailed
  placement only. CI runs release 1.1's bench, coverage and mutants.
* The SRAM has no layout and a typical-only view, as in release 1.0. DRC and
  LVS take it as a black box, and its timing, power and the IR drop are
  estimates. ASAP7 has no LVS deck, and sign-off's DRC ran on 45 of the
  die's 221 windows.
* A reference run put the patched design through the whole 1.0 flow to
  routing. It had more setup slack and fewer cells than the ECO, but no
  leakage recovery and four times the SLVT share, and it would change the
  layout that the chip holds (``runs/eco_02_layout.rst``, section 4).


6 Release commit and run
========================

The release commit is 5c646b9. ``make signoff`` was run once from a clean
checkout of it with an empty build folder (run R2, ``runs/release_1.1.rst``).
It rebuilt release 1.0 and its views, ran its whole sign-off and own checks,
built release 1.1 on it and ran its sign-off and own checks, in 3,917 s with
exit status 0. Release 1.1 gave SIGNOFF OPEN with the mutants check open on
its row alone (25 of 30), as in run E3, and release 1.0 gave SIGNOFF PASS
(26 of 30, mutant 30 set aside). The rebuilt and record checks passed in
both, every own check passed, and every figure of section 4 came out equal
to run E3's. Commits after the release commit change records and documents
only.
