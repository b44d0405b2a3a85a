.. ---------------------------------------------------------------------------
.. fast_02_layout.rst  Release 1.3 laid out at 833 ps
.. ---------------------------------------------------------------------------

=================================================
Runs F1 to F6 and FS2: release 1.3 at 833 ps
=================================================

1 Result
========

Release 1.3 is the 1.1 design synthesized at 833 ps and laid out on the
outline and pins of release 1.2 with the settings of ``fast/flow.tcl``.
Run FS2, the whole sign-off of its final layout with ``--record``
(``signoff/eqf_fast.toml``, on the layout of commit 9c29fe5), ended
SIGNOFF OPEN with 29 checks passed and only the mutants check open, on its
row in ``signoff/pending`` (25 of 30, the draw of release 1.1). ``frozen``,
``equiv``, ``rtl``, ``drc``, ``lvs``, ``slack``, ``clocks``, ``electrical``,
``ir`` and ``goals`` passed, and every own check of ``make fast-checks``
passed on the same layout. The next
table sets the plan of ``runs/fast_01_reading.rst`` against the result.

.. list-table::
   :header-rows: 1

   * - Plan
     - Expected
     - Result (FS2 and the project's checks)
   * - Synthesis at 833 ps, RVT and LVT
     - closes most of the 82 ps
     - 37,738 cells in synthesis (35,870 at 941 ps); +37.5 ps with ideal
       clocks after placement, where release 1.2's netlist read -82.0 ps
   * - Repair with SLVT, leakage recovery above 20 ps
     - about 2% SLVT, 10% LVT
     - 1.8% SLVT, 9.1% LVT, 89.1% RVT of 44,696 cells; 31.3 uW of cell
       leakage at TT
   * - Outline and pins of release 1.2
     - the same abstract
     - ``frozen`` passes (0 pin, order or outline changes); LEF byte for
       byte that of release 1.2; starting utilization 56.97%
   * - Release 1.2's tree
     - insertion near 281 ps
     - eight levels, 297 ps at SS (sign-off's mean arrival)
   * - Hold margin 15 ps
     - FF hold above 10 ps, about 1,500 buffers, 0.1 mW
     - +10.1 ps at FF, +30.1 ps at SS; 4,808 hold buffers (2,963 at 10 ps), 0.12 mW (F4 against F5)
   * - Power
     - 36.0 to 36.5 mW
     - 36.387 mW, 0.61 mW below the goal of 37.0 mW; clock network
       2.566 mW

Setup at SS is +25.5 ps in the functional mode and +672.9 ps in scan shift,
with core_clk at 833 ps, the specification's uncertainties and 5% OCV.

2 Trials
========

Each trial ran the whole flow into a folder of its own from the same
commit, and was judged on the flow's reports after routing and leakage
recovery. F1 to F3 were laid out from release 1.2's own 941 ps netlist,
because the layout call into the 1.3 copy remade its synthesis with the
block's constraints. That was mended in commit fdc454f, and F4 on are laid
out from the 833 ps netlist. F1 to F3 show how far the layout's repair alone
takes the slower netlist. Power figures marked (flow) come from the flow's
stage report with run FR2's activity, which is exact only for the 941 ps
netlist, whose pin names it shares.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and settings
     - Setup / FF hold routed (ps)
     - Cells
     - End
   * - F1
     - 941 ps, settings of 1.2
     - +15.1 / +6.8
     - 40,838
     - leakage recovery stopped (setup below its 20 ps margin); 36.03 mW
       (flow, at the ECO stage)
   * - F2
     - 941 ps, repair margins 30, 30, 25 ps
     - +43.6 / +4.9
     - 42,206
     - leakage recovery stopped (hold below 5 ps); 13.3% SLVT before it
   * - F3
     - F2 with hold margin 15 ps
     - +40.0 / +11.5
     - 43,782
     - +20.0 / +11.5 after recovery, 3.4% SLVT; 37.57 mW (flow)
   * - F4
     - 833 ps, settings of 1.2
     - +30.8 / +7.7
     - 42,840
     - +20.0 / +7.7 after recovery, 2.0% SLVT; 36.264 mW (sign-off)
   * - F5
     - F4 with hold margin 15 ps
     - +27.1 / +10.6
     - 44,686
     - +20.0 / +10.6, 1.8% SLVT; 36.387 mW (sign-off); whole sign-off FS1
   * - F6
     - F5 with 12% slew margins
     - +27.1 / +10.6
     - 44,696
     - the final layout (DEF ab476d81...); whole sign-off FS2

The higher repair margins of F2 and F3 bought setup with SLVT and buffers
(37.57 mW in the flow's report, against 36.03 mW for F1), so the 833 ps
netlist with the flow's own margins (F4) was kept. Run FS1 was the whole
sign-off of F5. Its verdict was FAIL on the mutants check, whose pending
row was added while it ran, and its worst signal slew at SS was 288.9 ps at
the hold buffer ``hold4195``, 0.9 ps over the flow's 288 ps. Leakage
recovery had swapped that buffer from SLVT to RVT with 286.6 ps in the
flow's own parasitics, within its 10% margin. F6 keeps 12% in the ECO stage
and leakage recovery, so the buffer stays SLVT (201 ps), and the layout
differs from F5 by four SLVT cells.

3 Worst paths
=============

Before, release 1.2's placement read at 833 ps (run FR1) failed by 82.0 ps
from ``u_window.window_bottom[19]`` to ``u_corr_array.product[8][0][15]``,
16 cells with 9 RVT among them. After, the worst setup path of run FS2
runs from ``u_corr_array.lane_sum[86]`` to
``u_accumulators.accumulator[5][35]`` with +25.5 ps. Its data arrives at
1,039.3 ps against 1,064.8 ps, through 16 cells of the lane-sum adder and
the accumulator's carry, of which 8 are LVT, 2 SLVT and 6 RVT. Its launch
clock arrives at 318.2 ps and its capture clock at 272.1 ps (early), with
14.7 ps of reconvergence credit. The product paths that failed first in
the reading now keep about +20 ps in the flow and more in sign-off. The
worst 200 paths of ``make vt-paths`` hold 12.6% SLVT and 40.8% LVT among
their 2,086 logic cells, against 1.9% and 10.9% in the whole block.

4 Clock tree of release 1.3
===========================

``make clock-tree`` on the final layout gives the levels of ``core_clk`` at
SS with the routed SPEF, as the next table shows. The table is the one that
the step writes to ``clock_tree_SS.rst``. Delays and arrivals are in ps.

=====  =====  ======================  ======  =====  =======  =======
Level  Cells  Main masters            Fanout  Delay  Arrival  Span um
=====  =====  ======================  ======  =====  =======  =======
1      1      BUFx12f (root)          2.0     35.8   21.5     55
2      1      BUFx12f                 8.0     37.0   61.5     145
3      7      BUFx6f, BUFx4           4.7     46.5   104.8    69
4      26     BUFx6f, BUFx4, ICGx3    2.3     35.6   157.3    4
5      35     BUFx6f, ICGx3, BUFx12f  5.4     30.7   195.6    27
6      155    BUFx6f, BUFx8, ICGx4    14.9    42.0   229.5    26
7      391    BUFx6f, ICGx5, ICGx4    21.2    40.4   255.7    21
8      6      BUFx6f, BUFx12f         12.3    31.3   271.8    13
=====  =====  ======================  ======  =====  =======  =======

5 Power by group
================

``make power-reading`` and ``make gate-power`` on run FS2 split the
workload power as in the release 1.2 record. The activity is FS2's own,
at 833 ps. Figures are in mW.

The next table gives the groups of the reading. The instance table sums
to 36.316 mW against sign-off's 36.387 mW.

=============================  ======  ======
Group                          Cells   mW
=============================  ======  ======
Clock buffers and inverters    529     2.392
Clock gates                    147     0.169
Register clock pins            10,302  3.820
Register data                  10,302  2.184
Hold buffers                   4,808   0.416
Repair and port buffers        1,832   0.880
SRAM clock pins and outputs    6       2.912
Logic, u_corr_array            8,250   3.273
Logic, u_accumulators          3,754   0.631
Logic, u_solver                8,520   0.403
Logic, other units             6,091   0.435
Leakage, every cell and SRAM           0.799
SRAM fixed power               6       18.000
=============================  ======  ======

The register clock pins take 3.82 mW, the 3.39 mW of release 1.1's reading
scaled by the shorter period, so their energy per cycle is unchanged. ``make
gate-power`` splits them over the 147 clock gates and the ungated registers
and adds up to the group exactly. The largest gates are those of the
accumulators (921 registers, 1.122 mW), the products (738, 0.879 mW), the
lane sums (393, 0.468 mW) and the window (194, 0.251 mW), which open in
0.883 of the workload's cycles, the share of valid beats. At that duty their
words change in nearly every pulse, so no register behind them is clocked
without need at word level. The 211 ungated ``core_clk`` registers (status
flags, counters and synchronizers) take 0.307 mW and hold their value in
nearly every cycle. ``u_solver.u_datapath_gate`` opens in 0.406 of the
cycles while its ``lambda`` and result banks load only on a new set, which
is 0.065 mW of pulses on held banks. In all, between 0.42 and 2.38 mW of
clock-pin power falls in pulses where a whole bank holds its value; the
0.42 mW that is certain would need the RTL's gating to change, and about
0.1 to 0.15 mW of it could be won back (0.3 to 0.4% of the total).

The SRAMs take 0.149 clock pulses per core cycle each and 0.892 for all
six (0.144, 0.105, 0.157, 0.118, 0.213 and 0.156), as in release 1.1,
because the workload and the line buffer are unchanged. The reading first
divided the pulse rate by the 1.0625 GHz clock and gave 0.168 per SRAM. It
now takes the period of ``core_clk`` from the constraints of the run's
power check (833 ps), and its mW figures are unchanged.

The routed picture of release 1.3 (``doc/layout_routed_1.3.png``) was drawn
by ``make fast-picture`` from F6's layout, and that of release 1.2
(``doc/layout_routed_1.2.png``) by ``make power-picture`` from release 1.2
rebuilt at commit cdb427d (DEF 9475a234..., equal to run P1's).

6 Unchecked and open
====================

* The mutants check stands at 25 of 30, as in releases 1.1 and 1.2.
* The flow's stage power report reads a new synthesis high: with run FR2's
  activity it gave 37.755 mW and a clock network of 2.517 mW for the final layout, against sign-off's
  36.387 mW and 2.566 mW. With FS2's own activity it gave 36.566 mW and
  2.517 mW.
* No RTL patch was made, so no sequential equivalence proof of a patch was
  needed. The placed netlist's proof runs in CI.
