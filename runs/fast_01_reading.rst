.. ---------------------------------------------------------------------------
.. fast_01_reading.rst  Timing reading of release 1.2 at 833 ps and plan
.. ---------------------------------------------------------------------------

=====================================================
Run FR1: release 1.2 at 833 ps, reading and 1.3 plan
=====================================================

1 Run
=====

Release 1.2 was rebuilt at commit cdb427d (final DEF 9475a2345cdd3b0b...,
equal to its release record) and timed at 833 ps with nothing else changed.
``make timing-reading-synth`` read its synthesis netlist and ``make
timing-reading-placed`` its layout after scan stitching and detailed
placement (``6_detail.def``), both with ``constraints/eqf_fast_func.sdc`` at
SS (``scripts/timing_reading.tcl``). Clocks are ideal, since neither stage
has a tree. The constraints' 5% derates, the 28 ps setup uncertainty and
scan_en held at 0 are in, and the scan flops and the 147 clock gates are
in the netlist. The synthesis netlist has no wires. The placed reading
estimates them from placement with the platform's RC, as the flow does.

The same placement read at 941 ps gives +26.0 ps (the flow's own report
of the stage gives +25.4 ps), so the loss at 833 ps is the 108 ps of
period and nothing else.

Run FR2 is the power check of sign-off on release 1.2's final layout under
the speed grade's configuration (``signoff run signoff/eqf_fast.toml -D
layout=build/power/pnr -D synth=build/power/src/build/synth/eqf.v --only
power``). Its workload ran at 833 ps, and its activity file is the one
that the 1.3 stage power reports below use.

2 Setup
=======

The next table gives the setup slack of core_clk in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst
     - TNS
     - Failing endpoints
     - Worst 100: depth
     - Cell / wire share
   * - Synthesis (no wires)
     - -26.3
     - -3,025.4
     - 322
     - 14 to 16, median 15
     - 100 / 0%
   * - Placed
     - -82.0
     - -9,859.6
     - 316
     - 13 to 23, median 17
     - 98.9 / 1.1%

hclk keeps +611.1 ps after placement, and hold at SS is +25.6 ps with no
failing endpoint. The synthesis reading is optimistic. Without wires and
buffers every failing endpoint is in the swath update's store
(``pending_shift`` to ``g_store.value``), while after placement the
failures lie in the correlation array and the solver.

The failing endpoints after placement, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing
     - Worst (ps)
     - TNS (ps)
   * - u_corr_array
     - 189
     - -82.0
     - -7,128.6
   * - u_solver
     - 126
     - -65.1
     - -2,714.9
   * - u_swath_update
     - 1
     - -16.0
     - -16.0

The largest start and end groups after placement:

.. list-table::
   :header-rows: 1

   * - Start group
     - End group
     - Failing
     - Worst (ps)
   * - u_window.window_bottom
     - u_corr_array.product
     - 131
     - -82.0
   * - u_window.window_test_bottom
     - u_corr_array.product
     - 36
     - -73.2
   * - u_solver.operand_a
     - u_solver.u_fma.s1_addend
     - 33
     - -23.7
   * - u_solver.u_divsqrt.mode_sqrt
     - u_solver.u_divsqrt.triple
     - 21
     - -59.3
   * - u_solver.operand_b
     - u_solver.u_fma.s1_product_middle / high / low
     - 47
     - -65.1
   * - u_corr_array.product
     - u_corr_array.lane_sum
     - 15
     - -56.7

The worst path runs from ``u_window.window_bottom[19]`` (QN, fan-out 14,
then a repair buffer with fan-out 26) through an AO332 and a chain of full
adders of the product's compressor to ``u_corr_array.product[8][0][15]``,
with its data at 844.7 ps against 762.7 ps. Its 16 cells are 7 SLVT or
LVT and 9 RVT, and its wires take 1% of the delay. The cells on the worst
100 paths, each counted once, are 115 SLVT, 341 LVT and 415 RVT in the
logic, and 14 SLVT, 16 LVT and 91 RVT among the registers and gates.

