.. ----------------------------------------------------------------------------
.. integration.rst  Steppe-EQF hard macro integration notes
.. ----------------------------------------------------------------------------

==================================
Steppe-EQF integration notes
==================================


1 The macro
===========

Steppe-EQF is delivered as a hard macro on ASAP7, one of eight fitters on the
image-processor die. It is one flat level (top module ``eqf_top``, LANES = 2)
with 43,825 placed cells and six 256x64 SRAMs (run S3). The die is 167.346 x
120.150 um (20,106.6 um^2), and its core of 165.186 x 117.990 um is 1.4 times
as wide as it is high. Signals use M1 to M7, and M8 and M9 carry power. The
function, ports and registers are given in the Steppe-EQF specification and
the interface specification. This note gives what the chip team needs to
place, connect and time the macro.

Figures below name the run that gave them. Run S3 is the whole sign-off of
the final layout, and its record lists every check. Figures on paths through
the SRAMs, their power and so the IR drop rest on the SRAM's typical-only
view and are estimates.


2 Views
=======

``make views`` builds every view from the final database into
``build/views`` and checks each of them. The small text views are also kept
in ``views/``, where sign-off's rebuilt check holds them equal to the views
of each new build. The GDS, the netlists and the SPEF are left to ``make
views`` because of their size. The views are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - View
     - Files
     - Use
   * - GDS
     - ``eqf_top.gds``
     - Layout, merged with the standard cells. The SRAM cell is empty, as the
       kit has no layout for it.
   * - Abstract LEF
     - ``eqf_top.lef``
     - Outline, signal pins on their edges, supply straps on M9 as pins,
       every layer blocked inside the outline
   * - Liberty, functional mode
     - ``eqf_top_SS.lib``, ``eqf_top_FF.lib``
     - Timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Liberty, scan shift
     - ``eqf_top_shift_SS.lib``, ``eqf_top_shift_FF.lib``
     - Timing model with ``scan_en`` free, which carries the arcs of the
       scan enable that the functional model holds at 0
   * - Netlist for timing
     - ``eqf_top.v``
     - Final netlist without fill and tap cells, for flat timing and
       simulation
   * - Netlist for LVS
     - ``eqf_top_lvs.v``
     - Final netlist with every physical cell and its supply pins
   * - SPEF
     - ``eqf_top.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, which serves every corner.
   * - Hand-off SDC
     - ``eqf_func_SS.sdc``, ``eqf_func_FF.sdc``, ``eqf_shift_SS.sdc``,
       ``eqf_shift_FF.sdc``
     - Constraints of each mode at each corner, standing alone, with each port
       budget given as a number (section 6)
   * - Scan chains
     - ``eqf_top_chains.txt``
     - Order of each chain from ``scan_in[n]`` to ``scan_out[n]``, with the
       inversion at each element, for the pattern generator (section 7)

The Liberty models are written one corner to a session, from constraints
without the port driving cells, so that the chip's own drivers are not
counted twice.


3 Pins
======

The pixel stream enters on the west edge, the coefficients leave on the east
edge, and AHB-Lite, the clocks, the resets and scan sit on the south edge,
east of the SRAM group. ``core_clk`` stands near the middle of the south edge.
The die aligner should be placed to the west of the macro and the
coefficient consumer to the east. Signal pins are 0.024 um wide and reach
0.084 um into the outline.

.. include:: pins.rst


4 Power
=======

4.1 Supply pins
---------------

The supply pins VDD and VSS are the vertical M9 straps of the macro's grid.
The grid has rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um,
and a mesh on M7, M8 and M9 at a pitch of 10.8 um. The chip grid must land on every strap of the
table in section 3 with M9 or with vias from a chip layer above, along the
whole height of the strap. The macro has no power ring, and the chip must
keep its own M9 wires off the outline except where they join the straps.

4.2 Power on the workload
-------------------------

The power of the final netlist on the sustained workload (bench run
``test=workload``, two pixel pairs per cycle) at TT is given in the next
table (run S3). Each SRAM is counted at a fixed 3 mW, as the specification
states. The SRAM's Liberty view also has power of its own, which is
measured with the rest of the netlist: 128.9 uW of leakage for each SRAM and
a fixed energy at its clock pin for every edge that reaches it, about 2.7 pJ
a pulse. On the workload each SRAM takes about 0.15 clock pulses per cycle,
so this measured part is about 3.4 mW for the six (2.58 mW at the clock pins
and 0.77 mW of leakage), and it is inside the internal and leakage rows.

