=========================
Akikiki-CMD design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it (R1 to R15), and the specification that followed had a second
review of its hazards (S1 to S5). Driving s_phase_tready from a register later
changed the architecture: every beat now waits while a close could not be
taken, the projection lost its catch-up fit and its second amplitude set, and
a frame's phases no longer overlap the previous frame's output. Its new holds
were worked through in the same way (T1 and T2), and the rows that named the
removed behaviour now give the fix as built. Every fix below is in
*Akikiki-CMD specification* and *Akikiki-CMD interface*.

The last column names the run or case that covers each finding. Bench runs
are selected with ``+test=NAME`` and check every output word and counter
against the reference model's cases in tests/cases. No run record in runs/
reports the bench yet, so this table names coverage and claims no result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Mode halves chosen as the newest complete pass depend on timing. With
       phases one every 64 cycles the projection still holds the half that
       the product must write Y into, and with bursts or back-to-back frames
       the product reads another pass, so equal inputs give different outputs.
     - serious
     - Halves fixed by numbers: pass p writes half p mod 2 and frame m uses
       pass m - 2. A pass writes only after the half's last reader has sent
       its last word. Ingest takes no beat while a close could not be taken
       (modes of the next frame complete, previous frame sent), so every
       phase is fitted from the stream with complete modes.
     - ``+test=burst``, ``+test=spread`` and ``+test=workload`` on the same
       frames, with clean_latency_cycles in each
   * - R2
     - A reduction sum returns to its lane after the lane has moved on, so
       two terms reach one accumulator in one cycle and one is lost, at every
       diagonal tile and every change from reduction to direct visits.
     - serious
     - Second accumulator input for returned sums, round trip padded to whole
       columns, row block closed after its last returned sum.
     - ``+test=kinds`` (single-tone and two-tone frames for each tile kind)
   * - R3
     - Settings copied at the next frame's first phase reach the previous
       frame's sweep and output when phases are spread, so a write's effect
       depends on spacing.
     - serious
     - A settings set per frame-buffer half, copied at the frame's first
       phase and used by its fit, output and sweep.
     - ``+test=settings``
   * - R4
     - The sweep and the output both read frame-buffer port 1 right after
       each frame closes, so the sweep stalls about 128 cycles a frame.
     - minor
     - The sweep reads x on port 0, behind ingest's writes.
     - ``+test=workload`` (frame_cycles)
   * - R5
     - After a core reset the covariance has rank k after frame k, so
       Gram-Schmidt normalizes zero or noise residuals. Zero and constant
       frames do the same, and unit-vector start modes blank tones 0 to 5.
     - serious
     - Floor on each residual's squared norm, valid flags, nothing subtracted
       before a valid mode, start modes of 32767. The whole-pass rejection
       first planned was replaced by per-mode rejection (S1, S2). The floor
       is absolute, and the specification lists what that leaves (Known
       limitations).
     - ``+test=degenerate`` (zero and constant frames, the first frames after
       a core reset), ``+test=resets``
   * - R6
     - Storing the k-th phase at address k lets one lost phase move the means
       of every later tone, for many frames.
     - serious
     - Phases and means addressed by tone, frame closed at tone 127,
       tone-count mismatches counted on a live net.
     - ``+test=tones``
   * - R7
     - Revision A1 cannot be built from A0. Wrapping lets synthesis remove
       the bits that saturation needs, a constant status bit is folded away,
       and the tone-gap flag would need a 2.3 mm net from spare gates.
     - serious
     - Full-width cleaned phase with a live WRAPPED count, live mismatch net,
       reserved status bit and clear strobe kept between ingest and the
       register file, 20 spare mux2 at the output register and a spare
       cluster and flop at ingest.
     - ``+test=backpressure`` (replays the ``wrap`` case and checks WRAPPED).
       The spare stage of ``make place`` stops if the output register bits or
       the mismatch register are missing. No check yet that the reserved bit,
       the clear strobe and the out-of-range net survive synthesis and
       layout, and no A1 ECO run, because A1 is not built.
   * - R8
     - A bus clear lasting two clk_core cycles loses an event that meets it.
     - minor
     - Status and counters in clk_core, cleared by a one-cycle pulse.
     - ``+test=clear``
   * - R9
     - A core reset during the output leaves a word-counting packetizer out
       of step for good.
     - minor
     - Frame-start bit in the output words (bit 31 on tone 0).
     - ``+test=resets``
   * - R10
     - Holding every bus access during a core reset hangs a master that sets
       the block up before releasing the core.
     - minor
     - Only core-domain accesses wait for READY.
     - ``+test=resets``
   * - R11
     - At 4 lanes a multiplied forgetting factor would push the sweep past
       the frame.
     - minor
     - Forgetting by 1 - 2^-k as shift and subtract.
     - ``+test=workload`` (frame_cycles at 16 lanes). No run covers 4 lanes,
       because 4 lanes are not built.
   * - R12
     - The north covariance row with a 100 um middle channel is 2,952 um
       wide, wider than the core of the 55% outline.
     - serious
     - North strip for the register file, clock entry and chain ends, COV
       rows from core edge to core edge with channels taking the rest of the
       core width (about 119 um in the trial floorplan), row widths checked
       before the outline is frozen.
     - ``make check_floorplan`` and the placement runs in
       *First placement at full size*
   * - R13
     - The covariance port-0 pins were misplaced, and with the rows flush to
       the die edges the port-1 ties and the 144 north pins had no room.
     - serious
     - Pin edges corrected, 12 um routing band round the core, north pins
       over the north strip.
     - ``make check_floorplan`` (pin sides, orientation, core insets). The
       router's unrouted-net check does not cover it yet, because routing
       has not been run.
   * - R14
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets, and the tree has 18 macro clock pins, not 13.
     - minor
     - Pins listed as macro pins under the constraints' limit, tree balanced
       to 18 pins. The 512x32 wrapper ties its unused clk1 low, so the
       covariance banks add no sinks beyond clk0.
     - None yet. The clock tree stage and its insertion and skew check are
       not built.
   * - R15
     - A frame's fit and the previous frame's output both need mode port 0
       and the amplitude registers at once.
     - minor
     - First two amplitude sets with the output first and the fit stalled.
       Since the registered s_phase_tready, ingest takes no phase of frame
       m + 1 until frame m has been sent, so the two never meet and one
       amplitude set serves both.
     - ``+test=workload``, ``+test=backpressure``, and the ingest and
       projection unit runs, whose checks fail if a fit beat meets an
       output read or a phase is taken before the last close has reached the
       projection
   * - S1
     - After a rejected pass, the next pass writes half p mod 2, which holds
       the only good modes, so both halves end with no valid mode.
     - serious
     - Per-mode rejection with restart vectors. Every pass is complete, so
       halves always alternate and no pass leaves a half without good modes.
     - ``+test=degenerate`` (zero and constant frames)
   * - S2
     - One dead tone among tones 0 to 5 gives its unit-vector start mode a
       zero column, so the whole pass is rejected every time and cleaning
       stops for good.
     - serious
     - Per-mode rejection. An invalid mode gets a restart vector of
       +-2,896 with dither signs, which starts the next pass.
     - ``+test=degenerate`` (tone 3 never sent), ``+test=tones``
   * - S3
     - A missing tone's buffer word still holds frame m - 2's phase. The
       stream fit skips it and the catch-up fit includes it, so the result
       depends on timing, and the stream counts a repeated tone twice.
     - serious
     - Received masks per half, missing tones taken as 0 in sweep and
       output, repeated tones dropped before store, mean and fit. The
       catch-up fit was later removed, so the fit reads only the stream, in
       which a missing tone never appears.
     - ``+test=tones``, ``+test=spread``, ``+test=burst``
   * - S4
     - Asserting one reset clears the settings asynchronously inside the
       setup window of the core's registers that sample them, corrupting the
       running domain.
     - serious
     - Registers that cross domains are reset on a clock edge, through a
       clocked stage after the synchronizer.
     - ``+test=resets`` (each reset alone and both, at minimum length, in
       traffic, both from a random point, and a core reset in each of eight
       cycles of a bus read and of a write)
   * - S5
     - A new frame overwrites the settings that a running product and
       normalize still use, because they outlast the frame-buffer half.
     - serious
     - The pass's floor is copied from its frame's set when the frame's
       sweep ends.
     - ``+test=settings``
   * - T1
     - While m_clean_tready is low during frame m's output, no phase of
       frame m + 1 is taken, because every beat waits until frame m has been
       sent. Before the change frame m + 1 could fill its own half, and the
       input stalled only a frame later. A sender that cannot hold its
       phases for as long as the packetizer stalls loses them.
     - serious
     - None in the design, because a registered ready cannot tell a close
       from another beat. The interface states the hold (Phase input), and
       the sender must buffer for the longest output stall, or the
       packetizer must not stall.
     - ``+test=backpressure`` (ready low in stretches of 100 to 3,099
       cycles) checks that every word arrives in order. No run measures how
       long the input is held.
   * - T2
     - Frame m + 1 needs pass m - 1, which ends about 8,700 cycles after
       frame m - 1 closes, about 500 cycles after frame m closes. With one
       phase every 64 cycles the first seven or eight phases of every frame
       from frame 2 on are held. Before the change only tone 127 waited, and
       with spread phases it never did.
     - minor
     - None. The frame rate is kept, because the lanes' period is below
       8,192 cycles and held phases then enter one a cycle. The interface
       states the hold, so the sender buffers up to eight phases.
     - ``+test=spread`` compares every word and gives clean_latency_cycles.
       No run measures how long the input is held.

