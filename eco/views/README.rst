.. ---------------------------------------------------------------------------
.. README.rst  Hand-off views of Steppe-EQF release 1.1
.. ---------------------------------------------------------------------------

=====================================
Steppe-EQF release 1.1 hand-off views
=====================================


1 Views
=======

This folder holds the small text views of release 1.1, the ECO of release
1.0 that adds RESULT_STATUS.FAULT_COLUMN. ``make eco-views`` writes every
view from the ECO's final database into ``build/eco/views`` with the flow's
own rules and reads each one back, and ``make eco-views-update`` copies the
text views here, byte for byte. The sign-off configuration of the ECO holds
them equal to a fresh build. The files, their format and their checks are
those of release 1.0, which the hand-off views of ``views/`` describe.

The views that change from release 1.0 are listed in the next table.

=======================================  ==================================================
File                                     Change from release 1.0
=======================================  ==================================================
``eqf_top.lef``                          None: byte for byte the same, because the ECO
                                         keeps the outline, the pins and the grid
``eqf_top_SS.lib``, ``eqf_top_FF.lib``,  Arcs and clock-pin figures of the ECO layout
``eqf_top_shift_*.lib``
``eqf_*_SS.sdc``, ``eqf_*_FF.sdc``       Clock arrivals and reference registers of the ECO
                                         layout
``eqf_top_chains.txt``                   20 new scan flops, on chains 6 and 7
=======================================  ==================================================


2 Hand-off constraints
======================

For release 1.1 the generator chooses each reference register in the timer
on the timing netlist, as the check of these files does. Registers equally
near the mean clock arrival differ by up to 2 ps in their late arrival, and
the arrivals read on the DEF and on the netlist differ by hundredths of a ps,
so the two readings chose different registers on this layout. Release 1.0's
files are still made from the DEF.
