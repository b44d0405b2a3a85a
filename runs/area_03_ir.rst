.. ---------------------------------------------------------------------------
.. area_03_ir.rst  Static drop by rail, releases 1.2, 1.4 and 1.5
.. ---------------------------------------------------------------------------

==================================================
Run AI1: static drop by rail, releases 1.4 and 1.5
==================================================

1 Method
========

Run AI1 computes the static drop of each rail on the final DEF of release
1.5 (``build/area/pnr``, run A1), release 1.4 (``build/ram128/pnr``, run D1)
and release 1.2 (``build/power_check/pnr``, whose DEF has release 1.2's
checksum in ``runs/release_checksums.txt``). It uses openroad's
``analyze_power_grid`` with the setup of sign-off's IR check in run AS1:

- Each DEF is read with the kit's technology, cell and SRAM LEF. The flow's
  ``.odb`` checkpoints are of database revision 0.139, which the installed
  openroad (0.129) cannot read.
- Each layer's sheet resistance is the platform's resistance per um at the
  layer's minimum width (M1 1.268 to M7 0.401 ohm), and each via is taken
  per cut (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm). M8 and
  M9 take ``m8_resistance`` and ``m9_resistance`` of ``flow/config.tcl`` in
  the same way, 0.336 and 0.356 ohm, where sign-off takes 0.401 ohm for both.
- VDD is held at 0.7 V and VSS at 0 V on their M9 pin shapes, 14 straps a
  rail in release 1.5, and 15 on VDD and 16 on VSS in releases 1.2 and 1.4.
  Each instance draws its power over 0.7 V on both rails
  (``psm::set_inst_power``).
- Release 1.5 takes AS1's instance power list (39,859 instances,
  33.586 mW). That list puts each SRAM at its Liberty power on the workload
  plus the 3 mW of the limits, 3.43 to 3.75 mW per SRAM and 21.37 mW for
  the six.
- Releases 1.4 and 1.2 get their instance power from the timer at TT, with
  each layout's SPEF and functional constraints, on AS1's workload activity
  taken by pin name. Clock tree cells take the activity of the clock port or
  clock gate at the head of their branch, as in ``flow/power.tcl``. An
  activity was found for 62% of release 1.4's pins (109,013 of 176,038,
  from a synthesis of its own) and for 94% of release 1.2's. The other
  pins keep the timer's propagated default. Each 256x64 SRAM adds
  3 mW. Each 256x128 SRAM of release 1.4 is taken at 6.57 mW, the 6 mW of
  its limits plus a third of run DS2's 1.323 mW at the SRAM clock pins and
  outputs and of the three SRAMs' Liberty leakage (0.387 mW). The totals
  are 33.78 mW for release 1.4 (31.87 mW in DS2) and 33.86 mW for release
  1.2 (33.72 mW in P1). The same method on release 1.5 gives 33.71 mW and
  drops of 5.040 mV (VDD) and 5.198 mV (VSS), 2.2% and 2.4% above the run
  with AS1's list.

The analysis reports the drop at each cell terminal. To follow the current
up to M9, each rail's network was written with ``write_pg_spice`` and solved
again in numpy, with every node of the M9 pin shapes at the supply. This is
how the analysis treats the pins: the solve matches its terminal voltages
within 0.9 uV on every run, whereas holding only the one node per pin that
the SPICE file names gives 17.1 mV on VDD of release 1.5. ``write_pg_spice``
ends with ``map::at`` and writes no sources, and on releases 1.2 and 1.4 no
sinks either. Their sinks were taken from the voltage file and the power
list. From the worst terminal, each step of the path goes to the
neighbouring node that feeds it the largest current, up to an M9 node.

With sign-off's M8 and M9 values and AS1's power list, the run gives
4.962 mV on VDD and 5.078 mV on VSS, and its voltage and current files are
byte for byte those of AS1. The scripts and their outputs are kept in
``build/ir_reading``, outside the repository.

2 Worst points
==============

The next table gives each rail's worst terminal and sign-off's figure for
the same layout.

