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
21.40 mW for releases 1.0 and 1.1 alike. The totals of releases 1.1 to 1.3
are given in sections 10 to 12.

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
related. Release 1.3 shortens the ``core_clk`` period and the reset bounds
(section 12.1). The mean insertion delay from each clock pin to the
registers is given in the next table (run S3, midway between early and late
arrival).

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

6.1 Budgets
-----------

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

Release 1.3 keeps every budget of the table except those of the scan ports
in the functional mode (section 12.1).

6.2 Port arcs of the timing models
----------------------------------

The budgets count from the mean clock arrival, so the Liberty models of each
release give their port timing from that release's own clock tree. The next
table gives the largest value of each kind of arc in the functional models of
releases 1.1 to 1.4 (``eqf_top_SS.lib`` and ``eqf_top_FF.lib`` of
``eco/views``, ``power/views``, ``fast/views`` and ``ram128/views``), over
every bit of the port and every slew and load of its table, in ps
(``scripts/port_arcs.py``). The columns of releases 1.3 and 1.4 are those of
their final layouts (runs FS4 and DS3). The arcs of ``core_rst_n`` and
``hresetn`` are left out, as their release is not timed at the chip (section
5.2).

=============  ===============  ======  ======  ======  ======  ======  ======  ======  ======
Port           Arc              SS 1.1  SS 1.2  SS 1.3  FF 1.1  FF 1.2  FF 1.3  SS 1.4  FF 1.4
=============  ===============  ======  ======  ======  ======  ======  ======  ======  ======
core_clk       clock tree, max  341.1   326.7   319.6   194.9   189.6   186.9   338.4   189.5
core_clk       clock tree, min  301.7   279.7   281.0   172.8   157.2   160.0   290.7   161.9
hclk           clock tree, max  259.0   224.8   220.2   137.2   123.9   122.7   219.2   123.5
hclk           clock tree, min  225.8   198.9   197.6   125.6   114.0   113.1   199.9   113.3
s_axis_tdata   setup            -6.2    19.6    50.0    -7.5    8.1     21.2    -9.0    -5.5
s_axis_tdata   hold             244.6   206.6   196.3   138.7   120.3   108.5   241.5   133.3
s_axis_tvalid  setup            46.2    69.5    52.8    24.9    35.1    33.1    121.6   65.6
s_axis_tvalid  hold             223.1   211.4   201.7   119.5   106.3   107.4   208.8   105.2
s_axis_tuser   setup            -52.3   2.8     33.8    -24.7   0.7     15.7    -43.6   -19.7
s_axis_tuser   hold             253.4   201.3   176.1   140.8   114.6   101.6   240.4   129.9
s_axis_tlast   setup            -34.3   -4.4    48.0    -23.4   -6.6    20.2    -31.5   -16.4
s_axis_tlast   hold             241.9   211.2   193.8   137.1   120.9   107.2   237.5   130.8
hsel           setup            108.8   111.4   153.8   49.0    50.7    71.9    119.4   54.0
hsel           hold             172.7   167.0   150.5   87.7    86.0    78.6    143.7   73.8
haddr          setup            291.9   282.0   289.5   136.3   133.7   139.9   285.6   135.1
haddr          hold             182.4   159.5   159.7   96.1    82.2    83.7    156.8   81.0
htrans         setup            111.2   112.8   155.1   50.4    51.5    72.7    120.5   54.7
htrans         hold             174.2   168.3   152.9   88.6    86.7    79.9    146.3   75.0
hwrite         setup            134.9   140.7   180.7   64.0    63.8    87.0    147.9   66.7
hwrite         hold             158.9   162.2   138.3   85.8    83.4    74.2    156.5   80.6
hsize          setup            177.6   174.2   239.5   85.2    91.8    116.7   176.5   92.7
hsize          hold             134.2   105.8   98.1    70.0    56.0    52.1    101.5   53.8
hwdata         setup            61.6    110.0   74.2    34.5    63.6    41.8    119.7   66.6
hwdata         hold             180.1   157.9   149.7   95.8    87.7    83.4    152.8   85.5
hready         setup            190.8   206.7   228.1   102.8   107.7   118.6   229.6   109.0
hready         hold             174.2   149.8   153.8   89.3    77.0    79.7    156.3   79.4
scan_in        setup            13.4    26.8    100.2   2.7     11.5    53.6    -2.5    -0.9
scan_in        hold             252.6   244.9   233.9   140.0   129.3   125.6   250.3   132.4
s_axis_tready  clock to output  1023.3  910.1   910.5   496.9   430.0   433.7   1023.3  487.7
coef_data      clock to output  808.3   797.0   805.8   381.8   371.0   374.5   816.1   379.7
coef_valid     clock to output  799.9   787.6   779.5   380.2   367.7   366.6   800.7   374.0
coef_fault     clock to output  766.6   758.2   774.2   364.9   355.0   361.0   784.6   366.4
hreadyout      clock to output  687.8   673.2   721.1   318.7   309.4   332.8   664.9   307.4
hresp          clock to output  682.1   661.4   711.9   312.3   301.3   327.1   656.4   300.6
hrdata         clock to output  1097.0  1087.0  1086.1  524.1   523.7   521.4   1009.7  490.6
scan_out[0:6]  clock to output  900.2   937.4   904.6   427.2   443.9   431.5   852.7   411.4
scan_out[7]    clock to output  802.9   732.9   760.4   381.6   343.2   357.3   748.8   350.9
=============  ===============  ======  ======  ======  ======  ======  ======  ======  ======

Against release 1.2 at SS, the clock tree paths of release 1.3 moved by at
most 7 ps. Every setup arc rose, by up to 73 ps (``scan_in``), except those
of ``s_axis_tvalid`` (17 ps lower) and ``hwdata`` (36 ps lower). Every hold
arc fell, except those of ``haddr`` and ``hready``, which rose by at most
4 ps. The clock-to-output arcs of ``hreadyout`` and ``hresp`` rose by 48 and
51 ps and those of the ``core_clk`` scan outputs fell by 33 ps, while the
others moved by at most 28 ps. Section 13.1 compares release 1.4 in the same
way. The chip must time the block with the models of the release that it
takes.

6.3 Input setup across releases
-------------------------------

The setup arcs of the pixel inputs and of ``hwdata`` grew by 26 to 55 ps from
release 1.1 to release 1.2 (section 6.2), partly in the clock and partly in
the data paths. The models measure from the block's clock pins,
and in release 1.2 the clock arrives at these registers 14 to 23 ps earlier
than in release 1.1. ``core_clk`` reaches the pixel input registers through
5 cells instead of 8, and ``hclk`` reaches the worst ``hwdata`` register
through 4 buffers instead of 6. About 11 ps of this on ``core_clk`` and 21 ps
on ``hclk`` is the lower insertion of the whole tree, which the chip's clock
tree balances out. The reference registers of the budgets see ``core_clk``
at 273.0 and 262.3 ps and ``hclk`` at 176.9 and 155.4 ps in releases 1.1 and
1.2.

