.. ----------------------------------------------------------------------------
.. release_1.6.rst  Steppe-EQF release 1.6 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.6
==========================


1 Release
=========

Release 1.6 is release 1.5 with STATUS.LAST_FAULT, the fault flag of the
newest solve that the status transfer carried, at STATUS bit 9 (interface
specification, revision 1.6, section 6.2; the Steppe-EQF specification,
revision 1.6, section 6.4). Software that polls STATUS learns whether that
solve faulted without a RESULT_COUNT read, which copies a result set into
the shadow. Every other register, port, budget, timing target and latency
is that of release 1.5.

The base layers of release 1.5 are committed, so the change is made in the
metal and via layers alone, as an ECO on release 1.5's final database with
one of its spare cells. No cell is added, removed, resized or moved, and the
chip takes the abstract of release 1.5 unchanged. The RTL and bench changes
are patches in ``eco/`` applied to a copy of the tree after those of release
1.1 (``make metal-src``). The ECO is a sequence of scripted stages in
``metal/`` (``make metal-layout``), its sign-off configuration is
``signoff/eqf_metal.toml`` (design ``eqf-metal``), and its views are in
``metal/views/``.

The release commit is 3e7e428. Its release run R8 (``make signoff`` from a
clean checkout, alone on the machine, 7,386 s) rebuilt all seven releases to
their recorded final DEFs, release 1.6 as an ECO on the rebuilt release 1.5
database, and gave release 1.6 SIGNOFF OPEN on its mutants row alone, with
30 checks passed.


2 Changes
=========

* RTL: STATUS bit 9 reads ``status_result_fault``, the fault of the result
  set that the fabric half of the crossing holds (``eco/last_fault_rtl.patch``).
* Bench: LAST_FAULT is checked on every STATUS read of every run, with
  reads added where the fault run ends a solve, after good and faulted
  solves, and after a fabric reset alone and a core reset alone following a
  faulted solve (``eco/last_fault_bench.patch``). The bench fails on release
  1.5's RTL and on a copy that reads the shadow FAULT.
* Patch: ``spare_07_oa21`` of cluster 7 stands between the read data logic of
  ``hrdata[9]`` and its output inverter (``eco/last_fault_netlist.txt``),
  proved on the cone of ``hrdata[9]`` with the registers as cut points
  (``make metal-cone-proof``).
* Layout: five nets are routed again, incrementally, and no other net
  changes. No repair was needed.
* The spare check reads the patch's list of used spares and the stages'
  record of ``dont_touch``.

The plan and the layout of the ECO are recorded in ``runs/metal_01_plan.rst``
and ``runs/metal_02_layout.rst``.


3 Figures
=========

The next table compares release 1.6 (run MS1, the whole sign-off with
``--record``, and the project's own checks of its final layout) with release
1.5 (run AS1).

=================================  ===============  ===============
Figure                             Release 1.5      Release 1.6
=================================  ===============  ===============
Setup, func SS                     +22.5 ps         +22.5 ps
Hold, func FF and SS               +5.6, +15.6 ps   +6.3, +16.1 ps
Power at TT on the workload        33.586 mW        33.586 mW
Clock network power                2.098 mW         2.098 mW
Static IR drop, VDD and VSS        0.71%, 0.73%     0.71%, 0.73%
Placed cells                       39,853           39,853
Cells added, removed, resized,     not an ECO       0, 0, 0, 0
moved
Nets rerouted                      not an ECO       5
=================================  ===============  ===============

Run MS1 gave SIGNOFF OPEN for release 1.6, with 29 checks passed. The one
open check is mutants, 25 of 30 against a bar of 26, with the draw and the
survivors of release 1.5, which stand in ``signoff/pending`` with their
proofs. ``frozen`` passed on the base layers, the clock tree, the pins, the
pin order, the outline and the layers M7, M8, M9, V6, V7 and V8, and
``equiv`` and ``rtl`` passed on the patched design.

The changed masks are the complement of the kept layers among the block's
wiring layers: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6. The spare cells
used and left are listed in the integration notes, section 15.4: one OA21x2
used, and 439 spares left, 43 of them OA21x2.


4 Documents changed
===================

The next table lists the documents that release 1.6 changed and why.

===================================  ==========================================
Document                             Change
===================================  ==========================================
Interface specification              Revision 1.6: STATUS.LAST_FAULT (sections
                                     6.2 and 11)
Steppe-EQF specification             Revision 1.6 (sections 6.4, 13 and 19),
                                     and the statement per release of the
                                     pixel input distances (section 18.2)
Integration notes                    Spare flops by domain and gate, and the
                                     pixel port arcs of release 1.5 (sections
                                     14.9 and 14.10), and release 1.6
                                     (section 15)
Review table                         DR-64 to DR-76
Run records                          Plan, layout and hold reading of release
                                     1.6, mutants draw (section 7), runs table
README and tool notes                Release 1.6, its figures and its steps
===================================  ==========================================

The documents of releases 1.0 to 1.5 are otherwise unchanged, and releases
1.0 to 1.5 are built and signed off as released.


5 Open items
============

* The mutants check is open by one mutant, as in every release since 1.1.
* The 20 um rule for the pixel input registers does not hold in release
  1.5, and release 1.6 keeps its placement. The next layout of the block
  places every input register within the rule (specification, section
  18.2).
* The workload's activity comes from a run without cell delays, and the
  SRAM has a typical-only view and no layout, so the power and IR figures
  are estimates.
