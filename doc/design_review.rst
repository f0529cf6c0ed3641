Design review
=============

The plan of the engine was reviewed against the requirements before any design
work, by working concrete cases through it. A second round on the plan and the
requirements added cases P1 to P5, and a third round on the crossing that
holds the configuration twice added C1 to C9, a fourth round on a warm start
of the carrier loop, a proposal now withdrawn, added W1 to W7, and a fifth
round on the 1.1 GHz speed grade added G1 to G5 and S1 onward. Each row gives the failing case
as it stood in the plan, its severity, the fix that the specification now
carries, and the test or run that shows it. Bench runs are named by their
``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``burst_valid`` low for one cycle in the payload. A stall taken from the
       registered valid closes the gates one edge late, so the empty slot
       advances the NCO, the delay line and the LMS. Two empty cycles in a row
       freeze the port register and hang the engine.
     - high
     - Four-entry input FIFO behind the port registers, outside the stall. The
       pipeline advances only on a slot with a sample in the phases that take
       input. ``burst_ready`` follows the FIFO's free space one beat ahead.
     - ``gaps`` run, bit for bit against the unstalled model output
   * - R2
     - ``sym_ready`` falls in cycle c. With the stall registered once more, the
       gates close only for edge c+3 and three symbols must be held in a
       two-entry skid buffer.
     - high
     - The stall is decoded from registers only (FIFO and skid occupancy,
       burst controller state) and acts at the next edge.
     - ``backpressure`` run; stall timing to every gate enable at SS after
       placement
   * - R3
     - The port contract was unstated and every register was gated by the
       stall, so the skid buffer could not pop when ready returned.
     - medium
     - Valid and ready rule on both ports in the interface specification.
       Port registers, input FIFO, skid buffer and stall logic are outside the
       stall, and ``sym_ready`` drives the skid buffer's select.
     - ``backpressure`` run, including ``sym_ready`` low for exactly two
       cycles
   * - R4
     - A burst starts the cycle after the previous one ends. Updates enabled
       from the controller's phase cut the first burst's last updates or mix
       its tail with the next burst's head.
     - medium
     - Every slot carries a tag (valid, phase, first, last, context), and
       every loop update, LFSR step and gain select follows the tag at its own
       stage. The next burst's collect starts after the save.
     - ``backtoback`` run, including the saved context read back by the next
       burst of that context
   * - R5
     - A burst ends and no further burst comes. The controller waits for
       input, the stall holds, and the last symbols and the save never come.
     - high
     - The drain pushes fill slots through without input.
     - ``backtoback`` run, one burst followed by idle input, ``sym_last`` and
       the save within a fixed bound
   * - R6
     - An invalidate of a context whose burst is in flight is overwritten by
       that burst's save.
     - medium
     - Invalidates are applied to the valid bits only at a configuration
       snapshot, which never falls between a burst's load and its save. An
       invalidate that the burst's own snapshot applies to its context also
       keeps that burst's save from setting the valid bit, so the invalidate
       always wins.
     - ``ring`` run, invalidates placed in collect, FFT, training, payload and
       the save cycle; ``backtoback`` run, an invalidate taken in the collect
       of a burst on its own context (F2)
   * - R7
     - The ring has no backpressure, and back-to-back writes overrun a
       four-phase crossing per write. Writes during a core reset are lost.
     - high
     - The ring-side registers are the storage, written at ring speed. One
       snapshot crosses per burst from a held copy.
     - ``ring`` run at the fastest frame rate with read-back; ``resets`` run
   * - R8
     - A tap at +2,047 rounds to -128 and flips sign.
     - medium
     - Saturate after the rounding (2,040 to 2,047 give 127).
     - ``saturate`` run against the model, which drives a tap to +2,047
   * - R9
     - Clock gates at 150 ps and flops at 300 ps give a spread of 150 ps
       against the 80 ps skew bound.
     - high
     - Each gate sits among its own flops and drives them directly or through
       one buffer.
     - Insertion and skew script on the routed design at SS (not run yet)
   * - R10
     - The context RAMs faced a 10 um channel that their halos covered, and
       1,036 pins entered one channel.
     - medium
     - Both context RAMs face west with 14 um of placeable room in front,
       halos of 2 um.
     - Floorplan check in CI; global route congestion at the pin edges
   * - R11
     - The equalizer, LMS and ring node needed 6,050 um2 at 53% against
       4,040 um2 above the context RAMs.
     - medium
     - Context RAMs to the east half of the south edge, the equalizer and
       LMS over and west of them, the ring node to the north-east.
     - Placement density map and broadcast net lengths after global
       placement

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The core reset arrives with the engine in the payload and the FIFO
       empty. The stall closes every gate, so the synchronous reset never
       reaches burst control or the tags, and stale symbols come out after
       the reset.
     - high
     - While the distributed core reset is asserted, every clock gate is
       forced open and every SRAM enable held low. The minimum reset length
       covers the reset tree.
     - ``resets`` run, core reset in the payload with the FIFO empty
   * - P2
     - An invalidate that arrives while an earlier one crosses is cleared by
       the earlier acknowledge and never reaches the core.
     - medium
     - The hold copy takes the pending bits when a transfer starts and clears
       them from the pending mask in that cycle. A later frame sets pending
       bits for the next transfer, and a set wins over a clear.
     - ``ring`` and ``ringstall`` runs, an invalidate taken at the fifth
       ``ring_clk`` edge after the FFT entry of burst 0, while the registers
       are held, and checked by burst 1 of that context
   * - P3
     - The context word had no frequency estimate, and a loaded integrator
       either overrode the new tone estimate or corrected an old preset.
     - medium
     - The word holds the frequency estimate. The tone estimate sets the
       starting frequency, the integrator and correction are cleared at the
       load, and an invalid context starts at phase 0.
     - ``workload`` and ``backtoback`` runs against the model, bursts of one
       context with different offsets
   * - P4
     - The first training update used an undefined older sample from the
       delay line, which depended on input timing.
     - medium
     - Slots that are not training or payload shift zeros into the delay
       line, and fill slots precede symbol 128.
     - ``gaps`` run, bit for bit against the unstalled model output
   * - P5
     - Under backpressure, the next burst's configuration snapshot reached
       the core before the previous burst's last LMS updates.
     - medium
     - The next burst's collect starts after the save, and the core applies a
       snapshot only between the start of collect and the load.
     - ``ringstall`` run, a step size change between two bursts under random
       backpressure

