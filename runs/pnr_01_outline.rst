.. ---------------------------------------------------------------------------
.. pnr_01_outline.rst  Outline sizing on the first full netlist
.. ---------------------------------------------------------------------------

================================
Run pnr-1: outline from the taps
================================

1 Run
=====

The layout flow was run through detailed placement on the first full-size
netlist (LANES = 2, RVT and LVT logic, 35,803 cells, of which 10,281 are
registers). The netlist was a copy of the synthesis output, SHA-256
``971fb38b74e7``. The commands were the following.

::

    make PNR_NETLIST=build/pnr-scratch/synth/eqf.v detail
    python3 scripts/check_floorplan.py --start build/pnr/3_pdn.def --placed build/pnr/6_detail.def

2 Finding
=========

The floorplan stage sizes the core from the netlist, with each flop counted at
the area of its scan twin, and adds the tap cells that the outline will need.
The first run gave a starting utilization of 0.5523 against the target of
0.56. The estimate had taken one tap cell per tap distance along every row,
while the tap cells stand in a checkerboard, one per two tap distances in a
row, and none stand beside the SRAMs. The tap stage placed about 2,150 end
caps and 840 tap cells, 87 um^2 in all, while the outline had room for about
240 um^2 besides the cells and the SRAMs, rounding included.

The core was also rounded up to an even number of rows, which added up to one
row (0.27 um of height).

3 Fix
=====

The estimate now counts one tap cell per two tap distances along the rows that
are left beside the SRAMs, and two end caps for each row piece, each row of an
SRAM group being cut into one piece per SRAM column. The row count is rounded
to the nearest whole row. The figures before and after the fix are compared in
the next table.

====================================  ===================  ===================
Figure                                Before               After
====================================  ===================  ===================
Core (um)                             166.320 x 118.800    165.186 x 117.990
Rows                                  440                  437
Core area (um^2)                      19,759               19,490
Cell area with scan twins (um^2)      6,611.8              6,611.8
Tap and end-cap area (um^2)           87.5                 87.3
Starting utilization                  0.5523               0.5599
Placed cells after detail             37,715               37,578
Setup WNS at SS after detail (ps)     0.0 (worst +34.1)    0.0 (worst +29.9)
SLVT share of cells                   9.4%                 4.9%
====================================  ===================  ===================

Both outlines pass the floorplan check (0.56 +- 0.02). The later one is the one
that the flow now builds, and its figures are the ones that the specification
takes at RTL freeze.

4 Not checked
=============

Clocks were ideal and parasitics were estimated from the placement. Hold was
not repaired, and nothing was routed.