=============================  ========
Part                           Power
=============================  ========
Internal                       10.61 mW
Switching                      5.31 mW
Leakage                        0.79 mW
SRAMs, fixed (6 x 3 mW)        18.00 mW
Total                          34.72 mW
=============================  ========

Sign-off's figure for the SRAMs (21.40 mW) is the fixed 18 mW and the
measured 3.40 mW together, so the SRAMs take about 21.4 mW of the total,
not 21.4 mW on top of the other rows. The split is read from sign-off's
instance power by ``make power-reading`` on release 1.1
(``runs/power_01_reading.rst``, section 1). Sign-off's macro figure is
21.40 mW for releases 1.0 and 1.1 alike.

The clock network takes 3.10 mW of the total. The leakage of the standard
cells alone after recovery is given by Vt class in the next table (``make
vt-report`` on the final database of run S3, TT, 0.70 V, 25 C).

=====  ============  =======  ======  ===========
Class  Limit         Cells    Share   TT leakage
=====  ============  =======  ======  ===========
SLVT   at most 25%   496      1.1%    12.9 uW
LVT    free          3,120    7.1%    5.2 uW
RVT    at least 35%  40,209   91.7%   7.3 uW
Total                43,825           25.4 uW
=====  ============  =======  ======  ===========

4.3 IR drop
-----------

The static drop inside the macro, fed at its M9 straps with each SRAM at
3 mW, is 0.490% of the supply on VDD (3.43 mV) and 0.417% on VSS (2.92 mV)
in run S3. Against the specification's 3% per rail, the macro uses about a
sixth of the limit. In a hierarchy the drops of the levels add, so the chip
grid's own drop up to the straps must stay within 3% less 0.49% on VDD and
less 0.42% on VSS, where the chip's limit is the same 3%.


5 Clocks and resets
===================

5.1 Clocks
----------

``core_clk`` runs at 941 ps and ``hclk`` at 2.5 ns in the functional mode.
They are asynchronous, and every crossing between them is inside the macro.
In scan shift both run at 10 ns from their own pins and are timed as
related. The mean insertion delay from each clock pin to the registers is
given in the next table (run S3, midway between early and late arrival).

==========  ==========  ==========  =================================
Clock       SS          FF          Registers within, at SS
==========  ==========  ==========  =================================
core_clk    291.3 ps    156.0 ps    8.5 ps of the mean at the ports
hclk        207.2 ps    107.6 ps    5.5 ps of the mean at the ports
==========  ==========  ==========  =================================

The chip should balance its own registers that talk to the macro's ports
to these latencies. The Liberty models carry them in their arcs. The clock
slew at the registers is at most 30.5 ps at TT.

5.2 Resets
----------

* ``core_rst_n`` and ``hresetn`` are active low and may be asserted at any
  time, asynchronously. Each is released inside the macro through its own
  synchronizers, so the chip need not time their release against either
  clock. Each is bounded to 941 ps from its pin to the synchronizers.
* Each reset must be held low for at least 10 ns while both clocks run. The
  resets may be asserted and released in any order, alone or together.
* ``s_axis_tready`` rises at most 10.32 ns (three ``hclk`` cycles and three
  ``core_clk`` cycles) after the later release.
* Both resets must be high during scan shift.

The effect of each reset alone is given in the specification, section 11.2.


6 Port timing
=============

The macro is constrained to the budgets in the next table, against the clock
of each port. The budgets count from the mean clock arrival at the macro's
port registers. Every minimum delay is 0. Each input is taken as driven by a
``BUFx2_ASAP7_75t_R`` and each output as loaded with 4 fF. The derivation of
the time left inside the macro is given in the specification, section 18.2.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``core_clk``
     - 425 ps
     -
   * - ``s_axis_tready``
     - ``core_clk``
     -
     - 425 ps
   * - ``coef_data``, ``coef_valid``, ``coef_fault``
     - ``core_clk``
     -
     - 375 ps
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 1,250 ps
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 1,250 ps
   * - ``scan_in``, ``scan_en``, in the functional mode
     - ``core_clk``
     - 470 ps
     -
   * - ``scan_out``, in the functional mode
     - chain's clock
     -
     - 470 ps
   * - ``scan_in``, ``scan_en``, in scan shift
     - ``core_clk``
     - 5,000 ps
     -
   * - ``scan_out``, in scan shift
     - ``core_clk``
     -
     - 5,000 ps

