.. ---------------------------------------------------------------------------
.. fix_01_layout.rst  Mends, layout and sign-off of release 1.8
.. ---------------------------------------------------------------------------

==================================================================
Runs XT1, XT2, XB1, XL1, XS1, GS1 to GS3, XL2 and XS2: release 1.8
==================================================================

Release 1.8 is release 1.7 with four faults mended. The RTL and the shift
constraints change by ``eco/fix_rtl.patch`` and
``eco/fix_constraints.patch``, applied with the bench patch
``eco/fix_bench.patch`` to a copy of the tree after release 1.6's patches
(``make fix-src``). The copy is synthesized anew (netlist sha256
254273d20cf9...) and laid out with release 1.7's scripts and settings and
``fix/flow.tcl`` after them. Layout XL2 is ``make fix-views-update`` at
commit 01476da, and run XS2 is ``signoff run signoff/eqf_fix.toml --record``
on it. The final DEF has sha256 63ebaf2bd998..., the entry of
``runs/release_checksums.txt``.

1 Faults and mends
==================

The next table gives each fault of release 1.7, its cause in the RTL or the
constraints, and the mend.

====  ==================================  ===================================  ===================================
Item  Fault                               Cause                                Mend
====  ==================================  ===================================  ===================================
1     A valid swath that starts within    ``swath_clear`` took CLEAR_PENDING   One valid swath at a time claims
      29 idle cycles after the tlast      at every swath start, and the        the pending clear; a claimer that
      beat of a clearing swath is         pending bit ends only at the         is dropped after it closed hands it
      cleared too                         clearing swath's update, 31 cycles   to the swath in progress or frees
                                          after its tlast beat                 it (``snapshot_dropped``)
2     ``hresp`` reads 1 after the first   The response register gives the      ``hresp`` is masked by the fabric
      ``hclk`` edge of a fabric reset     held transfer priority over the      reset; ``hreadyout`` is high from
                                          reset, and the hold has no reset     the first edge after the fall
3     A capture that races a reset of     The fabric reset reloads the         Neither transfer register takes a
      the other domain can take reset     configuration transfer register,     reset
      or torn values                      the core reset the status one, and
                                          nothing orders that against the
                                          capture
4     Registers behind clock gates are    ``scan_en`` held at 1 reaches the    Shift holds the scan flops' SE pins
      untimed in scan shift               gates' SE pins, and the timer then   at 1 and leaves ``scan_en`` and the
                                          drops each gate's clock arc          gates' SE pins free
====  ==================================  ===================================  ===================================

For item 2 the plain mend, an asynchronous clear of the held transfer by
``hresetn``, was not used: sign-off's crossing check lets the raw reset reach
only synchronizer chains, and the scan swap keeps asynchronous flops out of
the chains. With the mask, ``hresp`` is low at once when ``hresetn`` falls,
and ``hreadyout`` from the first ``hclk`` edge, as the interface
specification (section 5.2) now states.

For item 3 the fabric reset already sets the pending bit, so the whole
configuration is sent after the release, and the core's status is sent
again after a core reset. A capture that races the reset of the other
domain takes the whole transfer in flight.

2 Bench
=======

The bench patch adds the ``clear_chain`` run, seven cases of ``hresetn``
falling in a wait state to the ``ahb`` run (sign-off's bench takes at most
12 runs), a check in every run that ``hreadyout`` is 1 and ``hresp`` 0 after
each ``hclk`` edge of a reset, and a checker bound into the crossings that a
transfer register changes only when its transfer starts. Sign-off's bench may
not reach inside the design, so the checker runs in the project's bench
(``make fix-bench``) only. ``make fix-bench-unmended`` runs the bench on
release 1.7's RTL and must see it fail:

::

  ahb: BENCH FAIL test=ahb t=11407.669 ns: hresetn in the wait state of a read
       of 0x300 at edge 1: hreadyout 1 and hresp 1 after hclk edge 1 of the reset
  clear_chain: BENCH FAIL test=clear_chain t=4132.789 ns: coef_data for count 3
       is ff6903baff4108122d9c07b7ff930330ffa3, expected ffdb0256ffa6055930880509ffd201cd0010
  reset_fabric: BENCH FAIL test=reset_fabric t=3341.439 ns: config_transfer
       changed from 550e580000 to 1000000000 without a transfer start

