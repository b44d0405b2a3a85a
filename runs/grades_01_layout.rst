.. ---------------------------------------------------------------------------
.. grades_01_layout.rst  Mends, layouts and sign-off of releases 1.3 and 1.4
.. ---------------------------------------------------------------------------

==========================================================================
Runs FB1, DB1, F7, FS3, F8, FS4, D2, D3, DS3 and OM1: releases 1.3 and 1.4
==========================================================================

Releases 1.3 (the speed grade at 833 ps) and 1.4 (three 256x128 SRAMs) are
built from release 1.1's RTL and bench in copies of their own. Both now take
release 1.8's RTL patch ``eco/fix_rtl.patch`` after their own patches, its
bench patch carried to release 1.1's bench (``eco/fix_bench_grades.patch``)
and its shift constraint lines in ``constraints/eqf_fast_shift.sdc`` and
``constraints/eqf_ram128_shift.sdc``. Each copy is synthesized anew and laid
out through the whole flow with its own settings on release 1.2's outline
and pins. Layout F8 is ``make fast-views`` at commit c49b070 and layout D3
``make ram128-views`` at commit 9c12b65. Runs FS4 and DS3 are ``signoff run
--record`` on them. Both abstract LEFs are byte for byte release 1.2's.


1 Mends and bench
=================

The three faults and their causes are those of release 1.7, and the mends
are release 1.8's (release 1.8 layout record, section 1). Release 1.8's RTL
patch applies to both copies without change. Its bench patch differs on
release 1.1's bench only in the dispatch line of ``clear_chain``, which
follows ``reset_sweep`` there. ``make fast-bench`` and ``make ram128-bench``
run the project's bench with the transfer checker on each copy, and ``make
fast-bench-unmended`` and ``make ram128-bench-unmended`` run it on a copy
without the RTL patch, which must fail on all three faults. Runs FB1 (1.3)
and DB1 (1.4) gave the same result on both releases.

==========================  ===========================  ===============================
Run                         RTL with the mends           RTL without the mends
==========================  ===========================  ===============================
``clear_chain``             pass                         fail, coefficients of count 3
``ahb``                     pass                         fail, ``hresp`` 1 after edge 1
``reset_core``              pass                         fail, checker
``reset_fabric``            pass                         fail, checker
``reset_sweep``             pass                         fail, checker
Seven other runs            pass                         pass
==========================  ===========================  ===============================

The failures on the RTL without the mends were these:

::

  ahb: BENCH FAIL test=ahb t=11392.669 ns: hresetn in the wait state of a read
       of 0x300 at edge 1: hreadyout 1 and hresp 1 after hclk edge 1 of the reset
  clear_chain: BENCH FAIL test=clear_chain t=4132.789 ns: coef_data for count 3
       is ff6903baff4108122d9c07b7ff930330ffa3, expected ffdb0256ffa6055930880509ffd201cd0010
  reset_fabric: BENCH FAIL test=reset_fabric t=3341.439 ns: config_transfer
       changed from 550e580000 to 1000000000 without a transfer start

Release 1.1's ``fault`` run, one of its swath runs, passes without the
mends. On release 1.7, whose own ``fault`` run ends in a core reset, the
checker fired there too. Sign-off's bench
of each release (12 runs, ``clear_chain`` among them) passed in FS4 and DS3.
The transfer checker runs only in the project's bench, as for release 1.8.


2 Release 1.3
=============

Layout F7 ran the whole flow with the settings of ``fast/flow.tcl``. Its
flow ended at +20.0 ps of setup at SS and +7.3 ps of hold at FF. Sign-off FS3
failed two checks:

::

  FAIL  mutants  fail pending/all: nothing fails under the pending row
                 eqf-fast:mutants:all: remove the row
  FAIL  clocks   fail slew/func/TT: 64.037 ps (at most 60),
                 u_solver.g_store[5].word_value[22]$_DFF_P_/CLK; 13 of 10305 pins over

The 32 registers of solver word 5 hang on one clock gate, as word 34 did in
release 1.8's layout XL1. Release 1.8's gate split stage was turned on for
release 1.3 with the same threshold (75 ps at SS). In layout F8 it found
that gate alone at 77.8 ps, gave 16 of its registers to a twin and left
43.3 ps on the flow's extraction, and the ECO stage had nothing to repair.
FS4 read 50.5 ps at TT. The mutants row is the draw's (section 5).

