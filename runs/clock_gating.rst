.. ---------------------------------------------------------------------------
.. clock_gating.rst  Share of gated registers in the final layout
.. ---------------------------------------------------------------------------

==================================
Clock gating of the final layout
==================================

1 Run
=====

The block gates its clocks in the RTL. Each gate is an ``eqf_clock_gate``
wrapper around an ICGx1 cell, and the final layout holds 147 of them, which
the flow has sized to ICGx2 up to ICGx8DC. ``scripts/clock_gating.tcl``
traces the clock pin of every flop, latch and SRAM in the final DEF back
through the clock tree buffers and the clock gates to ``core_clk`` or
``hclk``, and fails on any pin that reaches neither. A register counts as
gated when at least one clock gate lies on that way. The layout was the
final one of the flow with the 20 ps setup margin of the leakage stage
(43,825 cells). The command was the following.

::

    make clock-gating

2 Results
=========

Every one of the 10,282 clock pins of registers and of the lockup latch was
traced to its port, and 97.7% of them lie behind a clock gate. The share in
each clock domain is given in the next table.

==========  =========  =======  =========  ======
Domain      Registers  Gated    Ungated    Share
==========  =========  =======  =========  ======
core_clk    9,717      9,510    207        97.9%
hclk        565        538      27         95.2%
Total       10,282     10,048   234        97.7%
==========  =========  =======  =========  ======

The unit is the first part of the flat register name. The share in each
unit is given in the next table. The lockup latch of the scan chains stands
at the top level and is gated.

==============  ========  =========  =======  =========  ======
Unit            Domain    Registers  Gated    Ungated    Share
==============  ========  =========  =======  =========  ======
u_accumulators  core_clk  1,845      1,841    4          99.8%
u_ahb_regs      hclk      223        209      14         93.7%
u_cdc           core_clk  342        327      15         95.6%
u_cdc           hclk      342        329      13         96.2%
u_coef_out      core_clk  211        210      1          99.5%
u_corr_array    core_clk  1,133      1,131    2          99.8%
u_line_buffer   core_clk  856        853      3          99.6%
u_pixel_in      core_clk  219        186      33         84.9%
u_solver        core_clk  3,570      3,475    95         97.3%
u_swath_update  core_clk  1,345      1,292    53         96.1%
u_window        core_clk  195        194      1          99.5%
==============  ========  =========  =======  =========  ======

Each of the six SRAMs is clocked from ``core_clk`` through the gate of its
own wrapper (``u_line_buffer.g_buffer[i].g_half[j].u_sram.u_gate``), and
through no other gate.

3 Ungated registers
===================

The report lists the 234 ungated registers under 109 names. They fall into
the groups of the next table, each with the reason that the RTL shows.

.. list-table::
   :header-rows: 1
   :widths: 18 44 8 30

   * - Group
     - Registers
     - Flops
     - Reason
   * - Synchronizers
     - ``u_cdc``: ``stage1`` and ``stage2`` of ``u_config_request_sync``,
       ``u_config_acknowledge_sync``, ``u_status_request_sync`` and
       ``u_status_acknowledge_sync``
     - 8
     - A synchronizer must sample the other domain's toggle at every edge.
   * - Reset synchronizers
     - ``u_cdc``: ``stage1`` and ``stage2`` of ``u_core_reset_sync``,
       ``u_fabric_reset_sync``, ``u_core_reset_fabric_sync`` and
       ``u_fabric_reset_core_sync``
     - 8
     - They make the domain resets, which every gate enable includes. They
       clear asynchronously and carry no scan.
   * - Valid bits and pipeline flags
     - ``input_valid``, ``beat_valid``, ``beat_read``, ``window_valid``,
       ``product_valid``, ``sum_valid``, ``read_pending``, ``read_half``,
       ``queue_valid``, ``snapshot_loaded``, ``snapshot_ok``,
       ``value_valid``, ``value_index`` (5), ``convert_valid``,
       ``write_convert``, ``result_valid``, ``u_fma.valid_1`` to ``valid_3``,
       ``u_divsqrt.rounding``, ``coef_valid``, ``solve_grant``,
       ``grant_lock``, ``writing``, ``write_step`` (5)
     - 33
     - Each takes a new value in every cycle with no condition (such as
       ``window_valid <= beat_valid``), so a gate would never close. Many
       of them are the enables of the gates downstream.
   * - AHB-Lite data phase
     - ``u_ahb_regs``: ``data_valid``, ``data_write``, ``data_error``,
       ``data_index`` (4), ``response_ready``, ``response_error``,
       ``reset_hold``
     - 10
     - They follow the bus in every cycle with ``hready`` high.
   * - Status and handshake flags
     - ``u_cdc``: ``config_request``, ``config_pending``,
       ``config_acknowledge``, ``status_request``, ``status_pending``,
       ``status_acknowledge``, ``command_clear_lags``,
       ``command_clear_flags``, ``cfg_configured``, ``cfg_generation``,
       ``cfg_clear_lags``, ``cfg_clear_flags``. ``u_pixel_in``:
       ``generation_seen``, ``swath_*_latest``, ``closed_*_latest``,
       ``st_framing_error``, ``status_changed``. ``u_swath_update``:
       ``pending_*_latest``, ``st_clear_pending``, ``config_reported``,
       ``changed``. ``u_accumulators``: ``st_overflow``,
       ``status_changed``
     - 26
     - Each is set, cleared or toggled by an event that can come in any
       cycle (a capture, a clear command, a handshake toggle), and its hold
       is part of its next-state expression.
   * - Sequencer state
     - ``u_solver``: ``busy``, ``engine_active``, ``phase`` (4), ``row``
       (4), ``column`` (4), ``term`` (4), ``slot_timer`` (4),
       ``prepared_*`` (35), ``exec_*`` (13), ``result_fault``,
       ``index_valid``, ``lag_index`` (5), ``u_divsqrt.iterating``,
       ``u_divsqrt.digit_count`` (4). ``u_swath_update``: ``pending``,
       ``reading``, ``read_step`` (5), ``store_fresh``
     - 90
     - Written under several conditions of their own sequencer, with the
       slot timer and the step counters changing in every cycle of a run.
       ``busy``, ``reading`` and ``iterating`` are themselves enables of
       gates of the solver, the swath update and the divider.
   * - Load with a multiplexer
     - ``u_pixel_in``: ``st_width`` (13), ``width_words`` (10).
       ``u_swath_update``: ``st_config_count`` (32). ``u_ahb_regs``:
       ``ctrl_enable``, ``ctrl_k_minus_1`` (3)
     - 59
     - The RTL loads them on a rare condition (the first line end of a
       swath, a reported configuration, a control write) through a
       multiplexer and gives them no gate. They are the clearest
       candidates for a gate, 0.6% of all registers.

4 Failure on a bad input
========================

The check was run once on a copy of the final DEF in which the output of
the clock tree buffer ``clkbuf_leaf_10_core_clk`` was taken off its net,
which feeds four clock gates of the lag store. The script stopped with exit
status 1, and the make target failed, with the line below.

::

    CHECK-FAIL: clock net clknet_leaf_10_core_clk has no driver and reaches no port

5 Not checked
=============

The share is a count of registers, not of clock power. How often each gate
is open under the sustained workload was not measured, and the scan mode,
in which the test enable opens every gate, was not looked at.