=======  ====  ===================================  ================  =======  ======  ============
Release  Rail  Worst terminal                       x, y (um)         mV       Drop    Sign-off
=======  ====  ===================================  ================  =======  ======  ============
1.5      VDD   ``clkbuf_0__10825_`` (BUFx12f)       75.114, 101.790   4.933    0.705%  0.709% (AS1)
1.5      VSS   ``rebuffer833`` (INVx4)              75.330, 101.520   5.078    0.725%  0.725% (AS1)
1.4      VDD   ``clkbuf_0__11270_`` (BUFx12f)       52.164, 44.550    4.715    0.674%  0.66% (DS2)
1.4      VSS   ``_60594_`` (AO222x2)                69.174, 16.200    2.633    0.376%  0.37% (DS2)
1.2      VDD   ``clkbuf_leaf_5_core_clk`` (BUFx4)   49.221, 83.430    3.144    0.449%  0.475% (P1)
1.2      VSS   ``clkbuf_leaf_5_core_clk`` (BUFx4)   49.221, 83.160    3.310    0.473%  0.481% (P1)
=======  ====  ===================================  ================  =======  ======  ============

Release 1.5 reproduces AS1 to 0.6%, the difference being M8's resistance.
Release 1.4 comes within 2% of DS2 and release 1.2 within 6% of P1. On
VSS of release 1.4 the terminal of ``clkbuf_0__11270_`` (52.164, 44.820)
reads 2.592 mV, 0.04 mV below the worst, which lies in the logic area
south of the SRAMs. With each SRAM of release 1.5 at a flat 3 mW the drops
are 4.829 and 4.970 mV.

Both worst points of release 1.5 lie at the east end of the pin channel
between the third and fourth SRAMs (``g_buffer[1]``, halves 0 and 1). The
VDD worst point of release 1.4 lies at the west end of the channel between
its second and third SRAMs, and both of release 1.2 at the east end of the
channel between the second and third SRAMs of its north group.

3 Path to the M9 straps
=======================

The next table gives the drop in mV at the first node of each layer on the
path from the worst terminal to M9. M3 is the foot of the via stack from the
M2 rail up to the M5 strap, so the drop from the terminal to M3 is spent on
the M1 and M2 rails and their cuts to M3.

===============================  ========  =====  =====  =====  =====  =====  ===========
Release and rail                 Terminal  M3     M5     M6     M7     M8     Rail share
===============================  ========  =====  =====  =====  =====  =====  ===========
1.5 VDD                          4.933     2.100  1.622  1.075  0.723  0.185  57%
1.5 VSS                          5.078     2.015  1.549  0.854  0.352  0.048  60%
1.4 VDD                          4.715     1.624  1.083  0.916  0.583  0.126  66%
1.4 VSS, ``clkbuf_0__11270_``    2.592     1.011  0.673  0.594  0.235  0.030  61%
1.4 VSS, worst                   2.633     1.768  1.413  1.065  0.513  0.018  33%
1.2 VDD                          3.144     1.347  1.014  0.828  0.373  0.113  57%
1.2 VSS                          3.310     1.257  0.881  0.717  0.393  0.014  62%
===============================  ========  =====  =====  =====  =====  =====  ===========

In release 1.5 the VDD current runs 3.3 um west along the rail to the stack
at x = 71.772 um, 2.7 um south on M5 to the M6 strap at y = 99.177 um,
3.2 um west on M6 to the M7 strap at x = 68.552 um, 2.9 um north on M7 to
the M8 strap at y = 102.08 um, and 1.9 um east on M8 to the M9 strap at
x = 70.48 um. The VSS current runs 3.7 um to the stack at x = 71.580 um,
2.7 um on M5 to M6 at y = 98.793 um, 3.9 um on M6 to M7 at x = 67.880 um,
and 0.7 um on M7 to the M8 strap at y = 99.48 um, under the M9 strap at the
same x. In release 1.4 the VDD current of ``clkbuf_0__11270_`` runs 3.4 um
east to the stack at x = 55.572 um, 2.2 um on M6, 2.9 um north on M7 to the
M8 strap at y = 48.08 um and 1.9 um east on M8 to M9 at x = 59.68 um. Its
VSS current runs 3.2 um to the stack at x = 55.380 um, which lands on the
crossing of its M5 strap with the M6 strap at y = 44.793 um, then 1.7 um on
M6 and 0.7 um on M7 to the M8 strap at y = 45.48 um, under the M9 strap at
x = 57.08 um.

4 Straps near the worst points
==============================

The next table gives, from each worst terminal, the length of rail to the
rail's M2-to-M5 stack and the distance to the centre line of the nearest
strap of the same rail on M6 to M9, in um.

