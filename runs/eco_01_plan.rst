.. ---------------------------------------------------------------------------
.. eco_01_plan.rst  Plan of the release 1.1 ECO on the released layout
.. ---------------------------------------------------------------------------

=======================================
ECO plan: the fault column, release 1.1
=======================================

1 Start
=======

The ECO starts from the released layout of release 1.0, the database after
leakage recovery that ``make final`` rebuilds from the frozen files
(``build/pnr/10_leakage.odb``). Rebuilt at the start of this work, its netlist
hashed as before (sha256 971fb38b...), and run S4, a whole sign-off of it,
gave every figure of the release run R1: setup +24.4 ps, hold +12.4 ps,
7,388 um^2 of cells, 34.7 mW, 29 checks passed and the mutants row open. The
GDS is not compared by checksum, because the writer stamps it with the date.

The patched design is a copy of the committed tree with the two patches of
``eco/`` applied (``make eco-src``). Its synthesis, inside the copy, holds the
20 new registers (``make eco-netlist-check``) and has 35,870 cells against
35,803 frozen.

2 Logic that changed
====================

``make eco-patch-update`` compared the two synthesized netlists endpoint by
endpoint, with the registers, ports and macro pins as named sources, as the
next table shows. Synthesis numbered every gate and net afresh, and on 4,028
endpoints it chose other values for register states that the frozen design
never reaches. Those endpoints read no new register and keep their frozen
logic. The proof in section 6 covers that choice.

=======================================================  ======
Endpoints of the patched netlist                         Count
=======================================================  ======
Equal logic                                              7,192
Reading a new register: ``hrdata[7:4]``                  4
New registers (D pins)                                   20
Other logic on unreachable states, kept frozen           4,028
Removed                                                  0
=======================================================  ======

3 Patch
=======

The patch (``eco/fault_column_netlist.txt``) copies the logic of the patched
netlist behind the changed endpoints, and stops at every net of the released
layout that has the same truth table over the same registers. The nets are
found in the layout's own netlist, because layout repair moved some frozen
gates behind new inverters (gate ``_38141_`` now inverts ``net606``, the
output of ``rebuffer606``, where synthesis had it invert ``_10823_``). A
reference to an existing net names its driver pin.

=================================  =====  ====================================
Change                             Count  Where
=================================  =====  ====================================
Scan flops added                   20     Next to the register that shares
                                          their clock (section 4)
Gates added, fault column logic    37     Solver, beside ``result_fault``
Gates added, output stage and      21     Beside their flops
transfers
Gates added, ``hrdata[7:4]``       44     Between the result shadow and the
read data                                 south edge
Port buffers reconnected           4      ``output261`` to ``output264``
                                          take the new read data
Gates removed                      26     Frozen read-data logic of
                                          ``hrdata[7:4]`` left without a load
=================================  =====  ====================================

Some gates serve two groups, so the groups add up to more than the 93 gates
that the patch adds.

4 Clocks and scan
=================

Each new flop takes the clock-tree leaf net of the register beside which it
sits, so it hangs on the same clock gate, as the next table shows. No clock
gate is added, because synthesis of the patched RTL added none.

====================================  ============================  ======================
New registers (4 each)                Leaf net                      Clock gate
====================================  ============================  ======================
``u_solver.result_fault_column``      ``clknet_leaf_98_core_clk``   none (core_clk)
``u_coef_out.fault_column``           ``clknet_leaf_1__10671_``     ``u_hold_gate``
``u_cdc.status_transfer_result_``     ``clknet_leaf_9__10669_``     ``u_status_transfer_``
``fault_column``                                                    ``gate``
``u_cdc.status_result_fault_column``  ``clknet_leaf_10__10667_``    ``u_status_fabric_``
                                                                    ``gate``
``u_ahb_regs.shadow_fault_column``    ``clknet_leaf_4__10668_``     ``u_shadow_gate``
====================================  ============================  ======================

The siblings whose leaf nets they take are ``result_fault``, ``st_solved``,
``status_transfer_result_fault``, ``status_result_fault`` and
``shadow_fault`` of the same units. They sit at (136.8, 34.3), (142.1, 26.7), (151.0, 8.6), (150.8, 9.7)
and (145.2, 11.3) um, in the south-east corner of the core where the output
stage and the register file lie. Every new flop is a scan flop (SDFHx1) with
the scan enable net of its sibling. The scan stage puts each new flop in
front of the nearest chain flop of the same clock domain that is not a chain's
head. The 12 core_clk flops therefore stay ahead of the lockup latch and the
8 hclk flops behind it, and chain heads, tails and the latch do not move.
Chains 6 and 7 grow by about 10 flops, so the chains stay within 1,284 to
1,295 flops, inside the 10% limit.

5 Expected extent
=================

About 113 cells are added by the patch and a few tens more by the repair of
hold and slew on the touched nets, 26 cells are removed, no released cell
moves, and about 250 nets are touched by the patch. Sign-off counts every net
whose shapes change as rerouted, so that count will be higher than the nets
touched. The bounds in the sign-off configuration are set from a trial of the
whole ECO, not from this estimate.

6 Proof of the patch
====================

``make eco-patch-proof`` applies the patch to the released layout's netlist
and proves it equal to the patched RTL from both resets, with the hints of
both syntheses. The same patch is then applied to the database by the first
ECO stage, and sign-off's ``equiv`` and ``rtl`` judge the final netlist.