Third round
-----------

The configuration crossing was changed to hold the configuration twice, in
the ring side registers and the core's active copy, since the ring side hold
copy counted against the share of flops behind a gate with the stall. The
changed plan and the requirements were reviewed before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The first draft requested the snapshot at the start pop and retried an
       attempt given up under a stall. A write landing between the first
       grant and a retry then entered this burst's snapshot under ``gaps``
       but not without stalls, so the output depended on the stall.
     - medium
     - The request is raised at the advancing edge that enters the FFT and
       taken in FFT stages 0 to 6, where the stall is low, so the first
       attempt is taken.
     - ``ringstall`` run, writes around each FFT entry under random
       backpressure and gaps, bit for bit against the unstalled run
   * - C2
     - A burst dropped in collect, or a collect restart, in the middle of an
       attempt let the next burst take a grant made before its start.
     - medium
     - Removed with C1: a burst requests only when it enters the FFT.
     - ``ring`` run, bursts dropped in collect before a snapshot
   * - C3
     - With the request or ``taken`` behind a gate that takes the stall, a
       long stall would hold the registers still and overflow the write
       queue at back-to-back frames.
     - low
     - The request, ``taken``, the acknowledge and the queue are outside the
       stall. Assertions: the queue is never written while full, and the
       core decides within seven cycles of the synchronized acknowledge.
     - ``ringstall`` run, ``sym_ready`` held low for 20,000 cycles across a
       snapshot with back-to-back write frames, then every register read
       back; assertions ``queue_room`` and ``decision_bound``
   * - C4
     - ``taken`` reaches the ring side in time only if it has its own
       synchronizer with the request's bound, and the core must decide once
       per attempt.
     - low
     - Both are stated, with a two-cycle lead of ``taken`` over the falling
       request.
     - ``ring`` run, invalidates at FFT-entry offsets -1 to 8; assertions
       ``taken_lead`` and ``taken_before_release``
   * - C5
     - The grant comes at the third or the fourth ``ring_clk`` edge after
       the request, depending on the phase of the clocks, so a write at
       either edge can go either way.
     - low
     - The plan and the interface give both edges, and the bench accepts
       either outcome for a byte 3 on those two edges only.
     - ``ring`` run, byte 3 swept over the edges around the FFT entry;
       assertion ``grant_timing``
   * - C6
     - The registers can be held for five ``ring_clk`` edges with a fast ring
       clock, so two writes can queue, and a write at the release edge goes
       behind a queued one.
     - low
     - Five edges and both queue rules are stated, and the queue has two
       entries.
     - ``ringstall`` run, back-to-back writes across each snapshot;
       assertions ``hold_bound``, ``hold_still`` and ``queue_drain``. The
       second queue entry is never filled in simulation.
   * - C7
     - The core always decides before a ring reset could withdraw the
       acknowledge, so the plan's stated protection never acts. The real
       guard is timing, and a gated acknowledge would glitch.
     - low
     - The acknowledge is a flop cleared by the first reset stage, and the
       plan gives the timing argument.
     - ``resets`` runs, ``ring_rst_n`` falling at edges around a grant;
       assertions ``grant_out_of_reset`` and ``copy_matches``
   * - C8
     - The plan gave no figures for the share of flops behind a gate with
       the stall.
     - low
     - The share is measured on each final netlist by the target check and
       its report.
     - ``make backend-check``, gated flop report
   * - C9
     - The interface specification still described the hold copy.
     - low
     - Its transfer and request tables follow the plan.
     - ``ring`` and ``resets`` runs, written from the new rows

