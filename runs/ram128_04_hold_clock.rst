.. ---------------------------------------------------------------------------
.. ram128_04_hold_clock.rst  Hold buffers and clock split of the worst paths
.. ---------------------------------------------------------------------------

==================================================
Runs HS1 and CS1: hold buffers and clock branches
==================================================

1 Hold buffers by path
======================

Run HS1 is ``make hold-split`` (``scripts/hold_split.py``) on the final
netlists of releases 1.2, 1.3 and 1.4 (runs P1, FS2 and D1). Every hold
buffer of the flow's repair is named ``hold*``. A chain of them is followed
from the first buffer to the pins that it drives, and the chain is counted
in the class of those pins: the SI pin of a scan flop (a path of the shift
mode from the previous flop's output), an SRAM pin, a synchronizer or a
register of ``u_cdc``, a register of a unit, or a gate of the flattened
logic in front of a register ("top-level logic"). A chain that starts at an
input port and ends at a register is counted with its unit.

The next table gives the hold buffers of each class. The margins are those
of each release's hold repair.

===================================  ==========  ==========  ==========
Class                                1.2, 10 ps  1.3, 15 ps  1.4, 10 ps
===================================  ==========  ==========  ==========
Scan shift, flop output to SI        2,217       3,967       2,680
Synchronizers and crossings          174         226         208
SRAM interface                       171         220         198
Functional, top-level logic          60          111         426
Functional, ``u_pixel_in``           92          96          73
Functional, ``u_accumulators``       0           87          35
Functional, ``u_solver``             3           57          33
Functional, ``u_ahb_regs``           30          36          30
Functional, other units              1           7           2
No load found (output ports)         2           1           2
All                                  2,750       4,808       3,687
===================================  ==========  ==========  ==========

The scan shift hops take 73% to 83% of the hold buffers in every release.
Scan stitching by location joins each flop's output to the scan input of a
near neighbour a few um away, so the hop has almost no wire and one
flop's clock-to-output, and wherever the capturing flop's clock arrives
later than the launching flop's, on another leaf of the tree, hold at FF
needs buffers. These paths exist only in the shift mode. A stitch order that
keeps consecutive flops of a chain on one clock leaf, or that steps to the
next flop only against the tree's arrival order, would avoid most of this
class. Such a change of the stitch step was not made in release 1.4. The
functional classes and the SRAM interface are a fifth to a quarter of the
count and follow from the layout's skew at each register. The rise of the
top-level logic class in release 1.4 (426 buffers in 214 chains) sits in
front of registers whose names the flattened logic does not carry, and was
not traced further.

Release 1.4's hold plan was release 1.2's margin of 10 ps, set before this
split, with about 2,750 buffers expected from release 1.2. It has 3,687, 937
more: 463 of them in the scan hops and 366 in the top-level logic class.
Sign-off reads +8.9 ps at FF. Finding 1 as first drafted put the 1.3 miss at
4,808 against about 4,460 planned at 15 ps, 8% over the plan. The split
shows that the margin moves mainly the scan class (2,680 at 10 ps in 1.4,
3,967 at 15 ps in 1.3), which a stitch order, not the margin, would remove.

2 Clock split of the worst paths
================================

Run CS1 is ``make clock-split`` (``scripts/clock_split.tcl`` and
``scripts/clock_split.py``) on release 1.4's final layout with sign-off's
SS parasitics of run DS2 and ``constraints/eqf_ram128_func.sdc``. For each
of the ten worst ``core_clk`` setup paths it takes both clock paths from the
timer's expanded report, finds the last pin that they share, and splits the
difference between the launch and the capture arrival into the derates of
the shared part (late 1.05 on launch, early 0.95 on capture), the derates of
the two branches below it, and the skew, the difference of the branches'
underated delays. The reconvergence credit of each path equals its
shared-part derate, which confirms the parse.

The next table gives the split in ps. Branches are underated delays.

====  =====  ======  =======  =====  ======  ======  ======  =======  ====  ======================================
Path  Slack  Launch  Capture  Diff.  Shared  Sh.der  Launch  Capture  Br.   Skew  Endpoint
                                                     branch  branch   der.
====  =====  ======  =======  =====  ======  ======  ======  =======  ====  ======================================
1     24.5   322.4   263.7    58.6   79.2    11.3    227.8   202.0    21.5  25.8  ``u_corr_array.product[14][1][15]``
2     24.7   324.4   271.3    53.1   79.2    11.3    229.8   210.0    22.0  19.8  ``u_corr_array.product[1][0][15]``
3     25.0   323.7   266.3    57.4   79.2    11.3    229.1   204.7    21.7  24.4  ``u_corr_array.product[8][0][15]``
4     25.2   312.2   267.9    44.2   79.2    11.3    218.1   206.4    21.2  11.7  ``u_accumulators.accumulator[12][30]``
5     25.5   312.2   267.4    44.7   79.2    11.3    218.1   205.9    21.2  12.3  ``u_accumulators.accumulator[12][21]``
6     25.5   323.7   261.8    61.9   79.2    11.3    229.1   199.9    21.5  29.2  ``u_corr_array.product[7][0][15]``
7     25.6   322.4   264.3    58.1   79.2    11.3    227.8   202.6    21.5  25.2  ``u_corr_array.product[13][1][12]``
8     25.7   320.9   266.4    54.5   143.6   20.5    162.0   143.3    15.3  18.7  ``u_corr_array.lane_sum[338]``
9     25.7   322.4   266.5    55.9   79.2    11.3    227.8   204.9    21.6  23.0  ``u_corr_array.product[13][1][15]``
10    25.8   312.4   267.2    45.2   244.9   37.0    52.6     49.5     5.1   3.1   ``u_solver.u_fma.s2_magnitude[37]``
====  =====  ======  =======  =====  ======  ======  ======  =======  ====  ======================================

Nine of the ten paths part at the root buffer's output (``clkbuf_0_core_clk``)
or at a leaf buffer, after 79 to 144 ps of shared tree, and run 162 to
230 ps on the launch branch and 143 to 210 ps on the capture branch.
The derates of the shared part (11.3 to 20.5 ps) are given back by
reconvergence. The derates of the branches take 15 to 22 ps, and the skew
12 to 29 ps, with the registers that launch the six product paths clocked
20 to 29 ps after the product registers. The tenth path, inside the
solver's FMA, parts after 245 ps and has 5 ps of branch derate and 3 ps of
skew.

What a change of the tree could win on these paths is bounded by the split.
Clock gates nearer their registers or a later common point would shorten
both branches, and the branch derate falls with them, at most by its 15 to
22 ps if the branches vanished. Balancing the window's gates against the
products' would remove the skew, at most 12 to 29 ps. Together the two
bound the gain at the difference less the shared derate, 33 to 51 ps on the
nine tree paths. Finding 2 as first drafted put the skew of release 1.3's
worst path at 12 ps. In release 1.4 the skew is the larger part on the six
product paths, and the smaller part on the accumulator paths
(about 12 ps).

3 Not covered
=============

- The split counts a cell and a net on the clock path alike, with the
  uniform 5% derates of the constraints, and leaves out the slew the
  branches see; it reads the timer's expanded report to two decimals.
- The hold split counts where each chain ends, not which mode's path needed
  it, and does not time the paths without their buffers. A chain that ends
  on several classes is counted in the most frequent one.
