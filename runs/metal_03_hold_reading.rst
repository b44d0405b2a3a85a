.. ---------------------------------------------------------------------------
.. metal_03_hold_reading.rst  Hold at the SRAM write pins of release 1.5
.. ---------------------------------------------------------------------------

=====================================================
Run AH1: hold at the SRAM write pins of release 1.5
=====================================================

1 Method
========

Run AH1 reads hold at FF and setup at SS on the final layout of release 1.5
(run A1) with sign-off's parasitics, at commit 1482487. It repeats on that
layout the reading that was made on the trial layout AT1 (record of runs A1
and AS1, section 3), and it adds ``scripts/hold_through.tcl``, which gives
the worst slack of the paths through listed nets and pins.

Each session reads the kit's technology, cell and SRAM LEF, the Liberty of
one corner, ``build/area/pnr/10_leakage.def``, one SPEF of
``build/signoff/eqf-area/parasitics`` and ``constraints/eqf_func.sdc``, as
``scripts/input_paths.tcl`` does. Only one corner is loaded in a session. The
flow's ``.odb`` checkpoints are of a newer database revision than the
installed openroad reads, so the DEF is read. The stage readings of section
6 read the flow's own DEF and SPEF of each stage, or estimate the wires from
the placement with the flow's wire values. The ad hoc scripts and their
outputs are kept in ``build/hold_reading``, outside the repository.

2 Layout and parasitics
=======================

The DEF has sha256 977704321f10944049425e06bad1563e9ab7b9837283a7007dba266b301a129a,
the entry of release 1.5 in the release checksums. That the parasitics
belong to it was checked in four ways:

- Sign-off's export step of run AS1 read this DEF by its path and wrote the
  database from which the SPEF was extracted (export 23:49, extraction
  23:50, DEF 23:42). Its ``report.json`` (00:06) lists the DEF with the same
  sha256.
- The SPEF holds 42,035 nets, every one of them a net of the DEF. The DEF's
  other 35 nets are VDD, VSS, 32 nets with a single pin on an unloaded
  ``CON`` output, and the unconnected port ``htrans[0]``.
- ``read_spef`` gives no warning, and every session fails on one.
- The readings give sign-off's figures of run AS1 to 0.1 ps, as the next
  table shows.

The SPEF files of the three corners are byte for byte the same, since
sign-off extracts one RC corner and the corners differ in their Liberty.

The next table compares the readings with run AS1.

======================  ========  ========
Figure                  AS1       AH1
======================  ========  ========
Hold at FF              +5.6 ps   +5.60 ps
Setup at FF             +274.1    +274.07
Hold at SS              +15.6     +15.60
Setup at SS             +22.5     +22.47
======================  ========  ========

3 Worst hold paths at FF
========================

The five worst hold paths of the functional mode at FF all end on scan
inputs, as the next table shows. No write pin of an SRAM is among them.

=====  ============================================  =================================================
Slack  Startpoint                                    Endpoint
=====  ============================================  =================================================
+5.6   ``scan_in[4]``                                ``u_accumulators.snapshot[313]`` SI
+9.6   ``scan_in[1]``                                ``u_swath_update.g_store[11].value[37]`` SI
+10.5  ``u_window.window_bottom[29]``                ``u_window.window_middle[11]`` SI
+11.3  ``u_window.window_test_bottom[12]``           ``u_window.window_test_bottom[10]`` SI
+11.4  ``u_window.window_test_bottom[10]``           ``u_window.window_test_bottom[13]`` SI
=====  ============================================  =================================================

4 Hold buffers of the write data paths
======================================

Each write data bit runs from a queue register (``u_line_buffer.queue_test``
for the two SRAMs of the test line, ``queue_reference`` for the four SRAMs
of the reference lines) through one inverter to the SRAMs' ``wd_in`` pins.
A queue register of the test line feeds two pins and one of the reference
lines feeds four. ``make hold-split`` counts a chain in front of the
inverter as top-level logic and one behind it as SRAM interface. The next
table gives the buffers whose chains reach a ``wd_in`` pin.

