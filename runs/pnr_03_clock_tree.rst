.. ---------------------------------------------------------------------------
.. pnr_03_clock_tree.rst  Clock trees and the SRAM clock gates
.. ---------------------------------------------------------------------------

======================================
Run pnr-3: clock trees and hold repair
======================================

1 Run
=====

The clock tree stage was added behind detailed placement and run on the
netlist of run pnr-2 (SHA-256 ``971fb38b74e7``). Both trees are built with a
BUFx12f root, RVT buffers from BUFx4 to BUFx12f, a skew limit of 25 ps and a
clock slew limit of 60 ps, with clock wires estimated on M5. The stage then
reads the constraints again, so that the port budgets follow the tree, and
repairs setup and hold with the SS and FF libraries loaded as two corners.
The commands were the following.

::

    make PNR_NETLIST=build/pnr-scratch/synth/eqf.v cts

2 Findings
==========

The first run took the SRAM clock pins off their nets while the trees were
built and put them back after. Each SRAM is clocked by a clock gate of its
own, an ICGx1 that global placement had left up to 26 um from the SRAM's
25 fF clock pin. Without its load the gate was balanced as a register at the
end of the tree, and with the load back it drove the pin with a slew of
460 ps. The SRAM clocks arrived at 609 ps against 258 to 285 ps at the
registers, and the worst hold slack was -231 ps at the SRAM write data.

The constraints hold ``scan_en`` by case analysis, which the flow lifts so
that hold repair sees the shift paths. The enable then became data on every
SE pin, with the functional input budget of 470 ps. Its paths into the
``hclk`` domain counted the core tree's 345 ps as data under the crossing
bound of 941 ps, and missed setup by 418 ps.

The stage also failed its endpoint check on ``htrans[0]``. The AHB-Lite slave
reads only ``htrans[1]``, so the port drives nothing once repair removed its
unloaded port buffer, and the timer then lists the port as an endpoint.

3 Fixes
=======

Before the trees are built, each SRAM clock gate is moved beside its clock
pin, and the SRAM stays on its gate. The tree builder then sizes the gate
for the short wire and balances it as a leaf gate of the register tree. Both
ways were compared on the same placement, with the gate moved in both.

==============================================  ==============  =============
Figure                                          Pins taken off  Pins kept on
==============================================  ==============  =============
Register mean at SS (ps)                        324.7           282.5
SRAM clock arrival at SS, early to late (ps)    362 to 447      258 to 313
SRAM clock arrival at FF, early to late (ps)    186 to 230      136 to 167
Worst hold before repair (ps)                   -35.0           -20.9
Hold buffers inserted                           1,990           1,274
==============================================  ==============  =============

Setup of ``scan_en`` is left untimed in the flow, because neither sign-off
mode lets the enable switch and shift has a whole 10 ns cycle. Its hold and
the paths into SI stay timed. The endpoint check counts an input port that
drives nothing apart and names it in the log.

The figures of the stage before and after the fixes are compared in the next
table (functional mode, placement parasitics).

====================================  ===============  ==================
Figure                                First run        After the fixes
====================================  ===============  ==================
Setup WNS at SS behind the tree (ps)  -418.5           -5.6
Hold WNS at SS behind the tree (ps)   -231.3           -23.1
Setup slack at SS after repair (ps)   -44.9            +32.5
Hold slack at FF after repair (ps)    +9.3             +7.3
Hold buffers                          3,538            1,458
Cells                                 stage failed     39,663
====================================  ===============  ==================

4 Not checked
=============

This run timed the functional mode only. The shift mode was added to the
flow in run pnr-5.