3 SRAMs and ports
=================

The SRAM and port paths keep their margins at 833 ps. Slack in ps after
placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst
   * - Into SRAM ce_in / we_in / addr_in / wd_in
     - 84.2 / 199.9 / 303.4 / 488.8
   * - From SRAM rd_out
     - 418.3
   * - From the pixel inputs / AHB / scan / resets
     - 129.6 / 788.8 / 161.5 / 616.9
   * - To coef_* / s_axis_tready / AHB / scan_out
     - 224.4 / 65.4 / 630.8 / 132.1

The SRAM's 218 ps clock to output and 50 ps setup leave its paths 84 ps
or more, so the SRAM is not on the critical path. s_axis_tready is the
tightest port (65.4 ps), from the reset synchronizer's second stage.

4 Power at 833 ps
=================

Run FR2 gave 35.653 mW on the workload at TT for release 1.2's layout at
833 ps (33.724 mW at 941 ps in run P1). Of this, the clock network takes
2.413 mW, internal power 11.065 mW, switching 5.794 mW and leakage
0.793 mW. The power above the SRAMs' fixed 18 mW grew by 12.3%, against
13.0% for the clock alone. The goal of 37.0 mW leaves 1.35 mW for the
faster cells, the larger tree and the hold repair of release 1.3.

5 Plan
======

Cell delay is 99% of the failing paths, and they are 13 to 23 cells deep
with every stage of a full adder counted, so wires and placement do not
close them. At SS an LVT NAND2 is about 19% faster than an RVT one. About
half of the cells on the worst 100 paths are RVT, so LVT on them gains
roughly 0.19 x 0.5 x 800 = 76 ps of the 82 ps missed, and synthesis at
833 ps also restructures the adders. SLVT (33%) is left to the repair on
what LVT does not close. No path needs a change of logic depth, so the
plan holds no RTL patch. The next table lists each change, the paths it
attacks, the gain expected, and its costs.

.. list-table::
   :header-rows: 1

   * - Change
     - Paths
     - Gain expected
     - Costs
   * - Synthesis at 833 ps with RVT and LVT (``SYNTH_SDC``)
     - window to product, FMA products, divide and square root
     - most of the 82 ps; every failing group
     - about 5% more cells and more LVT before recovery; power +0.3 to
       0.5 mW; leakage recovered later
   * - Repair in placement, tree and routing with SLVT allowed, as in 1.2
     - what LVT leaves
     - the rest, to the flow's margins (0, 10 and 5 ps)
     - SLVT cells before recovery; bounded by the 25% limit
   * - Outline and pins of release 1.2 fixed (``core_rows_sites``, pin file)
     - none
     - the same abstract
     - utilization rises by about 1.3 points
   * - Release 1.2's clock tree kept
     - none directly
     - hold and clock power as in 1.2
     - OCV on the unshared part of the tree, about 281 ps of insertion
   * - Hold margin back to 15 ps (10 in 1.2)
     - hold at FF
     - FF hold above 10 ps, room for the top's flat timing
     - about 1,500 more hold buffers, about 0.1 mW, a few ps of setup
   * - Leakage recovery above 20 ps, as in 1.0 to 1.2
     - none
     - LVT and SLVT back to RVT where slack allows
     - setup ends near 20 ps in the flow

The Vt mix is expected to end near 2% SLVT and 10% LVT, well inside the
specification's 25% SLVT and 35% RVT limits. Power is expected at 36.0 to
36.5 mW, within the 37.0 mW goal.

6 Unchecked
===========

The synthesis reading has no wire model and was not used to plan. The
stage power report of the flow reads a new synthesis high, because its
combinational pin names differ from those of the activity file, so the
plan's power figures are judged with sign-off's own power check only.