==========================  ======  ===============  ==============  =======
Line                        Pins    Before inverter  After inverter  All
==========================  ======  ===============  ==============  =======
Test (SRAMs 2.0, 2.1)       128     189 (48 chains)  46 (20 chains)  235
Reference (0.0 to 1.1)      256     8 (6 chains)     155 (104)       163
Write data paths            384     197              201             398
==========================  ======  ===============  ==============  =======

These 398 buffers are 43% of the 923. The classes hold 29 more buffers at
other SRAM pins (addresses, enables and the SRAM clock gates' enable): 25 in
the SRAM interface class and 4 in the top-level class.

5 Hold and clock at the write pins
==================================

The next table gives the hold slack of the 64 write pins of each SRAM at FF,
the worst at SS, the clock arrivals at FF and the slack above the repair's
margin of 10 ps. Clock arrivals are midway between early and late. The
timed skew is the SRAM's late clock less the queue register's early clock,
less the reconvergence credit, as the hold check takes it. The buffer step
is the median delay of one hold buffer on the line at FF, 16.0 ps on the
test line and 34.3 ps on the reference lines, where the buffers after the
inverter drive the long wires to the SRAMs.

=====  =====  ======  =====  =======  =====  ===========  ===========  =========  ==========
SRAM   Worst  Median  Best   Worst    SRAM   Queue        Timed skew   Above 10   Median in
       FF     FF      FF     SS       clock  clocks       (range)      (worst)    buffers
=====  =====  ======  =====  =======  =====  ===========  ===========  =========  ==========
0.0    18.6   37.0    58.2   109.5    154.6  146.4-150.4  14.4-18.0    8.6        0.79
0.1    22.6   36.0    60.6   114.1    153.5  146.4-150.4  13.2-16.8    12.6       0.76
1.0    21.9   35.2    56.1   105.2    155.3  146.4-150.4  15.1-18.8    11.9       0.73
1.1    18.4   34.4    56.4   101.4    156.1  146.4-150.4  16.1-19.7    8.4        0.71
2.0    24.5   36.0    41.3   130.5    155.8  147.7-153.7  18.4-24.0    14.5       1.62
2.1    21.7   40.4    45.8   113.9    152.4  147.7-153.7  15.2-20.7    11.7       1.90
=====  =====  ======  =====  =======  =====  ===========  ===========  =========  ==========

All figures are in ps. Over the 384 pins the worst is 18.4 ps, the median
36.4 ps and the mean 36.9 ps, and only two pins lie below 20 ps. The worst
pin of each SRAM lies 8.4 to 14.5 ps above the margin, and the median pin
26.4 ps above it, 0.7 to 0.8 of a buffer step on the reference lines and 1.6
to 1.9 on the test line. AT1's reading of 37.8 to 43.4 ps lies near the
medians here (34.4 to 40.4 ps) rather than near the worst pins, and its skew
of 14.5 to 21.6 ps near the timed skew, whose mean per SRAM is 15.2 to
22.0 ps. Midway arrivals put the SRAM clock 2.5 to 7.8 ps after the queue
clock on average.

The hold check at a write pin adds the SRAM's hold time of 50 ps (the same
typical figure at every corner) and the 8 ps uncertainty to the timed skew.
With the queue register's clock to output of 39 to 44 ps and the inverter,
the hold buffers must add a median 29.6 ps on the test line and 20.8 ps on
the reference lines to bring a pin exactly to 10 ps. They add 60.8 and
46.2 ps. Hold at SS is 101.4 ps or more at every write pin, so FF decides
the repair. Setup at SS is 503.3 ps or more. With sign-off's shift constraints the
timer finds no path into these pins, so the functional mode decides. Why it
finds none there was not traced.