In the macro's own sign-off each budget counts from the clock arrival at the
register nearest the mean arrival. The hand-off SDC of each mode and corner
gives the same budgets as numbers against the clock pins: each input delay is
the budget plus that register's late arrival (for -max) or early arrival (for
-min), and each output delay is the budget less it. The arrivals differ by
corner, so there is one file for each corner, and the comments of each file
state the mean and both arrivals. Read with the final netlist and SPEF at
each corner, the hand-off SDCs gave the port-path slacks of sign-off within
1 ps (``runs/views_check.rst``).


7 Scan
======

The macro carries eight scan chains, seven of 1,284 flops and one of 1,285,
within 10% of each other. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. ``scan_en`` is 1 in scan shift and 0 in the functional mode,
and it drives the test enable of every clock gate through its own buffer
tree. The SRAMs are disabled while ``scan_en`` is high. The reset
synchronizers are not on the chains, and both resets must be high in shift.

The scan flops are ``SDFH*`` cells, which have only a QN output, so the data
inverts at each flop, and the inverters that the layout added on a chain
invert it again. The scan chain description gives, for every element of
every chain, its instance, cell, clock, domain, capturing edge and the
parity of inversions from ``scan_in[n]``, and the parity from the last
element to ``scan_out[n]``. Chain 7 passes from the ``core_clk`` domain to
the ``hclk`` domain through the ``DLLx1`` lockup latch ``scan_lockup_7``,
which is open while ``core_clk`` is low. Every chain is simulated shifting
through its full length in ``make scan-sim``.

The shift budget is 5,000 ps at each scan port, half of the 10 ns shift
cycle, as section 6 gives. Shift setup inside the macro has 886.7 ps of slack
at SS (run S3).


8 Timing at the chip
====================

The macro has no partitions, so its timing is flat. A flat timing run of the
chip that reads ``eqf_top.v`` and ``eqf_top.spef`` (by instance path) times the
same paths inside the macro as its own sign-off, which left the margins of
the next table (run S3, 5% OCV, both modes).

==================  ============  ============
Check               SS            FF
==================  ============  ============
Setup, functional   +24.4 ps      +278.5 ps
Hold                +26.0 ps      +12.4 ps
==================  ============  ============

Hold inside a macro can read a few ps worse in a flat chip run than alone,
because the chip's clock source and its OCV differ. The chip run must keep
hold slack at or above 0 inside the macro at FF, and the macro leaves it
12.4 ps for that. A chip that times the macro from its Liberty models instead
needs only the paths between the macro's pins and its own registers.


9 Known limits
==============

The views carry the following limits:

* The SRAM (``fakeram_256x64``) has a typical-only Liberty view. The
  constraints derate its own delays by 10% either way, and every path
  through it, its power and the IR drop are estimates.
* The SRAM has no layout. The GDS holds an empty cell at its place, and DRC
  and LVS take it as a black box at its LEF pins. The chip must merge the
  SRAM's real layout before its own DRC and LVS.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices.
* Sign-off's DRC ran the kit's deck on 45 of the die's 221 windows, drawn at
  random, and judged no class of marker beyond those that stock blocks show
  (32,884 markers in 15 such rules in run S3).
* Glitch power is left out, because the workload's activity comes from a
  run without cell delays.


10 Release 1.1
==============

Release 1.1 adds RESULT_STATUS.FAULT_COLUMN, bits [7:4]: for a faulted
solve, the column of the first pivot that is not above +0, or 15 where an
earlier operation gave a NaN or an infinity (the interface specification,
revision 1.1, sections 6.1, 6.3 and 7). Software that read bits [7:4] as 0
after a fault must now mask them. Nothing else changes in function, pins or
budgets.

Release 1.1 is an ECO on the released layout of release 1.0. The outline,
the pins, their order and the supply grid are those of release 1.0, and its
abstract LEF (``eco/views/eqf_top.lef``) is byte for byte that of release
1.0, so the chip's floorplan stands as it is. The views of release 1.1 are in
``eco/views/`` and in ``build/eco/views`` after ``make eco-views``. The
Liberty models, the hand-off SDCs and the scan chain description change,
and the figures of this note that moved are given in the next table (run S3
or S5 for release 1.0, run E3 for release 1.1).

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
Placed cells                       43,825          43,961
Power at TT on the workload        34.72 mW        34.73 mW
Internal, switching power          10.61, 5.31 mW  10.62, 5.32 mW
Clock network power                3.10 mW         3.11 mW
Cell leakage at TT (vt-report)     25.4 uW         25.5 uW
SLVT, LVT, RVT cells               496, 3,120,     503, 3,130,
                                   40,209          40,328
