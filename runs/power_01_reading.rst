.. ---------------------------------------------------------------------------
.. power_01_reading.rst  Power of release 1.1 by group, and the 1.2 plan
.. ---------------------------------------------------------------------------

=====================================================
Run pw-1: where the power of release 1.1 goes
=====================================================

1 Reading
=========

The layout of release 1.1 was read as sign-off timed it in run E3: its final
database, the TT parasitics and the workload activity of ``test=workload``.
``make power-reading POWER_RUN=build/signoff/eqf-eco-e3`` runs
``scripts/power_groups.tcl``, which computes the power of every instance as
sign-off does, and ``scripts/power_reading.py``, which sums it by group. Two
splits are made there.

* The clock network is traced from the two clock ports through buffers and
  clock gates to the registers and SRAMs. Each register's power is then
  computed a second time with every pin but the clock held still. That part
  is the register clock pins, and the rest is register data.
* Synthesis is flat, so most combinational cells carry no unit in their
  name. Each such cell is given the unit of the named cells that it drives,
  found forward through other unnamed cells.

Sign-off gives 34.727 mW (``power_mw``) and 3.106 mW for the clock network
(``clock_power_mw``). Its instance file sums to 16.727 mW beside the fixed
18 mW of the six SRAMs, which the instance file leaves out. The table below
gives each group with its share of the 34.727 mW. The regrouping computes
every instance again in a session of its own, and its sum is 0.063 mW (0.4%
of the measured part) below the 16.727 mW of sign-off's instance file. The
cause of that difference was not found, and it is left in the table.

=============================  ======  ======  =======  ==============================================
Group                          Cells   mW      Share %  Largest (mW)
=============================  ======  ======  =======  ==============================================
Clock buffers and inverters    970     2.955   8.5      BUFx12f 1.09, BUFx6f 1.01, BUFx8 0.80
Clock gates                    147     0.144   0.4      ICGx8DC 0.04, ICGx4 0.04, ICGx5 0.02
Register clock pins            10,302  3.388   9.8      SDFHx1 RVT 3.09, SDFHx1 LVT 0.18
Register data                  10,302  1.888   5.4      u_corr_array 0.82, u_accumulators 0.39,
                                                        u_solver 0.23
Hold buffers                   5,301   0.332   1.0      BUFx2 0.24, BUFx4 0.09
Repair and port buffers        2,008   0.666   1.9      BUFx3 0.11, BUFx2 0.07, INVx1 0.06
SRAM clock pins and outputs    6       2.578   7.4      buffer 2 half 0 0.61, buffer 1 half 0 0.45
Scan and ECO cells             554     0.003   0.0
Logic, u_corr_array            7,244   2.629   7.6      FAx1 0.70, INVx1 0.31, OR2x2 0.17
Logic, u_accumulators          3,716   0.563   1.6      AND2x2 0.10, FAx1 0.08, XOR2x2 0.07
Logic, u_solver                8,014   0.334   1.0      AO32x1 0.06, INVx1 0.04
Logic, u_window                548     0.197   0.6      INVx2 0.04, INVx4 0.04
Logic, u_line_buffer           1,235   0.162   0.5      AO32x1 0.03, INVx1 0.03
Logic, other units             3,922   0.030   0.1      u_pixel_in 0.019, u_swath_update 0.010
Leakage, every cell and SRAM           0.794   2.3      SRAMs 0.77, clock gates 0.01
SRAM fixed power, six at 3 mW  6       18.000  51.8
Sum                                    34.664  99.8
=============================  ======  ======  =======  ==============================================

The SRAMs take 0.149 clock pulses per cycle each on the workload (0.144,
0.105, 0.157, 0.118, 0.213 and 0.156, 0.89 for all six), which is 0.30
clock transitions. Each pulse costs about 2.7 pJ at the clock pin.

2 What the reading shows
========================

The fixed SRAM power is half of the total and outside the layout's reach.
Of the rest, the clock takes 6.5 mW: 3.10 mW in the network and 3.39 mW at
the register clock pins.

The clock network splits into 1.31 mW internal power of the buffers and
1.65 mW switching of the nets they drive. The 143 buffers between the port
and the clock gates take 1.07 mW and toggle in every cycle. Behind the gates,
the trees of three gates take 1.23 mW: the accumulators (921 registers,
49 buffers), the correlation products (738, 71) and the lane sums (393, 25).
These gates, and those of the window, the word packing and the input beat,
open in 0.884 of the cycles, which is the share of valid beats on the
workload, so no finer gating of them would save power. Per tree, the
switching is set by the register clock pins (0.48 fF each) and the wire, and
the internal power by the number and size of the buffers. BUFx12f, with
2.3 fF at its input against 0.54 fF for BUFx4, takes 1.09 mW in 308 cells.