6 How the repair came to this
=============================

The next table follows the write pins through the stages at FF. The hold
stage and the route stage both repair hold with the 10 ps margin in both
modes at both corners.

==================================================  =======  ======  =======
Stage and parasitics                                Worst    Median  Buffers
==================================================  =======  ======  =======
Stitch along the tree, placement estimate           -20.8    3.8     20
Hold stage, placement estimate                      11.3     31.0    276
Route stage, global routes (flow's report)          -0.9     --      276
Route stage, flow's extraction                      20.0     38.4    398
Leakage recovery, flow's extraction                 20.0     39.1    398
Leakage recovery, sign-off's extraction             18.4     36.4    398
==================================================  =======  ======  =======

The 20 buffers at the first stage were already named ``hold*`` in the
stitch's database. Which command placed them was not traced. The hold stage
added 256 buffers on these paths (181 on the test line, 75 on the reference
lines) and left the median pin 21 ps above the margin by its own estimate.
The route stage, on the global routes, read 19 of these pins between -0.9
and 5.1 ps, 11.1 to 16.7 ps below the placement estimate of the same
netlist, and added 122 buffers (50 and 72). It added 343 in all, so 221
went elsewhere. The hold stage's database held 580 hold buffers, against the
plan's 563.

On the 134 pins whose paths the route stage left alone, sign-off's
extraction reads a median 9.6 ps below the placement estimate, because the
data paths read 8.9 ps faster with the extracted wires. The route stage's buffers were
therefore partly needed. With the 122 at zero delay the worst write pin
reads -20.9 ps.

7 Buffers that the final parasitics do not need
===============================================

For each write pin and edge the worst hold path and the delay of each hold
buffer on it were read at FF. Buffers were then taken out, the one with the
smallest delay first, as long as every pin that a buffer serves keeps 10 ps.
The chosen set was checked in the timer with each buffer's delay from input
to output set to zero (``set_assigned_delay``) in a session at FF and one
at SS. The next table gives the result.

==========================================  ========  =======
Figure                                      Before    After
==========================================  ========  =======
Buffers on the write data paths             398       273
Worst hold at the write pins, FF            18.4      10.0
Worst hold at the write pins, SS            101.4     74.4
Worst setup at the write pins, SS           503.3     551.5
Worst hold of the design, FF                5.6       5.6
Worst setup of the design, SS               22.5      22.5
==========================================  ========  =======

125 buffers could go, 76 of them from the route stage, 41 from the hold
stage and 8 from before it, and 76 on the test line. Setting a buffer to
zero keeps its wires and takes its whole delay as lost, where a removed
buffer would leave its driver a longer wire. The count is therefore an
estimate on the safe side for hold. At a margin of 5 ps the same selection
finds 169 buffers, and at 0 ps 183, by the sum of delays alone and not
checked in the timer. Even 125 fewer leaves 798 buffers, 235 above the plan.

8 What a later layout would change
==================================

8.1 Repair on extracted parasitics. The write pins were repaired twice, on
placement estimates and then on global routes, and each repair kept the
excess of the one before. The final pins lie 8.4 ps above the margin at
worst and 26.4 ps at the median, and 125 buffers are not needed at
extracted parasitics. One hold repair after routing, on extracted
parasitics, would meet the pins that sign-off times. It still inserts whole
buffers, so 125 is the most that it could save here. The other 221
buffers of the route stage were not read.

8.2 Delay in front of the fanout. The four SRAM clocks of the reference
lines arrive within 2.6 ps of each other at FF (153.5 to 156.1 ps), and the
four pins of one queue register differ by a median 9.0 ps. Still 155 of the
line's 163 buffers stand behind the inverter, one chain per pin. A chain in
front of the inverter would serve four pins at once, and a buffer that
drives a short wire gives the 16 ps step of the test line instead of 34 ps.
A later floorplan would place the reference queue registers and their
inverters between the four SRAMs, or give each SRAM pair its own inverter
beside it.

8.3 Skew between the queue and the SRAM clocks. The timed skew of 13.2 to
24.0 ps is most of the 20.8 and 29.6 ps (medians) that the hold buffers must
add. A queue clock about
9 ps later keeps hold into the queue registers at 10 ps (23.0 ps on their
data inputs and 19.3 ps on scan inputs from other branches at FF). A
tree target that brings the SRAM clocks 13 to 24 ps earlier is bounded by
179.2 ps of hold on the SRAM read data at FF and by 252.0 ps of setup on
the SRAM address and enables at SS. The earlier SRAM clock would take about
one test line step (16 ps) from each pin, the later queue clock about half
of one. Neither was laid out.

8.4 Margin at the SRAM pins. A margin of 5 ps or 0 ps frees 44 or 58 more
buffers by section 7's selection. The SRAM model is typical only, with a
fixed hold time and 10% derate on its delays, so the margin at its pins
covers an estimate. These counts rest on that model and are estimates.

9 Reading through listed points
===============================

``scripts/hold_through.tcl`` reads a DEF, one corner's Liberty and SPEF, the
constraints and a file of net or pin names, and reports the worst hold
slack (FF) or setup slack (SS) of the paths through each name. A net is
taken before a pin of the same name, so a port's name stands for its net.
It fails on a name that the layout lacks or that no timed path passes.
``make hold-through`` (``scripts/hold_reading.mk``) runs one session per
corner in ``HOLD_THROUGH_CORNERS``. On a list of the nets at the
``hrdata[9]`` output driver and the output of
``u_cdc.status_result_fault``, in 91 s:

::

  _10221_                                 net       25.4  u_cdc.status_result_fault$_SDFF_PP0_/QN      u_cdc.status_coefs[94]$_DFF_P_/SI
  u_cdc.status_result_fault$_SDFF_PP0_/QN pin       25.4  u_cdc.status_result_fault$_SDFF_PP0_/QN      u_cdc.status_coefs[94]$_DFF_P_/SI
  net266                                  net       84.2  u_ahb_regs.shadow_coefs[41]$_DFF_P_/QN       hrdata[9]
  hrdata[9]                               net       84.2  u_ahb_regs.shadow_coefs[41]$_DFF_P_/QN       hrdata[9]
  hold-through: 4 name(s) timed, worst hold slack 25.4 ps through _10221_

  net266                                  net      683.5  u_ahb_regs.data_write$_DFFE_PP_/QN           hrdata[9]
  _10221_                                 net     2236.4  u_cdc.status_result_fault$_SDFF_PP0_/QN      u_ahb_regs.shadow_fault$_SDFF_PP0_/D
  hold-through: 4 name(s) timed, worst setup slack 683.5 ps through net266

``make hold-through-bad`` lists ``hrdata[9]``, an absent net and a spare
cluster's tie net, and passes only when the reading fails and names both:

::

  u_cdc.no_such_net        not found in build/area/pnr/10_leakage.def
  spare_00_low             no hold path timed through it
  hold-through: FAIL, 1 name(s) not found, 1 without a timed path

The same script read section 8.3's bounds, and with the shift constraints
it failed on the write pins because no path is timed there.

10 Not run
==========

- No layout was made with any change of section 8. Their savings are
  reasoned from this layout's figures, and only section 7's selection was
  checked in the timer, with zero delays in place of removed buffers.
- The global routes of the route stage were not reproduced. A global route
  of the hold stage's netlist in a session of its own read the worst write
  pin at +6.3 ps against the flow's -0.9 ps, so section 6 takes the flow's
  report.
- Hold at SS and TT and the shift mode were not read beyond the write pins
  and the design's worst paths. The hold buffers outside the write paths
  were not read.
- The SRAM model is typical only, so every figure at its pins is an
  estimate.
