.. ---------------------------------------------------------------------------
.. ram128_01_lockstep.rst  Release 1.1 and 1.4 RTL in lockstep
.. ---------------------------------------------------------------------------

===========================================
Lockstep of release 1.1 and release 1.4 RTL
===========================================

1 Bench
=======

The testbench ``ram128/lockstep_tb.sv`` holds two whole blocks on the same
inputs. The reference is the RTL of release 1.1, the frozen ``rtl/`` with
``eco/fault_column_rtl.patch`` applied. ``scripts/prefix_modules.py`` copies it
with every module name prefixed by ``ref_``, so that ``ref_eqf_top`` and the
release 1.4 ``eqf_top`` elaborate together. The clock gate cell and the SRAM
macros keep their names, and the script stops when an instance names a module
that is neither defined nor kept, or when a module name is used as anything
else. Both refusals were seen once, on a copy without the 256x64 macro kept
and on one with a signal named ``eqf_window``.
Release 1.4 is the RTL folder of the patched tree that ``make ram128-src``
writes. Its SRAMs use the committed 256x128 model, and release 1.1 the locked
256x64 model.

``core_clk`` runs at 941 ps and ``hclk`` at 2.5 ns, started 0.6 ns apart.
Inputs change 0.1 ns after a rising edge, and outputs are sampled 0.02 ns before
the next one. Both resets are held for 20 ns at the start. The comparison starts
when they are released, because a two-state simulator gives the registers of
the two blocks different start values. An AHB-Lite master writes LOAD and CTRL
(ENABLE, k = 4), and then reads the register map in turn (RESULT_COUNT first)
for the rest of the run, so that ``hrdata`` carries the status and result set
of both blocks. Test pixels follow the reference through a small kernel with
noise, so that every coefficient depends on the window.

2 Comparison
============

The checks in the next table run at every sample point. The first difference
stops the run with the signal, the core cycle and both values
(``LOCKSTEP MISMATCH``).

=================================  ===================  ==========================================
Signals                            When                 Condition
=================================  ===================  ==========================================
``s_axis_tready``, ``coef_data``,  Every ``core_clk``   Equal in four states
``coef_valid``, ``coef_fault``,    cycle
``scan_out``
``hreadyout``, ``hresp``,          Every ``hclk``       Equal in four states
``hrdata``                         cycle
Beat from the input stage          Every ``core_clk``   Valid and read bits equal, the other
                                   cycle                fields equal at a valid beat
``ahead_top``                      Valid beat, no line  ``beat_ahead_valid`` and
                                   start                ``beat_top_valid``
``ahead_middle``, ``ahead_test``   Valid beat, no line  ``beat_ahead_valid`` and
                                   start                ``beat_middle_valid``
``start_top``                      Valid line start     ``beat_top_valid``
``start_middle``, ``start_test``   Valid line start     ``beat_middle_valid``
=================================  ===================  ==========================================

The line buffer conditions are those under which ``eqf_window`` loads the
values into its registers (``fresh_*`` and ``head_*``). Elsewhere the window
loads zeros, so the outputs may differ there. A compared line buffer value
must also be known, in either block. At the end, every swath that reached its
``s_axis_tlast`` must have been folded if it was framed well and discarded if
not, as the input stage's ``beat_swath_ok`` tells.

3 Streams
=========

Every swath has one ``s_axis_tuser`` beat per line and ``s_axis_tlast`` on its
last beat. Gaps are idle cycles of 1 to 3 before a share of the beats, and 0 to
2 idle cycles separate most swaths, so some follow each other with no gap. The
widths in the next table were run in full. The last column gives the pixels of
the last 256x128 word (16 pixels) of a line.

===============================  ======  ========================  ==============
Widths (pixels)                  Lines   Gaps                      Last word
===============================  ======  ========================  ==============
66, 68, 70, 72, 74, 76, 78       4       Twice each, none and      2 to 14
                                         4 beats in 16
4082, 4084, 4086, 4088, 4090,    4       2 beats in 16 at 4084,    2 to 14
4092, 4094                               4088 and 4092, else none
64, 80                           4       None                      16
4096                             3       None                      16
===============================  ======  ========================  ==============

