.. ---------------------------------------------------------------------------
.. port_models.rst  Port arcs of the timing models against the layout
.. ---------------------------------------------------------------------------

==========================================================
Run PM1: two port arcs traced from the models to the gates
==========================================================

1 Run
=====

Two port arcs of the functional timing models did not match the reading of
``make input-paths`` at zero slew. In release 1.3 the ``hwdata`` setup arc
is -18.4 ps in the model and -22.1 ps in the reading. The ``hready`` hold
arc lies 17 ps above the reading in release 1.1 and 4 ps above it in
release 1.2. Both were traced on the final database, DEF and SPEF of each
release (``build/eco/pnr/6_fill``, ``build/power/pnr/10_leakage`` and
``build/fast/pnr/10_leakage``) with the functional constraints of the
release, less their ``set_driving_cell`` lines as ``flow/views.tcl`` writes
the models. Three readings were made at SS and at FF.

* The layout tool, which writes the models, wrote each model again and then
  timed every path from ``hready`` and from each ``hwdata`` bit, for a rising
  and a falling input. The arc of a path is the data arrival less the
  capture clock arrival plus the setup time, or the clock arrival less the
  data arrival plus the hold time, as the model defines it.
* openroad timed the same paths from the DEF and SPEF, as ``make
  input-paths`` does.
* The layout tool timed them again with its timing of inputs that carry one
  signal set to take each input alone.

The Liberty models ``eqf_top_SS.lib`` and ``eqf_top_FF.lib`` of
``eco/views``, ``power/views`` and ``fast/views`` were read for their value
at the first index of both slews, which is zero. Each model written again
equals the committed one byte for byte, apart from its first line and its
library name. The sessions of one release and corner took about 1.5 minutes
together.


2 Results
=========

The next table gives the worst arc of each port over both input edges, at
SS, in ps. The model's figure is the one at zero slew.

=======  ============  ======  =====  ===============  =====  ===============
Release  Arc           Model   Edge   Model's path to  Plain  Plain timer's
                                                       timer  path to
=======  ============  ======  =====  ===============  =====  ===============
1.1      hready hold   114.8   fall   ``data_error``   97.6   ``data_index``
1.2      hready hold   90.8    fall   ``data_error``   86.5   ``response_``
                                                              ``ready`` (rise)
1.3      hready hold   127.4   fall   ``data_error``   112.1  ``data_valid``
1.1      hwdata setup  -3.5    fall   ``command_``     -3.6   the same
                                      ``clear_lags``
1.2      hwdata setup  27.1    fall   ``command_``     27.0   the same
                                      ``clear_lags``
1.3      hwdata setup  -18.4   rise   ``ctrl_enable``  -22.1  ``ctrl_enable``
                                                              (fall)
=======  ============  ======  =====  ===============  =====  ===============

The model exceeds the plain timer by 17.2, 4.3 and 15.3 ps on the
``hready`` hold and by 3.7 ps on the release 1.3 ``hwdata`` setup. At FF the
same arcs differ by 9.2, 1.2, 7.8 and 2.4 ps. Taken over every bit and
both edges, each other arc of the two ports agrees within 0.4 ps at both
corners. Single bits and edges that pass the same gates differ by up to
5.0 ps without setting their port's worst arc.

The difference lies in one stage of each path. The next table compares the
stage in the two timers on release 1.3 at SS, in ps.

==================================  ===========  =====  ==============  =====
Path and stage                      Layout tool  Plain  Arrival at D    Check
                                                 timer  (tool / plain)
==================================  ===========  =====  ==============  =====
``hready`` falling, ``_66817_``     24.7         42.2   64.8 / 82.3     hold
(AO32x1, A2 and A3 on ``net14``)
``hwdata[0]`` rising, ``_66787_``   46.3         41.2   107.2 / 102.2   setup
(AO32x1, A2 and A3 on ``_13542_``)
==================================  ===========  =====  ==============  =====

The stages before these gates and the clock arrivals (185.4 ps against
185.3 ps at ``data_error``) agree within 0.1 ps. The hold time of
``data_error`` follows the slew that the gate gives, 6.8 ps against 6.3 ps.
With the layout tool taking each input alone, every arc of the two ports in
all three releases agrees with the plain timer within 0.1 ps, and the model
that it then writes gives 112.1 ps for the ``hready`` hold and -22.1 ps for
the ``hwdata`` setup of release 1.3.


3 Cause
=======

Synthesis maps some smaller functions onto ``AO32``, ``AO332``, ``OA331``
and ``OA332`` cells with two inputs tied to one net (6,563 such cells in the
release 1.3 synthesis netlist). The layout tool times the inputs of a gate
that carry one signal as switching together, and the models take its
figures. OpenSTA, and with it ``make input-paths``, times each input alone
with the other held still.

In ``u_ahb_regs`` the buffered ``hready`` (``net14``) drives inputs A2 and A3
of the ``AO32x1`` in front of ``data_error`` in every release. Taken as
falling together, the two inputs switch a parallel pair of the gate's
pull-up at once, and the output falls 17.5 ps sooner in release 1.3. The
early arrival drops and the hold arc rises. ``hwdata[0]`` of release 1.3
(``hwdata[6]`` in releases 1.1 and 1.2) reaches A2 and A3 of another
``AO32x1`` through an ``AND2x2``. Taken as rising together, the two inputs
turn on a series pair at once, where a single input finds the other
transistor already on, and the output rises 5.0 ps later. In releases 1.1
and 1.2 the falling input sets the ``hwdata`` setup arc, and its worst path
is not affected (0.1 ps), so the rising input's 5 ps stays below it. In
release 1.3 the 5 ps lift the rising input from -23.4 ps to -18.4 ps, above
the falling input's -21.7 ps, and the model's arc stands 3.7 ps above the
-22.1 ps of the reading.

The slew at the pin, derates, reconvergence credit and table interpolation
play no part. Both readings take zero slew at the ports and the 5% OCV of
the constraints, the paths start at a port and share no clock path, and the
model's first table index is zero slew. openroad's own model writer gives
scalar arcs of other values (98.8 ps for the ``hready`` hold of release
1.3), so it was not used for the comparison.

Both differences make the models ask more than the single-input reading,
so a chip timed from the models keeps at least the margins that the plain
timer gives.


4 Not checked
=============

The netlists hold 6,682, 6,479 and 6,408 cells with two inputs on one net
(releases 1.1, 1.2 and 1.3, mostly ``OA332x1`` and ``AO32x1``), so the two
timers can differ on internal paths too. That was not measured, and neither
was which of the two readings sign-off's timer follows. Only the
``hready`` and ``hwdata`` ports were traced. The output arcs and the shift
models were not compared.
