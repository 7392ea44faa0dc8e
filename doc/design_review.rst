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

The last column names the four-lane run or case that covers each finding
and gives its result at commit 7acccbc. Bench runs are selected with
``+test=NAME`` and check every output word and counter against the
reference model's cases in tests/cases. "Bench at 7acccbc" below means
sign-off's bench at that commit (``signoff run signoff/akikiki_cmd.toml
--only lock,design,bench,coverage``). Its design, bench and coverage checks
passed, with all eleven runs passing, frame_cycles 6,570,
clean_latency_cycles 16, and 99.8% of lines and 99.0% of branches covered.
The checkout had no lock folder beside it, so the lock was not compared.
``make bench_a0`` and ``make bench_a1`` ran the same eleven runs in the
simulator with the unit invariants bound in, on A0's RTL and on A1's patched
copy, and all 22 passed with the same figures. "Unit runs at 7acccbc" are
those of ``make unit`` at that commit, in which every unit bench passed and
rejected each of its broken copies. The RTL, the testbench, the cases,
design.json and the model stay as they are until the release, so these runs
stand for the release commit as long as ``git diff 7acccbc -- rtl tb tests
design.json model`` is empty. Layout figures come from the two four-lane
layouts in *Whole sign-off of A0 at 94e8b20* (the layout of 94e8b20, whose
whole sign-off passed) and *Scan enable tree built once* (the layout of
26396da, run t4), as measured there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run and its result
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
     - ``+test=spread`` sends the same frames one phase every 64 cycles and
       then in bursts, and ``+test=workload`` sends them back to back. Both
       pass against the model with clean_latency_cycles 16 in each (bench at
       7acccbc). They check the four-lane rule that replaced pass m - 2, in
       which frame m uses pass floor((m + 3) / 4) - 2.
   * - R2
     - A reduction sum returns to its lane after the lane has moved on, so
       two terms reach one accumulator in one cycle and one is lost, at every
       diagonal tile and every change from reduction to direct visits.
     - serious
     - Second accumulator input for returned sums, round trip padded to whole
       columns, row block closed after its last returned sum.
     - ``+test=kinds`` passes on the four-lane product, with pairs of row
       blocks k and 7 - k after each sweep (bench at 7acccbc). The sequencer
       unit bench, with both lane clusters, checks Y of each pass bit for bit
       and passes 7 of 7 runs, rejecting 3 of 3 broken copies and 2 of 2 bad
       cluster clocks (unit runs at 7acccbc).
   * - R3
     - Settings copied at the next frame's first phase reach the previous
       frame's sweep and output when phases are spread, so a write's effect
       depends on spacing.
     - serious
     - A settings set per frame-buffer half, copied at the frame's first
       phase and used by its fit, output and sweep.
     - ``+test=settings`` passes with phases one every 64 cycles and MEAN_SHIFT
       writes landing 0 to 8 edges after frame starts (bench at 7acccbc).
   * - R4
     - The sweep and the output both read frame-buffer port 1 right after
       each frame closes, so the sweep stalls about 128 cycles a frame.
     - minor
     - The sweep reads x on port 0, behind ingest's writes.
     - ``+test=workload`` passes with frame_cycles 6,570 against 8,192, and at
       most 6,575 a frame over any four (bench at 7acccbc).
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
     - ``+test=kinds``, which takes the zero and constant frames of the
       degenerate case after its own, and ``+test=resets`` pass (bench at
       7acccbc). The normalizer unit bench, which checks REJECTED, the reset
       modes and a core reset mid-pass, passes 9 of 9 runs and rejects 1 of 1
       broken copy (unit runs at 7acccbc).
   * - R6
     - Storing the k-th phase at address k lets one lost phase move the means
       of every later tone, for many frames.
     - serious
     - Phases and means addressed by tone, frame closed at tone 127,
       tone-count mismatches counted on a live net.
     - ``+test=tones`` passes against the model with a dropped tone, duplicated
       tones, tones out of order and abandoned frames (bench at 7acccbc).
   * - R7
     - Revision A1 cannot be built from A0. Wrapping lets synthesis remove
       the bits that saturation needs, a constant status bit is folded away,
       and the tone-gap flag would need a 2.3 mm net from spare gates.
     - serious
     - Full-width cleaned phase with a live WRAPPED count, live mismatch net,
       reserved status bit and clear strobe kept between ingest and the
       register file, 20 spare mux2 at the output register and a spare
       cluster and flop at ingest.
     - ``+test=backpressure`` passes on the ``wrap`` case with WRAPPED checked
       (bench at 7acccbc), and ``make bench_a1`` passes all eleven runs on A1's
       RTL with A1's results, saturated phases and the tone-gap flag of
       ``+test=gaps`` among them. ``make check_spares`` checks that the
       reserved bit, the clear strobe, the mismatch net and the out-of-range
       net survive synthesis and layout. It passed on the four-lane layout of
       94e8b20 (1.62% spares, every cell in reach, 3.627 ns into the output
       entries and 4.357 ns through event_mismatch, *Whole sign-off of A0 at
       94e8b20*) and on that of 26396da (1.61%, 3.381 ns and 3.826 ns, *Scan
       enable tree built once*). The A1 ECO has been routed on the A0 of
       94e8b20 (*A1 routed on the signed-off A0*), but no run of it on the
       layout of 26396da is recorded, so no run covers the ECO on that A0.
   * - R8
     - A bus clear lasting two clk_core cycles loses an event that meets it.
     - minor
     - Status and counters in clk_core, cleared by a one-cycle pulse.
     - ``+test=clear`` passes with a dropped phase swept over 33 cycles around
       a CLEAR write (bench at 7acccbc). The cmd_regs unit bench, which meets
       an event with a clear, passes 197 checks and rejects 3 of 3 broken
       copies (unit runs at 7acccbc). No run checks the exact cycle of the
       meeting (*Akikiki-CMD verification*, Not checked).
   * - R9
     - A core reset during the output leaves a word-counting packetizer out
       of step for good.
     - minor
     - Frame-start bit in the output words (bit 31 on tone 0).
     - ``+test=resets`` passes with a 4-cycle core reset during a frame's
       output and the next frames checked, and ``+test=backpressure`` resets
       the core with 2, 1 and 0 words in the output buffer and checks the
       replayed case to its end (bench at 7acccbc).
   * - R10
     - Holding every bus access during a core reset hangs a master that sets
       the block up before releasing the core.
     - minor
     - Only core-domain accesses wait for READY.
     - ``+test=resets`` passes with settings written during a 40-cycle core
       reset and a FRAMES read held until the init sweep ends (bench at
       7acccbc).
   * - R11
     - At 4 lanes a multiplied forgetting factor would push the sweep past
       the frame.
     - minor
     - Forgetting by 1 - 2^-k as shift and subtract.
     - ``+test=workload`` passes at four lanes with frame_cycles 6,570 against
       8,192 (bench at 7acccbc), and the sequencer unit bench measures a sweep
       of 1,182 cycles at full rate (unit runs at 7acccbc).
   * - R12
     - The north covariance row with a 100 um middle channel is 2,952 um
       wide, wider than the core of the 55% outline.
     - serious
     - North strip for the register file, clock entry and chain ends, COV
       rows from core edge to core edge with channels taking the rest of the
       core width (about 119 um in the trial floorplan), row widths checked
       before the outline is frozen.
     - ``make check_floorplan`` passes on the four-lane layout of 26396da with
       661 crossing nets against a budget of 768 (*Scan enable tree built
       once*). On that of 94e8b20 it gives 668 against 768 and 36.8%
       utilization against 55%, which is listed in signoff/pending (*Whole
       sign-off of A0 at 94e8b20*). Neither record quotes the row widths.
   * - R13
     - The covariance port-0 pins were misplaced, and with the rows flush to
       the die edges the port-1 ties and the 144 north pins had no room.
     - serious
     - Pin edges corrected, 12 um routing band round the core, north pins
       over the north strip.
     - ``make check_floorplan`` passes on the four-lane layout of 26396da, and
       ``make check_route`` passes there with every net routed and no router
       violation (*Scan enable tree built once*). The whole sign-off of 94e8b20
       passed, its DRC with 3 of 3 items and LVS with 11 of 11 (*Whole sign-off
       of A0 at 94e8b20*). Neither record gives a four-lane run of the
       floorplan check's bad input.
   * - R14
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets, and the tree has 18 macro clock pins, not 13.
     - minor
     - Pins listed as macro pins under the constraints' limit, tree balanced
       to 18 pins. The 512x32 wrapper ties its unused clk1 low, so the
       covariance banks add no sinks beyond clk0.
     - ``make check_clock_tree`` counts the 18 macro clock pins among
       clk_core's sinks. On the layout of 26396da it gives clk_core 3.413 to
       3.908 ns with 0.496 ns of skew at ss and a worst clock slew of 0.579 ns,
       and fails only its trunk level rows, 2.881 ns at ss and 1.632 ns at
       typical against 1.6 ns (*Scan enable tree built once*). On the layout of
       94e8b20 it gave 3.418 to 3.885 ns with 0.466 ns of skew and failed only
       the trunk level row at ss (2.611 ns), which is listed in
       signoff/pending. Sign-off's clocks check passed there with 16 of 16
       items (3.459 ns latency, 0.444 ns skew), and its electrical check with
       19 of 19, the address and mask pins held to the constraints' limit
       (*Whole sign-off of A0 at 94e8b20*).
   * - R15
     - A frame's fit and the previous frame's output both need mode port 0
       and the amplitude registers at once.
     - minor
     - First two amplitude sets with the output first and the fit stalled.
       Since the registered s_phase_tready, ingest takes no phase of frame
       m + 1 until frame m has been sent, so the two never meet and one
       amplitude set serves both.
     - ``+test=workload`` and ``+test=backpressure`` pass (bench at 7acccbc).
       The ingest and projection unit runs, in which an assertion fails if a
       fit beat meets an output read and the bench fails a phase taken before
       the last close has reached the projection, pass 75 of 75 runs and reject
       20 of 20 broken copies (unit runs at 7acccbc).
   * - S1
     - After a rejected pass, the next pass writes half p mod 2, which holds
       the only good modes, so both halves end with no valid mode.
     - serious
     - Per-mode rejection with restart vectors. Every pass is complete, so
       halves always alternate and no pass leaves a half without good modes.
     - ``+test=kinds`` passes with the degenerate case's rejected modes (bench
       at 7acccbc). The normalizer unit bench checks q and the valid flags of
       each pass bit for bit and passes 9 of 9 runs (unit runs at 7acccbc).
   * - S2
     - One dead tone among tones 0 to 5 gives its unit-vector start mode a
       zero column, so the whole pass is rejected every time and cleaning
       stops for good.
     - serious
     - Per-mode rejection. An invalid mode gets a restart vector of
       +-2,896 with dither signs, which starts the next pass.
     - ``+test=kinds`` (tone 3 never sent in its degenerate case) and
       ``+test=tones`` pass (bench at 7acccbc).
   * - S3
     - A missing tone's buffer word still holds frame m - 2's phase. The
       stream fit skips it and the catch-up fit includes it, so the result
       depends on timing, and the stream counts a repeated tone twice.
     - serious
     - Received masks per half, missing tones taken as 0 in sweep and
       output, repeated tones dropped before store, mean and fit. The
       catch-up fit was later removed, so the fit reads only the stream, in
       which a missing tone never appears.
     - ``+test=tones`` and ``+test=spread``, which sends the same frames spread
       and in bursts, pass (bench at 7acccbc).
   * - S4
     - Asserting one reset clears the settings asynchronously inside the
       setup window of the core's registers that sample them, corrupting the
       running domain.
     - serious
     - Registers that cross domains are reset on a clock edge, through a
       clocked stage after the synchronizer, and take their load decisions and
       data from registers that the asynchronous reset does not clear between
       edges (Clocks and resets).
     - ``+test=resets`` passes with each reset alone and both together in
       traffic, and a core reset in each of the 8 cycles of a FRAMES read and
       of a CLEAR write (bench at 7acccbc). The register file's reset window
       test asserts each reset inside the capture window of every step of a
       settings write, a CLEAR and a core read, with flops that take X there
       (``make check_reset_window``).
   * - S5
     - A new frame overwrites the settings that a running product and
       normalize still use, because they outlast the frame-buffer half.
     - serious
     - The pass's floor is copied from its frame's set when the frame's
       sweep ends.
     - Superseded by E2. At four lanes pass p takes frame 4p + 3's floor when
       sweep 4p + 3 ends. ``+test=settings`` and ``+test=floor`` pass (bench at
       7acccbc), and so do the normalizer's floor runs (E2).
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
     - ``+test=backpressure`` passes with a first stall of 6,000 cycles and
       later stalls of 100 to 6,099 cycles, every word in order (bench at
       7acccbc). No run measures how long the input is held.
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
     - Superseded by E3. A spread sender now holds at most two phases at a
       frame start, which ``+test=spread`` checks (E3). It passes with
       clean_latency_cycles 16 (bench at 7acccbc).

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
ports, so its 16 edges are unchanged. The fixes below are now in
*Akikiki-CMD specification* and *Akikiki-CMD interface*, and the last
column gives the four-lane run that covers each row and its result, as in
the first table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run and its result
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
     - The counter wrap run runs the whole four-lane block on the workload case
       from reset and with F, S, K and O preset to 65,528 and P and C to 16,382
       or 65,534 (once with the output stalled), so that F, S, K and O wrap at
       the ninth of the 16 frames, and with 65,534 passes P and C wrap too.
       All 4 runs pass, and both copies with a quartered compare pass from
       reset and fail across the wrap (unit runs at 7acccbc). The top-level
       bench does not reach the wrap.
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
     - The normalizer's two floor runs of 1,300 passes end sweep 4p + 4, and
       change set 1, at each cycle of pass p in turn. They pass among its 9 of
       9 runs, and the copy that tests columns against the pending floor fails
       with 2,360 errors (unit runs at 7acccbc). ``+test=floor`` (the floor of
       frame 4p + 3 against that of the pass's other frames, back to back and
       spread) and ``+test=settings`` (floors on the first three frames of each
       pass, which no pass takes) pass (bench at 7acccbc). The proof
       normalizer_floor of ``make mutant_proofs`` shows on the normalizer alone
       that the floors taken run at most one ahead of the passes and that a
       running pass has its own floor taken, and its bad input fails (at
       7acccbc).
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
     - ``+test=spread`` passes with at most 2 phases waiting at once after
       frame 0 and a longest wait of 89 cycles (bench at 7acccbc). With a limit
       of one it failed at the start of frame 1 (*Akikiki-CMD verification*,
       Pass rule). No run measures the phases held after a core reset.