The SRAM clock pulses come from reads and writes of the line buffer. Each
8-pixel word is written to the selected reference buffer and the test
buffer, and from the second line of a swath on it is read from one half of
all three buffers. The RTL starts no access that the unit does not use,
with two small exceptions: the last line of a swath is written but never
read, which is known only when the next swath starts, and the top line read
in the second line is of a line outside the swath. Neither is worth an RTL
change and its proof, so the SRAM pulses stay.

Register clock pins follow the gates' enables in the same way. Leakage is
the SRAMs' own (0.77 mW); the standard cells leak 0.02 mW at TT.

3 Plan of release 1.2
=====================

The table below lists the changes, each from the reading above. Savings are
against the 34.73 mW and 3.11 mW of release 1.1. They come from trials at
the clock tree stage of the 1.1 design with the flow's power report
(``flow/power.tcl``) on the activity of run E3. A first whole layout, with
step 1 at a slew of 100 ps and steps 4 and 5, came between the trials, and
its sign-off figures set the forecast.

====  ==============================  ==================  ==============  ==========================================
Step  Change                          Group               Expected        Costs
====  ==============================  ==================  ==============  ==========================================
1     Clock tree: skew limit 64 ps,   Clock buffers       -0.6 to -0.9    More hold buffers behind the wider skew;
      BUFx4, BUFx6f, BUFx8 (BUFx12f                       mW              slower clock edges add clock to output
      at the root only), clock-path                                       delay; clock slew nearer the sign-off
      slew 150 ps at SS above the                                         limit of 60 ps at TT
      leaves, clusters of 40 sinks
      within 50 um
2     No dual-clock gates (ICGx8DC    Clock gates and     -0.1 to -0.15   More buffers behind each gate; enable
      and kin, 6 fF at the clock      the tree above      mW              paths lose the strongest gates
      pin against 2.2 fF)             them
3     Hold margin 15 to 10 ps, and    Hold and repair     -0.1 to -0.15   Thinner hold margin at FF (about 10 ps
      spare setup slack above 20 ps   buffers, logic      mW              less padding); setup slack that leakage
      given back for power                                                recovery would otherwise take; Vt mix
4     ECO and leakage recovery keep   None (worst slew)   0               A few repair cells at the ECO, fewer Vt
      10% of the Liberty slew limit                                       swaps
5     Pins copied from the 1.1 DEF    None (abstract)     0               None; pin placement otherwise follows
                                                                          the netlist and moves the pins
====  ==============================  ==================  ==============  ==========================================

The trials at the clock tree stage, each from the same detailed placement
of the 1.1 design through the whole 1.0 flow to that stage, gave the
following figures. The report counts the network as sign-off does, and read
3.06 mW on the final 1.1 layout against sign-off's 3.11 mW.

=======================================  ======  ========  ===========  ======  =======
Tree                                     Cells   Clock mW  Latency ps   Setup   Hold FF
=======================================  ======  ========  ===========  ======  =======
1.0 settings (skew 25 ps, BUFx4-x12f)    990     3.371     303 to 321   +28.1   +14.2
Skew limit 64 ps                         489     3.121     281 to 300   +26.0   +13.5
Skew 64, no BUFx12f below the root       729     2.964     284 to 308   +28.1   +12.8
The same, slew 90 ps                     568     2.630     298 to 317   +28.4   +14.2
The same, clusters 40 sinks, 50 um       548     2.531     273 to 301   +28.7   +13.4
The same, slew 100 ps                    517     2.464     278 to 304   +28.5   +13.3
The same, slew 120 ps                    --      2.243     250 to 290   +30.7   +13.3
The same, slew 150 ps                    --      2.206     270 to 293   +27.8   +11.2
Slew 150 ps, no dual-clock gates         --      2.148     275 to 294   +28.9   +13.3
The same, hold margin 10 ps, recovery    --      2.147     275 to 294   +28.9   +9.3
Inverters only, slew 60 ps               1,307   3.448     --           +5.8    +14.1
=======================================  ======  ========  ===========  ======  =======

Latency is the tree builder's range at SS, and setup (SS) and hold (FF) are
the stage's worst slacks in ps.

Halving the buffers with the wider skew limit saved only 0.25 mW, because
most of the network's power is the switching of the register clock pins and
the wire. The saving comes from smaller buffers on slower edges, which need
fewer and lighter cells on the tree above them, and from gates with a light
clock pin. Their other cells read 5.88 mW with the hold margin of 10 ps and
power recovery, against 6.03 mW without. Sign-off read 2.415 mW for the
clock network of the first whole layout with the settings of the sixth row,
where the stage had read 2.412 mW, so the stage's figure is taken as the
forecast. A tree built from inverters alone was larger and slower, and an
option for non-default rules on more levels changed nothing.