The pixel data paths of release 1.2 also grew. Every ``s_axis_tdata`` bit
and ``s_axis_tlast`` carries a third hold buffer (16 to 32 ps), which the
hold repair after global routing inserted and which detailed routing did
not need. At FF, with the drivers of the constraints, the pixel inputs keep
29.5 ps of hold slack in release 1.2 against 19.5 ps in release 1.1. The
``s_axis_tuser`` register was placed at x = 72.7 um instead of 47.6 um, which
adds 42 ps. Vt changes play no part, because each cell on these paths has
the same Vt class in both releases. Over the full slew table the
``hwdata`` arc of release 1.2 rose 18 ps more than at zero slew, because the
port buffer of ``hwdata[0]`` was upsized to a ``BUFx4`` at the clock tree
stage, and its delay grows faster with input slew than that of a ``BUFx2``.

The next table gives the parts of the worst setup arc of each input group,
in ps. The arc is the delay from the port to the register less the delay
from the clock pin to the register, plus the register's setup time. ``make
input-paths`` measured the parts on the final layout of each release at SS,
with the port drivers left out as the models are written.

=================  =======  ===============  =================  =======  ======
Group              Release  Port to          Clock to           Setup    Arc
                            register         register
=================  =======  ===============  =================  =======  ======
``s_axis_tdata``   1.1      119.0            231.7              23.0     -89.6
``s_axis_tdata``   1.2      138.1            217.2              19.4     -59.7
``s_axis_tvalid``  1.1      116.2            173.0              39.6     -17.3
``s_axis_tvalid``  1.2      108.0            151.1              48.6     5.5
``s_axis_tuser``   1.1      90.0             233.4              25.8     -117.6
``s_axis_tuser``   1.2      132.1            215.9              23.6     -60.2
``s_axis_tlast``   1.1      110.1            232.5              22.3     -100.2
``s_axis_tlast``   1.2      127.9            217.2              19.2     -70.1
``hwdata``         1.1      127.4            156.3              25.3     -3.6
``hwdata``         1.2      137.0            133.5              23.5     27.0
=================  =======  ===============  =================  =======  ======

The ``s_axis_tvalid`` path ends at the enable of the input clock gate, and
the worst ``hwdata`` path at ``u_cdc.command_clear_lags``. The parts of the
arcs of releases 1.3 and 1.4 were not measured, and their arcs are given in
section 6.2.

The arcs agree with the SS models at zero slew within 0.4 ps, except where
a path passes a gate with two inputs on one net. The layout tool, which
writes the models, times such inputs as switching together, while ``make
input-paths``, like any timer that takes one input at a time, times each
alone. In releases 1.1 and 1.2 ``hready`` drives inputs A2 and A3 of the
``AO32x1`` in front of ``u_ahb_regs.data_error``. The two falling together
reach the register sooner, so the models give the ``hready`` hold 17.2 and
4.3 ps above the reading in releases 1.1 and 1.2 (9.2 and 1.2 ps at FF).
The difference makes the models the more demanding, so a chip that meets
the models also meets a flat run in a timer that takes one input at a time
(``runs/port_models.rst``).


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

The port budgets of section 6.1 count from the mean clock arrival, so the
Liberty models of release 1.2 give their port timing from the new insertion
(section 6.2). The setup times of the pixel inputs and of ``hwdata`` grew,
and their hold times fell, for the causes given in section 6.3. Every port
still meets its budget of section 6.1 in sign-off (run P1).
The chip's clock tree must balance the block's ``core_clk`` pin to the new
insertion. A chip that was balanced to release 1.1 sees the block's
registers 8 to 13 ps earlier at SS and FF. Placed cells fell from 43,961 to
40,973, and the IR drop is 0.475% on VDD and 0.481% on VSS (0.490% and
0.417% in release 1.1).


12 Release 1.3
==============

12.1 Clocks and budgets
-----------------------

Release 1.3 is the 1.2 GHz speed grade of release 1.2. It has the function
of release 1.2 with the four mends of release 1.8 (the Steppe-EQF
specification and the interface specification, revision 1.9), synthesized
and laid out again for a ``core_clk`` period of 833 ps in the functional
mode. Its final layout is F8. Its abstract LEF (``fast/views/eqf_top.lef``)
is byte for byte that of release 1.2, so the chip's floorplan, pins and grid
stand as they are. Sign-off's ``frozen`` check holds the pins, their order
and the outline to release 1.2's final DEF (run FS4). The Liberty models,
the hand-off SDCs and the scan chain description change. The hand-off shift
SDCs hold the scan flops' SE pins, as section 17.2 gives. The views are in
``fast/views/`` and in ``build/fast/views`` after ``make fast-views``. The
port arcs of release 1.3 are given in section 6.2.

The chains hold eight of 1,287 flops (10,296 in all, three more than
release 1.2, for the clear claim), with the lockup latch on chain 7, in a
new order, so the pattern generator needs the chain description of release
1.3 (``fast/views/eqf_top_chains.txt``). Every chain shifts through its full
length on the final layout (``make scan-sim``, 1,543 cycles, passed).

``hclk`` (2.5 ns) and the 10 ns shift clocks are those of release 1.2. Every
budget that section 6.1 gives in ps is unchanged, since the delays of the
neighbours outside the block do not shrink with the faster clock. These are
425 ps at the pixel inputs, 375 ps at the coefficient outputs and 1,250 ps at
AHB-Lite. The budget of the scan ports in the functional mode is half a
cycle, 416.5 ps, and it stays 5,000 ps in scan shift. Each reset is bounded
to 833 ps from its pin to the synchronizers, and ``s_axis_tready`` rises at
most 10.00 ns (three ``hclk`` cycles and three ``core_clk`` cycles) after the
later release. The other bounds that are derived in ``hclk`` and
``core_clk`` cycles shrink in the same way: the core captures a
configuration within 5.0 ns of the write's data phase, the status copies
show a change within 18.4 ns, and the status after ``hresetn`` arrives
within 15.9 ns of its release.

12.2 Power
----------

The power of release 1.3 on the sustained workload at TT is given in the next
table with that of release 1.2 at both clocks. Each figure is sign-off's
power check on the final layout of the release, and 18 mW of each is the
SRAMs' fixed power (section 4.2).

===========  =======  =========  ====
Layout       Clock    Power      Run
===========  =======  =========  ====
Release 1.2  941 ps   33.724 mW  P1
Release 1.2  833 ps   35.653 mW  FR2
Release 1.3  833 ps   36.128 mW  FS4
===========  =======  =========  ====

Release 1.3 stays 0.87 mW below the speed grade's power goal of 37.0 mW.
Above the SRAMs' fixed power it takes 18.13 mW, 0.48 mW more than release
1.2 at the same clock. Its clock network takes 2.433 mW.

12.3 Clock insertion
--------------------

The mean insertion delay from each clock pin to the registers of release 1.3
is given in the next table, as sign-off reads it midway between the early
and late arrivals (run FS4), with release 1.2 from run P1.

==========  ========  ========  ========  ========
Clock       1.2, SS   1.2, FF   1.3, SS   1.3, FF
==========  ========  ========  ========  ========
core_clk    281.8 ps  147.9 ps  280.6 ps  147.3 ps
hclk        194.7 ps  99.0 ps   194.0 ps  98.6 ps
==========  ========  ========  ========  ========

The chip's clock tree must balance the block's clock pins to the new
insertion. A chip that was balanced to release 1.2 sees the block's
``core_clk`` registers 1.2 ps earlier at SS and 0.6 ps earlier at FF, and
its ``hclk`` registers 0.7 ps and 0.4 ps earlier. The clock slew at the
registers is 50.5 ps at TT, with the clock gate of solver word 5 split in
two as in release 1.8 (the Steppe-EQF specification, section 16.3). The
skew among the port registers of ``core_clk`` is 6.0 ps at SS.