The swaths with events are listed in the next table, each followed at once by a
well-framed swath of the width given. After the two framing errors at the end
of a line, the last word left open is written by the next swath's first beat.

============================================  =====  ===============  ==============
Event                                         Width  Expected         Followed by
============================================  =====  ===============  ==============
Line 2 one beat short, last word 4 of 8       70     Discarded        70
pixels
``s_axis_tlast`` at column 72 of line 2,      76     Discarded        66
last word 2 of 8 pixels
Line 1 one beat long, ends on a whole odd     78     Discarded        78
word
Line 1 one beat short, ends on a whole even   4090   Discarded        74
word
Core reset (12 ns) at beat 17 of line 2       72     Lost             68
Core reset (12 ns) at beat 1,500 of line 1    4086   Lost             4086
``scan_en`` for 24 to 39 cycles while idle    74     Either           72
between swaths
``scan_en`` for 16 to 31 cycles at beat 20    76     Lost             66
of line 2 with a beat offered in every
cycle, then a core reset
============================================  =====  ===============  ==============

FRAMING_ERROR is cleared over the bus after the framing errors. ``scan_in`` is
held at one random value during each ``scan_en`` episode. Note that the RTL
has no scan multiplexers, so ``scan_en`` only opens every clock gate and keeps
the SRAMs disabled. The input stage's column and row counters then advance in
idle cycles, and the swath after the idle episode was discarded by both blocks
in every run of section 4. Its verdict is therefore not checked.

In the episode before the core reset the stream goes on: a beat of random
pixels, never the last of a line, is offered in every scan cycle, so that
the line buffer requests SRAM accesses while ``scan_en`` is high. In every
scan cycle the bench checks that the ``ce_in`` of each 1.4 SRAM is low, and
it fails if the whole plan meets no scan cycle in which the line buffer
requests an access. The ports are compared throughout. The line buffers'
outputs are not compared from the start of that episode to the end of the
reset, since the words that scan leaves unwritten are then undefined in both
blocks.

4 Run L3
========

Run L3 is ``make lockstep`` on the bench with the stream going on in the
scan episode before the reset. Run L1 had run the bench before that change,
with the same results on every seed but the core cycle counts (95,752,
95,854, 96,105 and 95,730) and no access requested in scan. L1 made the
patched tree in a folder of the bench's own
(``RAM128_DIR=build/lockstep/r128 RAM128_SRC=build/lockstep/r128/src``),
whose ``rtl/`` is identical to that of ``build/ram128/src``; L3 used
``build/ram128/src``. The results are listed in the next table.

==========================  =====  ===========  ======  ======
Simulation                  Seed   Core cycles  Beats   Result
==========================  =====  ===========  ======  ======
Four states                 1      95,753       83,111  PASS
Four states                 2      95,837       83,111  PASS
Four states                 3      96,100       83,111  PASS
Four states                 4      95,741       83,111  PASS
Verilator, random start     1      95,753       83,111  PASS
==========================  =====  ===========  ======  ======

Seed 1 reported these lines.

.. code-block:: text

   lockstep: 95753 core cycles, 36041 hclk cycles, 83111 beats, 40 swaths, 3 core resets, 2 scan episodes
   lockstep: 57209 beats with line buffer outputs compared (lookahead top 34232, middle and test 57107, start top 63, middle and test 102)
   lockstep: 133 pair flushes at a line start (57 of a partial even word), 7058 odd words without a read, 8 writes held by a read
   lockstep: 2 cycles at the least between two stored pairs
   lockstep: 54 scan shift cycles with every 1.4 SRAM disabled, 4 of them with an access requested, 24 beats taken in scan
   lockstep: 15 coefficient pulses and 18011 register reads compared
   LOCKSTEP PASS

The beat counts exclude the 24 beats taken in scan. The whole target took 28.1 s of wall time in L3 (30.2 s in L1), of which the patched tree and the
Verilator build took most. CI runs it right after the patched copy, whose
tree it then reuses. One four-state run takes 0.9 s (1.05 s with an
empty cache), and the two-state run 2.4 s. The bench fails when the whole plan
misses one of four cases of the word pairs: a flush of a partial even word at a
line start, a flush of another word, an odd word served from the read register
without a read, and a write held back by a read. The held writes come only from
the widths 64, 80 and 4096, whose last pair is whole and meets the read at the
next line start.