Found during design
-------------------

These were found while the model and the bench were written. They stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The tone is searched on X only. Any fixed preamble head can be rotated
       entirely into Y by the fibre, and then the FFT finds no tone and
       acquisition fails. With the head X = (1+j), Y = (1-j) the blind state
       is ``|a| = |b|`` with ``b = -ja`` in the polarization matrix.
     - medium
     - None in this block, since the requirements fix an X-only search.
       Searching ``|X| + |Y|`` would remove the blind state.
     - The channel model keeps at least a quarter of the tone power on X, so
       no case reaches it
   * - D2
     - The saved frequency estimate and integrator are never loaded back
       (P3), so no port shows them and a fault in their storage is unseen.
     - low
     - None. They are kept as the record of the ONU. The warm start would
       have loaded them back, but it is withdrawn (W1).
     - Not covered. Mutants 10 and 14 (a staging gate's enable and a write
       data bit) survive, and stay unobservable in release 1.0.1, whose RTL
       is unchanged.

Faults found after release 1.2
------------------------------

These three faults were found in release 1.2's RTL by runs from the ports
beyond the bench's own, and are fixed in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``burst_ready`` and ``sym_valid`` were cleared by the reset's third
       stage, so both were still high at the fourth edge that samples
       ``core_rst_n`` low, where the units reset. A beat offered there was
       taken and lost, with its whole burst if it was a start beat, and a
       symbol was taken.
     - medium
     - Both are cleared from the second stage and fall after the third edge.
       The release timing does not change.
     - ``resets`` runs, core resets in idle, collect and the payload with a
       beat and a symbol offered, and a check in every run that nothing is
       taken from the fourth edge while the reset acts
   * - F2
     - An invalidate taken in the collect of a burst on its context was
       applied at that burst's own snapshot, before its load, and the
       burst's save then set the valid bit again. The next burst loaded the
       saved word.
     - medium
     - The context store records that the burst's own snapshot invalidated
       its context, and the save then leaves the valid bit clear.
     - ``backtoback`` run, bursts on context 6 with the invalidate sent
       after beat 60 of the second
   * - F3
     - The assertion ``request_at_entry`` required a new rise of the request
       at each FFT entry. A ring reset over two entries leaves the first
       attempt undecided, and its request is still high at the second, so
       the assertion stopped a legal simulation.
     - low
     - The assertion accepts a request still high from an undecided attempt.
       Release 1.2.1 also accepted a request that falls at an entry whose
       edge sees the grant, which hid F4, and release 1.2.2 replaced that
       term with F4's pending raise.
     - ``backpressure`` run and ``resets`` runs, a ring reset of 1,650
       ``ring_clk`` cycles over two bursts sent back to back