12.4 Timing and electrical figures
----------------------------------

Sign-off of release 1.3 (run FS4) gives the figures below, with core_clk at
833 ps, the uncertainties of section 6.1 and 5% OCV.

=================================  ==================
Figure                             Release 1.3
=================================  ==================
Setup, func SS and FF              +21.4, +219.9 ps
Setup, shift SS                    +770.0 ps
Hold, SS and FF, both modes        +33.2, +10.0 ps
Worst signal slew at SS            279.8 ps
Static IR drop, VDD and VSS        0.56%, 0.54%
Placed cells                       44,419
=================================  ==================

Hold in scan shift is timed behind the clock gates, under the shift
constraints of section 17.2, and its worst paths at SS and FF are those of
the functional mode. The final layout holds 1.5% SLVT, 10.6% LVT and 87.9%
RVT cells, with 29.8 uW of cell leakage at TT (``make vt-report``).


13 Release 1.4
==============

13.1 Views and abstract
-----------------------

Release 1.4 is the derivative with three 256x128 SRAMs in place of six
256x64. It has the function of release 1.1 with the four mends of release
1.8 (the Steppe-EQF specification and the interface specification, revision
1.9), at a ``core_clk`` period of 941 ps. Its final layout is D3. Its
abstract LEF (``ram128/views/eqf_top.lef``) is byte for byte that of release
1.2, so the chip's floorplan, pins and M8 and M9 straps stand as they are.
Sign-off's ``frozen`` check holds the pins, their order and the outline to
release 1.2's final DEF (run DS3). The Liberty models, the hand-off SDCs and
the scan chain description change. The hand-off shift SDCs hold the scan
flops' SE pins, as section 17.2 gives. The views are in ``ram128/views/``
and in ``build/ram128/views`` after ``make ram128-views``. Every budget,
clock and mode of sections 5 and 6.1 is that of release 1.2. The port arcs
of release 1.4 are given in the last two columns of the table in section
6.2.

The chains hold six of 1,343 flops and two of 1,344 (10,746 in all), with
the lockup latch on chain 7, in a new order, so the pattern generator needs
the chain description of release 1.4 (``ram128/views/eqf_top_chains.txt``).
Every chain shifts through its full length on the final layout (``make
scan-sim``, 1,600 cycles, passed).

