.. ---------------------------------------------------------------------------
.. metal_04_route_trial.rst  ECO route trials that keep the released wiring
.. ---------------------------------------------------------------------------

====================================================================
Runs MK1 to MK5: routes of release 1.6's patch that keep old wiring
====================================================================

1 Method
========

Release 1.6 changed eleven masks (M1 to M6, V1 to V5), and four of them
(V4, M5, V5 and M6) only because the route stage routed ``_10923_`` again
whole (record of runs MT1, MT2 and MS1, section 3). Runs MK1 to MK5 route
the same patch with ``metal/route_keep.tcl``, which leaves a touched net's
released wiring in place, and aim at seven masks (M1 to M4, V1 to V3).
Release 1.6 is not laid out again, and its stages, folder and checksum are
unchanged.

``make metal-route-keep-trial`` runs release 1.6's patch stage into
``build/metal-keep`` (its DEF is byte for byte release 1.6's
``1_patch.def``), then each trial in a folder of its own, with the thread
count and the router's seed pinned as in release 1.6. Each trial's DEF is
read against release 1.5's final DEF by ``scripts/layer_diff.py``, which
merges the drawn and pin shapes of each metal and via layer and compares
them by XOR in KLayout. No cell moves in a metal ECO, so the cells' own
layouts are not compared. On release 1.6's final DEF the reading gives the
eleven masks of the record above, and its limit of seven masks fails there,
as it must (``LAYERS-FAIL: 4 masks changed beyond M1 V1 M2 V2 M3 V3 M4: V4
M5 V5 M6``).

The script has two modes. In the incremental mode the touched pins are
connected again inside the incremental global route and no wire is
destroyed, so the router goes on from the wiring that it keeps. In the
branch mode each net that only gains pins (``_10923_`` and ``_10221_``)
keeps its wire: the wire is saved and taken off, and the net is routed with
only the new pin and the released pin nearest to it. The saved wire is then
written back, appended to the new connection, and a second detailed route
settles any fault where the two meet. The nets that lost a pin
(``_10977_``, ``spare_07_low``) and the new net are routed again whole, on
M2 to M4, as their released wiring already lies there. The next table gives
the settings of each trial.

=====  ===========  ================================================
Run    Mode         Layers of the new wiring
=====  ===========  ================================================
MK1    incremental  M2 to M7, the stage's range
MK2    incremental  M2 to M4 for each touched net
MK3    incremental  M2 to M4, and each net up to its own top layer
MK4    incremental  M2 to M4 for the whole stage (top routing layer)
MK5    branch       M2 to M4 for each touched net
=====  ===========  ================================================

2 Result
========

The next table gives the router's count and the changed masks of each
trial. MK5 reaches the aim.

=====  ==========  ======  =================================  ========================
Run    Violations  Masks   Changed masks                      Cause of the extra masks
=====  ==========  ======  =================================  ========================
MK1    0           11      M1 to M6, V1 to V5                 Branch on M5 and M6
MK2    0           9       M1 to M5, V1 to V4                 M5 wire of ``_10923_``
                                                              taken off
MK3    0           9       M1 to M5, V1 to V4                 M5 wire of ``_10923_``
                                                              extended
MK4    1,778       13      M1 to M7, V1 to V6                 4,959 nets routed anew
MK5    0           7       M1 to M4, V1 to V3                 none
=====  ==========  ======  =================================  ========================

In MK1 the router kept all 65 routing statements of ``_10923_``'s released
wire, but drew the spare's branch as an M6 run of 11.9 um at y = 9.936 um,
with M5 stubs and VIA45 and VIA56 at each end. The router takes the cheapest
path within the stage's layers, and nothing there prices a new mask.

In MK2 ``_10923_`` was held to M2 to M4. The router takes off every wire of
a net outside its range, so the released M5 segment at x = 131.340 um (y
11.388 to 19.308 um) and its two VIA45 were removed, and 48 of the net's 65
statements were routed anew. M5 and V4 change by that removal.