Four-lane schedule
==================

At four lanes lane l serves covariance banks 2l and 2l + 1, and the product
of pass p is spread over four frames. After sweep 4p + k the lanes run row
blocks k and 7 - k of pass p (pair 4p + k), normalize p follows pair 4p + 3
beside sweep 4p + 4, and frame m uses pass floor((m + 3) / 4) - 2. The units
are ordered by the counters F, S, K (pairs), P, O and C, each compare made
at one scale as a signed 16-bit difference. The rows D1 to D5 are the
findings on the first four-lane plan and how the four-lane schedule answers
them, and F1 to F4 are new.

We worked these cases through the start conditions and the mode-half rule,
counter by counter: a core reset and the first 16 frames, a rejected mode,
settings changed between the frames of one pass, phases spread one every 64
cycles, frames sent as bursts and back to back, long stretches of
m_clean_tready low, the wrap of every counter, and the exponent stepping
inside a pass. The order holds. Frames 0 to 4 use the reset modes, frame 5 is
the first that waits for pass 0, and pass 1's first Y write into half 1
waits until frame 4, the last reader of the reset modes there, has been sent.
No mode half is written while a projection or pair still reads it, no
frame-buffer half is reused before its sweep, and no condition waits, through
the others, on itself. A long output stall holds pair j at its first Y write
until frame j has been sent, and the output itself waits on no lane. Every true
difference stays between -5 and 4, and 2^16 is a multiple of 8, so the
compares and the half selects (bit 2 of m + 3 and of K, bit 0 of P) are exact
through the wrap of F at P near 16,383 and through the wrap of P itself.

