.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the design and their fixes
.. ----------------------------------------------------------------------------

===========================
Steppe-EQF design review
===========================


1 Findings
==========

The design was reviewed twice before its RTL was written, each time by working
concrete cases through it. DR-1 to DR-10 come from the first review and DR-11
to DR-16 from the second. DR-17 to DR-25 come from a reading of the signed-off
block at RTL freeze, against its views, documents and reports. DR-26 is the
change request of release 1.1, and DR-27 and DR-28 come from a reading of
release 1.0. DR-29 to DR-32 come from a reading of release 1.1 for release
1.2. DR-33 to DR-37 are faults of the change request of release 1.3, the
1.2 GHz speed grade, and DR-38 to DR-43 come from a reading of release 1.2.
DR-54 to DR-58 are faults of the plan of release 1.5, found in its review,
and DR-59 to DR-63 come from a reading of release 1.4 for release 1.5.
DR-64 is the change request of release 1.6, DR-65 to DR-69 come from a
reading of release 1.5 for release 1.6, and DR-70 to DR-76 are faults of
that change request, found in its review. DR-77 to DR-81 come from a
reading of release 1.6 for release 1.7, and DR-82 to DR-86 are faults of
the request of release 1.7, found in its review.
Every fix is part of the Steppe-EQF specification or the interface
specification. The findings are listed in the next table. Bench
runs are named by their ``test=`` value, and model tests are in
``model/test_eqf_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lags summed over complete windows only count a different set of pixels
       for each lag. A 3-line swath of 64 pixels with lines at 200, 100 and 200
       gives A(0,3) = 2 A(0,0) and a pivot of about -1.86 M.
     - high
     - The reference lags are the zero-padded autocorrelation of the swath,
       so the normal matrix is a Gram matrix.
     - Model test ``SemidefiniteTest`` (positive semi-definite on random and
       structured swaths). Bench run ``test=workload`` (textured minimum
       swaths, zero load, no fault).
   * - DR-2
     - At W = 64 a product of beat 78 needed a pixel of beat 79. One idle cycle
       between them corrupted ten lags, and a stream that stopped after TLAST
       left the last product unfinished, so no coefficients came.
     - high
     - Every product uses only the current beat and earlier pixels. The
       pipeline advances on accepted beats with a valid bit, and the TLAST
       beat reaches the accumulators a fixed number of cycles later.
     - ``test=gaps`` (random TVALID gaps, and a stop after TLAST with
       coefficients due within 4,000 cycles).
   * - DR-3
     - With back-to-back minimum swaths, one more cycle of solve time changes
       which swaths a solve covers, and the first swath to use a new
       configuration depends on the clock phase. A solve could also start on
       a partly updated lag store.
     - high
     - Updates are atomic. Each solve reports the count of the last swath it
       covers, each configuration the first swath that used it, and the
       solve cycle count is fixed.
     - ``test=workload`` (every ``coef_valid`` checked against the model at
       the reported count). Every bench run (exact solve cycle count).
   * - DR-4
     - A gate-level start from all ones left the clock gates of the lag store,
       the outputs and the register file closed during reset. The lags stayed
       at 2^48 - 1, the load read as a NaN, and ``coef_fault`` stayed high.
     - high
     - Every clock gate enable includes its domain's reset, and the lag store
       gate also its clear.
     - Sign-off check gatesim (netlist from all ones and from random states).
       ``make reset-sim`` (four-state reset simulation, no unknown control
       output).
   * - DR-5
     - Writing k and then the load in consecutive ``hclk`` cycles changed the
       held value inside the core's capture window. A torn load of +Inf gave
       all-zero coefficients without a fault for a whole swath.
     - high
     - A transfer register holds still until the acknowledge, a write during
       a transfer is kept pending, and capture is gated by the other domain's
       reset copy.
     - ``test=cdc`` (back-to-back writes in every phase of the two clocks).
       ``test=reset_sweep`` (resets in each cycle of the handshake).
   * - DR-6
     - The cell estimates were about 46,100 at two lanes and 55,000 at three,
       so the nearest-count rule chose three lanes. Three lanes cannot carry a
       4,096-pixel line, straddle the SRAM word, and make the minimum swath
       shorter than the snapshot hold.
     - high
     - LANES is 1 or 2, chosen by the first synthesis. Three is excluded.
     - First synthesis at one and two lanes, recorded in
       ``runs/sizing.rst``.
   * - DR-7
     - A valid snapshot waits up to 90 cycles. A malformed one-line swath of 8
       beats that ended meanwhile loaded its sum over it, and the valid
       swath's lags were lost.
     - medium
     - Only a swath that passed the framing and overflow checks loads the
       snapshot.
     - ``test=framing`` (short malformed swath right after a valid one).
   * - DR-8
     - A halfword read answered with ``hreadyout`` and ``hresp`` high in one
       cycle let the pipelined write behind it execute.
     - medium
     - ERROR is the two-cycle response, OKAY keeps zero wait states, and a
       refused write changes nothing.
     - ``test=ahb`` (protocol assertions, every ``hsize``, an ERROR followed by
       a pipelined transfer).
   * - DR-9
     - After a core reset alone the configuration returned 10 to 16 core
       cycles after ``s_axis_tready`` rose, so a swath started at once ran on
       reset values.
     - medium
     - ``s_axis_tready`` stays low until the configuration is captured again,
       and the time to ready is specified.
     - ``test=reset_core`` (core reset in mid-traffic, pixels from the first ready
       cycle).
   * - DR-10
     - At two lanes W = 100 is a legal stream of 50 beats, but a rule that W
       be a multiple of 8 discarded every swath.
     - medium
     - W is any multiple of LANES from 64 to 4,096, and a partial last word is
       written whole.
     - ``test=gaps`` (W = 100 and 4,096).
   * - DR-11
     - Cross lags and test energy summed only where the neighbourhood lies
       inside the swath count other pixels than the zero-padded reference
       lags. Identical images then do not give the identity filter.
     - high
     - Cross lags and test energy are summed over the whole zero-padded
       swath.
     - Model test ``IdenticalImagesTest`` and bench run ``test=fault``
       (identical images give c4 = 16,384 and 0 elsewhere).
   * - DR-12
     - At two lanes with W = 66, 68 or 70 the last word lasts one to three
       beats. Its write, the write before it and the reads for the next line
       fall on one single-port SRAM within fewer than four cycles, and an
       access is lost when the stream has no gap.
     - high
     - Word 0 of each line is also kept in registers, so a line start needs no
       SRAM read, and writes queue past a short last word.
     - ``test=gaps`` (W = 66, 68 and 70 without gaps).
   * - DR-13
     - A clear or a load change that acts on arrival can meet an update or a
       solve part-way, so the result depends on the clock phase and the model
       cannot predict it.
     - medium
     - The clear and the load travel with a swath. The clear acts at the
       update of the first valid swath started after it, and a solve uses the
       load of the last swath it covers.
     - ``test=config`` (clear during an update and mid-swath, load change
       during a solve).
   * - DR-14
     - When ``core_rst_n`` was released before ``hresetn``, the core's request
       for its configuration could meet a fabric half still in reset and be lost,
       so ``s_axis_tready`` stayed low. After ``hresetn`` alone, the registers
       read values that the core did not use.
     - high
     - The fabric half of the configuration crossing leaves reset with a
       transfer pending, so the configuration is sent after either release.
     - ``test=reset_core`` and ``test=reset_fabric`` (``core_rst_n`` released before ``hresetn`` with no new
       writes, and ``hresetn`` alone, each checking the values in use).
   * - DR-15
     - The address phase registers were held in reset until the synchronized
       fabric reset ended, so a NONSEQ write in the first cycle after
       ``hresetn`` rose could be answered OKAY and lost.
     - medium
     - The address phase is captured in every ``hready`` cycle, and
       ``hreadyout`` stays low in a data phase until the internal reset ends.
     - ``test=reset_fabric`` (NONSEQ write in the first cycle after reset, read back).
   * - DR-16
     - The result count, fault, coefficients and residual are separate words.
       A status transfer that lands between two reads returns a set mixed from
       two solves.
     - medium
     - A read of RESULT_COUNT copies the whole result set into shadow
       registers, which the other reads return.
     - ``test=ahb`` (status transfer between the reads, every word from one
       solve).

   * - DR-17
     - The SDC copies beside the timing models sourced sign-off's SDC
       procedures by an absolute path of the sign-off machine, so a chip
       team's timing session stopped at their first port budget.
     - medium
     - A generator writes a stand-alone SDC for each mode and corner, with
       each budget given as a number from the routed tree's mean clock
       arrival at that corner.
     - ``make views`` and its view check, which reads each hand-off SDC in a
       plain timing session (``runs/views_check.rst``).
   * - DR-18
     - The integration notes and the specification gave the scan ports 2,500
       ps in shift, while the shift SDC and the sign-off configuration used
       5,000 ps.
     - low
     - The specification's budget table (section 18.2) gives 5,000 ps, half
       of the shift cycle, with its derivation, and the notes follow it.
     - Sign-off's sdc check of the shift mode (run S3).
   * - DR-19
     - The utilization report took its starting figure from the synthesized
       netlist before the scan swap (52.2%), not from the floorplan that the
       56% target names.
     - low
     - The figure is measured on the floorplan after the scan swap, with taps
       and SRAMs, within 0.14 points of 56%.
     - ``make utilization`` (55.99%), which fails on a core cut by 21 rows
       (``runs/own_checks.rst``).
   * - DR-20
     - ``eqf_swath_update`` reads a 23-entry store with a 5-bit index, and
       nothing showed that the index stays below 23, where the read gives X.
     - low
     - An assertion at the read port, armed by the first reset, checks the
       index. Synthesis gives a byte-identical netlist with it.
     - Every bench run, in both simulators, and the four-state reset runs.
       With the solver's last lag set to 24 the workload run stops.
   * - DR-21
     - The overflow path (discard, sticky OVERFLOW flag, CLEAR_FLAGS) was not
       reached by any test, because an overflowing swath needs more than
       16,909,060 full-scale products.
     - medium
     - A long run of the project's own sends an overflowing swath of
       4,096-pixel lines between valid swaths.
     - ``make overflow-sim``, part of ``make signoff`` (``runs/mutants.rst``).
   * - DR-22
     - The ``core_clk`` tree has 290 ps of insertion at SS, 31% of the
       period, and the derates on its uncommon part cost setup and hold.
     - medium
     - The tree was read level by level and four changes were tried. None
       gained both setup and hold, so the tree stays. The hold and leakage
       margins were widened instead.
     - Run pnr-7 (``runs/pnr_07_clock_tree_reading.rst``) and run S3.
   * - DR-23
     - The README marked the size as met with 41,611 placed cells against
       an estimate of 52,000, without saying that the estimate was high.
     - low
     - The README states the planned size of about 42,000 cells at two lanes
       and that nothing was added or removed to reach a size.
     - README, run S3.
   * - DR-24
     - "Clock gating throughout" had no figure.
     - low
     - The share of gated registers is reported by domain and by unit, with
       each ungated group and its reason.
     - ``make clock-gating`` (``runs/clock_gating.rst``).
   * - DR-25
     - The Vt mix of the paths that leakage recovery presses on was not
       reported.
     - low
     - The Vt mix of the worst 200 setup paths, the accumulator cone and the
       lane-sum cone is reported beside the block's.
     - ``make vt-paths`` (``runs/pnr_06_leakage.rst``).
   * - DR-26
     - Software that tunes the diagonal load sees that a solve faulted, but
       not where: RESULT_STATUS holds only FAULT.
     - medium
     - RESULT_STATUS[7:4] gives FAULT_COLUMN (specification revision 1.1,
       section 6.4). The frozen RTL has to change, because the field needs
       registers beside the fault flag in the solver, the output stage, the
       status transfer and the result shadow. The change is made as an ECO
       on the released layout, with the RTL and bench changes as patches.
     - Bench runs ``test=fault`` (columns 0 to 8, 15, -Inf and NaN loads, a
       good solve after a fault) and ``test=reset_fabric`` of the ECO's
       bench, model tests ``test_fault_column_rules`` and
       ``test_fault_column_of_solves``, ECO sign-off run E3
       (``runs/eco_02_layout.rst``).
   * - DR-27
     - The worst signal slew of release 1.0 is 316.2 ps at a hold buffer's
       output at SS, against the Liberty limit of 320 ps, because the last
       repair stage of the flow works with no slew margin.
     - low
     - The ECO's repair stage lists the nets above the flow's own 10% margin
       at SS and sizes or buffers each of them. The cells that it adds or
       sizes count in the ECO's extent.
     - ECO stages and run E3: seven hold-buffer nets from 289.5 to 318.4 ps
       before, none above 288 ps after; sign-off's worst signal slew at SS
       316.2 ps before, 282.8 ps after (``runs/eco_02_layout.rst``).
   * - DR-28
     - Survivors 5, 12, 19 and 30 of the general mutant draw stood on
       reasoning alone, while the open row of sign-off's mutants check named
       that reasoning as its stand-in.
     - low
     - Each is proved formally against the unmutated RTL on the smallest
       part of the design that holds its argument. Mutants 12, 19 and 30 are
       proved. Mutant 5 stays undecided at 20 minutes, with its divider and
       its use proved apart. The proof of mutant 12 showed that its argument
       holds only for resets of three cycles or more. Survivor 23 of the
       release 1.1 draw is proved from a reset too.
     - ``make mutant-proofs`` and ``make eco-mutant-proofs``
       (``runs/mutants.rst``, sections 4 and 5).
   * - DR-29
     - The ``core_clk`` tree of release 1.1 takes 31% of the period in
       insertion, and its levels 4 to 6 add delay without fanout, which
       costs power and OCV.
     - medium
     - Release 1.2 builds the tree for power (specification revision 1.2,
       section 16.2): skew limit 64 ps, small buffers on slow edges above
       the leaves, leaves of up to 40 registers, no dual-clock gates.
     - Runs E3 and P1 (``runs/power_02_layout.rst``): six levels in place
       of nine, 487 buffers in place of 970, insertion 281.8 ps in place of
       291.4 ps at SS, clock network 2.14 mW in place of 3.11 mW. The worst
       setup path ran from an accumulator bit to the same accumulator's bit
       38 at +24.4 ps with 31.2 ps of reconvergence credit, and runs from a
       lane sum into an accumulator at +26.1 ps with 16.4 ps.
   * - DR-30
     - Survivor 5 of both draws was proved outside reset only, and reasoned
       through for the values that the divider loads during reset.
     - low
     - The reset part is posed on the smallest part that holds it: a miter
       of two unmutated solvers whose reset-loaded data registers take free
       values apart, with the store cut and the arithmetic shared, and a
       one-copy proof of the store reads that the cut relies on.
     - ``make mutant-05-proofs`` (``runs/mutants.rst``, section 4.4.1):
       both parts undecided at 2,400 s (PDR frames 40 and 452); two
       temporary changes gave counterexamples. Mutant 5 stays a reasoned
       survivor for the reset path.
   * - DR-31
     - CI ran the flow only to detailed placement, while every layout
       change of release 1.2 comes at the clock tree and after.
     - low
     - CI takes release 1.2's flow through its clock tree stage on the pins
       of release 1.1, with the floorplan and scan target check on that
       stage. Release 1.2 has no RTL patch, so no equivalence proof of its
       own runs there.
     - ``make ci`` from a clean clone with an empty home folder
       (``runs/power_02_layout.rst``, section 5).
   * - DR-32
     - The integration notes said that the SRAM view has no power of its
       own and gave 21.4 mW for the SRAMs beside the other parts.
     - low
     - The notes give the SRAMs as 18 mW fixed and about 3.4 mW measured
       from the Liberty view's leakage and clock-pin energy, inside the
       internal and leakage figures, for every release.
     - ``make power-reading`` on run E3 (``runs/power_01_reading.rst``) and
       on run P1; integration notes, sections 4.2 and 11.
   * - DR-33
     - The 941 ps period is written outside the limits: in both SDCs (the
       clock, the crossing and reset bounds), the design descriptions, the
       scan budgets of half a cycle and the constraint paths that synthesis,
       the views and the checks read. A change of the shared SDC would
       synthesize release 1.0 anew and break its checksum.
     - medium
     - Release 1.3 has its own constraints and design description at 833 ps
       (scan budgets of 416.5 ps). Synthesis, the views and the checks take
       the constraints' path as a setting whose default is the block's own.
     - Run FS2 (``sdc`` and ``clocks`` pass at 833 ps); a clean clone of
       commit cdb427d rebuilt the released DEFs of 1.0, 1.1 and 1.2 byte for
       byte; run R4 (``make release-checksums``).
   * - DR-34
     - A deeper pipeline in the pixel path or the FMA fails the locked
       bench, which holds the idle-solver latency to exactly 1,366 cycles.
     - medium
     - No RTL patch. The speed grade closes with cells: synthesis at 833 ps
       with LVT, repair with SLVT and leakage recovery.
     - Run FS2: ``bench`` passes on release 1.3's RTL (latency 1,366 cycles
       with the solver idle, 2,603 cycles worst, 2.0 pixel pairs per cycle).
   * - DR-35
     - The flow's stage power report converts transitions per second into
       transitions per cycle of the current SDC, so activity from a 941 ps
       run reads about 11% low at 833 ps.
     - low
     - Release 1.3's power is judged by sign-off's own power check, and the
       stage reports of the work use run FR2's activity, from a sign-off of
       release 1.2 at 833 ps.
     - ``runs/fast_02_layout.rst``, section 6: the stage report on the
       final layout with FR2's activity beside FS2's ``power_mw`` and
       ``clock_power_mw``.
   * - DR-36
     - At 833 ps the 2,500 ps fabric period is three core cycles and 1 ps,
       so the bench's sweep of ``hclk`` edges moves 1 ps per edge and its
       crossing run reaches 7 of its 12 phase bins, and passes.
     - medium
     - ``make crossing-bins`` runs the locked bench's crossing run
       (``test=cdc``) at 820 ps, where the sweep moves 40 ps per edge, and
       requires all 12 bins and every pair write in its bin. It is one of
       release 1.3's own checks.
     - ``make crossing-bins``: 12 of 12 bins at 820 ps; 7 of 12 (29 of 36
       writes missed their bin) at 833 ps, where it fails.
   * - DR-37
     - CI proved no netlist of release 1.3, which is synthesized anew with
       other cells.
     - medium
     - CI lays release 1.3 out through placement and proves its placed
       netlist equal to its RTL (``make fast-equiv-placed``).
     - CI step ``fast-equivalence``; one gate changed from AND2 to OR2 in a
       copy of the netlist gave 9,114 differing points and no proof (exit
       2 after 513 s).
   * - DR-38
     - The README's picture was release 1.0's, and release 1.2 had none.
     - low
     - The routed pictures of releases 1.2 and 1.3 are committed, drawn by
       ``make power-picture`` and ``make fast-picture``, and the README
       shows release 1.3's.
     - Release 1.2's layout as rebuilt for run FR1 (DEF 9475a234...) and
       release 1.3's final layout (run FS2).
   * - DR-39
     - The register clock pins are the largest group above the SRAMs' fixed
       power, and the reading gave the enable duty of the pixel-path gates
       only.
     - low
     - ``make gate-power`` splits the group by clock gate, with each gate's
       registers, enable duty, data activity and power, and the power of
       pulses in which a whole register bank holds its value.
     - Run FS2 (``runs/fast_02_layout.rst``, section 5): the split adds up
       to the group's 3.82 mW. The datapath gates open in 0.883 of the
       cycles and their words change in nearly every pulse. The ungated
       registers (0.31 mW) and the solver's result banks behind a gate open
       in 0.406 of the cycles are clocked without need, at least 0.42 mW of
       pulses, of which an RTL change could win back 0.1 to 0.15 mW.
   * - DR-40
     - Hold at FF fell to +7.2 ps in release 1.2 after the hold margin went
       from 15 to 10 ps.
     - low
     - Release 1.3 repairs hold to 15 ps, since the faster cells at FF leave
       less hold slack and a top's flat timing reads hold inside a block a
       few ps worse (specification, section 16.3).
     - Runs F4, F5 and FS2: at 10 ps the routed layout kept +7.7 ps at FF
       with 2,963 hold buffers, at 15 ps +10.6 ps with 4,808 and 0.12 mW
       more. Sign-off reads +10.1 ps at FF and +30.1 ps at SS; the hold
       buffers take 0.42 mW on the workload.
   * - DR-41
     - CI was timed at 19.3 minutes beside a whole sign-off run, within a
       minute of its limit, before release 1.3 was added.
     - low
     - Release 1.2's CI step takes its pins from the committed pin file,
       which gives byte-identical floorplan and clock tree DEFs, so CI no
       longer builds the 1.0 and 1.1 layouts. ``make signoff`` holds the pin
       file against the rebuilt 1.2 DEF.
     - Run C1, ``.ci/run`` from a clean clone of the release commit with
       the machine otherwise idle (``runs/release_1.3.rst``).
   * - DR-42
     - The 1.2 Liberty views give the pixel inputs and ``hwdata`` 26 to
       55 ps more setup than 1.1's, unexplained.
     - low
     - The cause is given in the integration notes, section 6.3, with the
       parts of each arc for releases 1.1, 1.2 and 1.3: an earlier clock at
       the input registers, a third hold buffer on the pixel data and a
       moved ``s_axis_tuser`` register.
     - ``make input-paths`` on the final layouts of 1.1, 1.2 and 1.3, which
       reproduces the models' arcs at zero slew.
   * - DR-43
     - The crossings' logic does not depend on the period, but no run
       covered every phase of ``hclk`` against ``core_clk`` for release 1.3,
       and the bins that the 833 ps run reaches were not counted.
     - low
     - The crossing run of the locked bench runs at 820 ps in release 1.3's
       own checks, and the bins reached at 833 ps are counted.
     - ``make crossing-bins`` (in ``make fast-checks``): 12 of 12 at
       820 ps. At 833 ps bins 0, 2, 4, 5, 7, 9 and 10 are reached, and 1,
       3, 6, 8 and 11 are not.
   * - DR-44
     - A lockstep check that compares every output of the 1.4 line buffer
       with 1.1's would fail a correct derivative, since a 16-pixel read
       register repeats other pixels when no word is read and a 128-bit
       write fills words that 1.1 leaves unwritten.
     - medium
     - The lockstep bench compares every port of the two blocks in every
       cycle, and the line buffer's outputs only where the window uses them
       (a valid beat with its look-ahead valid, a line start of a valid
       row).
     - ``make lockstep`` (``runs/ram128_01_lockstep.rst``): four seeds in
       the simulator and one in Verilator pass on release 1.4, and
       ``make lockstep-mutant`` fails the bench on a one-bit change of the
       new line buffer at core cycle 123.
   * - DR-45
     - The locked cases leave most 16-pixel partial last words unrun.
     - medium
     - The lockstep bench sweeps every width from 66 to 78 and from 4,082
       to 4,094 in steps of two, with 64, 80 and 4,096, in the first and
       later lines of swaths, with gaps, framing errors on partial words,
       resets in mid-line and scan enable.
     - ``runs/ram128_01_lockstep.rst`` lists the widths run; the bench
       fails if any case of the word pairs is not reached.
   * - DR-46
     - CI did not run the locked bench on the derivative's RTL.
     - medium
     - CI runs 1.4's ``lock``, ``design``, ``bench``, ``coverage`` and
       ``mutants`` checks on its patched RTL, the lockstep bench, its flow
       through placement with the floorplan check and setup at SS, and the
       equivalence of its placed netlist.
     - Run C4, the CI run of the release commit alone on the machine
       (``runs/release_1.4.rst``, section 5): 22 steps passed in 980 s,
       ``ram128-bench`` among them in 182 s.
   * - DR-47
     - Finding 2 as first drafted overstated the clock skew of the worst
       path.
     - low
     - The launch and capture clocks of the derivative's ten worst paths are
       split by a reading instead, as for release 1.3's worst path in the
       specification, section 16.3.
     - Run CS1 (``runs/ram128_04_hold_clock.rst``, section 2): shared-part
       derates of 11 to 21 ps given back by reconvergence, branch derates of
       15 to 22 ps and skew of 12 to 29 ps on the nine paths that part high
       in the tree.
   * - DR-48
     - Finding 1 as first drafted overstated the miss of release 1.3's hold
       plan.
     - low
     - The hold buffers are counted by class, and the miss against the plan
       is stated from the counts.
     - Run HS1 (``runs/ram128_04_hold_clock.rst``, section 1): 4,808 buffers
       against about 4,460 planned at 15 ps, 8% over.
   * - DR-49
     - No record said which paths the hold buffers serve (4,808 in release
       1.3, 0.42 mW).
     - medium
     - ``make hold-split`` counts them by the class of the pins their chains
       drive. The scan shift hops from a flop's output to the next scan
       input take 73% to 83% in releases 1.2 to 1.4, and a stitch order
       along the clock tree's leaves, not the margin, would remove most of
       them. Release 1.4 kept release 1.2's margin of 10 ps.
     - Run HS1: release 1.4 has 3,687 hold buffers (2,680 on scan hops, 208
       at synchronizers and crossings, 198 at the SRAMs, the rest in
       functional paths), and sign-off reads +8.9 ps at FF (run DS2).
   * - DR-50
     - The split of the worst path's launch and capture clocks in the
       specification, section 16.3, was given for one path of release 1.3
       only.
     - low
     - ``make clock-split`` splits the ten worst paths of a layout, and
       bounds what shorter branches or balanced gates would win.
     - Run CS1: at most the branch derates (15 to 22 ps) and the skew (12 to
       29 ps), together 33 to 51 ps on the nine tree paths of release 1.4.
   * - DR-51
     - The clock tree table of the 1.3 layout record was printed twice,
       ending in a stray word.
     - low
     - The clock tree step writes the record's table itself
       (``clock_tree_SS.rst`` beside its report), and the record holds it
       once.
     - ``make clock-tree`` on the 1.3 layout (DEF ab476d81...); section 4
       of ``runs/fast_02_layout.rst`` equals the file.
   * - DR-52
     - The power reading divided the SRAM clock pulses by a fixed
       1.0625 GHz.
     - low
     - The reading takes ``core_clk``'s period from the run's constraints,
       counts the SRAMs from the netlist and gives the pulses per SRAM and
       in total.
     - ``make power-reading`` on runs FS2 and FR2 (0.149 per SRAM, 0.892 in
       all, at 833 ps) and on run DS2 (0.456 in all for the three
       256x128).
   * - DR-53
     - Two port model differences were left untraced in the integration
       notes: ``hwdata``'s input split in 1.3 and the ``hready`` hold in 1.1
       and 1.2.
     - low
     - Both come from gates with two inputs on one net, which the models'
       writer times as switching together and a one-input timer times
       alone. Both make the models the more demanding (integration notes,
       section 6.3).
     - Run PM1 (``runs/port_models.rst``): with each input timed alone, the
       arcs of both ports agree with the open timer within 0.1 ps in all
       three releases.
   * - DR-54
     - The plan asked for a die 15% smaller and kept the specification's
       56% starting utilization. Release 1.2's cells, taps and SRAMs take
       66.3% of the largest core whose die stays within 17,090 um^2, so no
       outline met both, and the utilization check could only judge a
       start against 56% or a kept outline.
     - high
     - For release 1.5 the die goal (at most 17,090 um^2, 85% of the
       released die) takes the place of the 56% start, which stands for die
       cost (specification, section 18.1). The utilization check has a mode
       for an outline fixed by rows and sites: the core has the rows and
       sites set, its width lies within one site and 1.4 rows of 1.4 times
       its height, the die meets the goal, and the start is reported.
     - ``make utilization`` on the final layout of run A1: ``outline of 402
       rows x 2814 sites kept; start 66.31% on that outline (reported
       only)``. ``make area-utilization-403`` fails a core of 403 rows:
       ``core of 403 rows and 2821 sites, not 402 and 2814; die 17144.2 um2
       over the 17090.0 um2 goal``.
   * - DR-55
     - The plan gave the spare flops no connection that the checks accept.
       A spare flop with an open clock is an unclocked register to the clock
       gating check and to sign-off's constrained and clocks checks, and a
       scan flop off the chains fails the floorplan and views checks, which
       count every scan flop into the eight chains.
     - medium
     - Each spare flop's clock pin is on the clock net of its nearest
       register from insertion. It is taken off while the tree is built, and
       the second stitch puts it on the leaf of its nearest register. Its
       data, scan input and scan enable are tied low. The floorplan
       check, the chain description, the chain lengths and the views check
       name the spares and leave them out of the chain counts. A check of
       its own holds every spare to its record (specification, section 13).
     - On the final layout of run A1: ``make spare-check`` (440 spares as
       recorded, inputs driven, outputs unloaded, worst distance 13.48 um),
       the clock gating check (every clock pin reaches ``core_clk`` or
       ``hclk``, ``spare_06_flop`` on an ungated ``hclk`` leaf), the
       floorplan check (10,293 of 10,293 scan flops on the chains, 44 spare
       flops left out) and the views check. In run AS1 sign-off's
       constrained check found no register clock pin without a clock and no
       unconstrained endpoint in either mode, and its clocks (16 of 16
       items) and goals (5 of 5) checks passed. ``make spare-check-bad``
       fails a copy of the final layout with one spare moved by a site and
       one input opened: ``FAIL spare_00_inv is moved: (9504, 9990) FS,
       recorded (9450, 9990) FS``, ``FAIL spare_00_nand2/B is a floating
       input: no net``, ``spare-check: FAIL, 2 fault(s)``.
   * - DR-56
     - The second stitch needs the built tree, and CI stopped at global
       placement, so CI would never run the stitch that release 1.5 ships,
       and no run would show scan shift on the final order or the scan
       class of the hold buffers against the plan.
     - medium
     - CI lays release 1.5 out through the tree and the second stitch
       (``make area-restitch``), holds the floorplan and scan targets and
       reads setup on that stage, and proves its netlist equal to the RTL
       (``make area-equiv-restitch``). The own checks of the final layout
       run the scan shift through every chain and split the hold buffers by
       class.
     - Run C5, ``.ci/run`` on a clean clone of the release commit 5c9b153
       alone on the machine: 26 passed, 0 failed in 1,046 s (area-flow 111
       s, area-equivalence 19 s, setup at SS after the stitch +26.8 ps). On the final layout of run A1, ``make scan-sim`` passed 8
       chains in 1,543 cycles, and the hold split counts 36 buffers on scan
       hops against 30 planned.
   * - DR-57
     - A die 1.4 times as wide as it is high cannot have a core of that shape
       with the released margins, since the margins add 2.16 um to both
       sides. The plan did not say which of the two it holds to 1.4, nor how
       closely whole rows and sites can meet it.
     - medium
     - The aspect is held on the core, to within one row and one site, and
       the die to its area goal (specification, section 18.1). The
       floorplan check judges the core that way (setting
       ``outline_aspect_rule row_site``). The core of 402 rows is 1.400,
       its die 1.392.
     - ``make area-check-floorplan`` on the final layout of run A1: ``core
       402 rows x 2814 sites, 151.956 x 108.540 um, |width - 1.40 x height|
       0.000 um (up to 0.432 um)``, all checks passed.
   * - DR-58
     - The plan named no release run for release 1.5: nothing built it from
       a clean checkout beside releases 1.0 to 1.4 and recorded its
       sign-off.
     - medium
     - ``make signoff`` builds and signs off release 1.5 with the five
       earlier releases, and release 1.5 is signed off with ``--record``
       (run AS1), against which the release run's record check holds it.
     - Run R7, ``make signoff`` from a clean checkout of 5c9b153 (5,648
       s): release 1.5 SIGNOFF OPEN on its mutants row alone, 30 passed, the
       record check against AS1 among them; all six final DEFs equal to
       their checksums; release 1.2's sign-off was stopped by the machine's
       memory limit and run again alone (run R7b).
   * - DR-59
     - The clock slew at the registers of release 1.4 was 57.0 ps at TT,
       3 ps under its limit of 60 ps, with no margin planned.
     - low
     - Release 1.5 plans a margin of 10% on the limit, at most 54 ps at TT
       (specification, section 16.5).
     - Run AS1: 52.4 ps at TT, on a register of ``u_solver.g_store[72]``.
       Its net is driven by the word gate ``u_solver.g_store[72].u_word_gate``
       (ICGx4) straight to its 32 registers, which are spread over 21 x
       12 um.
   * - DR-60
     - ``s_axis_tready`` left release 1.4 about 99 ps later than release
       1.2, and the integration notes did not trace it.
     - low
     - ``make port-arc-diff`` gives each port group's worst arcs in two
       timing models and flags every group that moves by more than 30 ps.
       Each flagged group of release 1.5 against release 1.2 is traced to
       its route, drivers and loads in the integration notes, section
       14.3.
     - Release 1.2 against 1.4 at SS: ``s_axis_tready`` late rise
       +102.0 ps, pixel hold fall +40.6 ps and setup rise +37.5 ps, AHB
       inputs setup +32.1 ps, AHB outputs -36.9 ps, ``scan_out`` +34.4 ps,
       ``hclk`` minimum period +110.4 ps. In release 1.4 the NOR2 that ends
       the ``s_axis_tready`` path stands at x = 133.8 um, 26 um farther east
       than in release 1.2, and drives the run to the west pin through a
       BUFx2 where release 1.2 had a BUFx8 (107 ps later at SS). Release
       1.2 against 1.5: 6 of 8 groups flagged at SS, each traced.
   * - DR-61
     - The top-level class of the hold split grew from 60 buffers in release
       1.2 to 426 in release 1.4, and no reading said what logic it holds.
     - low
     - ``hold_split.py --trace-top`` follows the chains of the class. They
       end on cells without a hierarchical name, because the flattened
       logic keeps none: in release 1.2 39 repair buffers, 28 gates and 4
       input port buffers. In release 1.5 most of the class is the line
       buffer's write path to the SRAMs, not logic at the top level.
     - Final layout of run A1: 201 buffers on 56 chains. 47 chains (186
       buffers) start at ``u_line_buffer.queue_test``, and 54 chains (197
       buffers) end at the SRAMs' ``wd_in`` through a synthesized inverter
       (48 of the 58 load gates are INVx2).
   * - DR-62
     - The static drop of release 1.4 was lower on VSS (0.37%) than on VDD
       (0.66%), and the record did not trace why.
     - low
     - The worst point of each rail is read from sign-off's IR report of
       release 1.5 and given in the integration notes, section 14.4.
     - Run AS1: 0.71% on VDD (4.96 mV) and 0.73% on VSS (5.08 mV), both
       worst at x = 75.1 um, y = 101.5 to 101.8 um, at the north end of the
       pin channel between the third and fourth SRAMs. Run AI1
       (``runs/area_03_ir.rst``) solved both rails of releases 1.2, 1.4 and
       1.5: the worst point of every rail is a large clock buffer at the far
       end of an M1/M2 rail segment in an SRAM pin channel, fed through one
       M2-to-M5 stack, and the rails alternate by row. In release 1.4 the
       root clock buffer and a 14.2 uA clock gate in the row below shared a
       VDD segment but no VSS segment (36.4 against 20.2 uA), which gave the
       higher VDD drop; in release 1.5 the root buffer's neighbours draw
       about the same on both rails (31.0 against 29.9 uA), and the rails
       differ by 0.12 mV.
   * - DR-63
     - No plan gave the hold buffers that release 1.5 would need, by class,
       before it was laid out.
     - low
     - The floorplan reading plans them at the 10 ps margin, by class, from
       release 1.2's split and the second stitch's reading on release 1.2's
       tree: 563 in all, 30 of them on scan hops (run AC1, section 4).
     - Final layout of run A1: 923 hold buffers against 563 planned (2,750
       in release 1.2). The scan class met its plan within 6 buffers (36
       against 30; 2,217 in release 1.2), and so did ``u_pixel_in`` (93
       against 92) and the synchronizers and crossings (188 against 174).
       The plan missed on the SRAM interface (226 against 171), the
       top-level class, which is the write data to the SRAMs (201 against
       60, DR-61), and the other units (177 against 34).
   * - DR-64
     - Software that polls STATUS sees SOLVED but must read RESULT_COUNT,
       which copies the result set into the shadow, to learn whether the
       newest solve faulted.
     - medium
     - STATUS.LAST_FAULT, bit 9, copies ``status_result_fault`` (interface
       specification, revision 1.6, section 6.2). The frozen RTL of
       release 1.5 changes, because the field needs a new term in the
       read data, and the change is made as a metal-only ECO with one spare
       cell. The RTL and bench changes are patches applied to a copy.
     - Bench runs ``test=fault`` and ``test=reset_fabric`` with
       ``eco/last_fault_bench.patch``; ``make metal-bench-unpatched`` and
       ``make metal-bench-shadow`` fail as they must (runs/mutants.rst,
       section 7). Cone proof ``make metal-cone-proof``; sign-off ``equiv``
       and ``rtl`` of run MS1.
   * - DR-65
     - Release run R7 ended with exit status 2, because the out-of-memory
       killer stopped release 1.2's sign-off while a static-drop reading
       ran beside the release run.
     - medium
     - The release run of release 1.6 runs alone on the machine from start
       to end under ``scripts/memory_peak.sh``, which records the peak
       memory in use and any out-of-memory kill.
     - Release run R8 (``runs/release_1.6.rst``): 7,386 s alone, exit 0,
       peak memory in use 46.5 of 48.3 GB, no out-of-memory kill, so two
       sign-offs at once fit for seven releases.
   * - DR-66
     - The reading that found the SRAM write paths repaired to 37.8 to
       43.4 ps of hold at FF was made on trial AT1, not on the released
       layout, and 923 hold buffers are 1.6 times the plan.
     - low
     - The reading is repeated on release 1.5's final DEF with sign-off's
       parasitics, and the record states what a later layout changes in
       hold repair. The ECO's touched paths are read for hold at FF.
     - Run AH1 (``runs/metal_03_hold_reading.rst``): 398 buffers on the
       write paths, worst 18.4 ps and median 36.4 ps at FF, 125 buffers
       removable at a 10 ps margin. ``make metal-hold-touched`` on run MS1
       (``runs/metal_02_layout.rst``).
   * - DR-67
     - The specification says each pixel input register stands within
       20 um of its pin, while release 1.5 places the first cells behind
       four pixel inputs 57 to 64 um away.
     - medium
     - The specification states per release what holds for those
       distances (section 18.2), and the integration notes give the
       Liberty arcs of those ports (section 14.10). The next layout of the
       block places every input register within the rule.
     - ``make pixel-ports`` on the six released layouts: the data
       registers keep the rule in releases 1.0 to 1.4, and the tuser and
       tvalid registers are 59.5 to 141.3 um away in every release.
       ``make pixel-arcs``.
   * - DR-68
     - 43 of release 1.5's 44 spare flops stand behind a clock gate, and no
       table said which flop can serve which fix.
     - low
     - The integration notes list the spare flops by clock domain and gate
       enable (section 14.9), and the release notes of release 1.6 list the
       spares used and those left.
     - ``make spare-flops``: 43 flops behind 27 gates and ``spare_06_flop``
       on a free-running ``hclk`` leaf; ``make spare-flops-bad`` fails as it
       must.
   * - DR-69
     - The spare check was written for an untouched set of spares.
     - medium
     - ``check_spares.py --used`` reads the patch's used spares and holds
       them off their tie nets and driving a load, and ``--dont-touch``
       reads the stages' record of the flag. The other spares keep every
       earlier rule.
     - ``make metal-checks`` (spare check on the ECO layout); ``make
       spare-check-bad-used`` fails on a copy whose used spare is back on
       its tie net.
   * - DR-70
     - The layers that the ECO keeps cannot be chosen before the route,
       since the router also moves neighbouring nets and clock wiring.
     - medium
     - ``[frozen] layers`` lists the layers that trial MT1 of the whole ECO
       left unchanged, and the layout record gives the reason for each
       changed layer.
     - Trial MT1 and run MS1: ``frozen`` passes on M7, M8, M9, V6, V7 and
       V8, with 5 nets rerouted, all of them touched by the patch.
   * - DR-71
     - ``dont_touch`` on every spare and tie net stops the patch and the
       route.
     - medium
     - The patch and route stages lift the flag from the used spare, its
       tie net and, for the reconnection, its tie cell, and set it again
       before saving. Each stage writes the state of every spare and tie
       net.
     - Logs of stages 1_patch and 2_route; ``make metal-checks``, whose
       spare check reads the record of the last stage (484 of 484 set).
   * - DR-72
     - The first wording of LAST_FAULT gave no single value after a core
       reset.
     - medium
     - After a core reset LAST_FAULT reads 0 until a solve faults, because
       the core's reset clears its result (interface specification,
       section 6.2).
     - Bench run ``test=fault``: a core reset after a faulted solve reads 0
       during the reset, then 0, 0 and 1 at the first fault of the
       streamed swaths.
   * - DR-73
     - The model is locked, so the bench cannot take LAST_FAULT from a
       changed model.
     - low
     - The bench patch takes LAST_FAULT from the fault that the model
       gives for each solve, and no model patch is needed.
     - ``lock`` passing in all seven configurations in release run R8.
   * - DR-74
     - A second copy step would take CI past 20 minutes.
     - medium
     - CI runs release 1.6's copy (bench, coverage and mutants) in place of
       release 1.1's, which 1.6's copy contains with one field more. The
       release run keeps release 1.1's own step.
     - CI run C6 alone on the machine (``runs/release_1.6.rst``): 26 steps
       passed in 1,004 s; release 1.6's copy and bench took 132 s, against
       146 s for release 1.1's in run C5.
   * - DR-75
     - The whole-netlist proof of a patch did not end in release 1.1.
     - medium
     - The patch is proved on the cone of ``hrdata[9]`` with the registers
       as cut points, before the layout, and the whole netlist rests on
       sign-off's ``equiv`` and ``rtl``.
     - ``make metal-cone-proof`` (2^18 assignments of 18 cut points) and
       ``make metal-cone-proof-bad``; ``equiv`` and ``rtl`` of run MS1.
   * - DR-76
     - Released documents were said to stay unchanged while findings
       revise them.
     - low
     - The release notes of release 1.6 list every document that changed
       and why.
     - ``doc/release_1.6.rst``, section 4.
   * - DR-77
     - With the shift constraints the timer finds no path into the 384
       SRAM write data pins, and run AH1 did not trace why. With
       ``scan_en`` at 1 every clock gate's SE is 1, and the timer takes the
       gate's rising CLK to GCLK arc as disabled by the constant, so the
       SRAM clocks and every register behind a gate get no rising clock
       arrival in shift, and 13,951 endpoints are unconstrained.
     - medium
     - No constraint changes. The SRAM clock and ``wd_in`` do toggle in
       shift, but the wrapper drives ``ce_in`` with ``chip_enable &
       ~test_enable``, so no SRAM access happens there. ``make
       shift-wd-trace`` times the shift mode with the gates' SE pins free.
       Whether sign-off's own shift timing times the gated registers was
       not traced.
     - Run SW1 (findings record of release 1.7, section 1) on release
       1.5 with the SE pins free: 0 unconstrained endpoints, write pins
       hold 18.4 ps at FF and setup 9,562 ps at SS, worst shift hold of
       the design 2.4 ps (12.7 ps as written). ``make shift-wd-trace-bad``
       fails on the functional constraints. The reading of release 1.7
       is in the layout record of release 1.7.
   * - DR-78
     - The netlist comparison of release 1.6's plan gave two changed
       ``u_solver.convert_result`` endpoints (bits 8 and 12) and 3,529
       others that differ without a new register, for a change of one
       STATUS bit.
     - medium
     - The comparison read a negation as taking the AND after it (``!A *
       !B`` as ``!A ^ B``), and each negation now binds to its own
       operand. The two bits differ in structure only, by a redundant
       term. Repeated syntheses of the patched copy are compared byte for
       byte. The netlist patch of release 1.1 rests on its own proof of the
       whole netlist and is not derived again.
     - Run SR1 (findings record of release 1.7, section 2): 11,243
       endpoints equal and ``hrdata[9]`` alone changed; ``make
       metal-cone-proof`` passes (2^18) and ``make metal-cone-proof-bad``
       fails; the 32 result bits proved equal to the RTL by SAT; every
       synthesis of the copy gives 1170f522da8e... (``make
       synth-repeat``); ``make synth-repeat-bad`` fails on a netlist with
       one cell changed.
   * - DR-79
     - The spare check fails a used spare with any input on its tie net,
       so a fix that uses a spare with one input left tied cannot pass,
       and no check holds a spare flop to a free-running leaf.
     - medium
     - A patch line ``tie INST/PIN net NAME`` lists the inputs that a
       used spare keeps on its cluster's tie net, and ``check_spares.py
       --free-running`` holds each listed spare flop on an ungated leaf of
       its clock. The ECO scripts do not yet accept a tie line.
     - ``make spare-check-tied`` passes and ``make spare-check-bad-tied``
       fails (``spare_07_oa21/A2 is used but on tie net spare_07_low``);
       ``make spare-check-free-running`` passes on release 1.5 and ``make
       spare-check-bad-gated`` fails naming
       ``u_ahb_regs.u_shadow_gate.u_icg``; the reports of releases 1.5
       and 1.6 are unchanged (findings record of release 1.7, section 3).
   * - DR-80
     - Release run R8 peaked at 46.5 of 48.3 GB with seven releases, 296 s
       into its sign-off phase, with two sign-offs in their first minutes
       and both chains of checks extracting beside them. Release 1.7 adds
       a layout, a sign-off and its checks.
     - medium
     - ``make signoff`` runs two sign-off chains, each followed by its own
       checks, so that no check runs beside two sign-offs. The build
       chains run only checks that read their own layout or the RTL.
       ``scripts/memory_peak.sh`` writes a trace, and the chain logs give
       each step's start.
     - Findings record of release 1.7, section 4: one timing run of a
       40,000-cell layout took 1.57 GB, and the peak is expected at most
       about 43.4 GB (4.9 GB spare) in about 10,000 s. Release run R9
       peaked at 47.0 GB (1.3 GB spare), with two sign-offs starting
       together; each sign-off now holds a lock through its first 450 s,
       not yet measured in a release run (release record of release 1.7).
       Open.
   * - DR-81
     - Release 1.6 changed eleven masks (M1 to M6, V1 to V5) for a patch
       whose new wiring needs only M1 to M4 and V1 to V3.
     - low
     - ``metal/route_keep.tcl`` keeps a touched net's released wire and
       routes only its new branch, and ``scripts/layer_diff.py`` compares
       two DEFs mask by mask. Release 1.6 is not laid out again.
     - Runs MK1 to MK5 (record of runs MK1 to MK5, section 2, and findings
       record of release 1.7, section 5): MK5 changes seven masks (M1 to
       M4, V1 to V3) with no router violation, setup +20.0 ps and hold
       +5.9 ps as in release 1.6; MK4, limited to M4, leaves 1,778
       violations. Release 1.6's checksum is unchanged.
   * - DR-82
     - Spare flops on free-running leaves throughout would cost the clock
       power that run AS0 measured for a tree that takes every spare flop
       as a sink (0.10 mW).
     - low
     - Six spare flops take existing free-running leaves beside the
       fabric registers and the four core control units, and the other 38
       keep their nearest register's leaf (plan of the release 1.7 layout,
       section 4).
     - The spare table of that section, and the clock power by group of
       run RT5 (layout record of release 1.7): clock network 2.086 mW
       against the goal of 2.20 mW. ``make spare-flops`` on release 1.7
       finds 7 free-running flops and 37 behind a gate.
   * - DR-83
     - A plan of 563 hold buffers leaves 38 for the write data paths if
       the other classes keep release 1.5's figures, against 398 on those
       paths in release 1.5.
     - medium
     - The plan reads every class of release 1.5 (run AH2) and plans 552
       buffers by class, and ``make hold-split`` counts them on the final
       netlist.
     - Run AH2 (plan of the release 1.7 layout, section 3.3). The hold
       split of release 1.7's final layout counts 557 hold buffers against
       552, none in the SRAM interface class (layout record of release
       1.7).
   * - DR-84
     - Hold, the clock tree, the spare flops' clocks and power cannot be
       judged at placement, since release 1.5's write pins read 11 to 17
       ps apart between placement, global route and extraction.
     - medium
     - Each is judged on routed trials through leakage recovery, with
       sign-off's timing and power checks on the trial's layout.
     - Trials T1 to T5 and run RT5 (layout record of release 1.7): 1,057,
       844, 1,022, 675 and 557 hold buffers; on T5 setup +24.8 ps at SS,
       hold +8.1 ps at FF, power 33.465 mW, clock slew 58.06 ps at TT
       (limit 60 ps).
   * - DR-85
     - CI through placement would not reach the stitch after the tree
       that release 1.7 ships, nor prove its netlist.
     - medium
     - CI lays release 1.7 out through the stitch after the tree (``make
       respin-restitch``), holds the floorplan and scan targets on that
       stage (``make respin-check-floorplan``), reads setup there and
       proves its netlist equal to the RTL (``make
       respin-equiv-restitch``).
     - CI run C7 (release record of 1.7).
   * - DR-86
     - The first wording of the ECO route finding gave a cause for
       release 1.6's eleven masks that no run had shown.
     - low
     - The finding gives the cause by the masks that each route trial
       changed.
     - Runs MK1 to MK5 (record of runs MK1 to MK5, section 2): 11, 9, 9,
       13 and 7 masks.
   * - DR-87
     - After CLEAR_LAGS, swath A (96 beats) and swath B in the next cycle:
       B starts while CLEAR_PENDING is still 1, because the pending clear
       ends only at A's update, 31 cycles after A's tlast beat. B folds as
       R = A_B and A's lags are lost. The same holds up to 29 idle cycles.
     - high
     - One valid swath at a time claims the pending clear. A claimer that is
       dropped hands the clear to the swath in progress or frees it
       (specification, section 8). The case generator's refusal of a
       clearing swath without a pause is gone.
     - Bench run ``clear_chain`` (gaps of 0 and 29 cycles, a clear written
       in mid-swath, a discarded clearing swath): fails on release 1.7 and
       on the RTL of releases 1.3 and 1.4 without the mends, passes on
       releases 1.3, 1.4 and 1.8.
   * - DR-88
     - hresetn falls in the wait state of a transfer sampled at the first
       edge after an earlier reset. The held transfer has priority over the
       reset in the response register, so hresp is 1 after the first hclk
       edge of the new reset, and at power-up on some start states.
     - medium
     - hresp is masked by the fabric reset, and hreadyout is high from the
       first hclk edge after the fall (interface specification, section
       5.2). An asynchronous clear of the held transfer by hresetn is not
       used, since the raw reset may reach only synchronizer chains.
     - Bench run ``ahb`` (seven cases of a reset in the wait state) and the
       check in every run from the first edge of each reset: fail on
       release 1.7 and on the RTL of releases 1.3 and 1.4 without the
       mends, pass on releases 1.3, 1.4 and 1.8.
   * - DR-89
     - A fabric reset falls shortly before the core edge that captures a
       configuration transfer. The fabric register takes its reset values
       at the next hclk edge, and nothing orders that against the core copy
       of the reset, so the core can capture reset or torn values. The
       status direction has the mirror case under core_rst_n.
     - high
     - Neither transfer register takes a reset, so a capture that races
       the reset takes a whole transfer (specification, section 12).
     - Checker bound into the crossings in every run of the project's
       bench: a transfer register changes only when a transfer starts. It
       fires in runs ``reset_core``, ``reset_fabric``, ``reset_sweep`` and
       ``fault`` on release 1.7, in ``reset_core``, ``reset_fabric`` and
       ``reset_sweep`` on the RTL of releases 1.3 and 1.4 without the
       mends, and never on releases 1.3, 1.4 and 1.8.
   * - DR-90
     - The shift constraints hold scan_en at 1, which reaches the SE pin of
       every clock gate. The timer then drops each gate's clock arc, and
       13,951 endpoints behind the gates, the SRAM clocks and the lockup
       latch hop are untimed in shift.
     - high
     - Shift holds the SE pins of the scan flops on the chains at 1 and
       leaves scan_en and the gates' SE pins free (specification, section
       18.2). The hand-off shift SDCs follow.
     - Runs XT1 and XT2 on release 1.7's layout and sign-off run XS2 on
       release 1.8 (release 1.8 layout record), and runs FS4 and DS3 on
       releases 1.3 and 1.4.
   * - DR-91
     - Layout XL1 of release 1.8: the 32 registers of word 34 of the
       solver store hang on one ICGx5 over a wide box, and sign-off reads
       63.3 ps of clock slew at TT against the limit of 60 ps. The tree
       builder's limit of 150 ps at SS passes it.
     - medium
     - A stage after the route splits such a gate with a twin for the far
       half of its registers (specification, section 16.7).
     - Trials GS1 to GS5 and run XS2: 52.76 ps at TT. Release 1.3's run
       FS3 read 64.0 ps at the registers of solver word 5, and run FS4,
       with the split, 50.5 ps.
   * - DR-92
     - A swath that holds a pending clear is dropped for an overflow while
       the next swath is in progress. Sign-off's mutant that inverts the
       ENABLE term of the hand-off survives, because no short run drops a
       swath after it closed.
     - medium
     - None in the design. The long overflow run gets two cases, with the
       next swath started with ENABLE 1 and with ENABLE 0.
     - ``make fix-overflow-sim`` passes, and ``make fix-overflow-mutant``
       sees both cases fail on the mutant.
   * - DR-93
     - Layout D2 of release 1.4 with the mends: hold repair after global
       routing leaves +11.0 ps at FF, and detailed routing takes one scan
       input to +1.5 ps. The ECO stage repairs only below 0 ps, and leakage
       recovery then refuses to start below its 5 ps margin.
     - medium
     - Release 1.4's ECO stage repairs hold on the routed layout to the
       repair's own margin of 10 ps (specification, section 16.4).
     - Layout D3 ends at +11.5 ps at FF in the flow and run DS3 reads
       +11.3 ps.

2 Minor points
==============

The following points were noted without a failing case, and each is settled in
the specification:

* The sign-off IR-drop check adds 3 mW to the SRAM view's own clock power, so
  its figure is conservative.
* The OVERFLOW flag is sticky but does not block later swaths.
* K_MINUS_1 holds only k = 1 to 8.
* A stitched scan chain must not end on the first stage of a synchronizer.