The checker also fires in ``fault``, ``reset_core`` and ``reset_sweep`` on
release 1.7. Release 1.8 passes all 12 runs. A throwaway copy of the bench
with the gaps swapped showed that release 1.7 fails at 29 idle cycles and
passes at 30. Over Verilator seeds 1 to 40 from random flop states, release
1.7 failed the power-up check on 8 seeds and release 1.8 on none.

Two cases of the long overflow run (``overflow_takeover`` and
``overflow_disabled``) drop a clearing swath for an overflow while the next
swath is in progress, with ENABLE 1 and with ENABLE 0. They cover the clear
hand-off, which no run of seconds reaches, and ``make fix-overflow-mutant``
fails both on the mutant that sign-off's control draw left alive (section
6). The whole overflow run passed on release 1.8 (611 s of simulation).

3 Shift constraints on release 1.7's layout
===========================================

Runs XT1 and XT2 read release 1.7's final layout (layout RL1, rebuilt to its
checksum) with the new shift constraints, through sign-off's timing group and
through its sdc, constrained, exceptions and clocks checks. XT1 failed the
exceptions check only, because the reason of the new case analysis stood
above the query line rather than above the command. XT2, with the comment
moved, passed all four.

==================================  ==================  ==================
Figure (XT1, scan shift)            Release 1.7 as      Release 1.7, new
                                    signed off (RS2)    constraints
==================================  ==================  ==================
Hold at FF                          +8.1 ps             +8.1 ps
Hold at SS                          +24.1 ps            +24.1 ps
Scan inputs (SI) timed at FF        not counted         10,293
Clock gate SE pins timed            0                   147
Lockup latch hop, hold              untimed             +5.03 ns
==================================  ==================  ==================

The worst shift hold at FF with the new constraints is a functional path
(``hwdata[11]`` to ``u_ahb_regs.ctrl_load[11]``, +8.1 ps), and the worst
scan hop is +8.5 ps (``u_solver.u_divsqrt.root[25]`` to ``root[24]``). Run
SW1 of release 1.7's findings record read 5.9 ps for the same layout with
the gates' SE pins freed in the installed timer and every other load of
``scan_en`` held. That reading and sign-off's were not reconciled.

4 Layout
========

The first layout, XL1, ran the whole flow with the first text of the shift
constraints and then again with the comment moved; both gave the same
figures. Sign-off XS1 on XL1 failed two checks:

::

  FAIL  clocks  fail slew/func/TT: 63.287 ps (at most 60),
                u_solver.g_store[34].word_value[17]$_DFF_P_/CLK; 10 of 10349 pins over
  FAIL  mutants fail pending/all: nothing fails under the pending row
                eqf-fix:mutants:all: remove the row

The 32 registers of word 34 of the solver store are clocked directly by one
``ICGx5``, the largest gate in use (the dual-clock gates are barred for the
load at their clock pin), over a box wide enough that its edge reaches
63.3 ps at TT. Release 1.5's tree settings hold the slew to 150 ps at SS,
which this net met. The flow got a stage after the route that splits such a
gate with a twin on the same clock, enable and scan enable, and the ECO
stage then starts from it (``flow/gate_split.tcl``). Trials GS1 to GS5 ran
the split, the ECO and leakage recovery on copies of XL1's databases.

=====  ==========================================  ===========  ============  ============
Trial  Split                                       Hold after   Hold buffers  Setup, hold
                                                   the split    added         at the end
=====  ==========================================  ===========  ============  ============
GS1    After leakage recovery, 10 gates above      --           none          -3.4, -1.6
       72 ps at SS, no repair
GS2    After leakage recovery, 2 gates above       --           215, on the   +16.5, +10.6
       75 ps, repair on the global routes                       global routes
GS3    As GS2, no repair                           --           none          +16.5, -1.5
GS4    After the route, 2 gates, then the ECO      -1.5         262, ECO      +20.1, +10.6
       and leakage stages                                       stage
GS5    As GS4, gates that drive registers alone:   +6.8         none          +20.1, +6.7
       word 34 only
=====  ==========================================  ===========  ============  ============

