.. ----------------------------------------------------------------------------
.. integration.rst  Steppe-EQF hard macro integration notes
.. ----------------------------------------------------------------------------

==================================
Steppe-EQF integration notes
==================================


1 The macro
===========

Steppe-EQF is delivered as a hard macro on ASAP7, one of eight fitters on the
image-processor die. It is one flat level (``eqf``, top module ``eqf_top``,
LANES = 2) with 41,611 placed cells and six 256x64 SRAMs. The
die is 167.35 x 120.15 um (20,107 um^2), and its core of 165.19 x 117.99 um
is 1.4 times as wide as it is high. Signals use M1 to M7, and M8 and M9 carry power. The function, ports and
registers are given in the Steppe-EQF specification and the interface
specification.


2 Views
=======

``make views`` builds the hand-off views into ``build/views`` from
the final routed database. The views are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Corners or modes
     - Use
   * - GDS
     - none
     - Layout, merged with the SRAM and cell layouts
   * - Abstract LEF
     - none
     - Outline, pins, obstructions for placement and routing
   * - Liberty
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - Timing model of the functional mode
   * - Final netlist
     - none
     - Gate-level Verilog with scan stitched, for flat timing, simulation
       and LVS
   * - SPEF
     - one set, for every corner
     - Parasitics of the routed block (the kit has one RC set)
   * - SDC
     - ``func`` and ``shift``
     - Constraints of the block in each mode

The Liberty views are written from constraints without the port driving cells,
so that the top's own drivers are not counted twice. The SRAMs have a typical
view only, derated by 10%, so every figure on a path through an SRAM is an
estimate.


3 Pins
======

The pins stand on the edges in the next table. Their layers and positions are
those of the abstract LEF.

=====  =========================================================================
Edge   Pins
=====  =========================================================================
west   ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tready``
east   ``coef_data``, ``coef_valid``, ``coef_fault``
south  ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata``, ``core_clk``,
       ``core_rst_n``, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``
=====  =========================================================================

The south pins lie east of the SRAM group, with ``core_clk`` near the middle
of the edge. The die aligner should be placed to the west of the macro and the
coefficient consumer to the east.


4 Power
=======

The supply pins VDD and VSS are the vertical M9 straps of the macro's M8 and M9
mesh. The chip grid must land on every one of them on M9, at the positions that
the abstract LEF gives. There is no power ring.

Static IR drop inside the macro is held to 3% of the supply on each rail,
measured from its M9 pins with each SRAM taken at 3 mW. The routed block
reached 0.485% on VDD and 0.414% on VSS in sign-off run S1 of the routed
layout, an estimate because the SRAM power is the 3 mW assumption. In a hierarchy the
drops of the levels add, so the chip's limit is shared out between them. The
drop of the chip grid up to the macro pins must therefore stay within the
chip's limit less the macro's own figure.


5 Clocks and resets
===================

The clocks and their rules are as follows.

* ``core_clk`` runs at 941 ps and ``hclk`` at 2.5 ns in the functional mode.
  They are asynchronous, and every crossing between them is inside the macro.
* In scan shift both clocks run at 10 ns from their own pins and are timed as
  related.
* ``core_rst_n`` and ``hresetn`` are active low and may be asserted at any
  time, asynchronously. Each is released inside the macro through its own
  synchronizers, so the chip need not time their release against either
  clock.
* Each reset must be held low for at least 10 ns while both clocks run. The
  resets may be asserted and released in any order, alone or together.
* ``s_axis_tready`` rises at most 10.32 ns (three hclk cycles and three core cycles) after the later release.
* Both resets must be high during scan shift.

The effect of each reset alone is given in the specification, section 11.2.


6 Scan
======

The macro carries eight scan chains with lengths within 10% of each other
(seven of 1,284 and one of 1,285 flops). Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The scan flops are ``SDFH*`` cells, whose QN outputs invert
the data along a chain, and the pattern generator must follow the inversions
given by the final netlist. The one chain that passes from the ``core_clk``
domain to the ``hclk`` domain does so through a ``DLLx1`` lockup latch.
``scan_en`` is 1 in scan shift and 0 in the functional mode, and it drives the
test enable of every clock gate through its own buffer tree. The SRAMs are
disabled while ``scan_en`` is high. The reset synchronizers are not on the
chains.


7 Port timing
=============

The macro is constrained to the budgets in the next table, against the clock
of each port.
The budgets count from the mean clock arrival at the macro's port registers,
which the Liberty views carry as the clock insertion delay. The chip must
deliver its inputs and take the outputs within the external delays. Every
minimum delay is 0.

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
   * - ``scan_in``, in scan shift
     - chain's clock
     - 5,000 ps
     -
   * - ``scan_out``, in scan shift
     - chain's clock
     -
     - 5,000 ps

Each input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and each output as
loaded with 4 fF. The derivation of the time left inside the macro is given in
the specification, section 18.2.


8 Vt mix and leakage
====================

After leakage recovery, the cells of the final database (sign-off run S1)
divide between the Vt classes as the next table shows. The leakage is at TT
(0.70 V, 25 C), averaged over each cell's listed states, and leaves out the
SRAMs. Recovery brought the cell leakage from 45.6 to 23.8 uW.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 18 30

   * - Class
     - Limit
     - Cells
     - Share
     - TT leakage
   * - SLVT
     - at most 25%
     - 424
     - 1.0%
     - 11.9 uW
   * - LVT
     - free
     - 2,940
     - 7.1%
     - 4.9 uW
   * - RVT
     - at least 35%
     - 38,247
     - 91.9%
     - 7.0 uW

The same figures are written by ``make vt-report``, which reads the
final database.


9 Flat timing
=============

The macro has no partitions of its own, so its timing is flat. A flat timing
run of the chip that reads the final netlist and the SPEF of this macro (the
SPEF by instance path) therefore times the same paths inside it as the macro's
own sign-off. The chip need only add the paths between the macro's pins and
its own registers.
