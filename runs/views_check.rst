.. ---------------------------------------------------------------------------
.. views_check.rst  Hand-off views built, read back and broken on purpose
.. ---------------------------------------------------------------------------

=============================================
Run views-1: hand-off views and their checks
=============================================

1 Run
=====

``make views`` was run on the final layout (``10_leakage`` and
``final.gds``) with the final stage's files given to make as old (``-o``),
so that no synthesis or layout stage could run. It wrote the abstract, both
netlists, the scan chain description, four timing models (functional and
shift, SS and FF), four hand-off constraint files and the copies of the SPEF
and GDS, and read every one of them back. The text views were built twice
from the same database, and each pair was byte-identical. ``make
views-update`` then copied them into ``views/``, and
``signoff run signoff/eqf.toml --only rebuilt`` reported the following.

::

    PASS  rebuilt      10 of 10 items passed, 1 s


2 Findings
==========

The first read-back of the hand-off constraints stopped on the SPEF, not on
the constraints.

::

    CHECK-FAIL: reading build/views/eqf_top.spef gives 15485 warning(s), such as:
    Warning 1651: build/views/eqf_top.spef line 88796, hold5440 not connected to net _00055_.

The SPEF in the views folder was a copy from another layout folder. It was
newer than the final stage's SPEF, so make's date rule never replaced it,
and a session that reads a SPEF without looking at its warnings had timed
against it without a word. The copies of the SPEF and the GDS now follow
their source's content, and every SPEF read in the checks fails on a
warning.

The sign-off constraints name a reference register for each clock, the one
whose mid arrival lies nearest the mean. The timer counts a ``-max`` budget
from that register's late arrival and a ``-min`` budget from its early one,
so the mean alone is not exact. With the mean, the pixel inputs' setup slack
at SS came out about 24 ps too large (section 4). The hand-off files
therefore carry the late and early arrivals of the reference register.

The generator reads the DEF in the layout tool's timer, and the comparison
reads the netlist in a plain timer. The two readings choose different
reference registers for ``core_clk`` in the functional mode at SS, whose
arrivals lie 0.9 ps apart, and that is the largest difference in the next
section. It stays under the 1 ps tolerance of the check, with 0.09 ps left.


3 Results
=========

Each hand-off file was read with the timing netlist and the SPEF at its own
corner in a plain timer, and each sign-off file with sign-off's SDC procedures in the same
way. The next table compares the worst slack through any port, and gives the
largest difference of any single port's setup or hold slack (all in ps).

==============  ===============  ===============  ==============  ==============  ==========
Mode, corner    Setup, sign-off  Setup, hand-off  Hold, sign-off  Hold, hand-off  Largest
==============  ===============  ===============  ==============  ==============  ==========
func, SS        52.915           53.816           36.018          36.018          0.911
func, FF        272.717          272.592          15.118          15.119          0.126
shift, SS       886.355          886.355          42.242          42.242          0.001
shift, FF       917.321          917.321          14.297          14.298          0.001
==============  ===============  ===============  ==============  ==============  ==========

The worst setup paths end at ``s_axis_tready`` in the functional mode and
start at ``core_rst_n`` in shift, and the worst hold paths start at
``haddr``. The mean arrivals and reference registers that the files state
are listed in the next table.

==============  ==========  ==============  ==========  ==============
Mode, corner    core_clk    Reference       hclk        Reference
                mean        early / late    mean        early / late
==============  ==========  ==============  ==========  ==============
func, SS        290.470     265.9 / 315.0   208.843     191.6 / 226.1
func, FF        155.371     143.3 / 167.4   108.225     100.0 / 116.4
shift, SS       290.386     266.5 / 314.2   212.451     197.9 / 227.4
shift, FF       152.345     140.8 / 163.9   106.747      99.2 / 113.3
==============  ==========  ==============  ==========  ==============

The other read-backs reported the following lines.