GS1 also stopped on a spare flop that one of its gates clocked, since the
spares' nets are held, and spare flops have stayed on their gate since. In
GS2 the repair on the global routes padded every endpoint near the margin.
The second gate of GS2 to GS4, the line buffer's pack gate, drives tree
buffers, so its split moved the clock of every register behind them. GS5's
rule became the release's: 75 ps at SS on the flow's extraction stands for
60 ps at TT by the ratio 0.80 of word 34's two readings. Layout XL2 ran the
whole flow with it. The split left 16 sinks on each gate, at 40.4 ps at SS.

5 Sign-off
==========

Run XS2 gave SIGNOFF PASS with 30 checks passed, against run RS2 of release
1.7:

=================================  ===============  ===============
Figure                             Release 1.7      Release 1.8
=================================  ===============  ===============
Setup, func SS                     +24.8 ps         +23.7 ps
Setup, shift SS                    +898.1 ps        +858.6 ps
Hold, FF, both modes               +8.1 ps          +7.4 ps
Hold, SS, both modes               +24.1 ps         +19.4 ps
Registers clocked in shift timing  2.4% (ungated)   100%
Power at TT on the workload        33.465 mW        33.524 mW
Clock network power                2.086 mW         2.177 mW
Clock slew at TT (limit 60 ps)     58.06 ps         52.76 ps
Port skew, core_clk at SS          20.6 ps          19.3 ps
Static IR drop, VDD and VSS        0.82%, 0.66%     0.57%, 0.53%
Placed cells                       39,303           38,867
Hold buffers (``make hold-split``) 557              325
Mutants, general draw              25 of 30         26 of 30
=================================  ===============  ===============

The worst hold path in both modes runs from ``scan_in[2]`` to
``u_accumulators.accumulator[7][24]/SI``, and the worst functional setup
path from ``u_accumulators.accumulator[12][1]`` to its status flag. The
shift setup figure is the recovery of ``core_rst_n`` at its synchronizer;
the worst setup of a register is +4.13 ns (``scan_en`` to an SRAM enable).
``frozen`` passed on the pins, the pin order, the outline and the layers M8,
M9, V7 and V8 of release 1.7's final DEF, and the abstract LEF is byte for
byte release 1.7's. The hold buffer count fell in every functional class
(``u_pixel_in`` 188 to 81, ``u_window`` 52 to 0, ``u_accumulators`` 49 to 0)
and rose in the crossings (141 to 185). The new netlist was placed anew, and
the classes were not traced further. The clock network power rose by 0.091
mW, which was not split by group, and stays within its goal of 2.20 mW.

The project's checks passed on XL2 (``make fix-checks``): scan shift through
all eight chains of 1,287 flops, four-state reset, Vt mix (SLVT 1.5%, RVT
90.7%, TT leakage 24.5 uW), utilization, clock skew and tree, clock gating
(97.6% of 10,349 registers behind a gate), the spare check with six flops on
free-running leaves (``fix/free_running_spares.txt``), the floorplan and scan
targets and the pixel ports (worst input register 3.6 um, coefficients
4.1 um). The floorplan check first failed on XL1 with ``scan_en reaches ...
112 of 147 clock gates``: the enable's tree holds a ``CKINVDCx20``, which
its trace did not pass. The trace now passes clock inverters.

6 Mutants
=========

Run XB1 (``--only lock,design,bench,coverage,mutants``) caught 25 of 30 in
the general draw, and XS1 and XS2 set mutant 23 aside by rule, without
proof, and caught 26 of 30. The verdict varies between runs on the same
inputs, so the row in ``signoff/pending`` is a tool row, which XS1 showed
must stand before the run. The control draw caught 19 of 20 in every run.
Its survivor, mutant 94, inverts ``swath_enable`` in the clear hand-off,
which acts only on a swath dropped for an overflow. The overflow run's two
new cases fail on it:

::

  BENCH FAIL test=overflow_takeover t=7960279.703 ns: coef_data for count 2 is
       002e0121fff6029233b1032cfff3014efffb, expected 0054013affb001fb35b702cf001601230001
  BENCH FAIL test=overflow_disabled t=7963210.918 ns: coef_data for count 2 is
       ffac01e0002005142b16050e003501aa0022, expected ffd90282003a062527b1066d003e0277001d

7 Not run
=========

- The four-state simulator was not run on the new bench runs, nor the bench
  with the transfer checker on netlists.
- Releases 1.3 and 1.4 keep the four faults, and no layout of them was
  made with the mends.
- The CKINVDC on ``scan_en`` and the hold buffer classes were not traced to
  a cause in the placement.
