.. ---------------------------------------------------------------------------
.. respin_03_findings.rst  Findings of the release 1.6 reading
.. ---------------------------------------------------------------------------

======================================
Findings of the reading of release 1.6
======================================

Release 1.6 was read against its layout, its checks and the scripts that
made it before release 1.7 was laid out. The reading gave five findings,
which the design review lists as DR-77 to DR-81. Release 1.7 is planned in
the plan of the release 1.7 layout and laid out in the layout record of
release 1.7.

1 Run SW1: write data pins in scan shift
========================================

Run AH1 found no timed path into the 384 SRAM write data pins (``wd_in``)
of release 1.5 with the shift constraints, and did not trace why (record of
run AH1, section 5). Run SW1 reads these pins on release 1.5's final layout
(``build/area/pnr/10_leakage.def``) with sign-off's parasitics of run AS1
and ``constraints/eqf_shift.sdc``, hold at FF and setup at SS, one corner a
session. ``make shift-wd-trace`` (``scripts/hold_reading.mk``,
``scripts/shift_wd_trace.tcl``) reads each corner twice in its session,
first with the constraints as written, then with the constant of
``scan_en`` taken off the 147 clock gates' SE pins alone. For the second
reading the case analysis on ``scan_en`` is unset and its value is set on
the other 10,295 loads of its buffer tree. The committed constraints are
not changed. The two corners took 114 s.

No constraint hides the path. With ``scan_en`` at 1 every clock gate has SE
at 1, and the timer takes the gate's unconditioned CLK to GCLK arc, which
carries the rising edge, as disabled by the constant. Only the falling arc,
conditioned on ``ENA + !ENA*SE``, stays. The SRAM clock pins and every
register behind a gate therefore get no rising clock arrival in shift,
although ``get_property clocks`` still names ``core_clk`` on them. No path
reaches a ``wd_in`` pin, not even an unconstrained one. The SRAM Liberty
gives ``wd_in`` setup and hold of 50 ps against ``clk`` with no ``when``
condition, so the SRAM model plays no part. The reading at FF gives these
lines:

::

  Constraints as written
    unconstrained endpoints of the design  13951
    worst path of the design     12.7  haddr[5] to u_ahb_regs.data_index[3]$_DFFE_PP_/D

  Clock gates' SE free, 147 gate pins, 10295 other scan_en loads held
    unconstrained endpoints of the design  0
    worst path of the design      2.4  scan_in[4] to u_accumulators.snapshot[313]$_DFF_P_/SI

Both ends of the path do toggle in shift. Each SRAM clock gate takes
``test_enable`` on SE (``eqf_sram_256x64`` and ``eqf_clock_gate``), and
``test_enable`` is ``scan_en`` at the top level, so the gate is open and
the macro's clock runs. The queue registers are scan flops behind
``u_queue_gate``, which ``scan_en`` opens in the same way, so they shift
chain data and ``wd_in`` follows them through one inverter. The wrapper
drives ``ce_in`` with ``chip_enable & ~test_enable``, however, and the timer
holds ``ce_in`` at 0 on all six SRAMs in shift. No SRAM access happens in
shift, and ``wd_in`` is a don't care there.

The next table gives the write pins of each SRAM in shift with the SE pins
free. Slacks are in ps, hold at FF and setup at SS.

=====  ========  =====  ======  ======  ======  =========
SRAM   Timed as  Hold   Hold    Setup   Setup   ``ce_in``
       written   worst  median  worst   median  in shift
=====  ========  =====  ======  ======  ======  =========
0.0    0 of 64   18.6   37.1    9574.7  9626.2  0
0.1    0 of 64   22.6   36.1    9577.3  9627.1  0
1.0    0 of 64   21.9   35.3    9563.0  9630.5  0
1.1    0 of 64   18.4   34.4    9562.3  9634.3  0
2.0    0 of 64   24.5   36.1    9576.4  9589.3  0
2.1    0 of 64   21.7   40.4    9574.0  9586.8  0
=====  ========  =====  ======  ======  ======  =========