The crossing budget and the outline were derived again. Half the vertical
tracks of met2 (0.46 um pitch) and met4 (0.92 um) give 1.63 nets per um of
cell-free width, 65 nets in a 40 um channel and 261 in four. The crossing
list of about 420 nets at natural widths therefore needs 258 um of cell-free
width across the middle row. The outline was sized with 11.05 um2 a cell
and about 3.68 mm2 of macros and keep-outs (*Outline at eight lanes*). All
figures of this section are derived from the specification's arithmetic and the
eight-lane measurements that it quotes. The four-lane RTL is now built, and
the last column gives the result at 7acccbc of each run that covers a row,
as in the first table. For the layout rows D3, D4 and F4 it quotes the
four-lane layouts of 94e8b20 and 26396da.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run and its result
   * - D1
     - An unbroken product of about 20,930 cycles after sweep 4p outlasts two
       frame periods. With frames one every 8,192 cycles frame 4p + 3 waits
       about 6,800 cycles for a free half, and holding a half for the pass's
       settings until its normalize deadlocks at frame 2 after a reset.
     - serious
     - Pairs of row blocks k and 7 - k after sweep 4p + k. The product reads
       no frame setting, normalize p takes the floor of frame 4p + 3 when
       sweep 4p + 3 ends, and a half is free when its frame's sweep ends
       (a frame start needs F - S <= 1). With phases spread no frame waits
       for a half.
     - ``+test=workload``, ``+test=spread`` (which also sends the frames in
       bursts) and ``+test=backpressure`` pass against the model, with at most
       2 phases held at a spread sender after frame 0, and ``+test=settings``
       and ``+test=floor`` pass with changes between the frames of one pass
       (bench at 7acccbc).
   * - D2
     - With sweeps between the pairs of a pass, the shared exponent steps
       inside the pass, and Y taken at the pass's first exponent scales the
       later row blocks by one half against the first.
     - serious
     - y = sat16(Y >>> ys) with ys = 19 - (E_j - E_4p), saturating and
       counted. At most three sweeps lie between the first and last pair of
       a pass, so ys stays within 16 to 22. The shift is right for the
       exponent but leaves the growth of the covariance itself (F1).
     - ``+test=power`` passes against the model (bench at 7acccbc). The model's
       self-checks pass at 7acccbc (``make model_check``): its leading mode of
       every pass lies within 1 degree of a floating-point reference, and the
       check fails on a copy without the correction, which lies 19 to 38
       degrees off (*Akikiki-CMD verification*, Pass rule). The exponent also
       steps inside pass 0 in the workload and power cases, which start from a
       core reset, and both runs pass.
   * - D3
     - The crossing list left out the net groups that the middle banks'
       ports force, about 420 nets at natural widths against about 260 at
       half the tracks of four 40 um channels.
     - serious
     - Every crossing group listed with its width, and the channels and end
       corridors sized from the list (258 um of cell-free width for 420
       nets). The four-lane schedule does not change the list. The budget's
       ends need a stricter count (F4).
     - ``make check_floorplan`` counts 661 crossing nets against a budget of
       768 on the four-lane layout of 26396da and passes (*Scan enable tree
       built once*), and it gives 668 against 768 on that of 94e8b20 (*Whole
       sign-off of A0 at 94e8b20*). No four-lane run of its bad input or of
       global routing's overflow per region is recorded there, so those parts
       are not covered.
   * - D4
     - The 55% outline narrows below the width of a covariance row with
       40 um channels (a die of 2,876.3 um) at about 85,900 cells, inside the
       four-lane estimate of 82,000 to 98,000.
     - minor
     - The four-lane lanes keep one sweep multiplier a bank, the estimate of
       about 98,000 cells, where the 55% die is about 2,940 x 1,960 um with
       61 um covariance channels and 517 um beside the middle row's macros.
       Below 85,900 cells the outline is held at the row's width and the
       lower utilization is listed as a miss.
     - The four-lane RTL synthesizes to 86,872 cells at 94e8b20, above the
       85,900 at which the 55% outline narrows below the row. The layout keeps
       the frozen outline, which the cells fill to 36.8% against 55%, listed in
       signoff/pending (*Whole sign-off of A0 at 94e8b20*). The floorplan
       check's row widths are not quoted there, so that part is not covered.
   * - D5
     - Two row blocks in index order after each sweep give 7,564 cycles in
       the first frame of a pass and 5,260 in the last.
     - minor
     - Pairs k and 7 - k take 4 x (822 - 48k + 822 - 48(7 - k)) = 5,232
       cycles for every k, 6,412 with the sweep. F3 gives the figure with
       loads and stalls.
     - ``+test=workload`` gives 6,570 cycles a frame and at most 6,575 a frame
       over any four (bench at 7acccbc).
   * - F1
     - Each pair uses the covariance after its own sweep, so a covariance
       that grows inside a pass tilts the modes. After a core reset with
       every phase at 256 (a static offset, which the means take hundreds of
       frames to remove), FORGET_SHIFT 6, MEAN_SHIFT 8 and dither off, the
       exponent stays 0 but every entry is 1,024, 2,024, 3,009 and 3,970
       after sweeps 0 to 3. Pass 0's rows of blocks 3 and 4 are then 3.9
       times those of blocks 0 and 7, its first mode lies 23.8 degrees from
       the flat leading mode, and frames 5 to 8 keep 40% of the common
       mode's amplitude. Passes 1 to 4 lie 9.1, 5.4, 3.7 and 2.7 degrees off.
       A product on one covariance, as at eight lanes, gives the flat mode
       exactly. With every phase at 16,384 the entries clip, the exponent
       steps every sweep, pass 0 lies 35.6 degrees off, and Y saturates 160
       entries in pass 1 and 64 in pass 2, so SATURATED counts in ordinary
       data. An amplitude step of x2 at a pass's first frame tilts that pass
       by 2.6 degrees, and a FORGET_SHIFT change inside a pass does the
       same. A power-step run checked against the leading mode therefore
       fails.
     - serious
     - None in the datapath. Scaling each pair's Y by the ratio of the
       variance sums (y = sat16((Y x T_4p / T_j) >>> 19)) would remove the
       tilt for one adder, one reciprocal a pair and one multiply a Y entry,
       but the tilt is a transient of a covariance that is still growing,
       and the next passes, which start from the tilted modes, pull it in as
       the subspace iteration converges (9.1, 5.4, 3.7 and 2.7 degrees after
       a reset). The specification states the tilt and these figures as a
       known limitation, and the floating-point reference of the power-step
       run builds each pair's rows from the covariance after that pair's
       sweep.
     - No run measures the tilt in the design. The model's self-checks hold it
       as a limitation (a power step of four times the amplitude, and rank-one
       frames of changing amplitude) and pass at 7acccbc
       (``make model_check``). The power case keeps to steps that the exponent
       follows, and ``+test=power`` passes (bench at 7acccbc). The bench
       reports no angle, because it reads nothing inside the design.
   * - F2
     - The schedule gives one dither generator a covariance bank, but the
       eight-lane sweep has one a tile row, 16 with seeds
       16'hACE1 ^ (a x 16'h0F0F). The two rows of a bank differ in every
       column, for example 16'hB387 and 16'h8FB9 for tile rows 0 and 1 in the
       third column after the seeds. With DITHER_EN set and a fraction of
       16'h6000, row 0 rounds up (16'h6000 + 16'hB387 >= 2^16) and row 1 down,
       which one generator cannot give both, so the sweep differs from the
       model.
     - minor
     - Two generators a bank, one a tile row, with the eight-lane seeds and
       steps. Lane l holds those of tile rows 4l to 4l + 3.
     - Every bench case with dither on passes against the model's 16 generators
       (bench at 7acccbc), and the sequencer unit bench, which checks every
       covariance word after each sweep with dither on and off, passes 7 of 7
       runs (unit runs at 7acccbc).
   * - F3
     - The schedule expects 6,410 to 6,500 cycles a frame and at most 8,192
       per frame. Back to back, frame m starts only after sweep m - 2, and
       frame 4p + 5 also waits for normalize p. With a sweep of 1,180
       cycles, a pair of 5,232 and 48 of loads and a normalize of 1,256,
       each group of four frames closes 12,996, 277, 6,183 and 6,460 cycles
       apart. The mean is 6,479 cycles, or 6,606 with the 127 cycles a frame
       that ingest took from the variance loads at eight lanes, and the
       longest gap is about 13,000, so a per-frame limit of 8,192 fails.
     - minor
     - The limit applies to the mean over whole groups of four frames, and
       the per-frame maximum is reported, as the eight-lane frames closed
       about 850 and 13,850 cycles apart. The specification gives 6,480 to
       6,610 cycles a frame. At the frame rate no frame waits for its modes.
       With phases spread normalize p ends about 7,736 cycles after frame
       4p + 3 closes, 609 cycles before frame 4p + 5 may take a phase, so
       only the two phases of E3 wait, and frames sent as bursts every 8,192
       cycles wait for nothing.
     - ``+test=workload`` gives a mean of 6,570 cycles a frame over whole
       groups of four, at most 6,575 over any four and 13,117 as the longest
       close to close, and ``+test=spread`` holds at most 2 phases and then
       sends the bursts (bench at 7acccbc).
   * - F4
     - The budget counts both ends of the middle row at half their vertical
       tracks. At 98,000 cells the 55% outline leaves 178.5 um at each end
       beside 40 um channels, so the ends alone count 582 nets and the budget
       reaches 843, twice the list, while ingest and the projection fill the
       ends. The check then passes a floorplan whose crossings all squeeze
       through the channels.
     - minor
     - Count only cell-free width at 1.63 nets per um: the channels, the
       20 um keep-outs at the ends and a corridor held clear by a placement
       blockage. The 420 nets fit, for example, in four 40 um channels, both
       end keep-outs and a 29 um corridor at each end (258 um).
     - ``make check_floorplan`` counts 661 crossing nets against 768 on the
       four-lane layout of 26396da and passes (*Scan enable tree built once*).
       No four-lane run of the check on a floorplan without the corridors is
       recorded there, so the bad input is not covered.