core_clk insertion, SS and FF      291.3, 156.0    291.4, 156.0
                                   ps              ps
hclk insertion, SS and FF          207.2, 107.6    207.8, 107.9
                                   ps              ps
Setup, shift SS                    +886.7 ps       +887.6 ps
Setup, functional FF               +278.5 ps       +274.7 ps
Scan chains                        7 x 1,284,      6 x 1,284,
                                   1 x 1,285       1,294, 1,295
=================================  ==============  ==============

Setup at SS (+24.4 ps), hold at SS (+26.0 ps) and at FF (+12.4 ps), the IR
drop (0.490% VDD, 0.417% VSS) and the port budgets are unchanged. The worst
signal slew at SS fell from 316.2 ps to 282.8 ps, since the ECO's repair
stage sized or buffered the seven hold-buffer nets above the flow's 10% slew
margin. Chain 6 gained 10 ``core_clk`` flops and chain 7 gained 2
``core_clk`` flops ahead of its lockup latch and 8 ``hclk`` flops after it,
so the pattern generator needs the chain description of release 1.1.


11 Release 1.2
==============

Release 1.2 has the function of release 1.1, laid out again for lower power
with the clock tree of the specification's section 16.2. Its abstract LEF
(``power/views/eqf_top.lef``) is byte for byte that of release 1.1, so the
chip's floorplan, pins and grid stand as they are, and the port budgets are
unchanged. The Liberty models, the hand-off SDCs and the scan chain
description change, since the block was placed and routed anew. The views
are in ``power/views/`` and in ``build/power/views`` after ``make
power-views``. The figures of this note that moved are given in the next
table (run E3 for release 1.1, run P1 for release 1.2).

=================================  ==============  ==============
Figure                             Release 1.1     Release 1.2
=================================  ==============  ==============
Power at TT on the workload        34.73 mW        33.72 mW
Internal, switching power          10.62, 5.32 mW  9.80, 5.13 mW
Clock network power                3.11 mW         2.14 mW
SRAMs, fixed and measured          18.00, 3.40 mW  18.00, 3.40 mW
core_clk insertion, SS and FF      291.4, 156.0    281.8, 147.9
                                   ps              ps
hclk insertion, SS and FF          207.8, 107.9    194.7, 99.0
                                   ps              ps
Clock slew at TT                   30.5 ps         52.2 ps
Setup, func SS and FF              +24.4, +274.7   +26.1, +281.2
                                   ps              ps
Hold, func SS and FF               +26.0, +12.4    +17.8, +7.2
                                   ps              ps
=================================  ==============  ==============

The port budgets of section 6 count from the mean clock arrival, so the
Liberty models of release 1.2 give their port timing from the new insertion.
The next table gives the largest value of each kind of arc in the SS models
of both releases (``eqf_top_SS.lib`` of ``eco/views`` and ``power/views``),
over every bit of the port and every slew and load of its table, in ps.

==========================  ============================  ======  ======
Port                        Arc                           1.1     1.2
==========================  ============================  ======  ======
``core_clk``                clock tree path, max and min  341.1,  326.7,
                                                          301.7   279.7
``hclk``                    clock tree path, max and min  259.0,  224.8,
                                                          225.8   198.9
``s_axis_tdata``            setup, hold                   -6.2,   19.6,
                                                          244.6   206.6
``s_axis_tuser``            setup, hold                   -52.3,  2.8,
                                                          253.4   201.3
``s_axis_tready``           clock to output               1023.3  910.1
``coef_data``               clock to output               808.3   797.0
``haddr``                   setup, hold                   291.9,  282.0,
                                                          182.4   159.5
``hwdata``                  setup, hold                   61.6,   110.0,
                                                          180.1   157.9
``hrdata``                  clock to output               1097.0  1087.0
==========================  ============================  ======  ======

The setup times of the pixel inputs and of ``hwdata`` grew by 26 to 55 ps,
and their hold times fell. Every port still meets its budget of section 6 in
sign-off (run P1), and the chip must time the block with the models of the
release that it takes.
The chip's clock tree must balance the block's ``core_clk`` pin to the new
insertion. A chip that was balanced to release 1.1 sees the block's
registers 8 to 13 ps earlier at SS and FF. Placed cells fell from 43,961 to
40,973, and the IR drop is 0.475% on VDD and 0.481% on VSS (0.490% and
0.417% in release 1.1).
