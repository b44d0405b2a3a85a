.. ---------------------------------------------------------------------------
.. own_checks.rst  The project's own checks on bad inputs
.. ---------------------------------------------------------------------------

===========================================
Own checks: results and failures on purpose
===========================================

1 Checks
========

Sign-off does not measure a few of the specification's targets, and the
project's own scripts cover them. Each was run on the real design and once on
a deliberately broken copy under ``build/``, which it had to reject. The copies
are not committed. The next table gives what each check read and how it
failed.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check (target)
     - Real design
     - Broken copy and result
   * - Floorplan and scan (``make check-floorplan``)
     - Placed DEF of run pnr-2: pass
     - One SRAM turned to R0 and one scan link cut: 5 failures, exit 1
   * - Flow stage checks (every stage)
     - Every stage of runs pnr-2 to pnr-6: pass
     - An SDC line naming ``coef_missing``, 146 endpoints left
       unconstrained, an overlapping macro, a supply pin off its net: each
       stopped its stage with ``FLOW-FAIL``
   * - Scan shift (``make scan-sim``)
     - Eight chains of the detailed placement: every bit after exactly the
       chain length
     - Scan input of one flop left open: 257 of 257 bits wrong. Scan input
       joined past one flop: chain 3 one cycle short. Both exit 1
   * - Four-state reset (``make reset-sim``)
     - RTL, synthesized and placed netlists: no unknown control output
       after each reset
     - RTL with the reset of ``coef_fault`` removed: ``coef_fault`` unknown.
       Netlist with the core reset synchronizer's clears tied off:
       ``s_axis_tready``, ``coef_valid`` and ``coef_fault`` unknown
   * - Vt mix and TT leakage (``make vt-report``)
     - Routed DEF: pass
     - One RVT cell in three made SLVT: SLVT 32.9% above 25%. 60% of RVT
       made LVT: RVT 31.2% below 35%. A missing DEF: ``CHECK-FAIL``
   * - Starting utilization (``make utilization``)
     - Floorplan DEF after the scan swap, with taps and SRAMs: 55.99%
       against 56% within 0.14 points, pass
     - The core cut by 21 rows: 58.82%, exit 1. Scan flops turned back into
       plain flops: ``CHECK-FAIL``, not past the scan swap
   * - Clock gating (``make clock-gating``)
     - Final DEF: every clock pin traced to its port, 97.7% gated
     - The driver of one leaf clock net removed: ``CHECK-FAIL``, no port
       reached
   * - Vt mix of the worst paths (``make vt-paths``)
     - Final DEF with its SPEF: figures written
     - A missing SPEF, and a DEF whose accumulator names do not match the
       SPEF: ``CHECK-FAIL``
   * - Clock report and clock tree (``make clock-report``, ``make clock-tree``)
     - Final DEF with its SPEF: figures written
     - A missing SDC or DEF: ``CHECK-FAIL``, exit 2
   * - Equivalence of a netlist (``make equiv-placed``)
     - Synthesized and placed netlists: proved equal to the RTL
     - One AND gate turned into an OR: not proved, make fails
   * - Hand-off views (``make views``)
     - Every view of the S3 layout: pass
     - A broken copy of each kind of view (abstract, models, both netlists,
       SPEF, GDS, hand-off SDC, scan chains): each rejected, as
       ``runs/views_check.rst`` records
   * - Pin table of the integration notes (``make pin-table``)
     - Committed abstract: 289 signal pins in 25 rows
     - One ``coef_data`` pin moved into the outline: stopped, the pin lies
       on no edge


2 Not checked
=============

The clock report and the clock tree reading have no limit of their own,
because sign-off's clocks check holds the skew at the port registers.
