.. ---------------------------------------------------------------------------
.. ram128_03_proof.rst  Formal check of the 1.4 line buffer against 1.1's
.. ---------------------------------------------------------------------------

=================================================
Runs FP3 and FP4: line buffer of 1.4 against 1.1
=================================================

1 Harness
=========

``tests/formal/r128_line_buffer_proof.sv`` drives release 1.1's line buffer
(``eqf_line_buffer`` with six 256x64 SRAMs) and release 1.4's
(``eqf_r128_line_buffer`` with three 256x128) from one input stage
(``eqf_pixel_in``, the same RTL in both trees). Every input is free: the
pixel stream with its framing, the configuration, both resets and
``test_enable``. Values are compared only after a reset that ends with
``test_enable`` low, since scan shift leaves every register and SRAM output
undefined. The checks are those of the lockstep bench's line buffer
comparison: the look-ahead columns at a valid beat with a valid look-ahead
(top with ``beat_top_valid``, middle and test with ``beat_middle_valid``)
and the start columns at a line start of a valid row. ``make ram128-proof``
runs the jobs below with the open formal tools (Yosys with its SystemVerilog
reader, SymbiYosys and Yices), on the RTL folder of the patched copy
(``build/ram128/src/rtl`` unless given).

2 Runs
======

The next table gives the jobs of run FP3 (``make ram128-proof`` on the
derivative's RTL as the committed patch makes it, with the harness as
committed).

================  =====================================  ======  =====  ==========
Job               Method                                 Depth   Time   Result
================  =====================================  ======  =====  ==========
``bmc``           Bounded check, SRAMs as memory arrays  40      288 s  No failure
                  with free contents, any start state
``prove``         k-induction, each SRAM model holding   1       452 s  Proved
                  one tracked pair, with the invariants
                  that link the two designs asserted
================  =====================================  ======  =====  ==========

The bounded check covers 40 cycles from any state, which is less than the
32 beats of one 64-pixel line plus a second line, so it is no proof on its
own. The unbounded proof abstracts each SRAM to one tracked word pair
(``tracked_pair``, free and constant): a read of any other word returns a
free value, and a look-ahead value is compared only where its word lies in
the tracked pair, so every used value is compared in some run. The linking
invariants (ghost flags for the words stored alike in both buffers since the
last reset, the even word held for its pair, the read and unpack registers)
are asserted in the same induction step, which proves them together with the
comparison. Runs FP1 and FP2 had given the same results (345 s, 565 s and
64 s) on an earlier text of the harness, which also held unused options to
assume the control invariants; those options were removed, and the
reachability run's flags were given a start value, before FP3 and FP4. An earlier development run of PDR on the full memory
arrays ended in a time-out after 1,800 s and is not counted.

3 Failing case
==============

Run FP4 is ``make ram128-proof-mutant``: the harness on a copy of the
derivative with one bit of a stored even word inverted
(``tests/formal/r128_mutant.patch``), searched by ABC's bounded engine. It
found a counterexample at step 42 on the middle look-ahead check
(``check_ahead_middle``) in 64 s, so the target passed, which it does only
when the check fails.

4 Limits
========

- The proof covers the line buffer and the input stage, not the window or
  the rest of the block; the lockstep bench covers every port of the whole
  block.
- The SRAM models are the kit's behaviour as the project writes it: a write
  replaces the whole word and a read returns the old word. The kit's own
  model ORs writes, which sign-off corrects, and its idle edges give an
  unknown output, which the tracked model gives as a free value.
- No separate reachability run is recorded, so that the checks are reached is
  shown by the lockstep bench's counts (``runs/ram128_01_lockstep.rst``)
  and the failing case above.