Registered port paths
=====================

The plan now keeps every input port to the logic into its first register.
The settings capture and the enables that the phase stream decides are to be
taken from ingest's input register, because s_phase_tvalid reaches the
enables of both settings sets (58 flops in the four-lane ingest) and gave the
worst setup path of the routed eight-lane design, -0.225 ns at ss (*Third
whole sign-off*). m_clean_tready is to be registered at the output stage by a two-entry skid
buffer, so that the output data register's enable comes from a register and
keeps the 3.0 ns that revision A1 needs there.

We worked these paths through the four-lane ingest and projection RTL, the
latency table of *Akikiki-CMD specification* (Frame schedule) and the rules of
*Akikiki-CMD interface* (Phase input, Cleaned output, Where requests meet,
Resets), edge by edge, in these cases:

* the output stage empty, with one entry and with two, with m_clean_tready
  falling and rising in each
* a core reset in each of those states, with a start waiting in ingest's
  first stage and in mid frame
* the first accepted phase of a frame and its settings capture, a frame start
  before tone 127, a start on tone 127 and the beat offered in the cycle
  after a close
* the 16 edges from tone 127 to the first cleaned word with the added
  registers, and the paths that A1's saturation lengthens

The rows below give what fails. These cases held, by our reading of the RTL
and without a simulation:

