.. ---------------------------------------------------------------------------
.. pnr_07_clock_tree_reading.rst  Reading of the core clock tree
.. ---------------------------------------------------------------------------

=====================================================
Run pnr-7: reading of the core clock tree and margins
=====================================================

1 Reading
=========

The ``core_clk`` tree of the signed-off layout (run S1) has 290 ps of mean
insertion at SS, about 31% of the 941 ps period. It was read level by level
with ``scripts/clock_tree.tcl`` (``make clock-tree``), which walks the tree
from the clock port through buffers and clock gates and reports each level's
cells, fanout, cell delay and the span of the nets that they drive. Arrivals
are the midpoint of early and late at SS with the routed SPEF. The table below
gives the reading of the S1 layout.

=====  =====  ==============================  ======  =====  =======  ========
Level  Cells  Main masters                    Fanout  Delay  Arrival  Span
=====  =====  ==============================  ======  =====  =======  ========
1      1      BUFx12f (root)                  2.0     35.6   21.8     47 um
2      1      BUFx12f                         4.0     30.8   60.8     60 um
3      3      BUFx12f                         5.3     34.4   94.1     85 um
4      13     BUFx12f, BUFx6f, ICG            4.2     32.3   134.1    29 um
5      41     BUFx12f, BUFx4, ICG             3.4     29.4   170.7    14 um
6      100    BUFx12f, BUFx6f, ICG            3.5     28.3   200.3    16 um
7      249    BUFx12f, BUFx8                  10.7    32.7   232.1    20 um
8      570    BUFx6f, BUFx12f                 14.1    32.2   256.9    17 um
9      51     BUFx12f, BUFx6f                 9.8     28.1   267.0    14 um
=====  =====  ==============================  ======  =====  =======  ========

Delays and arrivals are in ps. The sinks arrive between 284.2 and 299.8 ps
(mean 290.2 ps). 1,841 registers hang at level 7, 7,434 at level 8 and 448 at
level 9, and all but 207 of them are behind one clock gate.

The delay goes as follows:

* The port itself gives 21.8 ps, the driving cell of the constraints.
* Three trunk levels from the south-centre pin take about 110 ps to reach the
  middle of the core (spans of 47 to 85 um).
* Levels 4 to 6 hold the 147 clock gates and the tops of the trees behind
  them. Their fanout is only 3.4 to 4.2 and their spans 14 to 29 um, so these
  levels add delay without spreading the clock, about 90 ps.
* Two leaf levels take about 65 ps.

Every cell takes 28 to 36 ps at SS whatever its size and load, so the
insertion follows the number of levels. The worst setup path of S1 ran from
a product register (gate at level 4, four buffers behind it) to a lane-sum
register (gate at level 5, three buffers behind it). The capture clock came
about 20 ps before the launch clock, and the late and early derates on the
uncommon part of the two branches cost another 9 ps after 19.9 ps of
reconvergence credit.

The builder reported that it kept 53 ps back for legalizing and routing,
which used up the skew limit of 25 ps, and that about 64 ps would leave it
room (CTS-0911).

2 Changes tried
===============

Each change follows from the reading and was built from the same detailed
placement (``6_detail``) through routing, ECO and leakage recovery. The
table below gives the flow's figures before leakage recovery, when the
margins were 10 ps for hold repair and 10 ps for leakage recovery.

===========================================  =========  ============  =======  =======
Tree                                         Buffers    Latency (ps)  Setup    Hold FF
===========================================  =========  ============  =======  =======
As S1 (skew limit 25 ps, BUFx4 to BUFx12f)   886 + 84   285 to 298    +40.4    +8.2
BUFx16f and BUFx24 added, BUFx24 root        652 + 69   300 to 316    +29.8    +8.7
The same with a skew limit of 64 ps          394 + 51   276 to 292    +26.3    +8.5
Skew limit of 64 ps                          407 + 39   257 to 280    +39.6    +8.0
Skew limit of 64 ps, 30 ps of useful skew    407 + 39   257 to 280    +39.6    +8.0
Skew limit of 25 ps, 25 ps of useful skew    886 + 84   285 to 298    +40.4    +8.2
===========================================  =========  ============  =======  =======

Buffers are those of ``core_clk`` and ``hclk``, latency is the builder's
range at SS, and setup (SS) and hold (FF) are the worst slacks in ps.

* Larger buffers did not remove a level. The builder spent them on longer
  spans, and the tree came out later.
* The wider skew limit removed one level and 479 buffers, and cut the
  insertion by about 28 ps. The leaves then drive 26 registers instead of
  14. The sinks spread over 29 ps instead of 16, and the worst path moved to
  the FMA's first stage with the capture clock 25 ps early, so setup and hold
  both lost a little.
* The useful-skew setting changed nothing in either tree.
* Copies of the clock gates next to their registers (468 copies, tried with
  the margins of section 3) gave 301.7 to 315.5 ps of latency and setup of
  +34.5 ps against +37.1 ps for the same margins on the S1 tree.

No tree change gained both setup at SS and hold at FF, so the tree settings
of S1 were kept.

3 Margins
=========

Setup after leakage recovery is set by the margin that the swaps keep, and
hold at FF by the margin of hold repair behind the tree. Both were thin at
S1 (+13.8 and +7.8 ps at sign-off). Hold repair now aims at 15 ps and
leakage recovery keeps 20 ps. The next table compares the flow's final
figures from the same placement.

==============================  ===========  ===================  ===========================
Figure                          Margins 10   Margins 15 and 20,   Margins 15 and 20,
                                and 10 (S1)  S1 tree (kept)       skew limit 64 ps
==============================  ===========  ===================  ===========================
Setup at SS, final (ps)         +10.0        +20.0                +20.0
Hold at FF, final (ps)          +8.2         +13.0                +11.8
Cells                           41,601       43,815               42,283
SS cell leakage (uW)            164.1        172.2                173.1
SLVT / LVT / RVT cells          424 / 2,930  496 / 3,110          408 / 3,434
                                / 38,247     / 40,209             / 38,441
==============================  ===========  ===================  ===========================

The wider margins cost 2,214 cells, most of them hold buffers on scan paths,
and 5% of SS cell leakage. With the skew limit of 64 ps the same margins gave
1.2 ps less hold, so the S1 tree stays. The sign-off figures of the layout
with the wider margins are in the record of run S3.
