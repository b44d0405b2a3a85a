.. ---------------------------------------------------------------------------
.. metal_01_plan.rst  Plan of the release 1.6 metal-only ECO
.. ---------------------------------------------------------------------------

=================================================
ECO plan: STATUS.LAST_FAULT in metal, release 1.6
=================================================

1 Start
=======

The ECO starts from release 1.5's final database after leakage recovery,
``build/area/pnr/10_leakage.odb``, which ``make area-layout`` rebuilds from
the committed files. Its DEF has the checksum of release 1.5 in
``runs/release_checksums.txt`` (977704321f10...). The base layers of that
layout are committed, so the change is made with cells that stand in it
already: the 440 spare cells of its 44 clusters.

The patched design is a copy of the tree with release 1.1's two patches and
``eco/last_fault_rtl.patch`` applied (``make metal-src``). The RTL change is
one line of the register file: STATUS bit 9 reads ``status_result_fault``.

2 Logic that changed
====================

``scripts/eco_netlist_diff.py --support`` compared the synthesis of release
1.5 (release 1.2's copy) with the synthesis of the patched copy, endpoint by
endpoint, with registers and ports as named sources. An endpoint counts as
changed when its logic differs and reads other registers than before, since
no register is added. The next table gives the result.

====================================================  ======
Endpoints of the patched netlist                      Count
====================================================  ======
Equal logic                                           7,712
Reading other registers: ``hrdata[9]``                1
Reading other registers: ``u_solver.convert_result``  2
bits 8 and 12, D pins
Other logic on register states never reached          3,529
====================================================  ======

``hrdata[9]`` is the change. The solver is not touched by the RTL patch, so
the two ``convert_result`` endpoints differ only by the choices of two
synthesis runs, as the 3,529 others do. They keep their frozen logic, and
sign-off's ``equiv`` and ``rtl`` checks decide them on the whole netlist.

The comparison that made this table evaluated a negated input beside an AND
wrongly (``!A * !B`` as ``!A ^ B``), so every NOR, AOI and OAI cell gave
wrong values. With the evaluation corrected, 11,243 endpoints are equal and
``hrdata[9]`` alone has changed; the two ``convert_result`` rows and the
3,529 others came from the fault. The cone proof of ``hrdata[9]`` passes with
the corrected evaluation and still fails without the patch (run SR1 in the
record of release 1.7's findings).

3 Mapping onto the routed database
==================================

The logic of ``hrdata[9]`` in the released layout was found by driver pin,
by comparing the value of every net of the layout's netlist with the
functions of the registers that the new term reads. The port buffer
``output266`` is driven by the inverter ``_38368_`` of the AND5 ``_38367_``,
whose output (net ``_10977_``) is high whenever bit 9 reads 0, as it does
in a STATUS read. The net ``_10923_`` (driver ``_38305_/Y``) is low exactly
in a read data phase of STATUS, and ``_10221_`` is the inverted output of
``u_cdc.status_result_fault``. The new bit 9 is therefore

    _38368_/A = _10977_ & (_10923_ | _10221_)

which is one ``OA21x2`` cell between the AND5 and the inverter. Outside a
STATUS read ``_10923_`` is high and the AND5 passes through unchanged.

The next table gives the spare cells that could take it, with their
distance (x plus y) to the inverter that the output drives.

==================  =====================  ==============  ======================
Spare cell          Position (um)          Distance (um)   Use
==================  =====================  ==============  ======================
``spare_07_oa21``   143.208, 9.720         14.0            Chosen
``spare_15_oa21``   143.208, 27.540        16.7            Next cluster north
``spare_06_oa21``   124.254, 9.450         20.4            Next cluster west
==================  =====================  ==============  ======================

``spare_07_oa21`` is 14.9 um from ``_38305_``, 6.0 um from the
``status_result_fault`` flop at (141.804, 5.130) um, 15.4 um from the AND5
and 14.0 um from the inverter. No register and no buffer is needed, so no
spare flop, chain or clock leaf changes.

4 Patch
=======

The patch ``eco/last_fault_netlist.txt`` lists the used spare and every
connection broken and made, as the next table shows.

=========  ==========================  =====================================
Kind       Pin                         Net
=========  ==========================  =====================================
Used       ``spare_07_oa21``           ``OA21x2_ASAP7_75t_R``, cluster 7
Broken     ``spare_07_oa21/A1``        ``spare_07_low`` (tie net)
Broken     ``spare_07_oa21/A2``        ``spare_07_low``
Broken     ``spare_07_oa21/B``         ``spare_07_low``
Broken     ``_38368_/A``               ``_10977_``
Made       ``spare_07_oa21/A1``        ``_10923_``, driven by ``_38305_/Y``
Made       ``spare_07_oa21/A2``        ``_10221_``, driven by
                                       ``u_cdc.status_result_fault`` QN
Made       ``spare_07_oa21/B``         ``_10977_``, driven by ``_38367_/Y``
Made       ``_38368_/A``               New net from ``spare_07_oa21/Y``
=========  ==========================  =====================================

``make metal-cone-proof`` applies the patch to the layout's netlist and
compares the cone of ``hrdata[9]`` with the same cone of the patched
synthesis, with registers and ports as cut points. Both cones read 18 cut
points, and all 2^18 assignments are evaluated. ``make
metal-cone-proof-bad`` runs the same proof without the patch and must fail.
The whole netlist rests on sign-off's ``equiv`` and ``rtl``, as in release
1.1, whose whole-netlist proof of its patch did not end.

5 Route and expected extent
===========================

Five nets are touched: the tie net ``spare_07_low``, which keeps its other
spares, the three nets that gain a load and the new net. Each is routed
again whole, incrementally, and no other net is marked. The connections are
local (at most 15.4 um), so M1 to M4 and their vias are expected; the net
``_10923_`` has seven loads and reached M5 in release 1.5, so M5 may change
too. M7 and above are not expected to change, and M8, M9, V7 and V8 carry
the power grid alone.

No cell is added, removed, resized or moved. About five nets are expected
to be rerouted, more if the router moves neighbours. The sign-off bounds are
set from the trial of the whole ECO, not from this estimate.

The spare and its tie net are ``dont_touch``, which the database enforces
on any pin change. The patch and route stages lift the flag from the used
spare and from ``spare_07_low`` (and, for the route's reconnection, from
the tie cell ``spare_07_tie``) while they change them, set it again before
saving, and write the state of every spare and tie net for the spare check.