* The present output register and its spare entry already form a two-entry
  skid buffer. The formatter and the queue see only the spare's flag, and in
  every state and ready pattern each word leaves once and in order.
* A capture made one edge after the accepting edge still keeps the rule for a
  settings write, because the settings registers change on the s_axi_aclk
  edge at which bvalid rises. A first phase accepted before that edge reads
  the old value, one accepted on it either, and one accepted after it the new
  value. Every flop of a set loads on one edge, so an s_axi_aresetn alone
  still gives the old or the reset value, never a mix.
* A core reset clears s_phase_tready, ingest's first stage, both output
  entries and m_clean_tvalid asynchronously in every state, and a beat
  offered in the first cycle after the release is held until one cycle after
  READY. The next word is a tone-0 word with bit 31 set.

Case G4 runs as follows, with m_clean_tready driving the output register's
enable through a flop (W0 in the output register, W1 in
the spare, W2 next in the queue).

====  ==============  ==================  ==================================  ==================================
edge  m_clean_tready  enable from the     output register after the edge,     output register after the edge,
      at the edge     flop (ready at the  as the handshake requires           with the enable from the flop
                      edge before)
====  ==============  ==================  ==================================  ==================================
3     0               0                   W0, nothing sent                    W0, nothing sent
4     1               0                   W1, W0 sent                         W0, W0 sent
5     1               1                   W2, W1 sent                         W1, W0 sent again
6     0               1                   W2, nothing sent                    W2, nothing sent, W1 lost
====  ==============  ==================  ==================================  ==================================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run and its result
   * - G1
     - s_phase_tready is a flop loaded on the edge that accepts a beat. If
       its input is taken from the input register, as the plan takes the
       other enables, it cannot see a close accepted on that edge. With
       frames back to back, tone 127 of frame m is accepted at edge N and
       frame m + 1's start is offered from N + 1. The ready loaded at N is
       still high, so the start is accepted at N + 1. Its fit restart
       reaches the projection at N + 5 and clears the amplitude set at
       N + 6, which also drops tone 127's term from the read pipeline, so
       frame m leaves with amplitudes built from frame m + 1's first phase.
       The projection's assertion that no fit beat meets a closing frame
       fails at N + 6.
     - serious
     - The ready flop keeps its decode of the beat on offer, which the rule
       allows because the flop is itself a first register. A valid beat
       with tone 127 holds it whatever the frame state (a tone 127 outside a
       frame then costs one idle cycle), and the tone compares against
       stage 1 and the mean pipeline stay as today. Stage 1's data flops
       load whenever s_phase_tready is high, so s_phase_tvalid reaches only
       stage 1's valid flag, the wait counter and the ready flop. The other
       way, a ready that is high only every other cycle, from registers
       alone, halves the input rate. The specification states which is
       built.
     - The ingest and projection unit bench passes 75 of 75 runs, its faults
       and burst cases among them, and rejects the copy whose ready register
       ignores the tone 127 on offer (unit runs at 7acccbc). At the top level
       ``+test=tones`` and ``+test=workload`` offer a beat in every cycle after
       each close, check s_phase_tready low in the cycle after every tone 127,
       and pass (bench at 7acccbc). Both failed on the same broken copy
       (*Akikiki-CMD verification*, Bad inputs), which was not run again at
       7acccbc.
   * - G2
     - Suppose frame_open and the close count load from stage 1 while the
       beat's class (in a frame, abandon, close, half) is still decided at
       the port, as today. The beat accepted one edge after a start then
       reads frame_open before the start has set it. With phases one a
       cycle, a start on tone 0 at edge N and tone 1 at N + 1, tone 1 is
       taken as outside a frame, dropped and counted in DROPPED, so every
       frame sent one phase a cycle loses tone 1 (marked missing, x = 0 in
       fit and sweep). A start at N and another at N + 1 is not counted in
       ABANDONED, and a start at N with tone 127 at N + 1 drops tone 127, so
       the frame never closes and the next start abandons it.
     - serious
     - Stage 1 holds the raw beat and decides its class from frame_open and
       the close count, which the beat before updated as it left stage 1.
       The ready flop's port decode uses only tvalid, the tone and the
       stage registers (G1).
     - ``+test=tones`` holds a start followed at once by a start, by tone 1 and
       by tone 127, and a tone 127 outside a frame at once after a close, and
       passes against the model with DROPPED, ABANDONED and the missing flags
       checked (bench at 7acccbc). The unit benches' faults case holds those
       three sequences and passes with every count and word checked (unit runs
       at 7acccbc).
   * - G3
     - A capture made when stage 1 passes the start on breaks two rules.
       Stage 2 loads the half's MEAN_SHIFT on that same edge, before the
       capture, so the frame's first phase updates its mean with the shift
       of the half's previous frame. With MEAN_SHIFT written from 8 to 2
       between frames 1 and 2, frame 2's tone 0 moves its mean by
       (x - mean) >>> 8 instead of >>> 2, and tone 0's later words differ
       from the model. And a start that waits in stage 1 captures late:
       tone 9 of an open frame accepted at edge E - 4 and a start on tone 9
       at E - 3 keep the start in stage 1 until E + 4, so a MEAN_SHIFT write
       whose address and data beats are taken at E - 2, after the start,
       changes the register at E and reaches the new frame, which must keep
       the old value.
     - serious
     - The capture is made once, on the edge after the accept, from a flag
       that the accept sets, whether or not the beat then waits. Stage 2
       takes a start's MEAN_SHIFT from the capture's input, not from the
       set.
     - ``+test=settings`` lands MEAN_SHIFT writes 0 to 8 edges after frame
       starts, six of them after a start that waits in stage 1, and passes
       (bench at 7acccbc). The unit benches' settings case (``+poke`` changes
       the settings 1 to 8 edges after each start) passes, and the copies that
       capture when the start leaves stage 1 or take a start's MEAN_SHIFT from
       the set are rejected (unit runs at 7acccbc). The top-level copies that
       capture late or early failed the settings run (*Akikiki-CMD
       verification*, Bad inputs) and were not run again at 7acccbc.
   * - G4
     - A register that drives m_clean_tdata must load on the edge of a
       transfer, so its enable needs m_clean_tready at that edge. Taken
       from a flop, the enable sends W0 twice and never W1 when ready is
       high on two edges after a low one (table above). A skid buffer in front
       of the output register leaves that register's enable on
       m_clean_tready, and the present output register and spare already
       keep ready off the queue. The plan's aim cannot be built with tdata
       straight from a register, as the specification's Timing budgets
       require. The reserve as now checked, on every path into the
       register, is not met either. The phase bits had
       2.068 ns at ss on the rebuilt eight-lane A0, and a 3.0 ns reserve in
       the layout stages left 2.33 ns on the enable from m_clean_tready and
       overflowed global routing (*Spare landings and the A1 reserve*).
     - serious
     - Built the other way that the row allows. Two data registers
       (entry_word0 and entry_word1) load the formatted word on enables made
       from registers alone (the write select, their full flags, the queue
       and word counts), and m_clean_tdata and m_clean_tvalid are a mux2 of
       them on the registered read select, copied for each byte of tdata.
       m_clean_tready reaches only the two full flags, the read selects and
       the frame-sent flag, so no data register's enable carries it, and the
       3.0 ns reserve is stated on the phase bits of both entries. The Timing
       budgets allow the mux inside the 4.47 ns (1.62 ns on the data and
       1.95 ns on a byte select at ss without wires). A1's saturation stays
       a mux2 at the entries' shared D input.
     - ``+test=backpressure`` passes, meeting ready low and high for one cycle
       and for longer in each buffer state and resetting the core with 2, 1 and
       0 words held (bench at 7acccbc). The unit bench rejects the copy that
       pops on a registered ready, and the structure check of the synthesized
       projection passes and rejects the copy that refills an entry in the
       cycle of its transfer (unit runs at 7acccbc). ``make check_spares``
       gives 3.627 ns into the output entries on the layout of 94e8b20 (*Whole
       sign-off of A0 at 94e8b20*) and 3.381 ns on that of 26396da (*Scan
       enable tree built once*), and passes on both. The static timing of the
       synthesized projection was not run again at 7acccbc.
   * - G5
     - The latency table uses all 16 edges. An input register in front of
       stage 1 moves the mean read from edge 1 to edge 2, and every later
       step by one, so the first word is transferred at edge 17. A skid
       register after the output register holds the first word at edge 16
       and sends it at 17. With both it is 18, against at most 16. Loading
       the output register straight from the subtraction at edge 14 would
       win the cycle back, but puts the four-operand subtraction, the range
       test and A1's mux in one cycle in front of the output register,
       where the reserve is needed.
     - serious
     - Stage 1 is the input register, which loads from the port and
       requests the mean read as today (G2). The output entries load at edge
       15 where the output register did and drive the port through the mux
       (G4). The 16 edges of the table are then unchanged.
     - clean_latency_cycles is 16 in ``+test=workload``, ``+test=spread`` (with
       the burst case), ``+test=tones``, ``+test=floor``, ``+test=power``,
       ``+test=resets``, and in ``+test=backpressure`` over the 6 frames whose
       output was ready from their close (bench at 7acccbc). The projection unit
       bench measures 16 in its 20 runs with the output ready and in the 2 on
       A1's RTL (unit runs at 7acccbc).