Faults found after release 1.2.1
--------------------------------

This fault was found in release 1.2.1's RTL by a sweep of the ring reset's
release from the ports, and is fixed in release 1.2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F4
     - A request still high through a ring reset is granted after it. Where
       that burst is past stage 6, the core gives the attempt up, and the
       acknowledge stays high until the handshake closes. A burst that
       entered the FFT in that time could not raise its request, and nothing
       raised it later, so it took no snapshot and ran with the
       configuration from before the reset. ``request_at_entry`` accepted
       this where the grant reached the core at the entry edge, and
       ``decided_before_release`` fired on a legal new request raised just
       after the acknowledge synchronizer fell.
     - medium
     - An entry whose raise is blocked leaves a raise pending, which raises
       the request at the first edge that sees the acknowledge and ``taken``
       low, in FFT stages 0 to 6. ``request_at_entry`` accepts a burst
       without a request only with the raise pending, a new assertion
       (``raise_in_window``) fails a pending raise still unserved at stage 7,
       and ``decided_before_release`` fails only an attempt that was already
       waiting at the edge that cleared the acknowledge.
     - ``resets`` runs, seeds 3 to 6: four bursts that enter the FFT as the
       late grant of a ring reset closes, released 5 to 8 ``ring_clk``
       periods before the entry, after a burst that took a configuration
       other than the reset values

Warm start review
-----------------

The warm start (plan, section "Warm start from the saved frequency") was
reviewed against the requirements and the plan by working each case below
through the bit-exact model with the warm start on. The proposal is withdrawn
because of W1 and kept as a record, so the engine, its cases and its tests are
unchanged, and the fix column gives what a new design of the change would
need.

