.. ---------------------------------------------------------------------------
.. pnr_05_shift_hold.rst  Shift mode in the flow's timing
.. ---------------------------------------------------------------------------

=====================================
Run pnr-5: both modes in hold repair
=====================================

1 Run
=====

From the clock tree on, every stage now times both modes, each at SS and FF
(scenes ``SS``, ``FF``, ``shift_SS`` and ``shift_FF``), and repairs hold in
all four. The scan enable is left free in both modes, so that no clock gate
stops its clock in shift. The flow was run from the floorplan to the GDS on
the netlist of run pnr-2, and sign-off's timing, clock, layout and
electrical checks were run on its ``9_eco.def``. The commands were the
following.

::

    make PNR_NETLIST=build/pnr-scratch/synth/eqf.v final picture-routed
    signoff run build/pnr-route/eqf_route.toml --only slack,electrical --out build/signoff-timing
    signoff run build/pnr-route/eqf_route.toml --only clocks,constrained --out build/pnr-route/signoff-clocks
    signoff run build/pnr-route/eqf_route.toml --only placement,macros,grid,routing,antenna --out build/pnr-route/signoff-layout

2 Finding on the way
====================

The first try defined the shift scenes after the parasitics had been
estimated or read. Those scenes then had no parasitics, so the ECO stage saw
a hold slack of -18.7 ps that the route stage had not, and added 700 hold
buffers. The scenes are now defined before the wire values and parasitics.

3 Results
=========

The stages took the times below on four threads, 2 minutes 5 seconds in all.

=================  ======  =================  ======
Stage              Time s  Stage              Time s
=================  ======  =================  ======
Floorplan          1       Detail             14
Scan swap          1       Clock tree         52
Power grid         1       Routing            36
Placement          8       ECO                9
Scan stitch        1       GDS                8
=================  ======  =================  ======

The flow's figures after routing (extracted parasitics) are compared with
those of sign-off in the next table.

=========================================  ===========  ============
Figure                                     Flow         Sign-off
=========================================  ===========  ============
Setup slack, func SS (ps)                  +21.8        +32.7
Setup slack, func FF (ps)                  +265.2       +286.0
Hold slack, func SS (ps)                   +19.8        +19.5
Hold slack, func FF (ps)                   +9.0         +8.6
Hold slack, shift SS (ps)                  +19.8        +19.5
Hold slack, shift FF (ps)                  +9.0         +8.6
Electrical violations                      0            0
Clock skew, core_clk (ps)                                17.3
Register spread at port paths (ps)                      8.0
Clock slew at TT, worst (ps)                            30.5
Router violations                          0            0
Global route overflow                      0
=========================================  ===========  ============

Sign-off passed slack (42 of 42 items), electrical (13), clocks (16),
constrained (19), placement, macros, grid and routing. The antenna check is
N/A, because the kit has no antenna rules.

The routed layout holds 41,810 cells (7,211 um^2, utilization 0.591), of
which 84.1% are RVT, 11.2% LVT and 4.7% SLVT. Among them are 3,325 hold
buffers, and 2,476 of their chains end on the SI pin of a scan flop. The
clock tree reaches the ``core_clk`` registers at 346 ps on average at SS
(skew 25 ps) and the six SRAMs at 345 ps, and the ``hclk`` registers at
248 ps.

4 Not checked
=============

DRC and LVS of the GDS, power and IR drop, and the function and logic groups
of sign-off were not run. The ECO stage found nothing to repair on this
layout. Its repair path was run once on a scratch copy of the run pnr-4
layout with a hold margin of 9 ps: it added 902 hold buffers, routed 2,017
nets again with no router violation, and took 10 s.
