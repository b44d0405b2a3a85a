.. ----------------------------------------------------------------------------
.. release_1.8.rst  Steppe-EQF release 1.8 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.8
==========================


1 Release
=========

Release 1.8 is release 1.7 with four faults mended. Its ports, register
map, budgets, timing targets and latencies are those of release 1.7. The
RTL, the shift constraints and the bench change by patches applied to a
copy of the tree after release 1.6's, and the copy is synthesized anew and
laid out through the whole flow with release 1.7's scripts and settings and
those of ``fix/flow.tcl``.

The chip keeps the block's abstract: the outline, the pins in their order
and the M8 and M9 supply grid are release 1.7's, and the abstract LEF is
byte for byte release 1.7's. The chip takes new timing models, new hand-off
shift SDCs and a new chain description (integration notes, release 1.8).
Its sign-off configuration is ``signoff/eqf_fix.toml`` (design
``eqf-fix``), and its views are in ``fix/views/``.

Run XS2, the whole sign-off of layout XL2, gave SIGNOFF PASS with 30 checks
passed. The layout and its sign-off are recorded in
``runs/fix_01_layout.rst``. The release commit is 176e424. Its release run
R10 (``make signoff`` from a clean checkout, 3,537 s) rebuilt release 1.7's
and release 1.8's layouts to their recorded final DEFs and gave release 1.8
SIGNOFF PASS again, with 31 checks passed (release record of release 1.8).


2 Changes
=========

The next table lists the faults of release 1.7 that release 1.8 mends.

==============================  ============================================  ================================
Fault of release 1.7            Release 1.8                                   Covered by
==============================  ============================================  ================================
A valid swath that starts       Only the first valid swath that starts after  Bench run ``clear_chain``; two
within 29 idle cycles after a   the capture of CLEAR_LAGS is folded as        cases of the long overflow run
clearing swath's tlast beat is  R = A. If it is dropped, the clear passes to
cleared too                     the swath in progress or the next valid one
                                (specification, section 8)
``hresp`` can read 1 after the  ``hresp`` is low while ``hresetn`` is low,    The reset cases of bench run
first ``hclk`` edge of a        and ``hreadyout`` is high from the first      ``ahb`` and a check in every run
fabric reset                    ``hclk`` edge after it falls (interface
                                specification, section 5.2)
A capture that races a reset    The transfer registers take no reset, so a    The transfer checker in every
of the other domain can take a  capture takes nothing or a whole transfer     run of the project's bench
reset or torn transfer          (specification, section 12)
Registers behind clock gates    Shift holds the scan flops' SE pins at 1 and  Sign-off run XS2
are untimed in scan shift       leaves ``scan_en`` free (specification,
                                section 18.2)
==============================  ============================================  ================================

The layout also splits one clock gate, that of word 34 of the solver store,
with a twin (``u_solver.g_store[34].u_word_gate.u_icg_twin``), because its
32 registers saw 63.3 ps of clock slew at TT against the limit of 60 ps
(specification, section 16.7).


3 Figures
=========

The next table compares release 1.8 (run XS2 and the project's checks of its
final layout) with release 1.7 (run RS2).

=================================  ===============  ===============
Figure                             Release 1.7      Release 1.8
=================================  ===============  ===============
Setup, func SS                     +24.8 ps         +23.7 ps
Hold, FF and SS, both modes        +8.1, +24.1 ps   +7.4, +19.4 ps
Registers timed in scan shift      ungated only     all
Power at TT on the workload        33.465 mW        33.524 mW
Clock network power                2.086 mW         2.177 mW
Clock slew at TT (limit 60 ps)     58.06 ps         52.76 ps
Static IR drop, VDD and VSS        0.82%, 0.66%     0.57%, 0.53%
Placed cells                       39,303           38,867
Hold buffers                       557              325
Scan chains                        8, 1,286-1,287   8 of 1,287
=================================  ===============  ===============


4 Open items
============

* Sign-off's mutant verdict varies between runs: mutant 23 was set aside by
  rule in runs XS1 and XS2 and survived in run XB1 (25 of 30, bar 26), so
  the mutants row is a tool row.
* The transfer checker runs in the project's bench only, since sign-off's
  bench may not reach inside the design.
* The clock network power rose by 0.091 mW to 2.177 mW, 0.023 mW under its
  goal, and was not split by group.
* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, so the power and IR figures
  are estimates.


5 Documents changed
===================

The next table lists the documents that release 1.8 changed.

===================================  ==========================================
Document                             Change
===================================  ==========================================
Steppe-EQF specification             Revision 1.8 (sections 8, 11.2, 12, 16.7,
                                     18.2 and 19)
Interface specification              Revision 1.8 (sections 5.2, 10 and 11)
Integration notes                    Release 1.8 (section 17)
Review table                         DR-87 to DR-92
Run records                          Layout and sign-off of release 1.8,
                                     its release run, mutant draw of release
                                     1.8, runs table
README and tool notes                Release 1.8, its figures and its steps
===================================  ==========================================