Every figure comes from a run of the patched model. ``make eco-warm-model``
gives the window and lock figures of the proposal itself. ``make
eco-warm-review`` builds the same patched copy and then runs the review's own
runs in it, one subcommand of ``eco/warm_start/review.py`` each, with the log
of each in ``build/eco/warm_start/logs/review_<run>.log``. A run is named
below by its subcommand (for example ``moved``), and each prints its key
figures as ``FIGURE review_`` lines. The ``edge`` run (returns at the edge of
the offset range) and the ``chain`` run (six bursts of one ONU in a row) found
nothing and back no row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The 16 returning ONUs of the lock run lock after 230 symbols on
       average cold and 240 warm. Started at the exact carrier frequency they
       lock after 236, and with the start phase also taken from the burst's
       first 40 symbols they lock after 0. The lock time is the pull-in of
       the random carrier phase of each new burst, and the equalizer does
       not wait for the loop either (the slicer agrees with the training
       sequence from symbol 149 on average cold, 152 warm). The change
       cannot deliver its purpose.
     - high
     - Withdraw the warm start. A shorter pull-in needs a
       start phase taken from the burst itself, which the saved word cannot
       give.
     - ``make eco-warm-review`` runs ``lock`` (230, 240, 236 and the
       slicer figures) and ``phase`` (0), and ``equalizer`` for the
       equalizer error. The lock figures of ``make eco-warm-model`` repeat
       230 and 240, with the patched model test
       ``test_warm_start_locks_sooner`` as its expected failure.
   * - W2
     - The lock time counts symbols until the held frequency stays within
       8 units of its final value, and 15 of 16 cold starts already begin
       inside that band. A warm start whose integrator is held for its first
       64 training symbols reads 24 symbols instead of 240, with no lower
       equalizer error. The figure also has a standard error of 14.1 symbols.
     - medium
     - Measure the phase error and the equalizer error over the preamble, on
       enough ONUs that the standard error is well below the claimed gain.
     - ``make eco-warm-review`` runs ``lock`` (15 of 16, and the standard
       error) and ``equalizer`` (24 against 240, and the equalizer error).
       No test, since the change is not built.
   * - W3
     - The window is the sum of three largest values and accepts a move of
       up to about 77 units. An ONU that moved 72 units, with an accurate
       tone estimate, starts warm in 12 of 12 draws, 72.0 units off against
       2.9 cold, and locks after 460 symbols against 142.
     - medium
     - Derive the window from the drift and the saved frequency error only
       (16 with margin), so that large tone estimate errors start cold.
     - ``make eco-warm-review`` run ``moved``. No test, since the change
       is not built.
   * - W4
     - Burst 0 of the ``saturate`` case never locks and saves 1,974 for a
       carrier at 2,048, with the integrator at -4,716 and not saturated. A
       good return of that ONU has ``d = -74`` in 3 of 4 draws (-78 in the
       other) and starts warm 74 units off in all 4.
     - medium
     - Keep a lock flag in a spare bit of the ``u_context_ram1`` word (bits
       116 and up are zero at N = 2), set at the save only when the held
       frequency stayed in the lock band, and require it for a warm start.
     - ``make eco-warm-review`` runs ``saturate`` (burst 0) and
       ``failed-save`` (the good return). No test, since the change is not
       built.
   * - W5
     - With a payload ki of 4 and kp of 1, a setting without payload
       decision errors, the saved frequency error is 25.1 units rms and 76.4
       at most, against 2.3 in the window. 10 of 12 returns then start
       farther from the carrier than their own tone estimate.
     - medium
     - Derive the saved frequency term at the payload gains that a warm
       start must accept, and state that range. The lock flag of W4 also
       covers it.
     - ``make eco-warm-review`` runs ``gains`` (25.1 and 76.4) and
       ``gains-return`` (10 of 12). The 2.3 units are the saved frequency
       error of the window figures of ``make eco-warm-model``. No test,
       since the change is not built.
   * - W6
     - Every release case has bursts that start warm, so 39 to 299 symbols
       of each differ from its expected output. The twelve sign-off bench
       runs use only these cases, and the change has no setting that gives
       release output for a returning ONU.
     - medium
     - Generate ECO expected files for the six release cases with the warm
       start on, recheck their sensitivity checks, and add the four
       ``warm_`` cases to the bench runs. An enable bit would also let you
       turn the warm start off in the field.
     - ``make eco-warm-review`` run ``release-cases``, which prints the
       bursts that start warm and the symbols that differ in each release
       case. The case generator in ``make eco-warm-model`` prints the same
       counts, and the patched model test
       ``test_release_cases_with_the_warm_start_on`` checks the warm bursts.
   * - W7
     - An invalidate of context 30 written while a burst of context 31 is
       dropped in collect, then a ring reset, leaves context 30 valid. Its
       next burst loads the invalidated word and starts warm at ``d = +4``,
       where the plan and the interface specification say that it starts
       cold. Release 1.0 already loses such an invalidate for the taps and
       phase.
     - low
     - State that a ring reset discards every invalidate that no snapshot has
       taken, so that you must repeat them after a ring reset.
     - ``make eco-warm-review`` run ``ring-reset``, which replays the
       sequence with and without the ring reset. No test, since the change
       is not built.

Speed grade review
------------------

