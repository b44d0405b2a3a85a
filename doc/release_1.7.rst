.. ----------------------------------------------------------------------------
.. release_1.7.rst  Steppe-EQF release 1.7 notes
.. ----------------------------------------------------------------------------

==========================
Steppe-EQF release 1.7
==========================


1 Release
=========

Release 1.7 is release 1.6 laid out anew. Its function, registers, ports,
budgets, timing targets and latency are those of release 1.6, and its
netlist is the synthesis of release 1.6's patched copy, which release 1.6's
sign-off proves equal to the patched RTL. The layout runs through the whole
flow with release 1.5's scripts and settings and those of
``respin/flow.tcl``, so the base layers change and the metal-only fix of
release 1.6 is now part of the netlist.

The chip keeps the block's abstract: the outline, the pins in their order
and the M8 and M9 supply grid are release 1.6's, and the abstract LEF is
byte for byte release 1.6's. The chip takes new timing models, a new chain
description and the new clock insertion of the integration notes (release
1.7). Its sign-off configuration is ``signoff/eqf_respin.toml`` (design
``eqf-respin``), and its views are in ``respin/views/``.

The release commit is 82f0066. Its release run R9 (``make signoff`` from a
clean checkout, alone on the machine, 8,912 s) rebuilt all eight releases to
their recorded final DEFs and gave release 1.7 SIGNOFF OPEN on its mutants
row alone, with 30 checks passed. Two steps failed on faults of the release
commit (release 1.1's patch check and the place of release 1.4's own
checks), which the commits after it mend, and run R9b ran them again
(release record of release 1.7).


2 Changes
=========

* Pixel and coefficient ports: the first registers behind every
  ``s_axis_t*`` input, the input clock gate, the ``s_axis_tready`` driver
  and every coefficient output register are placed on the free site nearest
  their pin before global placement and held there. Each stands within
  4.1 um of its pin (release 1.5 and 1.6: up to 141.3 um).
* SRAM clocks: the six SRAM clock gates take their clock at the root of the
  tree, two levels above their leaf, so the SRAM clocks arrive ahead of the
  registers that write them (specification, section 16.6).
* Hold repair: once to 6 ps on the extracted parasitics behind the route,
  and on the estimates before it only to what they show missing. The block
  carries 557 hold buffers, against 923 in releases 1.5 and 1.6.
* Spare cells: release 1.5's 44 clusters of ten cells, with six spare flops
  on free-running leaves, one beside the AHB-Lite register file, the fabric
  half of the crossings and each of the four core control units.
* Scan: the eight chains are stitched anew along the new tree.

The flow's new features are settings that are empty by default, so releases
1.0 to 1.6 rebuild exactly as released. The plan, the layout and the
findings of the reading of release 1.6 are recorded in
``runs/respin_01_plan.rst``, ``runs/respin_02_layout.rst`` and
``runs/respin_03_findings.rst``.


3 Figures
=========

The next table compares release 1.7 (run RS2, the whole sign-off with
``--record``, and the project's own checks of its final layout) with
release 1.6 (run MS1).

=================================  ===============  ===============
Figure                             Release 1.6      Release 1.7
=================================  ===============  ===============
Setup, func SS                     +22.5 ps         +24.8 ps
Hold, func FF and SS               +6.3, +16.1 ps   +8.1, +24.1 ps
Power at TT on the workload        33.586 mW        33.465 mW
Clock network power                2.098 mW         2.086 mW
Clock slew at TT (limit 60 ps)     52.4 ps          58.06 ps
Static IR drop, VDD and VSS        0.71%, 0.73%     0.82%, 0.66%
Placed cells                       39,853           39,303
Hold buffers                       923              557
Farthest first register from its   141.3 um         4.1 um
pin
Spare flops on free-running        1                7
leaves
=================================  ===============  ===============

Run RS2 gave SIGNOFF OPEN, with the mutants check open on its row in
``signoff/pending`` (25 of 30, the draw and survivors of release 1.6).
``frozen`` passed on the pins, the pin order, the outline and the layers
M8, M9, V7 and V8 of release 1.6's final DEF, and ``equiv`` and ``rtl``
passed on the patched design. The hold buffer count missed the plan's 552
by 5, with the causes given in the layout record.


4 Documents changed
===================

The next table lists the documents that release 1.7 changed and why.

===================================  ==========================================
Document                             Change
===================================  ==========================================
Steppe-EQF specification             Revision 1.7 (sections 13, 14.4, 16.6,
                                     18.2 and 19)
Integration notes                    Release 1.7 (section 16)
Review table                         DR-77 to DR-86
Run records                          Plan, layout and findings of release
                                     1.7, the metal ECO route trials, a note
                                     on the netlist comparison in the ECO plan
                                     of release 1.6, runs table
README and tool notes                Release 1.7, its figures and its steps
===================================  ==========================================

The interface specification is unchanged. The documents of releases 1.0 to
1.6 are otherwise unchanged, and releases 1.0 to 1.6 are built and signed
off as released.