The worst pin is ``wd_in[33]`` of ``g_buffer[1].g_half[1]`` at 18.4 ps from
``queue_reference[33]``, the functional mode's figure in run AH1, because
both modes run the same clocks and data paths into these pins. With the SE
pins free the worst shift hold of the design falls from 12.7 ps to 2.4 ps,
still met.

``make shift-wd-trace-bad`` runs the reading with the functional
constraints, which hold ``scan_en`` at 0, and passes only when the reading
fails and says so:

::

  CHECK-FAIL: constraints/eqf_func.sdc does not hold scan_en at 1, so it is no shift mode

Sign-off's constrained check of run AS1 found no unconstrained endpoint in
shift, against 13,951 in the installed openroad. Whether sign-off's own
shift timing times the registers behind the gates was not traced, since
that timing is sign-off's and its constrained check passed. The same
reading on release 1.7's layout is given in the layout record of release
1.7.

2 Run SR1: netlist comparison and repeated synthesis
====================================================

The netlist comparison of release 1.6's plan (ECO plan of release 1.6,
section 2) found ``hrdata[9]`` changed, as the patch
intends, but also the D inputs of ``u_solver.convert_result[8]`` and
``u_solver.convert_result[12]``, and 3,529 more endpoints that differ
without a new register. The fault was in ``scripts/eco_netlist_diff.py``.
It wrote a negation as an XOR with ones in front of its operand, and
Python's ``&`` binds tighter than ``^``, so the negation took the AND after
it (``!A * !B`` read as ``!A ^ B``). Each negation now binds to its own
operand. The next table gives the comparison of release 1.5's netlist with
release 1.6's before and after the fix.

=============================================  ======  ======
Figure                                         Before  After
=============================================  ======  ======
Endpoints equal                                7,712   11,243
Endpoints changed                              3       1
Endpoints that differ without a new register   3,529   0
Gates that the patch adds                      70      19
Endpoints that the patch reconnects            3       1
Gates of the layout that the patch removes     10      6
=============================================  ======  ======

With the fix ``hrdata[9]`` alone has changed. The cone proof of
``hrdata[9]`` (``make metal-cone-proof``, 2^18 assignments) still passes,
and ``make metal-cone-proof-bad`` still fails without the patch.