The 1.1 GHz grade (plan, section "Speed grade at 1.1 GHz") was reviewed
twice. G1 to G5 come from the review of the grade's first plan, before any
measurement. S1 to S9 come from a second review of the specification section,
read against the requirements and run grade-1100-baseline (release 1.0.1's
database timed at 909 ps), with each case worked through that database in
OpenSTA. The section was fixed as the fix column says, and the output stage
of G1 had been changed just before the second review, which read it too.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``sym_ready`` passes through ``offer_free`` into ``sym_valid``, the
       skid count and the skid registers (123 endpoints). At 909 ps with the
       0.50 ns budget kept, 1.0.1's path misses by 20.8 ps at SS, and no
       planned source reached it.
     - high
     - The output stage computes both next states ahead, and ``sym_ready``
       drives only the last 2:1 selects (``brx_ready_select``) through its
       own buffer tree. The stage is proven equal to the previous one.
     - ``scripts/output_equivalence``; sign-off port timing of
       ``sym_ready`` at SS on the grade, and ``make views-check`` at the
       top (run release-1.1).
   * - G2
     - An added loop stage as a fallback breaks cycle-exact function: with
       one more PLL stage the first correction lands a cycle later, every
       derotated sample after it differs, and the workload case fails bit
       for bit.
     - high
     - No stage is added inside a loop. A loop path that misses stays
       listed with its best figure and cause.
     - The locked bench on the grade's netlist with the release cases
       (sign-off ``bench`` and ``gatesim``).
   * - G3
     - Regional copies of the stall are illegal: a registered copy is a
       second stall stage, a decode copy needs copies of the FIFO and skid
       counts, and gates fed by a copy are not counted (the share would fall
       to 84.1%).
     - medium
     - One decode and one root buffer. The stall's margin comes from the
       tree below the root, with a budget of 725 ps at 909 ps.
     - Stall-to-enable slack at SS in the path class table of
       ``backend-check``; the gated-flop report, at least 85%.
   * - G4
     - "Only the Liberty views change" is false: SLVT swaps and repair change
       the netlist, GDS, SPEF and scan chains, and the SDC's period changes.
     - medium
     - The grade keeps the outline, pins, pin order and macro placement, and
       hands off the full view set with its own SDC and scan description.
     - ``make views`` and ``make views-check`` at 909 ps, and ``make
       views-compare`` against the 1.0 GHz views.
   * - G5
     - The sources have ceilings: the SLVT cap, the area that the outline
       leaves, and each loop's summed stage slack, which retiming cannot
       raise.
     - medium
     - Time 1.0.1 at 909 ps first, and write each class's shortfall as a sum
       of sources within the ceilings before any change.
     - Run grade-1100-baseline and the plan's budget table.
   * - S1
     - Some reserves move work into stages that already fail. The step
       shift into S7 adds about four select levels (about 40 ps each) to S7,
       which keeps 3.5 ps of its budget, and the rounding cannot move into S9,
       which lies outside the accumulator's loop. An adder level from S5 into
       S4 costs 37 to 48 ps, and S4 keeps 1 ps. The coefficient accumulators'
       cause is the step amount's broadcast (77 loads), not the loop
       (+144.1 ps).
     - medium
     - The reserves are costed against the stage that receives the work: the
       accumulators take copies of the step amount, and the adder trees
       copies of the products.
     - The path class table at SS on the grade's final layout, every row at
       0 ps or more; the bench and loop latencies on any retimed RTL.
   * - S2
     - The SRAM inputs' hold at FF has no margin although the view is typical
       only: the 10% derate scales delays, not the SRAM's 50 ps hold. 1.0.1
       holds +6.6 ps into ``u_context_ram1`` (``wd_in[82]``) and +9.9 ps into
       ``u_context_ram0``, under a fifth of the hold.
     - medium
     - The SDC gives the four SRAM clock pins 18 ps of hold uncertainty, 10
       ps more than the rest, in both grades, and the flow repairs to it. The
       pins keep the clock's 30 ps of setup uncertainty beside it.
     - Sign-off hold at FF on both grades (run release-1.1).
   * - S3
     - Taking the grade's RTL into the 1.0 GHz block changes a signed-off
       release: ``make signoff`` no longer rebuilds release 1.0.1, and the
       views that the top holds are 1.0.1's.
     - medium
     - The 1.0 GHz block at this commit is signed off again with its figures
       beside 1.0.1's, and the grade's views are compared with the views
       rebuilt from release 1.0.1 as well as with the 1.0 GHz block's.
     - ``make signoff`` for both grades and ``make views-compare`` against
       both references (run release-1.1).
   * - S4
     - The budget left out two failing classes: the FFT peak gate enable
       (-4.1 ps) and a context staging register (-1.4 ps, from the context
       index). The baseline record called every feed-forward failure an FFT
       product.
     - low
     - Both rows added to the budget, and the record corrected.
     - The path class table at SS on the grade's final layout.
   * - S5
     - S1's reserve (table copies) misses its worst path, which starts at
       the input FIFO head (an INVx1 with 12 loads at a 239 ps slew).
     - low
     - The reserve is a copy of the FIFO head.
     - The path class table at SS on the grade's final layout.
   * - S6
     - The crossings' written reason says "one core cycle", which 1,000 ps is
       not at 909 ps, so an acknowledge could take one cycle more than the
       handshake counts.
     - low
     - The crossings are bounded to one core cycle of either grade (909 ps
       for the grade, still within the 1.0 ns limit).
     - Sign-off ``exceptions`` and the ``max_delays_ns`` figure of the grade.
   * - S7
     - The hold path from ``sym_ready`` through the new selects has no
       budget. In 1.0.1 it holds +20.3 ps at FF, and the redesign removes
       46.4 ps of cells from it.
     - low
     - The plan states that the selects are the whole hold path from the
       port and that sign-off times it at FF on both grades.
     - Sign-off hold at FF on both grades.
   * - S8
     - The grade's utilization is not held to 53% though the requirements
       relax no target.
     - low
     - None. The outline is the fixed quantity of a drop-in grade, and the
       53% target sized that outline from the 1.0 GHz block, which still
       meets it. The grade's utilization is reported beside it.
     - ``flow-check`` and ``check_targets`` on both grades.
   * - S9
     - The text overstated three figures: the SLVT column is not 17% of the
       worst path's LVT delay, the ICG setup range was quoted at a 160 ps
       clock slew, and ``sym_ready`` had 312 ps available, not 331.
     - low
     - Text corrected.
     - None.