The 55% outline
===============

The outline moves to the 55% point of the four-lane RTL, which lands on the
specification's die area goal: 2,921.46 x 1,947.52 um. The middle row is
turned MX, ordered VARMEAN, MODE0, MODE1, MODE2 and FRAME, with six equal
openings of 82.8 um, and ingest and the projection stand at the ends of the
strip north of it instead of in the row's ends. The crossing list is 497 nets
against 813 at half of the openings' tracks (*Akikiki-CMD specification*,
Floorplan, Arrangement).

The change was reviewed against the requirements, the plan and the
specification's Floorplan section by working these cases: area, pins and row
heights against the outline, each opening's and channel's capacity against
the crossing list, east-to-west track demand in the strips, paths across the
new distances (ingest to FRAME's port 0, the mask selects, the fit stream),
the clock plan against the new distances, and the spares and A1's provisions.
These held: the die area and aspect, the pins on their sides within the
strips, the middle row's 813 nets against 497, the north COV row's 267
against 162, the paths on paper (the projection's mask select round trip,
about 5 mm, is the longest and leaves about 1.9 ns), the spare share and A1's
reserves. The rows below give what fails.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run and its result
   * - O1
     - The clock budget was derived on a layout with the earlier middle-row
       order, and the one run with the final order (run 8 of *Outline at 55%,
       rearranged*) reads clk_core 3.381 to 3.935 ns but s_axi_aclk 4.079 to
       4.156 ns, 0.775 ns between the two synchronous clocks, 8 clock pins at
       0.760 ns of slew against 0.75 ns, and the trunk and leaf levels over
       their budgets. The MX row also puts the five middle banks' clk1 pins
       and port-1 read registers into the far strip.
     - serious
     - The inverter trunk is built on the final order, and s_axi_aclk's
       routed delay cells are rounded down, since one cell takes more than
       the 0.3 ns step on routed wires, and stand beside the bus tree's
       root. The trunk is built of clock-buffer taps, and the leaf trees are
       clustered by place alone, so that no tap's tree takes extra levels.
     - Run 12: clk_core 2.916 to 3.418 ns, skew 0.502 ns, s_axi_aclk 3.099 to
       3.198 ns, worst clock slew 0.566 ns, tt and ff levels pass; at ss the
       trunk level is 2.036 ns and the leaf 1.206 ns (``make
       check_clock_tree``, then pending row clock_tree). Release 1.1's run
       at 29142f9, with the trunk of buffer taps: clk_core 2.621 to 3.044 ns,
       skew 0.423 ns, s_axi_aclk 2.645 to 2.752 ns, levels 0.703, 1.550 and
       1.141 ns at ss, every level row met. The run at fe821b5, the
       reset-domain mend laid out anew: clk_core 2.717 to 3.222 ns, skew
       0.505 ns, s_axi_aclk 2.977 to 3.085 ns, levels 0.699, 1.554 and
       1.203 ns at ss, the leaf row 3 ps over. The run at 60a5a61, with the
       leaf trees clustered by place (runs/leaf_clusters.rst): clk_core
       2.589 to 3.013 ns, skew 0.425 ns, s_axi_aclk 2.827 to 2.890 ns,
       levels 0.707, 1.553 and 1.036 ns at ss, every level row met.
   * - O2
     - The openings' capacities leave out the bank pins that face them: with
       the row turned MX each bank's west edge carries port 0's address, chip
       select and write enable 128 to 171 um below the row's top, and its east
       edge port 1's chip select, about 13 routes a channel from the north
       mouth. A channel filled to 121 crossings and 12 repair crossings then
       holds 146 routes in its upper part, 54% of its tracks. The list also
       counts about 35 port-1 address nets whose pins lie near the top, and
       leaves out about 30 scan hops and the scan enable relays.
     - minor
     - The specification states the side-pin routes and the list's two
       errors. The check counts the crossings and the free width only, so a
       channel's upper part is not judged on its own.
     - Global routing of run 12 has no edge short of free tracks and detailed
       routing no violation. No bad input covers the side pins.
   * - O3
     - East-to-west demand north of the middle row was derived only for the
       earlier order: 1,115 nets across x = 1,200 um, about 890 once the
       masks' select logic moved, against the 650 met3 tracks quoted.
     - minor
     - The specification counts met1 and met3 with the router's adjustments,
       about 1,210 tracks, 74% used.
     - Global routing of runs 8 to 12, about 16% of the die over the adjusted
       capacity and no edge short of free tracks.
   * - O4
     - The specification contradicted the change: the diagram's bank order,
       ingest beside FRAME's port 0 (now 2.2 mm away), the north strip's
       60 um against 65.9 um, the placed share, the sequencer beside port 1,
       the spare section's grid and stacks, and the scan enable tree's
       channels and sections.
     - minor
     - Each statement is corrected in the specification.
     - None; documents are not tested.
   * - O5
     - The pending list still described the frozen outline (its die area
       rows and utilization) and the release's clock figures.
     - minor
     - The die area rows and the utilization row go with the outline, and
       the clock row gives run 12's figures.
     - ``signoff run --only lock,design,bench`` in CI, and the release's
       whole sign-off.
   * - O6
     - The spare reaches do not say how distance is measured. At a 110 um
       pitch the worst point lies 75.8 um from a spare gate in a straight
       line but 107.2 um along a route, and 148.8 um and 210.5 um from a
       spare flop.
     - minor
     - The specification states the straight line between cell centres, the
       measure of the spare check; A1's routes are judged by its own route
       and timing checks.
     - ``make check_spares`` on run 12's layout passes both reaches.