In MK3 ``_10923_`` may keep M5. Its released wire stayed whole, and the
router joined the branch by extending that M5 segment down to y = 10.476 um
with one new VIA45, so M5 and V4 change by 0.9 um of wire and one cut.

In MK4 the stage was held to M2 to M4. The top routing layer of
``detailed_route`` makes the router route anew every net with wire above
it, and its log warned that 4,959 nets were routed anew for that reason.
The stage ended with the line below, after 254 s, and 6,316 nets of the DEF
differ from release 1.5. A route restricted to M1 to M4 by the stage's
layer range is therefore not usable.

::

    eco: 1778 router violations, 1 wiring faults, 0 antenna violations

The log of MT2 (route on M2 to M5) is not kept, so whether the same
warning stopped it is not known.

In MK5 the new pins were anchored at ``_38305_/Y`` (14.7 um from
``spare_07_oa21/A1``) and ``_63244_/A`` (4.3 um from ``spare_07_oa21/A2``),
as the stage logged:

::

    eco: released wire of _10923_ (24.8 um) joined to its new connection (14.9 um)
    eco: released wire of _10221_ (4.2 um) joined to its new connection (4.2 um)
    eco: 1 wiring faults where kept wires join
    eco: 0 router violations, 0 wiring faults, 0 antenna violations

The one fault after the join was an overlap of ``_10221_`` on M1 at
(142.371, 6.669) um, which the second pass settled. A by-net comparison of
the DEF's routing statements (an ad hoc reading, outside the repository)
found every released statement of ``_10923_`` (65) and ``_10221_`` (11) in
MK5, and no net other than the five touched ones changed. The new wiring
uses VIA12, VIA23 and VIA34 only. The next table gives the differing shapes
of MK5 by mask.

=====  =================  ======================
Mask   Differing shapes   Differing area (um2)
=====  =================  ======================
M1     10                 0.0040
V1     10                 0.0032
M2     22                 0.1420
V2     33                 0.0107
M3     21                 0.4387
V3     16                 0.0069
M4     8                  0.5381
=====  =================  ======================

Every other mask, V4 to V9 and M5 to M9, has no differing shape.

3 Timing of MK5
===============

The next table gives the touched nets' worst load slew and their setup and
hold slack, from ``metal/repair.tcl`` on MK5's route with both corners
loaded and the stage's own extraction, against the same reading of release
1.6 (``3_repair_touched.rpt``). Both stages reported setup +20.0 ps at SS
and hold +5.9 ps at FF for the whole design, and no touched net was below
its margins.

==========================  =============  =============  ===========  ===========  ==========  ==========
Net                         Slew, 1.6      Slew, MK5      Setup, 1.6   Setup, MK5   Hold, 1.6   Hold, MK5
                            (ps)           (ps)           (ps)         (ps)         (ps)        (ps)
==========================  =============  =============  ===========  ===========  ==========  ==========
``_10923_``                 75.5           84.5           646.5        639.6        105.2       106.8
``_10221_``                 67.1           65.4           926.2        927.6        30.6        30.1
``_10977_``                 51.5           56.9           590.3        586.6        95.9        97.2
``eco_lf_spare_07_oa21_Y``  31.6           31.7           590.3        586.6        80.4        79.8
==========================  =============  =============  ===========  ===========  ==========  ==========

The slew limit is 288 ps on each net. The branch of ``_10923_`` runs to
its driver (14.9 um of new wire), and the net's worst load slew is 9.0 ps
higher and its setup slack 6.9 ps lower than in release 1.6.

4 Not run or open
=================

- Sign-off was not run on MK5, and no GDS or views were built from it. Its
  ``frozen`` layers would be V4 to V8 and M5 to M9, a change of sign-off's
  configuration that belongs to a release.
- The anchor is the nearest released pin, not the nearest point of the
  released wire, so the branch of ``_10923_`` is longer than it needs to be.
- The branch mode keeps wires only on nets that gain pins. A net that loses
  a pin is routed again whole, which keeps the aim only while its released
  wiring lies on the branch layers, as it does here.
- Only release 1.6's patch was tried, with one router seed.
