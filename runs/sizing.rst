.. ---------------------------------------------------------------------------
.. sizing.rst  First synthesis at one and two lanes
.. ---------------------------------------------------------------------------

=============================
Sizing run, one and two lanes
=============================

1. Result
=========

The first full-size synthesis of the RTL at commit b6f6318, at the slow
corner (SS, 0.63 V, 100 C) and the 941 ps core clock, gives 35,803 cells at
two lanes and 31,351 at one. With what layout adds, two lanes come to about
41,000 placed cells and one lane to about 36,200. Two lanes is
the value nearer the 52,000 placed cells of the requirements, so ``LANES``
stays 2. The two-lane netlist was proved equal to the RTL.

2. Commands
===========

The runs were made from the project root with the commands below. Each
synthesis takes about ten seconds and the equivalence check about ten more.

.. code-block:: sh

   make synth-sizing        # build/synth/lanes1, build/synth/lanes2
   make synth LANES=2       # build/synth/eqf.v
   make equiv-synth         # that netlist against the RTL

3. Synthesized cells
====================

The cells of each netlist are counted by class in the table below, from the
``counts.txt`` of each run. Every flop is a ``DFFHQN`` apart from the eight
reset synchronizer flops, which have an asynchronous reset. No SLVT cell was
needed.

=======================================  ==========  ==========
Class                                    1 lane      2 lanes
=======================================  ==========  ==========
Cells                                    31,351      35,803
Flops                                    9,818       10,281
Clock gates                              147         147
SRAM macros                              6           6
Buffers                                  29          8
Inverters                                4,424       5,223
Inverters behind a flop output           2,335       2,239
Tie cells                                2           2
Cell area, SRAMs included (um2)          9,336.5     9,990.8
RVT share of cells                       84.0%       80.4%
=======================================  ==========  ==========

The six SRAMs take 4,127.8 um2, so the standard cells of the two-lane
netlist cover 5,863 um2.

4. Placed estimate
==================

The cells that layout inserts were measured through detailed placement on the
two-lane netlist (run pnr-2, 37,473 cells) and estimated for the clock tree
and hold repair, as the table below shows. Tap and fill cells are not counted
(the outline holds about 2,990 taps and end caps).

==================  ==========================================  =======  =======
Step                Source                                      1 lane   2 lanes
==================  ==========================================  =======  =======
Synthesis           Netlist                                     31,351   35,803
Detailed placement  Run pnr-2 at two lanes (port buffers,       1,469    1,670
                    scan enable tree, fan-out and timing
                    repair), scaled by cells for one lane
Clock tree          One buffer per 16 clock sinks (9,971 and    623      652
                    10,434 sinks on 149 clock nets)
Hold repair         Five buffers on each of the 444 SRAM        2,791    2,830
                    inputs, one on 5% of the scan links, one
                    on each data input
QN inverters        None: every flop is already a ``DFFHQN``,   0        0
                    which the scan flop replaces pin for pin
Placed              \                                           36,234   40,955
==================  ==========================================  =======  =======

Before the placement run, the same steps had been estimated at 3,285 cells
from the netlist (one buffer per port bit, one per 16 to 24 loads on data nets
of over 16 loads, one per 16 scan flops, 2% for timing repair), about twice
what placement inserted. Hold repair, most of it at the SRAM inputs, is now the
largest open term, about 1,000 cells either way. Even at the upper end one lane
stays further from 52,000 than two lanes.

5. Timing at 941 ps
===================

By the layout estimate of synthesis, which counts high fan-out nets as
buffered, the two-lane netlist meets the core clock with 23 ps to spare and
the one-lane netlist with none. The table below gives the worst setup slack of
each unit of the two-lane netlist from ``unit_slack.txt``, timed with ideal
clocks and with fan-out nets still unbuffered, so the three negative figures
are pessimistic. They point at the paths that layout will find hardest.

==================  ==========  =======  ================================================
Unit                Worst (ps)  Failing  Worst path
==================  ==========  =======  ================================================
``u_solver``        -256.0      2,465    ``exec_kind`` decode (fan-out 73, then 64) into
                                         the shared write data of ``g_store`` (77 loads
                                         a bit)
``u_swath_update``  -103.9      897      ``pending_shift`` (fan-out 45 to 47) through the
                                         48-bit shift, subtract and add into the 23 lag
                                         words (23 loads a bit)
``u_corr_array``    -7.5        1        ``window_test_bottom`` (fan-out 15) through an
                                         8x8 product
``u_pixel_in``      34.0        0        ``swath_open`` through about 20 levels of read
                                         scheduling into ``beat_read``
``u_accumulators``  53.9        0        ``lane_sum`` through the 40-bit add and clear
``u_window``        194.1       0        ``beat_line_start`` into the window registers
``u_line_buffer``   261.2       0        ``beat_valid`` into the write queue
``u_coef_out``      352.8       0        core reset into the output registers
``u_cdc``           397.3       0        core reset into the status transfer register
``u_ahb_regs``      787.4       0        ``haddr`` into the error response
Ports               237.9       0        core reset synchronizer to ``s_axis_tready``
==================  ==========  =======  ================================================

Built for speed instead of area, the whole design reaches a 687 ps period,
limited by the solver's operand registers into the partial products of the
fused multiply-add (``u_fma.s1_product_middle``).

The first run charged every output port with the whole depth of the clock
tree, because synthesis counts port delays from the clock pin while the
constraints count them from the mean clock arrival at the registers. The
clock is now taken as ideal in synthesis, which matches the constraints. The
table below compares the two runs at two lanes.

=============================  =====================  =====================
Figure                         Before                 After
=============================  =====================  =====================
Estimated worst setup slack    -14 ps                 +23 ps
Latest path                    core reset to          window register to
                               ``s_axis_tready``      product register
Cells                          35,334                 35,803
=============================  =====================  =====================

6. Equivalence
==============

The two-lane netlist was proved equal to the RTL with both clocks listed,
``scan_en`` held at 0 and ``scan_out`` left out. Two reads in
``eqf_swath_update`` can pass the end of an array (the lag store and the
snapshot), so the RTL leaves their values open and the proof takes them as
don't care. The scan-stitched netlist of run pnr-2 after detailed placement
was proved the same way, with its tap cells left out. A netlist with one AND
gate changed to an OR gate was not proved, and the make target failed as it
must.

7. Not checked
==============

No clock tree or hold repair was run, so those two rows of section 4 are
estimates, and the slack figures of section 5 rest on the estimate of
synthesis. The SRAM
has a typical view only, derated by 10%, so paths through it are estimates as
well. The shift-mode constraints were read and checked but not used for
synthesis.