=================================  ===============  ===============
Figure                             FS3 on F7        FS4 on F8
=================================  ===============  ===============
Setup, func SS                     +21.4 ps         +21.4 ps
Setup, shift SS                    +770.0 ps        +770.0 ps
Hold, FF and SS, both modes        +6.3, +33.2 ps   +10.0, +33.2 ps
Clock slew at TT                   64.0 ps          50.5 ps
Power at TT on the workload        36.12 mW         36.13 mW
Clock network power                2.43 mW          2.43 mW
Placed cells                       44,418           44,419
Hold buffers (``hold_split.py``)   not read         4,824
Verdict                            FAIL, 28 passed  PASS, 30 passed
=================================  ===============  ===============

The shift setup figure is the recovery of ``core_rst_n`` at its
synchronizer against the 833 ps bound. The worst hold path at FF is a scan
hop from solver store word 5 to word 32 (+10.0 ps). 3,970 of the hold
buffers (82%) sit on scan hops, which release 1.3's stitch does not order
along the clock tree.


3 Release 1.4
=============

Layout D2 ran the whole flow with the settings of ``ram128/flow.tcl``. Hold
repair after global routing left +11.0 ps at FF, and detailed routing took
it to +1.5 ps at one endpoint, the scan input of
``u_accumulators.accumulator[15][5]``. The next endpoint stood at +8.4 ps.
The ECO stage repairs only below its margin, which was 0 ps, and leakage
recovery then refused to start:

::

  eco: setup 27.5 ps, hold 1.6 ps, 0 electrical violations on the routed layout
  eco: nothing to repair
  FLOW-FAIL: hold slack 1.6 ps is already below the margin of 5.0 ps

Layout D3 gives the ECO stage a hold margin of 10 ps, the repair's own, in
``ram128/flow.tcl``. The ECO stage repaired hold on the routed layout and
rerouted 2,079 nets with no router violation, and the layout ended at
+11.5 ps at FF after leakage recovery. Run DS3 gave SIGNOFF PASS with 30
checks passed.

=================================  ===============
Figure                             DS3 on D3
=================================  ===============
Setup, func SS                     +23.0 ps
Setup, shift SS                    +797.0 ps
Hold, FF and SS, both modes        +11.3, +25.9 ps
Clock slew at TT                   53.6 ps
Power at TT on the workload        32.01 mW
Clock network power                2.11 mW
Placed cells                       43,732
Hold buffers (``hold_split.py``)   5,068
Verdict                            PASS, 30 passed
=================================  ===============

As in release 1.3, most hold buffers (3,750, 74%) sit on scan hops.


4 Own checks
============

``make fast-checks`` and ``make ram128-checks`` passed on F8 and D3: scan
shift through the eight chains, the four-state reset runs on the RTL, the
synthesized netlist and the final netlist, Vt mix and TT leakage, Vt of the
worst paths, utilization on the released outline, clock skew, clock tree,
clock gating, the floorplan and scan targets, the crossing run at 820 ps
(release 1.3) and the lockstep bench against release 1.1 (release 1.4).

=================================  =================  =================
Figure                             Release 1.3        Release 1.4
=================================  =================  =================
SLVT, LVT, RVT of cells            1.5, 10.6, 87.9%   1.2, 7.4, 91.4%
Cell leakage at TT                 29.8 uW            24.5 uW
Scan chains                        8, 10,296 flops    8, 10,746 flops
=================================  =================  =================


5 Mutants
=========

Release 1.3's draw holds release 1.8's mutant 23 (the solver's datapath
gate enable stuck at 1). FS3 and FS4 set it aside by rule, without proof,
and drew another, so the draw caught 26 of 30. Release 1.8's run XB1 saw the
same mutant survive, so release 1.3's row in ``signoff/pending`` is a tool
row, as release 1.8's is. Run MR1, release 1.8's bench, coverage and mutants
again (``--only lock,design,bench,coverage,mutants``), set mutant 23 aside
again and passed.

DS3's draw set aside mutant 11, as DS2 did, and caught 27 of 30. Its control
draw caught 18 of 20 (bar 14). Mutant 94 is release 1.8's survivor of the
clear hand-off, which the long overflow run covers. Mutant 108 holds the
accumulators' ``status_changed`` at 0, so a change of OVERFLOW never starts
a status transfer. Only an accumulator overflow reaches it. Run OM1 applied
it to a copy of release 1.4 and ran the long overflow run, which failed:

::

  BENCH FAIL test=overflow t=23898904.300 ns: status after swath 2: STATUS.OVERFLOW is 0

The survivors and their reasoning are in ``runs/mutants.rst``, section 10.


6 Unchecked
===========

* The four-state simulator ran the reset checks only, not the new bench runs.
* The transfer checker is not part of sign-off's bench, gate-level runs or
  mutants.
* Runs FB1, DB1 and OM1 are the project's own runs, not part of sign-off.