The bench also stops when a pair is stored while the queue holds a write back,
since the one queue entry would then be overwritten. A trial copy that stored a
pair at every line start stopped on this at core cycle 91. The comment of the
release 1.4 write queue gives seven beats at the least between stored pairs,
but runs L1 and L3 saw two cycles (W = 66, the pair of words 6 and 7 at column 62 and
the flush of word 8 at the next line start). The queue still suffices. A write
is held back only when a pair stored at the last beat of a line meets the read
of the next line start, and that line start stores no pair, because the line
ended on a whole pair.

5 Run L2, a one-bit change
==========================

``make lockstep-mutant`` copies the release 1.4 RTL and drops one inversion in
``eqf_r128_line_buffer.sv``, so that a partial last word that is even no longer
fills its pair with itself. The target passes only when the bench stops on a
mismatch. It was seen to pass on this change and to fail on a change of a
comment line (the bench passed) and on a pattern that matched nothing.

.. code-block:: text

   <   assign flush_even    = pack_pending & ~pack_word[0];
   >   assign flush_even    = pack_pending & pack_word[0];
   LOCKSTEP MISMATCH line buffer ahead_middle at core cycle 123 (116.023 ns): release 1.1 0000d17e, release 1.4 0000fc30
   lockstep-mutant: PASS, the bench stopped on the changed line buffer

The first difference is the lookahead of line 1 of the first swath (W = 66)
into its last word (columns 64 and 65), which the changed pair filled with
word 6. The same change was run on parts of the plan with seed 1, as the next
table shows.

==========================================  ======================  ==========
Plan                                        First difference        Core cycle
==========================================  ======================  ==========
Whole plan, ports only (``+ports_only``)    ``coef_data``           1,554
Widths 66 to 78                             ``ahead_middle``        123
Events                                      ``ahead_middle``        133
Widths 4082 to 4094                         ``ahead_middle``        4,139
Widths 64, 80 and 4096                      none, the run passed
==========================================  ======================  ==========

The ports alone find the change at the first coefficient pulse. The widths
whose last word is whole never reach it.

Run L2 was repeated on the bench of run L3, with the same first
difference (``ahead_middle`` at core cycle 123).

5.1 Run L4, the SRAM enable in scan
-----------------------------------

``make lockstep-mutant-scan`` copies the release 1.4 RTL with mutant 11 of
release 1.4's draw (``runs/mutants.rst``, section 6): the 256x128 wrapper's
chip enable without ``~test_enable``. The target passes only when the bench
stops on its check of the SRAMs in scan shift.

.. code-block:: text

   <   assign macro_enable = chip_enable & ~test_enable;
   >   assign macro_enable = chip_enable;
   LOCKSTEP FAIL at core cycle 20287 (19090.347 ns): an SRAM of release 1.4 is enabled while scan_en is high
   lockstep-mutant: PASS, the bench stopped on the changed line buffer

Run L1's bench, with no beat in scan, passed on the same change. A copy of
the L3 bench with its scan episodes idle again stopped at its end with
``no scan shift cycle with an SRAM access requested was checked for idle
SRAMs``, so that check fails when the plan gives it nothing to check.

6 Not covered
=============

* ``scan_en`` raised in mid-line with the stream going on after it, and no
  core reset. (The stream going on during scan, with a core reset after it,
  is in the plan of run L3.) The interface specification holds ``scan_en`` constant in each
  mode. In a trial with three such episodes (widths 76, 70 and 4084) and six
  seeds, every run stopped where the window of both blocks took the same
  unknown SRAM data. The SRAMs are disabled during scan, and their models drive
  unknown data after such an edge.
* ``hresetn`` alone, the configuration handshake across the reset of either
  domain, and AHB-Lite errors. Those paths have no line buffer in them and are
  equal RTL in both releases.
* Widths other than those of section 3, one lane, and swaths of more than four
  lines.
* The netlists. Only the RTL was compared.
