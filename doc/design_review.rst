=========================
Akikiki-CMD design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it (R1 to R15), and the specification that followed had a second
review of its hazards (S1 to S5). Every finding below is fixed in
*Akikiki-CMD specification* and *Akikiki-CMD interface*. The last column names
the run that covers it. Bench runs are selected with ``+test=NAME`` and check
every output word and counter against the reference model's cases in
tests/cases.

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
       its last word, and ingest holds tone 127 until the fit has caught up.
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
       first planned was replaced by per-mode rejection (S1, S2).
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
       register file, spare mux2 group at the output register and spare flop
       at ingest.
     - the wrap case (live WRAPPED count), the netlist check for the kept
       nets and cells after synthesis and layout, and the A1 ECO run
       (neither written yet)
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
     - the cycle derivation in the specification's Frame schedule (4 lanes
       not built), ``+test=workload`` at 16 lanes
   * - R12
     - The north covariance row with a 100 um middle channel is 2,952 um
       wide, wider than the core of the 55% outline.
     - serious
     - North strip for the register file, clock entry and chain ends,
       40 um channels (2,892.4 um in a 2,926 um core), row widths checked
       before the outline is frozen.
     - the floorplan check and the first placement run
   * - R13
     - The covariance port-0 pins were misplaced, and with the rows flush to
       the die edges the port-1 ties and the 144 north pins had no room.
     - serious
     - Pin edges corrected, 12 um routing band round the core, north pins
       over the north strip.
     - the floorplan check (pin sides, orientation) and the router's
       unrouted-net check in the placement and routing run
   * - R14
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
       meets, and the tree has 18 macro clock pins, not 13.
     - minor
     - Pins listed as macro pins under the constraints' limit, tree balanced
       to 18 pins.
     - the clock tree insertion and skew script, which counts macro clock
       pins, in the placement run
   * - R15
     - A frame's fit and the previous frame's output both need mode port 0
       and the amplitude registers at once.
     - minor
     - Two amplitude sets and half selects, output first, fit stalled at a
       tone boundary.
     - ``+test=workload``, ``+test=backpressure``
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
     - Received masks per half, missing tones taken as 0 in fit, sweep and
       output, repeated tones dropped before store, mean and fit.
     - ``+test=tones``, ``+test=spread``, ``+test=burst``
   * - S4
     - Asserting one reset clears the settings asynchronously inside the
       setup window of the core's registers that sample them, corrupting the
       running domain.
     - serious
     - Registers that cross domains are reset on a clock edge, through a
       clocked stage after the synchronizer.
     - ``+test=resets`` (each reset alone and both, at minimum length,
       mid-traffic, from a random state, in each cycle of a crossing)
   * - S5
     - A new frame overwrites the settings that a running product and
       normalize still use, because they outlast the frame-buffer half.
     - serious
     - The pass's floor is copied from its frame's set when the frame's
       sweep ends.
     - ``+test=settings``