===============================  =============  =====  =====  =====  =====
Release and rail                 Rail to stack  M6     M7     M8     M9
===============================  =============  =====  =====  =====  =====
1.5 VDD                          3.342          2.613  4.238  1.090  4.634
1.5 VSS                          3.750          2.673  3.350  1.240  3.350
1.4 VDD                          3.408          0.627  5.212  4.330  3.284
1.4 VSS, ``clkbuf_0__11270_``    3.216          0.027  4.916  1.460  4.916
1.4 VSS, worst                   2.406          1.593  1.294  2.320  1.294
1.2 VDD                          4.449          0.453  2.269  2.150  0.341
1.2 VSS                          4.641          0.567  2.941  4.480  2.941
===============================  =============  =====  =====  =====  =====

The SRAM grids' M5 straps stand about 2 um from the worst points of
release 1.5, but they lie over the macros and do not meet the rails.

5 Why the rails differ
======================

5.1 One stack per rail in each channel
--------------------------------------

In every release the worst points are clock buffers at the far end of a
rail segment in an SRAM pin channel (on VSS of release 1.4 the buffer comes
within 0.04 mV of the worst). The M1 and M2 rails are cut at the
SRAM halos (x = 69.768 to 75.708 um in release 1.5's channel), and the core
grid's M5 straps at a 5.4 um pitch leave one strap of each rail in the 6 um
between the halos. Each rail segment in a channel is therefore fed through
one M2-to-M5 stack, and a cell at its far end sees 3.2 to 4.6 um of M1 and
M2 rail (70 and 46 ohm per um) in series. The rails take 57% to 66% of the
drop at each of these buffers. That part grows with the current drawn along
the segment, so the rail whose segment carries more current has the larger
drop.

5.2 Which cells share a rail
----------------------------

VDD and VSS rails alternate at the row boundaries, so each rail serves the
two rows beside it, and a cell shares its VDD rail with the row on one side
and its VSS rail with the row on the other. The next table gives the current
drawn from the worst point's rail segment between its stack and its far end.

=======  ====  ===========  ======  ======================================================
Release  Rail  Rail y (um)  uA      Largest loads (uA)
=======  ====  ===========  ======  ======================================================
1.5      VDD   101.790      31.0    ``clkbuf_0__10825_`` 26.0, its clock gate 3.3
1.5      VSS   101.520      29.9    ``clkbuf_0__10825_`` 26.0, ``rebuffer833`` 3.1
1.4      VDD   44.550       36.4    ``clkbuf_0__11270_`` 18.8, ``u_pixel_in.u_input_gate`` 14.2
1.4      VSS   44.820       20.2    ``clkbuf_0__11270_`` 18.8
1.2      VDD   83.430       21.9    ``clkbuf_leaf_5_core_clk`` 15.5
1.2      VSS   83.160       24.5    ``clkbuf_leaf_5_core_clk`` 15.5, two registers 5.1
=======  ====  ===========  ======  ======================================================

In release 1.4 the root buffer of the clock gated by
``u_pixel_in.u_beat_gate`` (``clkbuf_0__11270_``, BUFx12f, flipped) stands
in the row above the pixel input's clock gate
(``u_pixel_in.u_input_gate.u_icg``, ICGx5). The two share the VDD rail
at y = 44.55 um, while their VSS rails (44.82 and 44.28 um) are apart. That
VDD segment carries 36.4 uA to its stack 3.4 um east, the buffer's VSS
segment 20.2 uA over 3.2 um, and the rails take 3.09 and 1.58 mV. A solve
of the same VDD network without that clock gate's current gives 3.20 mV at
the buffer and 3.26 mV as the rail's worst.

In release 1.5 the root buffer ``clkbuf_0__10825_`` (26.0 uA) shares its
VDD rail with its own clock gate (``u_line_buffer.u_pack_gate.u_icg``) and
its VSS rail with an inverter, 3.3 and 3.1 uA. The two segments carry
31.0 and 29.9 uA over 3.9 and 4.1 um (the VSS strap on M5 lies 0.192 um
west of the VDD strap). The rails take 2.83 and 3.06 mV, and the worst
drops differ by 0.15 mV, VSS above.

5.3 Grid above the rails
------------------------

In all three layouts the grid puts the VSS strap at each layer's offset and
the VDD strap one width and one spacing further: 0.192 um on M5, 0.384 um
on M6, 0.672 um on M7 and 2.6 um on M8 and M9. The VSS straps on M7
(x = 3.080 um plus multiples of 10.8 um) therefore lie under the VSS straps
on M9 at the same x, and VSS goes from M7 through M8 to M9 in one stack
wherever its M7 crosses an M8 strap. The VDD straps on M7 (x = 3.752 um
plus multiples of 10.8 um) lie 1.928 um west of the VDD straps on M9
(5.680 um plus multiples of 10.8 um), so VDD current runs about 1.9 um
along M8 between them. On the worst paths this costs VDD 0.11 to 0.19 mV on
M8 against 0.01 to 0.05 mV for VSS. Across the die the M8 nodes average
0.028 to 0.032 mV on VDD and 0.009 to 0.011 mV on VSS, and the M7 nodes
0.15 to 0.19 mV against 0.08 to 0.12 mV. Sign-off's average drop in AS1 is
0.693 mV on VDD and 0.591 mV on VSS.

The M8 straps of the two rails are 2.6 um apart in y, so which rail's M8 is
nearer depends on the row. At the root buffer of release 1.4 the VSS M8
strap is 1.5 um away and the VDD one 4.3 um, and VDD climbs 2.9 um of M7
against 0.7 um for VSS. Above the rails the buffer's VDD path takes
1.62 mV and its VSS path 1.01 mV. Of the 2.12 mV between the rails at that
buffer, 1.51 mV lie on the rails (section 5.2) and 0.61 mV in the stack and
the grid above it.

5.4 SRAM grids and pins
-----------------------

The next table gives each SRAM's supply pins and the vias of its macro grid
per rail, with the mean drop at its pins (the range over the SRAMs).

=======  ========  =========  ===========  ===========  =========  =========
Release  SRAM      Pins       M4-M5 vias   M5-M6 vias   VDD (mV)   VSS (mV)
                   VDD, VSS   VDD, VSS     VDD, VSS
=======  ========  =========  ===========  ===========  =========  =========
1.5      256x64    55, 55     440, 440     56, 64       1.51-1.75  1.35-1.57
1.4      256x128   109, 110   872, 880     120, 120     1.35-1.40  1.15-1.24
1.2      256x64    55, 55     440, 440     64, 64       1.31-1.47  1.18-1.34
=======  ========  =========  ===========  ===========  =========  =========

In release 1.5 the SRAMs stand against the core's north edge, where the VSS
M6 strap at y = 109.593 um has no VDD twin (VDD's last is at 104.577 um)
and the VDD straps on M7 end at y = 104.721 um while those of VSS reach
109.737 um. Each macro grid meets 8 VSS and 7 VDD M6 straps. On the outline
of releases 1.2 and 1.4 VSS has 16 M9 straps and VDD 15, and the 256x128
has one VSS pin more than VDD. Over the SRAMs these and the M7 straps of
section 5.3 are the differences between the rails' grids, and the SRAM pins
see 0.06 to 0.25 mV less mean drop on VSS than on VDD in every release.

5.5 Summary
-----------

The grid gives VSS a small and steady advantage. Its M7 straps lie under its
M9 straps, and in release 1.5 one more VSS M6 strap crosses the SRAMs. The
SRAM pins see 0.06 to 0.25 mV less on VSS, and M8 costs VDD 0.10 to 0.14 mV
more than VSS on the worst paths. The worst point itself is set by the rail
segment of an SRAM pin channel, fed by one M2-to-M5 stack per rail 3.2 to
4.6 um away, and by the cells that share that segment. Release 1.4's VSS
came out lower because its worst buffer shares a VDD rail, but no VSS rail,
with a 14 uA clock gate. That puts 1.8 times the VSS current on the VDD
segment and 1.51 mV more drop on the VDD rail, and the grid above adds
0.61 mV. In release 1.5 the hottest buffer's neighbours on both rails draw
about 3 uA, so the two rails read alike.

6 Not covered
=============

- The instance power of releases 1.4 and 1.2 rests on release 1.5's
  workload activity taken by pin name, and the SRAM model is typical only,
  so their drops are estimates.
- The analysis holds each M9 pin shape at the supply over its whole length,
  as sign-off does. The drop along M9 and outside the block is not part of
  these figures, and M9's resistance does not change them.
- The path follows the largest feeding current at each node. The mesh has
  parallel paths, and the split by layer describes that path only.
- No change of the grid, such as a second stack per rail in each channel or
  another M7 offset, was laid out or analysed.
