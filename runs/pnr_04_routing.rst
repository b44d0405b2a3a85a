.. ---------------------------------------------------------------------------
.. pnr_04_routing.rst  First routed layout and its sign-off timing
.. ---------------------------------------------------------------------------

===============================
Run pnr-4: routing to the GDS
===============================

1 Run
=====

The routing, ECO and GDS stages were added behind the clock tree and run on
the netlist of run pnr-2. Signals are routed on M2 to M7, with a capacity
cut of 25% on each layer. The stage stops before detailed routing if the
global route overflows or if setup at SS on the global routes is below
-20 ps. The commands were the following.

::

    make PNR_NETLIST=build/pnr-scratch/synth/eqf.v final picture-routed
    signoff run build/pnr-route/eqf_route.toml --only slack,electrical --out build/signoff-timing

The sign-off configuration included the specification's limits and named
the synthesized netlist, ``9_eco.def``, the GDS, both modes with their own
SDC, and the SRAM as a kit macro.

2 Findings
==========

The first detailed route stopped at once, because no pin of the six SRAMs
had an access point. Their signal pins lie 12 nm above a multiple of the
M4 track pitch (48 nm) in the macro, and with the SRAMs flush with the core
edges at 1.080 um and 77.070 um, every pin fell between two tracks. Fill
then stopped on the LVT and SLVT rows, since only RVT fillers had been
given.

Global routing gave no overflow, with 18.4% to 18.7% of the capacity in use
in the runs of this record and the next, and the tightest gcell at 93% to
95% of what detailed routing can fill. Setup at SS on the
global routes was +14.2 ps before repair.

Sign-off passed setup and the electrical checks but failed hold in the shift
mode at every corner, on 40 endpoints, all of them crossings from ``hclk``
into ``core_clk``::

    fail hold/shift/SS: -0.048336 ns (at least 0),
        u_cdc.config_transfer_clear_flags$_DFF_P_/QN to u_cdc.cfg_clear_flags$_SDFF_PP0_/D;
        40 of 21131 endpoints miss, by 1.451 ns in all

In shift both clocks come from the same tester edge, and the ``hclk`` tree
(about 220 ps) is about 100 ps shorter than the ``core_clk`` tree. The flow
had timed only the functional mode, whose constraints take these crossings
out of hold.

3 Fixes
=======

The floorplan moves each SRAM into the core by less than one M4 pitch, until
its pins lie on tracks (south row to 1.104 um, north row to 77.040 um), and
the floorplan check accepts that offset. Fill uses the FILLER and FILLERxp5
cells of all three Vt flavours. The shift mode joined the flow in run pnr-5.

The first routed layout is compared with the sign-off timing in the next
table.

================================  ===========  =============
Figure                            Flow         Sign-off
================================  ===========  =============
Setup slack, func SS (ps)         +22.5        +27.7
Hold slack, func FF (ps)          +8.7         passed
Hold slack, shift SS (ps)         not timed    -48.3
Router violations                 0
Global route overflow             0
Cells                             41,823
================================  ===========  =============

4 Not checked
=============

DRC and LVS of the GDS were not run.