The two ``convert_result`` bits do differ in structure. Release 1.5's
synthesis gates them with the select of zero and overflow (its net
``_22410_``, equal to ``!zero & !overflow`` in all 16,384 states), and
release 1.6's does not, since the term is redundant. A SAT proof of all 32
result bits of both netlists against the RTL, an ad hoc reading outside the
repository, found them equal. One changed STATUS bit gives another
synthesis of the whole design (35,870 cells in release 1.5's netlist,
35,695 in release 1.6's), so the cells differ everywhere while the function
differs at ``hrdata[9]`` alone.

The patched copy was synthesized again from clean copies to show that
synthesis gives the same netlist each time. ``make synth-repeat``
(``tools/synth_repeat.mk``) runs two syntheses one after the other and
compares them and release 1.6's netlist byte for byte. The next table gives
each run.

=========================================  ========  ================
Run                                        Time (s)  Netlist sha256
=========================================  ========  ================
Release 1.6 copy, 4 threads                11.6      1170f522da8e...
Release 1.6 copy, 4 threads, again         10.7      1170f522da8e...
Release 1.6 copy, 1 thread                 10.5      1170f522da8e...
``make synth-repeat``, two runs            8 and 9   1170f522da8e...
Release 1.2 copy                           11.1      e78fe6ec6dc6...
Release 1.2 copy, one comment line added   12.1      e78fe6ec6dc6...
=========================================  ========  ================

Every netlist of the release 1.6 copy equals release 1.6's sign-off
netlist, and both netlists of the release 1.2 copy equal release 1.5's.
``make synth-repeat-bad`` changes one cell of a netlist copy (an
``INVx1`` to ``INVx2``) and passes only when the comparison fails:

::

  synth-repeat: build/synth_repeat/bad/eqf.v differs from build/metal/src/build/synth/eqf.v
  synth-repeat-bad: the comparison failed on the changed netlist, as it must

The netlist patch of release 1.1 was written with the faulty evaluation. It
rests on its own proof of the whole netlist and was not derived again.

The corrected evaluation writes release 1.1's netlist patch differently
from the committed one, which release 1.1's patch check compares, and
release run R9 stopped release 1.1's sign-off on that check. The comparison
therefore keeps the evaluation of that patch's derivation behind an option
(``--released-evaluation``) that the patch check of release 1.1 alone
takes, and release 1.1's committed patch is written again byte for byte
with it (run R9b, release record of release 1.7).

3 Spare check with tied inputs and free-running flops
=====================================================

The spare check of release 1.6 holds every input of a used spare off its
tie net (DR-69). A fix that uses a spare with an input left tied, an OA21
as an AND2 for example, fails that rule. A patch line ``tie INST/PIN net
NAME`` now lists such an input, and a used spare may keep exactly the
listed inputs on its cluster's tie net. The check also takes
``--free-running LIST``, one spare flop and its clock domain a line, and
traces each listed flop's clock pin through buffers and inverters to its
clock port. It fails on a gate on the way or on another clock. Both rules
are in ``scripts/check_spares.py``, and their targets in
``scripts/checks.mk``.

The next table gives the new targets, the release whose final layout each
reads, and the result.

============================  =======  ======  =================================================
Target                        Layout   Result  Case
============================  =======  ======  =================================================
``spare-check-tied``          1.6      pass    ``spare_07_oa21/A2`` back on ``spare_07_low``,
                                               tied in a copy of the patch
``spare-check-bad-tied``      1.6      fail    The same layout against the patch itself
``spare-check-free-running``  1.5      pass    ``spare_06_flop`` on ``hclk``, 5 tree cells, no
                                               gate
``spare-check-bad-gated``     1.5      fail    Its clock pin moved onto the output of
                                               ``u_ahb_regs.u_shadow_gate.u_icg``
============================  =======  ======  =================================================

The two failing cases give these lines:

::

  FAIL spare_07_oa21/A2 is used but on tie net spare_07_low of cluster 7
  FAIL spare_06_flop/CLK on net _10688_ is behind clock gate u_ahb_regs.u_shadow_gate.u_icg (ICGx5_ASAP7_75t_SL), listed as free-running on hclk

The reports of ``make spare-check`` on the final layouts of releases 1.5
and 1.6 are byte for byte those before the change, and those of its
failing cases differ only in the path of the broken copy. Twelve faulty
lists and patches, read ad hoc, each failed the check. They hold a listed
flop behind a gate, on another clock, absent from the record, no flop or
listed twice, an unknown domain, an empty, malformed or missing list, and a
tie line that is malformed, given twice, also broken, on an unused spare,
on an output, to another cluster's tie net or on a signal net. Release
1.7's own checks run the check with its list of free-running flops
(``respin/free_running_spares.txt``) and ``spare-check-bad-gated``.

The ECO scripts (``metal/patch.tcl``, ``scripts/eco_cone_proof.py``) do not
yet accept a tie line.

4 Memory of the release run
===========================

Release run R8 peaked at 46.5 GB of 48.3 GB with seven releases (record of
runs R8 and C6, section 1). The peak came 296 s into the sign-off phase,
with ``signoff-1.0`` and ``power-signoff`` in their first minutes and both
chains of checks extracting for ``clock-report`` beside them. Release 1.7
adds a layout, a sign-off and its checks.

``make signoff`` now runs two sign-off chains, each followed by the own
checks of its releases, so that no check runs beside two sign-offs. The
build chains run only checks that read their own layout or the RTL.
``scripts/memory_peak.sh`` writes a trace of its samples when
``MEMORY_TRACE`` names a file, and each chain log gives the start of each
step in seconds of the whole run. The next table gives the chains.

=====================  =====================================================
Chain                  Steps
=====================  =====================================================
release-build-1.0      1.0, 1.1 and 1.2 layouts and views, 1.2 checks
release-build-1.3      1.3 layout and views, overflow run on the RTL
release-build-1.4      1.4 layout and views, 1.4 checks
release-build-1.5      1.5 layout and views, 1.6 ECO and views, 1.7 layout
                       and views
release-signoff-a      sign-off of 1.0, 1.1, 1.3 and 1.4, then checks of
                       1.0, 1.1 and 1.3
release-signoff-b      sign-off of 1.2, 1.5, 1.6 and 1.7, then checks of
                       1.5, 1.6 and 1.7
=====================  =====================================================

A probe of one timing run on a layout of 40,000 cells took 1.57 GB. From
it the peak was expected at most about 43.4 GB, 4.9 GB below the machine's
memory, and the run about 10,000 s. Both were estimates.

The release run of release 1.7 (run R9) took 8,912 s and peaked at 47.0 GB
of 48.3 GB, 275 s after the sign-offs of releases 1.0 and 1.2 had started
together, with no check beside them (release record of release 1.7,
section 3). The estimate was wrong: the burst comes from two sign-offs in
their first minutes, not from the checks. ``make signoff`` now makes each
sign-off hold a lock through its first 450 s, so that no two start
together. That change came after R9 and was not measured in a release run,
so the aim of 4 GB to spare is not shown met.

5 ECO route that keeps the released wiring
==========================================

Release 1.6 changed eleven masks (M1 to M6, V1 to V5). Runs MK1 to MK5
route its patch again with ``metal/route_keep.tcl`` and read each result
against release 1.5's final DEF by mask with ``scripts/layer_diff.py``
(``make metal-route-keep-trial``). They are recorded in the record of runs
MK1 to MK5, and the next table summarizes them.

=====  ====================================  ==========  =====
Run    Route                                 Violations  Masks
=====  ====================================  ==========  =====
MK1    Incremental, the stage's layers       0           11
MK2    Incremental, touched nets M2 to M4    0           9
MK3    As MK2, each net up to its own top    0           9
MK4    Incremental, stage limited to M4      1,778       13
MK5    Branch, released wire kept            0           7
=====  ====================================  ==========  =====

The router takes the cheapest path within the layers that it is given, so
in MK1 it drew the new branch on M5 and M6. It removes a net's wire outside
the net's layer range (MK2), and ``detailed_route -top_routing_layer``
routes anew every net with wire above it, 4,959 nets in MK4. MK5 keeps the
touched nets' released wire and routes only the new branch. It changes
seven masks (M1 to M4, V1 to V3) with no violation, and its timing is
release 1.6's (setup +20.0 ps at SS, hold +5.9 ps at FF). Release 1.6 was
not laid out again, and its checksum (98f36b6a...) is unchanged.

6 Not run
=========

- Run SW1 read release 1.5's layout at FF and SS only. TT, the flow's own
  parasitics and the standalone timer were not read. Every figure at the
  SRAM pins rests on the typical-only SRAM model and is an estimate.
- Why sign-off's constrained check finds no unconstrained endpoint in shift
  where the installed openroad finds 13,951 was not traced.
- The netlist patch of release 1.1 was not derived again with the fixed
  comparison.
- The ECO scripts do not read a tie line, so no patch with a tied input
  has been laid out.
- The memory peak and time of the release run with release 1.7 are
  estimates until its release run.
- Sign-off was not run on MK5, and no GDS or views were built from it.