Eight-lane schedule
===================

Moving from 16 to 8 lanes changes the frame schedule. Pass p now belongs to
frames 2p and 2p + 1 and runs its product between sweeps 2p and 2p + 1, frame
m uses pass floor((m + 1) / 2) - 2, and new start conditions order the units.
We reviewed this schedule and its mode-half rule against the requirements and
*Akikiki-CMD specification* by working cases through them counter by counter
(F, S, Pr, P and O). The cases were a core reset with frames 0 to 5 and the
first pass, a pass with a rejected mode, writes of every setting during a
frame and between frames, phases spread one every 64 cycles, bursts, frames
offered back to back, and long stretches of m_clean_tready low. We also
enumerated every order of the counter steps up to frame 12 and found no state
in which nothing can start, and checked that no mode half is written while a
projection or product still reads it and that no frame-buffer half is reused
before its sweep.

The cycle budget holds. Back to back, two frames take two sweeps and one
product (2 x 1,050 + 12,600 to 12,800 cycles), plus up to 128 cycles of
ingest writes in one sweep and up to about 390 cycles of port stalls in the
product, which gives 7,350 to about 7,710 cycles a frame against 8,192. The
frames then close in pairs, about 850 and 13,850 cycles apart. With phases
spread, pass p ends about 14,900 cycles after frame 2p closes, about 1,500
cycles (950 with the longest product and every stall) before frame 2p + 3,
its first user, opens. The path from tone 127 to the first cleaned word uses
no lane or covariance port and keeps its priority on the mode and frame
ports, so its 16 edges are unchanged. The fixes below are proposed and not
yet in the specification, and the eight-lane design is not built, so no run
covers them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - E1
     - The start conditions halve a 16-bit counter (a beat needs
       P >= floor((F + 1) / 2) - 1 and sweep m needs
       Pr >= floor((m + 1) / 2)). At F = 65,535 the sum F + 1 wraps to 0
       (at 65,536 with a 17-bit sum), the halved value is 32,768 short, and
       the difference with P reads as about -32,768. The beat condition is
       then false for good, P cannot advance without the frame, and the
       block stops taking phases 5.2 s after a core reset. Sweep 65,535
       fails the same way, and the normalizer's present test for a captured
       floor (sweep count unequal to P) fails at pass 65,535, where the two
       become equal modulo 2^16.
     - serious
     - Compare counters at one scale as signed 16-bit differences. A beat
       needs O = F and 2P - F >= F[0] - 2. A frame start needs F - S <= 1.
       Sweep m = S needs F - S >= 1 and 2Pr - S >= S[0]. Product p = Pr
       needs S - 2Pr >= 1 and P - Pr >= 0, its Y write O - 2Pr >= 1, and
       normalize p = P needs Pr - P >= 1. Every true difference stays within
       a few counts, so each compare is exact through the wrap.
     - Unit run of ingest, sequencer, normalizer and projection that
       deposits the five counters at their values after frame 65,526 and
       runs twelve frames across the wrap, checking every start against the
       model's unbounded counts. It must be seen to fail with the halved
       compare.
   * - E2
     - The specification loads the pending floor when each sweep ends
       (Settings sets). At 8 lanes sweep 2p + 1 runs beside normalize p and
       ends 1,050 to 1,180 cycles into it, depending on how many phases of
       frame 2p + 2 arrive during it, while column 5's residual is tested
       about 1,070 cycles in (six streams of 128 tones and five roots). With
       RESIDUAL_FLOOR changed between the first phases of frames 2p and
       2p + 1 and mode 5's residual between the two values, mode 5 of pass
       p is kept or rejected depending on the spacing of the phases.
     - serious
     - Normalize p copies the pending floor into a register of its own when
       it starts and uses that copy for all six columns. The pending
       register is loaded from the set of half 0 (frame 2p) when sweep 2p
       ends, odd sweeps load nothing, and the pass waits until that capture
       has been made. The specification and interface state that pass p
       uses frame 2p's floor, so a value held only by odd frames is never
       used.
     - Normalizer unit run that ends sweep 2p + 1 and changes both floor
       sets at each cycle of a pass in turn, checking every column's floor.
       ``+test=settings`` with a case that writes the floor between frames
       2p and 2p + 1 and back before frame 2p + 2, spread and back to back.
   * - E3
     - The schedule states that with phases spread one every 64 cycles no
       phase is held at a frame start, because normalize p ends before frame
       2p + 2 opens. Frame 2p + 2 opens about 150 cycles after frame 2p + 1
       closes, about 6,700 cycles before normalize p ends (harmless, because
       frame 2p + 3 is the first user of pass p). Every beat still waits
       until the previous frame has been sent, 149 cycles after its close
       with s_phase_tready rising three edges later, so tones 0 and 1 of
       every frame (offered 64 and 128 cycles after the close) are held,
       and after a core reset the init sweep holds about ten phases. A
       sender sized to hold nothing loses two phases a frame.
     - minor
     - The specification and interface state that a sender with spread
       phases holds up to two phases at each frame start and about ten after
       a core reset, besides those that arrive during output back-pressure
       (T1). The eight phases of T2 no longer apply.
     - ``+test=spread`` reports the largest number of offered phases waiting
       at once and the longest wait after frame 0, and fails above two
       phases.