Power recovery review
---------------------

The power and area recovery of release 1.2 (plan, section "Power and area
recovery") was reviewed before any change to the design, against the
requirements and run power-baseline, with the proposed flow and RTL changes
at hand as a trial and each case worked through release 1.1's databases in
OpenSTA. The review found two medium and five low faults. The section and the
flow were fixed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Threshold recovery chose cells by master name alone, so clock tree
       buffers passed. The grade's tree has six SLVT BUFx24
       (``clkbuf_0_core_clk``, ``clkbuf_3_7_0_core_clk`` and three leaves
       among them), four of which the step turned to LVT, moving the early
       end of the grade's skew from 176.9 to 187.8 ps at SS. The section
       claimed that hold could only gain, which is false for a capture
       branch, and nothing checked hold after the step.
     - medium
     - The cells of both clock trees, traced from ``core_clk`` and
       ``ring_clk`` through buffers, inverters and gates, keep their flavor
       (383 cells found on the grade's database, the six SLVT buffers among
       them). The ECO stage stops if worst hold after recovery falls under
       both its value before and the ECO's 5 ps margin.
     - The ECO stage's log, ``clock_report`` and sign-off hold at FF on
       both grades.
   * - P2
     - The 20% aim rests wholly on the kit's abstract SRAM view, which
       charges 1.345 pJ on every clock edge whatever ``ce_in`` is. Of the
       planned 8.97 mW, 9.03 mW is that clock energy. With a macro whose
       clock energy followed ``ce_in``, the block would stay near 41.6 mW
       against the 33.30 mW aim.
     - medium
     - The aim and the planned totals are marked as estimates on the SRAM
       view, and the standard cells get their own figure (18.34 mW planned
       at 18.40 mW at 1.0 GHz, 20.80 at 20.82 mW in the grade).
     - Sign-off power by group, with the standard cells apart, in the
       release record.
   * - P3
     - The enable's figures did not add up: a 546 ps path with 290 ps of
       slack needs 836 ps, against the section's own 816 ps budget, and
       "the grade keeps about 200 ps" is 290 - 91, where the 725 ps budget
       leaves 179 ps.
     - low
     - Recomputed from the decode register's clock pin, 270 ps and 179 ps
       left, with the routed figures measured in the release.
     - Path report to the four SRAM gates' enables at SS on both routed
       grades.
   * - P4
     - The Resets section said that every clock gate is forced open in
       reset, but the SRAM gates take ``rst_n`` low as closed.
     - low
     - Resets names the SRAM gates as closed in reset, which holds no SRAM
       state that the function reads.
     - The locked bench's reset runs.
   * - P5
     - The section said the kit's model ignores an edge with ``ce_in`` low,
       but the kit ships only an empty stub.
     - low
     - The section rests the gate on the bench's model and says so.
     - The locked bench.
   * - P6
     - The trial's clock tree stage also dropped ``optimize_mirroring``,
       which the section did not list.
     - low
     - Listed under "Repeatable builds" with its reason, run repeat-1000.
     - Run repeat-1000, two clock tree builds compared byte for byte.
   * - P7
     - The grade's planned 75 ps skew had no derivation.
     - low
     - The section says that nothing is designed for it and that the figure
       is reported and listed where it misses.
     - ``clock_report`` on the grade's final layout.