Against release 1.2 at SS, the ``core_clk`` tree paths of release 1.4 are 11
to 12 ps longer, and the ``hclk`` paths moved by at most 6 ps. The hold arcs
of ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` rose by 26 to
39 ps, and their setup arcs fell by 27 to 46 ps. The setup arc of
``s_axis_tvalid`` rose by 52 ps. The ``s_axis_tready`` clock-to-output arc
rose by 113 ps, to 1,023.3 ps. Its output driver stands 32.7 um from the
pin (the Steppe-EQF specification, section 18.2), and the path behind it was
not traced. The ``hrdata`` arc fell by 77 ps and those of the ``core_clk``
scan outputs by 85 ps. Sign-off's port budgets are met (run DS3). The chip
must time the block with the models of the release that it takes.

13.2 Power
----------

The power of release 1.4 on the sustained workload at TT is given in the next
table with that of release 1.2. Each figure is sign-off's power check on the
final layout of the release. Release 1.4's SRAMs are taken at 6 mW each, so
18 mW of each total is the SRAMs' fixed power.

===========  =======  =========  ====
Layout       Clock    Power      Run
===========  =======  =========  ====
Release 1.2  941 ps   33.724 mW  P1
Release 1.4  941 ps   32.009 mW  DS3
===========  =======  =========  ====

The clock network takes 2.110 mW of release 1.4's total. On the workload of
run DS3 the three SRAMs take 0.456 clock pulses per core cycle in all,
against 0.892 for the six 256x64. Sign-off counts 19.72 mW for the SRAMs, the fixed 18 mW and
1.72 mW from their own view, where release 1.2 counts 3.40 mW from the view
(section 11). Of the 1.72 mW, 0.39 mW is the leakage of the three SRAMs,
half that of six (``make vt-report``). Each 256x128 draws the current of two
256x64 through its supply pins (6 mW). The static drop of the block is
0.45% on VDD and 0.44% on VSS (run DS3), with the worst points of both rails
in the band below the SRAM row, under the channel between the second and
third SRAM.

13.3 Clock insertion
--------------------

The mean insertion delay from each clock pin to the registers of release 1.4
is given in the next table, as sign-off reads it midway between the early
and late arrivals (run DS3), with release 1.2 from run P1.

==========  ========  ========  ========  ========
Clock       1.2, SS   1.2, FF   1.4, SS   1.4, FF
==========  ========  ========  ========  ========
core_clk    281.8 ps  147.9 ps  303.9 ps  155.6 ps
hclk        194.7 ps  99.0 ps   200.8 ps  101.7 ps
==========  ========  ========  ========  ========

A chip that was balanced to release 1.2 sees the block's ``core_clk``
registers 22.1 ps later at SS and 7.7 ps later at FF, and its ``hclk``
registers 6.1 ps and 2.7 ps later, and its tree must take that up. The
clock slew at the registers is 53.6 ps at TT, and the skew among the port
registers of ``core_clk`` is 5.8 ps at SS.

13.4 Timing and electrical figures
----------------------------------

Sign-off of release 1.4 (run DS3) gives the figures below, with core_clk at
941 ps, the uncertainties of section 6.1 and 5% OCV.

=================================  ==================
Figure                             Release 1.4
=================================  ==================
Setup, func SS and FF              +23.0, +289.8 ps
Setup, shift SS                    +797.0 ps
Hold, SS and FF, both modes        +25.9, +11.3 ps
Worst signal slew at SS            226.2 ps
Static IR drop, VDD and VSS        0.45%, 0.44%
Placed cells                       43,732
=================================  ==================

Hold in scan shift is timed behind the clock gates, under the shift
constraints of section 17.2, and its worst paths at SS and FF are those of
the functional mode. The final layout holds 1.2% SLVT, 7.4% LVT and 91.4%
RVT cells, with 24.5 uW of cell leakage at TT (``make vt-report``).


14 Release 1.5
==============

14.1 Views and abstract
-----------------------

Release 1.5 is release 1.2, with its function, netlist and ``core_clk``
period of 941 ps, laid out again on a die of 154.116 x 110.700 um
(17,060.6 um^2, 85% of the released die). It carries a scan stitch that
follows the clock tree and 44 clusters of spare cells (the Steppe-EQF
specification, revision 1.5, sections 13, 14.3 and 18.1). The views are in
``area/views/`` and in ``build/area/views`` after ``make area-views``, with
the files of section 2. Every budget, clock, reset and mode of sections 5
and 6.1 is that of release 1.2.

The chip takes a new abstract (``area/views/eqf_top.lef``). The next table
compares it with the abstract of release 1.2.

====================================  ==================  ==================
Item                                  Release 1.2         Release 1.5
====================================  ==================  ==================
Outline                               167.346 x 120.150   154.116 x 110.700
                                      um                  um
Core                                  165.186 x 117.990   151.956 x 108.540
                                      um                  um
Pixel pins, west edge                 y = 48.108 to       y = 31.692 to
                                      53.388 um           36.972 um
Coefficient pins, east edge           y = 5.484 to        y = 5.052 to
                                      32.556 um           32.124 um
South pins                            x = 95.724 to       x = 88.140 to
                                      153.516 um          141.948 um
VDD and VSS straps on M9              15 and 16, to       14 and 14, to
                                      y = 119.079 um      y = 109.629 um
====================================  ==================  ==================

Every signal pin keeps its edge, its order along the edge, its layer (M4 on
the west and east edges, M5 on the south edge) and its shape of 0.024 x
0.084 um. The pins of one edge moved in groups by whole track pitches, so
the spacing within a group is that of release 1.2. The supply pins keep
their layer, width (1.6 um), pitch (10.8 um) and the x of the first strap
of each net, and now end at the top of the smaller core. The port budgets of
section 6.1 are unchanged, so the chip's floorplan must move the die aligner
and the coefficient consumer to the new pin heights, and its grid must land
on the straps of the new outline.

14.2 Pins
---------

The pins of release 1.5 are given below, generated from its abstract.

.. include:: pins_1.5.rst

The first cell behind five of the west pins stands far from its pin, so these
ports load the chip's drivers with the wire up to it. The timing model gives
``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid`` and
``s_axis_tdata[8]`` 9.8 to 11.0 fF of pin capacitance at SS (release 1.2: at
most 1.5 fF), and ``s_axis_tready`` 12.1 fF. Their input buffers stand 57 to
64 um east of the pins, beside the input registers, and the output buffer of
``s_axis_tready`` 79 um from its pin. Every other pixel pin has its first
cell within 7 um.


14.3 Port arcs against release 1.2
----------------------------------

``make port-arc-diff`` compares the port arcs of two timing models, port
group by port group, each read at a clock and data transition of 20 ps and a
load of 4 fF, and flags a group whose worst arc moves by more than 30 ps.
The next table gives the flagged arcs of release 1.5 against release 1.2 in
the functional models at SS, in ps, where the ``scan_out`` arcs are clock to
output.

====================  =================================  ======  ======  ======
Group                 Arc                                1.2     1.5     Change
====================  =================================  ======  ======  ======
Clocks                ``hclk`` tree, min, fall           148.7   180.0   +31.3
Pixel stream          hold, fall (``s_axis_tlast``)      152.0   235.6   +83.6
``s_axis_tready``     clock to output, late, rise        562.8   632.8   +70.0
``s_axis_tready``     clock to output, early, rise       465.4   498.3   +32.9
AHB inputs            hold, rise (``hready``)            87.3    124.0   +36.7
AHB outputs           clock to output, late, fall        752.7   672.5   -80.1
Scan, ``core_clk``    ``scan_out``, late, fall           604.5   500.5   -104.0
Scan, ``hclk``        ``scan_out[7]``, late, fall        404.6   443.4   +38.8
Scan                  ``scan_in`` hold, fall             185.5   222.5   +37.0
====================  =================================  ======  ======  ======

The ``core_clk`` tree paths moved by 0 to 9 ps, and the coefficient arcs by
at most 15 ps. At FF three groups move by more than 30 ps: ``s_axis_tready``
late (+43.1 ps), the AHB outputs late (-31.4 ps) and the ``core_clk``
``scan_out`` arcs late (-38.7 ps). The scan shift models move as the
functional ones and add the arcs of ``scan_en``: at SS its hold at ``hclk``
rises by 93.3 ps (from -41.6 to +51.6 ps), its setup at ``core_clk`` by
45.4 ps, and its setup at ``hclk`` falls by 43.2 ps. At FF its hold at
``hclk`` rises by 44.3 ps.

Each move was traced in the final layouts of both releases, read at SS with
the sign-off constraints, 5% OCV and the port drivers left out, as the
models are written. The causes are the following.

* Clock trees. The ``hclk`` tree of release 1.5 has six levels where release
  1.2's has five, and the ``core_clk`` tree seven in place of six (``make
  clock-tree``). The mean sink arrival at SS is 27 ps later on ``hclk``
  (219.4 ps against 192.4 ps) and 10 ps later on ``core_clk`` (286.8 ps
  against 276.5 ps). The earliest ``hclk`` registers see the clock 26 ps
  later (152.1 ps against 126.0 ps early), and this later clock enters every
  ``hclk`` arc below.
* Pixel hold. The data of ``s_axis_tlast`` reach its register 74 ps sooner,
  and the register sees the clock 15 ps later. Its input buffer, now a
  BUFx4, drives the register directly, where release 1.2 had three hold
  buffers between them. Buffer and register stand side by side at x = 63
  to 64 um, 64 um from the pin, where release 1.2 had them within 10 um.
  The hold arcs of every pixel input rose by at least 24 ps, and those of
  the four ports whose first cell stands far from the pin (section 14.2) by
  42 to 84 ps.
* ``s_axis_tready``. The late path starts at the core reset synchronizer
  ``u_cdc.u_core_reset_sync.stage2`` and the early path at
  ``u_cdc.cfg_configured``, both about 100 um east of the pin, as in release
  1.2. They meet at a NOR2 at x = 113.5 um. In release 1.5 the synchronizer's
  output passes three cells with fanouts of 9, 12 and 10 on its way to the
  NOR2, where release 1.2 had two with fanouts of 2 and 8. From the NOR2 two
  inverters take the place of a BUFx8, and the output buffer stands at x =
  77.5 um, 79 um from its pin, and drives 16.1 fF of wire and load, against
  14 um and 5.8 fF in release 1.2. The late path is 117 ps longer in this
  reading: 4 ps in the launch clock, 62 ps from the synchronizer to the NOR2
  and 50 ps from the NOR2 to the pin. It is the worst output path of the
  block in sign-off, with 63.1 ps of slack at SS (run AS1).
* AHB inputs. The hold arc of ``hready`` is set by
  ``u_ahb_regs.response_ready``, whose clock arrives 30 ps later (178.9 ps
  against 149.3 ps). Its input buffer is a BUFx3 in place of a BUFx2 on the
  same 16 loads, so the data arrive 10 ps sooner.
* AHB outputs. The worst ``hrdata`` path runs from
  ``u_ahb_regs.data_write`` through the decode of the read-data select, in
  both releases. In release 1.5 the repair at placement and after the clock
  tree built that decode with an OR4x1 in place of an OR2x2 and an OR3x1,
  an OR2x6 in place of an OR2x2, and a BUFx6f in place of a BUFx3 on its 23
  loads. The path from the register to the pin is 87 ps shorter (531.9 ps
  against 619.0 ps), and the clock at the register arrives 29 ps later.
* Scan ports. The second stitch chose the first and last flop of each chain
  anew (section 14.6), so every ``scan_in`` and ``scan_out`` arc belongs to
  other registers at other distances from the pins. Per pin, the late
  ``scan_out`` arcs moved by -138 to +64 ps. ``scan_out[6]`` gained most
  (-137.7 ps), since its last flop now stands 63 um from the pin against
  126 um, and ``scan_out[2]`` lost most (+63.7 ps), 82 um against 21 um.
  ``scan_out[7]`` keeps a last flop of ``u_ahb_regs`` about 50 um from its
  pin and moves with the ``hclk`` tree. The worst ``scan_in`` hold is now on
  ``scan_in[4]``, whose first flop ``u_accumulators.snapshot[313]`` stands
  95 um from its pin behind one buffer. In the functional mode this path
  holds the block's worst hold slack in sign-off, +15.6 ps at SS and
  +5.6 ps at FF with the specification's driver (run AS1).
* ``scan_en`` in scan shift. The setup arc at ``core_clk`` is set by the chip
  enable of an SRAM (buffer 1, half 0), which ``scan_en`` reaches through
  nine cells in 615 ps at SS, against 551 ps to the farthest SRAM of release
  1.2. The SRAMs now stand against the north edge, at the far side from the
  south pins. The hold arc at ``hclk`` is set by the clock gate
  ``u_ahb_regs.u_load_gate`` on the fifth level of the ``hclk`` tree, whose
  clock arrives at 130 ps and whose test enable ``scan_en`` reaches in
  61 ps. In release 1.2 the worst was ``u_ahb_regs.u_shadow_gate`` on the
  third level, with its clock at 56 ps. The setup arc at ``hclk`` fell
  because the path to the crossing registers is 15 ps shorter while their
  clock arrives 29 ps later.

Every port of release 1.5 meets its budget of section 6.1 in sign-off (run
AS1). The chip must time the block with the models of release 1.5.

14.4 Power
----------

The power of release 1.5 on the sustained workload at TT is given in the next
table with that of release 1.2. Each figure is sign-off's power check on the
final layout of the release, and 18 mW of each is the SRAMs' fixed power
(section 4.2).

===========  =======  ==================================  ====
Layout       Clock    Power                               Run
===========  =======  ==================================  ====
Release 1.2  941 ps   33.724 mW                           P1
Release 1.5  941 ps   33.586 mW                           AS1
===========  =======  ==================================  ====

Release 1.5 stays 0.11 mW below the power goal of 33.70 mW, which release
1.2 missed by 0.02 mW. Its internal and switching power are 9.73 and
5.07 mW (9.80 and 5.13 mW in release 1.2), its clock network takes 2.10 mW
(2.14 mW), and its routed signal wire is 255,251 um (261,578 um).

The supply pins are the M9 straps of section 14.1, fed as in section 4.1.
The static drop inside the block with each SRAM at 3 mW is 0.71% on VDD
(4.96 mV) and 0.73% on VSS (5.08 mV) in run AS1, against 0.475% and 0.481%
in release 1.2. The worst points of both rails lie at x = 75.1 um, y =
101.5 to 101.8 um, at the north end of the pin channel between the third
and fourth SRAMs, within 0.3 um of each other. In a hierarchy the chip's
own drop up to the straps must stay within 3% less the block's drop on each
rail, as in section 4.3.

14.5 Clock insertion
--------------------

The mean insertion delay from each clock pin to the registers of release 1.5
is given in the next table, as sign-off reads it midway between the early
and late arrivals (run AS1), with release 1.2 from run P1.

==========  ========  ========  ========  ========
Clock       1.2, SS   1.2, FF   1.5, SS   1.5, FF
==========  ========  ========  ========  ========
core_clk    281.8 ps  147.9 ps  287.1 ps  147.9 ps
hclk        194.7 ps  99.0 ps   219.6 ps  112.1 ps
==========  ========  ========  ========  ========

A chip that was balanced to release 1.2 sees the block's ``core_clk``
registers 5.3 ps later at SS and at the same time at FF, and its ``hclk``
registers 24.9 ps and 13.1 ps later, and its tree must take that up. The
``hclk`` tree has one level more than release 1.2's (section 14.3). The
clock slew at the registers is 52.4 ps at TT, and the skew among the port
registers of ``core_clk`` is 7.7 ps at SS.


14.6 Scan chains
----------------

The chains were stitched again after the clock tree, along its leaves
(specification, section 13). They hold three of 1,286 flops and five of
1,287 (10,293 in all), with the lockup latch ``scan_lockup_7`` on chain 7,
in a new order. The pattern generator needs the chain description of
release 1.5 (``area/views/eqf_top_chains.txt``). The 44 spare flops are not
on the chains and are not in the description. The first and last flop of
each chain are given in the next table, with their distance from the chain's
pins, measured from the flop's origin to the pin in x plus y.

=====  ========================================  =====  ========================================  =====
Chain  First flop                                um     Last flop                                 um
=====  ========================================  =====  ========================================  =====
0      ``u_solver.u_fma.s3_normalized[12]``      4.5    ``u_swath_update.g_store[11].value[4]``   17.9
1      ``u_swath_update.g_store[11].value[37]``  60.6   ``u_corr_array.product[15][0][14]``       101.7
2      ``u_corr_array.product[13][0][4]``        129.6  ``u_accumulators.accumulator[7][39]``     82.0
3      ``u_accumulators.accumulator[4][39]``     108.0  ``u_accumulators.snapshot[33]``           67.7
4      ``u_accumulators.snapshot[313]``          94.7   ``u_solver.g_store[51].word_value[7]``    68.1
5      ``u_solver.g_store[51].word_value[3]``    86.0   ``u_solver.g_store[25].word_value[7]``    111.5
6      ``u_solver.g_store[25].word_value[0]``    77.5   ``u_solver.g_store[54].word_value[12]``   63.4
7      ``u_solver.g_store[54].word_value[5]``    74.3   ``u_ahb_regs.ctrl_load[4]``               46.9
=====  ========================================  =====  ========================================  =====

The shift budget stays 5,000 ps at each scan port. Every chain is simulated
shifting through its full length on the final layout (``make scan-sim``,
8 chains, 1,543 cycles, passed).

14.7 Spare cells
----------------

The block carries 44 clusters of ten spare cells for a metal-only fix, 440
cells in all (specification, section 13). Each cluster ``NN`` holds
``spare_NN_tie`` (TIELOx1), ``spare_NN_inv`` (INVx2), ``spare_NN_buf``
(BUFx2), ``spare_NN_nand2`` (NAND2x1), ``spare_NN_nor2`` (NOR2x1),
``spare_NN_ao21`` (AO21x1), ``spare_NN_oa21`` (OA21x2), ``spare_NN_ao22``
(AO22x1), ``spare_NN_xor2`` (XOR2x1) and ``spare_NN_flop`` (SDFHx1), all RVT.
Clusters 0 to 31 stand in four rows of eight under the SRAM row, at y = 10,
28, 46 and 63 to 64 um and x = 10, 29, 48, 67, 86, 105, 124 and 143 um, and
clusters 32 to 43 in the six SRAM pin channels at y = 82 and 100 um. Every
point of the standard-cell area is within 13.48 um of a cluster centre.
Their places are listed in ``reports/6_spares.rpt`` of the layout.

A metal-only fix takes a spare as follows:

* Every input of a spare is tied to the cluster's tie net ``spare_NN_low``.
  The fix cuts an input from that net before it connects it to a signal.
  The tie cell stays, since the cluster's unused inputs still need it.
* Every output is open, so a spare drives nothing until the fix connects
  it.
* ``spare_NN_ao22`` with ``spare_NN_inv`` on its select forms a two-input
  multiplexer: the select drives ``A1`` and the inverter, the inverter drives
  ``B1``, and the two data inputs go to ``A2`` and ``B2``.
* The spare flop's clock already comes from the clock leaf of its nearest
  register, 43 of them behind a clock gate and ``spare_06_flop`` from an
  ungated ``hclk`` leaf (``reports/7_spare_clocks.rpt`` names each leaf and
  gate). Its data, scan input and scan enable are tied low, and it is not on
  a scan chain. A fix that uses it as a register of the other domain, or
  ungated, must move its clock pin to another leaf.

The spare logic cells load no net but their own tie nets, and each spare flop
adds one clock pin to a clock leaf. Their power is counted in the figures of
this note.

14.8 Timing and electrical figures
----------------------------------

Sign-off of release 1.5 (run AS1) gives the figures below, with core_clk at
941 ps, the uncertainties of section 6.1 and 5% OCV.

=================================  ==================
Figure                             Release 1.5
=================================  ==================
Setup, func SS and FF              +22.5, +274.1 ps
Setup, shift SS                    +847.6 ps
Hold, func SS and FF               +15.6, +5.6 ps
Worst signal slew at SS            278.2 ps
Static IR drop, VDD and VSS        0.71%, 0.73%
Placed cells                       39,853
=================================  ==================

The worst hold path at both corners runs from ``scan_in[4]`` to the first
flop of chain 4 in the functional mode (section 14.3). The worst setup path
at SS ends at an accumulator, from a lane sum register.

14.9 Spare flops by clock domain and gate
-----------------------------------------

Each spare flop is clocked from the leaf of its nearest register, so it loads
only in the cycles in which the clock gate above that leaf is open. The next
table gives the domain and clock gate of the 44 spare flops, traced on the
final layout from each clock pin through the tree to the block's clock pin
(``make spare-flops``), with the gate's enable as the RTL writes it. The
gates of one solver word and of one lag store word serve one spare flop each.

========  ==========================================  ====================================  =====  ==========================
Domain    Clock gate                                  Enable in the RTL                     Flops  Clusters
========  ==========================================  ====================================  =====  ==========================
core_clk  ``u_accumulators.u_accumulator_gate``       ``sum_valid | rst``                   4      00, 08, 09, 11
core_clk  ``u_accumulators.u_snapshot_gate``          ``snapshot_load | rst``               1      01
core_clk  ``u_cdc.u_status_transfer_gate``            ``status_start | core_rst``           2      07, 15
core_clk  ``u_corr_array.u_product_gate``             ``window_valid | rst``                8      16 to 19, 25 to 27, 32
core_clk  ``u_line_buffer.u_current_gate``            ``(beat_valid & (beat_line_start |``  2      33, 36
                                                      ``beat_word_switch)) | rst``
core_clk  ``u_line_buffer.u_first_gate``              ``store_first | rst``                 2      39, 42
core_clk  ``u_line_buffer.u_pack_gate``               ``beat_valid | rst``                  2      40, 41
core_clk  ``u_line_buffer.u_queue_gate``              ``store_queue | rst``                 1      38
core_clk  ``u_line_buffer.u_read_gate``               ``read_pending | rst``                1      34
core_clk  ``u_pixel_in.u_closed_gate``                ``swath_close | rst``                 1      14
core_clk  ``u_pixel_in.u_state_gate``                 ``input_valid | rst``                 1      35
core_clk  ``u_solver.g_store[N].u_word_gate``,        ``word_write | rst``                  9      21 to 23, 28 to 31, 37, 43
          N = 13, 20, 24, 32, 34, 54, 56, 62, 69
core_clk  ``u_solver.u_divsqrt.u_unit_gate``          ``start | iterating | rounding |``    1      20
                                                      ``rst``
core_clk  ``u_solver.u_fma.u_pipe_gate``              ``in_valid | valid_1 | valid_2 |``    3      04, 05, 12
                                                      ``valid_3 | rst``
core_clk  ``u_solver.u_operand_a_gate``               ``read_a | (read_c & forward_a) |``   1      13
                                                      ``rst``
core_clk  ``u_swath_update.g_store[N].u_store_gate``  ``(writing & (write_step ==``         3      02, 03, 10
          N = 4, 11, 20                               ``5'(lag))) | rst``
core_clk  ``u_window.u_window_gate``                  ``beat_valid | rst``                  1      24
hclk      None, leaf ``clknet_leaf_8_hclk``           Free-running                          1      06
========  ==========================================  ====================================  =====  ==========================

A metal fix that needs a register on a free-running clock has only
``spare_06_flop``, on an ``hclk`` leaf at x = 125.4 um, y = 10.1 um. No spare
flop stands on a free-running ``core_clk`` leaf, so such a fix moves a spare
flop's clock pin to one, 2.4 to 78.1 um away (the reading names the nearest
leaf for each flop), and the new load on that leaf must be timed again in
sign-off. A flop behind a gate suits a fix whose register changes only while
that gate's enable is true, and every enable includes the domain's reset.
The spare flops are not on the chains. A fix that needs one on a chain
places it beside the nearest chain flop of its domain, 0.3 to 2.8 um away,
takes that flop's scan enable net, and needs a new chain description for the
pattern generator.

14.10 Pixel port arcs
---------------------

The first cells of ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid`` and
``s_axis_tdata[8]`` stand 57 to 64 um from their pins, and the output buffer
of ``s_axis_tready`` 79 um (section 14.2). The next table gives their arcs in
the functional models of release 1.5 against release 1.2, with the worst
other ``s_axis_tdata`` bit at SS in release 1.5, read as in section 14.3
(``make pixel-arcs``). Each figure is the worse of the rise and fall arcs, in
ps, against ``core_clk``. Release 1.6 keeps the placement of release 1.5,
and its pixel port arcs are within 5 ps of these (section 15.2).

=====================  ======================  ======  ======  ======  ======
Port                   Arc                     1.2 SS  1.5 SS  1.2 FF  1.5 FF
=====================  ======================  ======  ======  ======  ======
``s_axis_tlast``       Setup                   -70.0   -159.7  -46.5   -80.3
``s_axis_tuser``       Setup                   -59.7   -118.6  -42.8   -63.8
``s_axis_tvalid``      Setup                   6.1     -19.9   -6.0    -5.2
``s_axis_tdata[8]``    Setup                   -60.7   -131.7  -43.2   -65.0
``s_axis_tdata[30]``   Setup                   -62.1   -88.2   -44.0   -51.6
``s_axis_tlast``       Hold                    151.9   235.6   92.3    119.3
``s_axis_tuser``       Hold                    141.9   203.7   86.2    104.3
``s_axis_tvalid``      Hold                    152.0   193.6   77.9    99.4
``s_axis_tdata[8]``    Hold                    143.1   207.8   88.6    105.0
``s_axis_tdata[19]``   Hold                    146.8   172.7   91.8    97.4
``s_axis_tready``      Clock to output, late   568.5   638.0   286.5   329.6
``s_axis_tready``      Clock to output, early  465.4   487.8   237.1   242.3
=====================  ======================  ======  ======  ======  ======

The chip must hold every pixel input for 235.6 ps at SS and 119.3 ps at FF
after the ``core_clk`` edge at the macro pin, against 152.0 and 92.3 ps for
release 1.2, and must accept ``s_axis_tready`` up to 638.0 ps after that edge
at SS.


15 Release 1.6
==============

15.1 Views and the new field
----------------------------

Release 1.6 is release 1.5 with one register field more, STATUS.LAST_FAULT
at bit 9 (interface specification, revision 1.6, section 6.2), made as a
metal-only change of release 1.5's layout. Every cell of release 1.5 keeps
its master and its place, so the chip takes the abstract of release 1.5
unchanged: ``metal/views/eqf_top.lef`` is byte for byte
``area/views/eqf_top.lef``, and so is the chain description. The views are
in ``metal/views/`` and in ``build/metal/views`` after ``make metal-views``.
Every budget, clock, reset, mode and figure of section 14 holds, except
those given below. Software that reads STATUS bit 9 in release 1.5 gets 0,
and in release 1.6 the fault of the newest solve that the status transfer
carried.

15.2 Figures that moved
-----------------------

The next table gives the figures of release 1.6 (run MS1) that differ from
those of release 1.5 (run AS1). Setup, power, clock power, clock insertion,
clock slew, IR drop and the cell count are unchanged.

==================================  ===============  ===============
Figure                              Release 1.5      Release 1.6
==================================  ===============  ===============
Hold, func FF                       +5.6 ps          +6.3 ps
Hold, func SS                       +15.6 ps         +16.1 ps
``hrdata[9]`` clock to output,      672.5 ps         706.5 ps
late, SS
``hrdata[9]`` clock to output,      338.5 ps         351.9 ps
late, FF
Wire length                         255,251 um       255,297 um
==================================  ===============  ===============

Every other port group of the functional models moves by less than 5 ps
(``make port-arc-diff`` at a limit of 5 ps). The ``hrdata[9]`` arc now
passes through one more cell and also reads ``status_result_fault``; its
budget of section 6.1 still holds at sign-off.

15.3 Changed masks
------------------

The change is in the wiring of five nets. The masks of M1, V1, M2, V2, M3,
V3, M4, V4, M5, V5 and M6 change. The masks of M7, V6, M8, V7, M9 and V8,
which carry the top signal layer and the power grid, and every base layer
(wells, implants, active, gate and V0) are those of release 1.5. The
reason for each changed layer is given in the layout record of release 1.6.

15.4 Spare cells used and left
------------------------------

Release 1.6 uses one spare, ``spare_07_oa21`` of cluster 7, at x =
143.208 um, y = 9.720 um. It left its tie net and now stands between the
read data logic of ``hrdata[9]`` and its output inverter. The next table
gives the spares left for a later fix.

===========  ===========  ====  =====
Kind         Cell         Used  Left
===========  ===========  ====  =====
tie          TIELOx1      0     44
inv          INVx2        0     44
buf          BUFx2        0     44
nand2        NAND2x1      0     44
nor2         NOR2x1       0     44
ao21         AO21x1       0     44
oa21         OA21x2       1     43
ao22         AO22x1       0     44
xor2         XOR2x1       0     44
flop         SDFHx1       0     44
===========  ===========  ====  =====

Cluster 7 keeps its other nine cells, and its tie net still ties their
inputs. The spare flops are those of section 14.9.


16 Release 1.7
==============

16.1 Views and abstract
-----------------------

Release 1.7 is release 1.6, with its function, netlist and ``core_clk``
period of 941 ps, laid out anew on release 1.6's abstract (the Steppe-EQF
specification, revision 1.7, sections 13, 14.4, 16.6 and 18.2). Every
register, budget, clock, reset and mode is that of release 1.6. The views
are in ``respin/views/`` and in ``build/respin/views`` after ``make
respin-views``, with the files of section 2.

The abstract ``respin/views/eqf_top.lef`` is byte for byte release 1.6's:
outline, pins, pin order, pin shapes and the supply straps on M9. Sign-off's
``frozen`` check holds the pins, their order, the outline and the layers
M8, M9, V7 and V8 to release 1.6's final DEF. The chip needs no change of
its floorplan or grid, but it takes new timing models, a new chain
description and the new insertion delays below.

16.2 Port arcs against release 1.6
----------------------------------

A new layout moves every port group. The next table gives the largest move
of each group in the functional models at SS and FF (``make port-arc-diff``
at a limit of 5 ps, the arc read at a clock and data transition of 20 ps and
a load of 4 fF), in ps, with its cause.

==========================  ============================  =======  =======  ==========================================
Group                       Largest move at SS            SS       FF       Cause
==========================  ============================  =======  =======  ==========================================
Pixel stream                hold, ``s_axis_tdata[30]``    -55.5    -23.7    Input registers beside their pins, with
                                                                            the pixel class's hold buffers in front
                                                                            of them; setup falls 24 ps at SS
``s_axis_tready``           late clock to output          -65.9    -48.3    Driver at the pin; the long wire now
                                                                            stands in front of it
Coefficients ``coef_*``     early clock to output         -15.9    -13.3    Output registers beside their pins
AHB inputs                  setup, ``haddr[11]``          +38.1    +19.3    Register file placed anew
AHB outputs                 late clock to output,         +75.8    +24.9    Register file and read data logic placed
                            ``hrdata[4]``                                   anew
Scan                        late clock to output          -49.1    +22.8    Chains stitched anew along the new tree
                            (``hclk``)                                      (FF: hold)
Resets                      setup, ``core_rst_n``         -45.4    -16.8    Reset synchronizers placed anew
Clocks                      ``core_clk`` tree, minimum    -105.4   -90.8    SRAM clocks two tree levels early (the
                                                                            minimum insertion is the SRAMs'); FF:
                                                                            minimum pulse width
==========================  ============================  =======  =======  ==========================================

Every budget of section 6.1 still holds at sign-off (run RS2). The causes
are read from the models and the layout's placement, not traced arc by arc.

16.3 Clock insertion
--------------------

The next table gives the mean insertion delay from each clock pin to the
registers, as sign-off reads it midway between the early and late arrivals
(run RS2), against release 1.6 (run MS1, equal to release 1.5's).

==========  ========  ========  ========  ========
Clock       1.6, SS   1.6, FF   1.7, SS   1.7, FF
==========  ========  ========  ========  ========
core_clk    287.1 ps  147.9 ps  293.3 ps  148.6 ps
hclk        219.6 ps  112.1 ps  225.8 ps  114.8 ps
==========  ========  ========  ========  ========

The six SRAM clock pins arrive at 182.9 ps at SS, 110 ps ahead of the
registers, because their clock gates take the clock at the root of the
tree. A chip that models the macro's clock tree by its minimum and maximum
insertion sees the minimum fall by 105 ps at SS. The clock slew at the
registers is 58.06 ps at TT and the skew among the ``core_clk`` port
registers 20.6 ps at SS.

16.4 Scan chains
----------------

The chains were stitched anew along the new tree. They hold three of 1,286
flops and five of 1,287 (10,293 in all), with the lockup latch on chain 7,
in a new order, so the pattern generator needs the chain description of
release 1.7 (``respin/views/eqf_top_chains.txt``). The next table gives
the first and last flop of each chain.

=====  ========================================  ==================================================
Chain  First flop                                Last flop
=====  ========================================  ==================================================
0      ``u_solver.result_count[31]``             ``u_solver.g_store[44].word_value[5]``
1      ``u_solver.g_store[44].word_value[12]``   ``u_line_buffer.current_test[63]``
2      ``u_line_buffer.current_test[54]``        ``u_accumulators.accumulator[21][15]``
3      ``u_accumulators.accumulator[17][13]``    ``u_swath_update.g_store[2].value[11]``
4      ``u_swath_update.g_store[2].value[5]``    ``u_accumulators.snapshot[429]``
5      ``u_accumulators.snapshot[428]``          ``u_line_buffer.read_data[1][14]``
6      ``u_line_buffer.read_data[1][36]``        ``u_solver.g_store[17].word_value[1]``
7      ``u_solver.g_store[17].word_value[2]``    ``u_ahb_regs.shadow_fault_column[2]``
=====  ========================================  ==================================================

Every chain shifts through its full length on the final layout (``make
scan-sim``, 8 chains, 1,543 cycles, passed).

16.5 Spare cells
----------------

Release 1.7 carries 44 clusters of the ten spare cells of section 14.7 (440
cells), every point of the standard-cell area within 13.51 um of a cluster,
with every input on its cluster's tie net and every output open. No spare is
used. The spare flops' clocks differ from release 1.5's: six stand on
free-running leaves, one beside each unit below, so a fix that needs an
ungated register has one within reach.

=================  ========  ===============================
Spare flop         Clock     Beside
=================  ========  ===============================
``spare_06_flop``  hclk      AHB-Lite register file
``spare_05_flop``  hclk      Fabric half of the crossings
``spare_35_flop``  core_clk  Pixel framing (``u_pixel_in``)
``spare_41_flop``  core_clk  Line-buffer control
``spare_22_flop``  core_clk  Solver control
``spare_15_flop``  core_clk  Output stage (``u_coef_out``)
=================  ========  ===============================

``spare_11_flop`` is also ungated, since its nearest register is. The other
37 spare flops stand behind the clock gate of their nearest register; ``make
spare-flops`` on the final layout gives the gate of each. A fix that ties
inputs of a used spare lists them in its patch (``tie`` lines), and the spare
check accepts exactly those on the tie net.

16.6 Timing and electrical figures
----------------------------------

Sign-off of release 1.7 (run RS2) gives the figures below, with core_clk at
941 ps, the uncertainties of section 6.1 and 5% OCV.

=================================  ==================  ==================
Figure                             Release 1.6         Release 1.7
=================================  ==================  ==================
Setup, func SS and FF              +22.5, +274.1 ps    +24.8, +299.6 ps
Setup, shift SS                    +847.6 ps           +898.1 ps
Hold, func SS and FF               +16.1, +6.3 ps      +24.1, +8.1 ps
Power at TT on the workload        33.586 mW           33.465 mW
Clock network power                2.098 mW            2.086 mW
Placed cells                       39,853              39,303
=================================  ==================  ==================

The worst setup path at SS runs from a window register to a product
register of the correlation array, and the worst hold path at FF from one
bit to the next of the divider's root register.


17 Release 1.8
==============

17.1 Views and abstract
-----------------------

Release 1.8 is release 1.7 with four faults mended (the Steppe-EQF
specification, revision 1.8, and the interface specification, revision
1.8), synthesized and laid out anew on release 1.7's abstract. Every port,
register address, budget, clock, reset and mode is that of release 1.7. The
views are in ``fix/views/`` and in ``build/fix/views`` after ``make
fix-views``.

The abstract ``fix/views/eqf_top.lef`` is byte for byte release 1.7's.
Sign-off's ``frozen`` check holds the pins, their order, the outline and the
layers M8, M9, V7 and V8 to release 1.7's final DEF. The chip takes new
timing models, new hand-off SDCs and a new chain description.

17.2 Scan shift constraints
---------------------------

The hand-off shift SDCs (``eqf_shift_SS.sdc``, ``eqf_shift_FF.sdc``) no
longer hold ``scan_en`` at 1. They hold the SE pin of every scan flop on the
chains at 1 and leave ``scan_en`` and the SE pins of the clock gates free,
so that each gate passes its clock and every register behind it is timed in
shift. The scan flops are found by query in the block's netlist (cells
``SDFH*``, the spare flops aside), so a chip-level timing run that reads the
block flat must read these files as they are. With ``scan_en`` held at 1
the timer drops the clock arc of every gate, which left 97.6% of the
registers and the SRAM clocks untimed in shift in releases 1.0 to 1.2 and
1.5 to 1.7 and in their hand-off SDCs. The shift Liberty models are written
with ``scan_en`` free, as before. The hand-off shift SDCs of releases 1.3
and 1.4 (``fast/views/``, ``ram128/views/``) hold the SE pins in the same
way, so setup and hold in scan shift are timed behind the clock gates in
those releases too (sections 12.4 and 13.4).

17.3 Port arcs against release 1.7
----------------------------------

A new layout moves every port group. The next table gives the largest move
of each group in the functional models at SS and FF (``make port-arc-diff``
at a limit of 5 ps, read as in section 16.2), in ps. The groups were not
traced path by path, except the clock tree: the tree of release 1.8 has one
more level, so the net two levels above the SRAM gates' leaf is a branch
net (``clknet_2_*``) rather than the root, and the minimum insertion, which
is the SRAMs', rises.

==========================  ============================================  =======  =======
Group                       Largest move at SS                            SS       FF
==========================  ============================================  =======  =======
Pixel stream                hold, ``s_axis_tdata[9]``                     +37.6    +18.4
``s_axis_tready``           late clock to output                          +72.6    +38.9
Coefficients ``coef_*``     late clock to output, ``coef_valid``          +49.4    +22.0
AHB inputs                  setup, ``haddr[11]``                          +25.6    +12.9
AHB outputs                 late clock to output, ``hrdata[9]``           -44.7    -16.6
Scan                        hold, ``scan_in[2]``                          +59.2    +29.2
Resets                      setup, ``core_rst_n``                         +23.7    +8.5
Clocks                      ``core_clk`` minimum pulse width, fall        -55.5    -89.0
Clock tree                  ``core_clk`` minimum insertion                +35.5    --
==========================  ============================================  =======  =======

17.4 Scan chains and spare cells
--------------------------------

The chains were stitched anew along the new tree. They hold eight of 1,287
flops (10,296 in all, three more than release 1.7, for the clear claim),
with the lockup latch on chain 7, in a new order, so the pattern generator
needs the chain description of release 1.8
(``fix/views/eqf_top_chains.txt``). Every chain shifts through its full
length on the final layout (``make scan-sim``, 1,543 cycles, passed).

The 440 spare cells stand in 44 clusters, every point within 13.39 um of a
cluster. Six spare flops stand on free-running leaves, one beside each unit
of section 16.5, with ``spare_12_flop`` beside the solver control in place
of release 1.7's ``spare_22_flop`` (``fix/free_running_spares.txt``).

17.5 Timing and electrical figures
----------------------------------

Sign-off of release 1.8 (run XS2) gives the figures below, with core_clk at
941 ps, the uncertainties of section 6.1 and 5% OCV.

=================================  ==================  ==================
Figure                             Release 1.7         Release 1.8
=================================  ==================  ==================
Setup, func SS and FF              +24.8, +299.6 ps    +23.7, +306.5 ps
Setup, shift SS                    +898.1 ps           +858.6 ps
Hold, SS and FF, both modes        +24.1, +8.1 ps      +19.4, +7.4 ps
Mean insertion, core_clk SS, FF    293.3, 148.6 ps     302.0, 155.3 ps
Mean insertion, hclk SS, FF        225.8, 114.8 ps     220.9, 112.4 ps
Clock slew at TT                   58.06 ps            52.76 ps
Port skew, core_clk at SS          20.6 ps             19.3 ps
Power at TT on the workload        33.465 mW           33.524 mW
Clock network power                2.086 mW            2.177 mW
Placed cells                       39,303              38,867
=================================  ==================  ==================

Release 1.7's hold figures in shift cover only the registers on free-running
clocks, under its own shift constraints (section 17.2).