::

    views: every port is a pin on its edge as in the layout (west 36, east 146, south 107), on M4 and M5
    views: supply pins VDD (15 straps) and VSS (16 straps) on M9, every strap of the layout
    views: eqf_top_shift_SS times scan_in and scan_out, scan_en by hold_rising/core_clk, hold_rising/hclk, setup_rising/core_clk, setup_rising/hclk
    views: build/views/eqf_top_lvs.v links against the kit's LEF, 301958 cells as the layout (258127 physical-only, 6 macros), supplies connected
    views: build/views/eqf_top.spef annotates every loaded net of build/views/eqf_top.v (41 unloaded outputs have no wire)
    views: build/views/eqf_top.gds has the top cell eqf_top alone, 167.346 x 120.150 um as the layout, with 774258 placed cells
    views: build/views/eqf_top_chains.txt describes 8 chains of 1284 to 1285 flops (10273 in all, as build/views/eqf_top.v and the stitch report), each from scan_in to scan_out


4 Broken views
==============

Each check was run once on a copy of the views in which one file was broken,
through the same make rule with ``VIEW_IN`` and ``VIEWS_CHECK_DIR`` set to
the copy. Every one of them failed, with the message in the next table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Broken by
     - Message
   * - Abstract
     - One M9 strap of ``VSS`` deleted
     - ``the M9 straps of supply pin VSS (15) differ from the layout's (16)``
   * - Timing model
     - Pin ``hsel`` deleted from the FF model
     - ``build/views/broken/lib/eqf_top_FF.lib has 288 pin bits, the netlist
       289 ports``
   * - Timing netlist
     - One buffer given a cell name of no library (``BUFx2_ASAP7_75t_X``)
     - ``linking build/views/broken/netlist/eqf_top.v gives 1 warning(s),
       such as: Warning 198: ... module BUFx2_ASAP7_75t_X not found.
       Creating black box for _63491_.``
   * - LVS netlist
     - Timing netlist handed in its place
     - ``build/views/broken/lvs/eqf_top_lvs.v has 43831 cells, the layout
       301958``
   * - SPEF
     - Parasitics of one loaded net deleted
     - ``build/views/broken/spef/eqf_top.spef leaves 1 loaded nets and 0
       partly unannotated, such as {u_cdc.status_config_count\[19\]$_DFF_P_/QN}``
   * - GDS
     - Top cell renamed ``eqf_top_old``
     - ``build/views/broken/gds/eqf_top.gds has the top cells
       ['eqf_top_old'], not eqf_top alone``
   * - Hand-off constraints
     - Pixel port pattern misspelt (``s_axis_data*``)
     - ``reading build/views/broken/sdc_name/eqf_func_SS.sdc gives 1
       warning(s), such as: Warning 366: eqf_func_SS.sdc line 61, port
       's_axis_data*' not found.``
   * - Hand-off constraints
     - Pixel ``-max`` budget counted from the mean arrival (715.470 for
       739.997)
     - ``s_axis_tdata[0] setup slack is 296.214 ps with
       build/views/broken/sdc_value/eqf_func_SS.sdc and 272.589 ps with the
       sign-off constraints``
   * - Scan chains
     - First two flops of chain 0 exchanged
     - ``scan_in[0] reaches u_pixel_in.beat_test[9]$_DFF_P_/SI, the
       description starts at u_pixel_in.beat_test[8]$_DFF_P_``


5 Not checked
=============

No LVS was run on the LVS netlist, and the GDS check reads only the top
cell and its size. The timing models were not compared with flat timing of
the netlist, and their ``scan_en`` arcs were not timed at a top. The hand-off
constraints were compared with the block's own SPEF, whereas sign-off
extracts its own parasitics, so the figures of section 3 are not sign-off's.
The scan chain description was not run in the scan shift simulation, which
takes its lengths from the stitch report. Every figure on a path through an
SRAM rests on its typical-only model and is an estimate.
