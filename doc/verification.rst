========================
Akikiki-CMD verification
========================

Akikiki-CMD is verified at its ports by one top-level testbench,
``akikiki_cmd_tb``. It replays the reference model's cases in tests/cases as a
phase sender, an output sink and an AXI4-Lite master would, and compares every
cleaned word and every counter with the model's. It reads nothing inside the
design. The sign-off bench is its eleven runs, selected with ``+test=NAME``,
and the sign-off's coverage and mutant checks use the same runs. The model
follows the four-lane schedule of the RTL and has no other lane count.

Every run
=========

Each run starts with both resets asserted from time zero for at least their
minimum length, waits for READY with a STATUS read that the init sweep holds,
and then applies the case. These checks hold in every run.

* Every output word equals the case's expected word, and the counters and
  STATUS equal the case's values once PASSES has reached its final count.
* m_clean_tdata and m_clean_tvalid hold while the word is stalled, and no word
  is offered during a core reset.
* m_clean_tvalid follows the output buffer's rules on every edge. The bench
  counts the words that the two-entry buffer holds from the edge that offers a
  frame's first word: a word is loaded on every edge where fewer than two are
  held and words of the frame remain, and one leaves on every edge with
  m_clean_tready high, so no cycle goes without a word while words of the
  frame remain and the output is ready (Output rate).
* m_clean_tvalid, m_clean_tdata and s_phase_tready change only at rising
  edges of clk_core, apart from the asynchronous core reset. m_clean_tready
  changes at falling edges, and so does s_phase_tdata while s_phase_tvalid is
  low, so a path from them to these outputs within a cycle shows as a change
  between rising edges.
* No beat is accepted from the cycle after a close until the closed frame's
  last word has been sent, nor before the fourth edge after that transfer
  (s_phase_tready rises on the third). No beat is accepted, and
  s_phase_tready is low, in the cycle after any accepted tone 127, in a frame
  or not.
* s_phase_tready is low during a core reset and for at least 512 cycles after
  its release, the shortest init sweep that can clear the covariance banks.
* No tone 127 is accepted while words of the previous frame are unsent, and no
  frame start while words of the frame two back in the same half are unsent.
* PASSES, read after the last word until it reaches the case's final count
  (one pass for every four frames), never exceeds that count. Every case
  closes a multiple of four frames, so no pair or sweep runs after the last
  pass and the counters and EXPONENT hold from then on.
* The first word of every frame whose output was ready on every edge from its
  close to that word leaves at most 16 cycles after tone 127 is accepted.
* Every bus response is OKAY, is held until taken and follows its request, and
  the slave is idle while s_axi_aresetn is low.
* Each CLEAR bit clears its own counter and no other, a CLEAR write with all
  strobes off clears nothing, and bit 16 leaves STATUS[7] at 0 and the other
  STATUS bits unchanged.
* A watchdog ends the run after 40,000 cycles without an accepted phase, an
  output word or a bus access, or after 1,500,000 cycles.

Runs
====

Two runs take two cases in turn, each from power-up: spread sends its frames
on a fixed schedule and then the same frames in bursts, and kinds takes the
degenerate frames after its own. The counter wrap run is a unit run (Unit
benches), because it must preset counters inside the design.

=============  ==========  ==========================  ====================================================
run            case        pacing and output ready     what the run adds
=============  ==========  ==========================  ====================================================
workload       workload    back to back, always ready  frame_cycles and clean_latency_cycles figures, the
                                                       most cycles a frame over any four frames
spread         spread,     every 64 cycles on a fixed  phases waiting at the sender after frame 0, at most
               burst       schedule, then bursts of    two, and latency, then latency with bursts of up
                           up to 160 phases, always    to 160 phases
                           ready
backpressure   wrap        back to back, four ready    both input holds under a first stall of 6,000
                           patterns in turn            cycles and later stalls of 100 to 6,099, WRAPPED,
                                                       ready low and high for one cycle and for longer in
                                                       each buffer state, latency, a core reset with 0, 1
                                                       and 2 words in the buffer
settings       settings    every 64 cycles, random     register map at reset, MEAN_SHIFT writes landing
                                                       on chosen edges 0 to 8 after a frame start, other
                                                       settings between frames at random points,
                                                       s_axi_aresetn during a frame
tones          tones       back to back, always ready  missing, repeated and out-of-order tones, abandoned
                                                       frames, phases outside a frame, a tone 127 outside
                                                       a frame at once after a close, start then start,
                                                       start then tone 127
kinds          kinds,      back to back, random        every tile kind of the product, exponent growth and
               degenerate                              shrink, then zero and constant frames, a dead
                                                       tone, rejected modes
resets         workload    random, random              core and bus resets in traffic, core reset in each
                                                       cycle of a core-register access, both together
clear          saturate    back to back, random        SATURATED, clear against an event, ingest counters,
                                                       accesses held by the init sweep
floor          floor       10 frames back to back, 10  the floor each pass takes, with one mode's residual
                           every 64 cycles, always     between the floor of frame 4p + 3 and that of the
                           ready                       pass's other frames
gaps           gaps        back to back, random        tone-gap flag of revision A1 (STATUS bit 7) after each
                                                       kind of gap, against its clear, strobes and resets
power          power       back to back, always ready  the exponent stepping between the pairs of passes
                                                       0, 2, 3 and 4, with the leading mode of every pass
                                                       within 1 degree of a floating-point reference
=============  ==========  ==========================  ====================================================

The register map check of the settings run reads every register at reset,
writes ID and six unmapped addresses and reads them back, writes each setting
with all ones, zero and its reset value, checks byte strobes on RESIDUAL_FLOOR
and CTRL, and meets a write of FORGET_SHIFT four times with a read issued in
the same cycle or two cycles later. Its bus reset falls during a frame, after
which the settings read their reset values and are written again for the next
frame.

The resets run asserts rst_core_n for 4 cycles during a frame's output and
then reads STATUS, which waits for the init sweep. It writes settings 40
phases into a frame, which that frame ignores, and resets the bus for 8
clk_core cycles with a read in flight, so the next frame finds the reset
values. It holds the core in reset for 40 cycles while ID and the settings
stay accessible and a FRAMES read waits, asserts the core reset in each of the
8 clk_core cycles of a FRAMES read and of a CLEAR write, and finally asserts
both resets together and replays the whole case.

The back-pressure run gives each output frame one of four ready patterns in
turn: the stretches above, single-cycle lows from 6 to 18 cycles after the
close and then every 2 to 7 cycles to the frame's end, ready on every edge,
and runs of one to three cycles of each value. The bench classes every cycle
by its ready value, by whether that value lasts one cycle or more, and by the
words that the buffer holds in it, and fails unless each class is met. One
class cannot occur, because a transfer always leaves at most one word held:
ready low for a single cycle with two words. With the RTL of commit 3b9adec the
counts were these (one run, 133,475 cycles).

==================  ========  =======  ========
ready in the cycle  0 words   1 word   2 words
==================  ========  =======  ========
low, one cycle      3,690     367      0
low, longer         60,092    146      25,033
high, one cycle     3,689     2        198
high, longer        37,039    2,170    311
==================  ========  =======  ========

After the case, the run resets the core, replays the case, and asserts
rst_core_n again in a cycle with two words in the buffer, then in one with one
word, then between a close and its first word (none held). Each time the case
starts again from its first beat, and its words and counters are checked to
the end of the last replay.

The settings run writes MEAN_SHIFT before every frame of the case that takes
writes, because a wrong MEAN_SHIFT changes that frame's own mean updates and
so the words after it. The bench offers a frame start while s_phase_tready is
high, so that it is accepted on an edge it has planned, and issues the write
so that bvalid rises a chosen number of edges after that accept (4 edges
after the s_axi_aclk edge before the write, measured at the start of the
run). Where the next frame also takes writes, the write lands 1 to 8 edges
after the previous frame's start, so that frame must keep the old value. Six
of those starts follow an abandoning start on the same tone by one cycle and
wait in ingest's first stage. Where it does not, the write lands on the
accepting edge of the frame's own start, which must take the new value. Offsets
0 to 8 must all be met.

=======  =================  ========================
offset   frames (plain)     frames (waiting start)
=======  =================  ========================
0        12, 15
1        11                 2
2                           4
3                           6
4                           8
5        3                  10
6        5                  14
7        7
8        9
=======  =================  ========================

Each entry names the frame that must take the new value. For offset 0 this is
the frame whose own start is accepted on the bvalid edge. Frame 15 opens with
a start that the next beat abandons, and both starts take the new value.

The clear run sweeps a dropped phase over 33 cycles around a CLEAR write of
DROPPED. DROPPED must end at 0 for the early phases and at 1 for the late
ones, never above 1, with one change between the two. It then injects short
frames and checks ABANDONED, DROPPED, DUPLICATES and MISMATCHES against the
frame rules.

Pass rule
=========

At 4 lanes pair 4p + k follows sweep 4p + k, pass p sees the covariance after
each of sweeps 4p to 4p + 3 in its four pairs and takes frame 4p + 3's floor,
and frame m projects with pass floor((m + 3) / 4) - 2. Frames 0 to 4 use the
reset modes. The cases are long enough that the mapping is seen over several
passes with valid modes. In workload, spread and burst (16 frames) frames 5
to 15 project with passes 0 to 2, each pass used by four frames. In kinds (20
frames) each support fills the four sweeps of one pass, which frames 4p + 5
to 4p + 7 then show. The model's self-check holds a case in which only frame
7's floor accepts modes. It passes when frames 9 to 12 alone report valid
amplitudes, and it is seen to fail on the rule shifted by one frame and on the
eight-lane rule, floor((m + 1) / 2) - 2.

The floor case places RESIDUAL_FLOOR on both sides of the smallest residual of
each pass. Frame 4p + 3 gets the residual and the other three frames of the
pass one more, the other way round for odd p, so that one mode of each pass is
kept or rejected according to whose floor the pass took. The first ten frames
come back to back and the last ten one phase every 64 cycles. Swapping the
floors of frames 4p + 2 and 4p + 3 of any single pass p in the model changes
exactly one flag of frame 4p + 5 and nothing before it
(``test_floor_case_shows_the_floor_of_each_pass``).

The power case doubles the amplitude of a rank-2 common mode inside pass 2
and again inside pass 3, with FORGET_SHIFT 3, so the exponent moves between
the pairs of passes 0 (after the reset), 2, 3 and 4. The expected words come
from the model, whose leading mode of every pass lies within 1 degree of a
floating-point reference that builds each pair's rows of Y from an
unquantized covariance after that pair's sweep and the pass's own start
vector (``test_power_case_follows_the_floating_point_leading_mode``). A copy
of the model that leaves out the exponent correction lies 19 to 38 degrees
off in those passes, and the check fails on it
(``test_power_check_catches_a_pass_without_the_exponent_correction``). The
bench itself compares the RTL's words with the model's bit for bit, so the
angle is checked on the model and carried to the RTL by that comparison.

The spread run sends each phase at a fixed cycle, one every 64 cycles, and
keeps a phase that the block does not take waiting at the sender. After frame
0 closes, the run fails when more than two phases wait at once, and it prints
the largest number and the longest wait. With a limit of one it failed at the
start of frame 1.

The review of the four-lane schedule (*Akikiki-CMD design review*, Four-lane
schedule) asks for these tests.

====  ==========================================  ==============================================
id    finding                                     covered by
====  ==========================================  ==============================================
D1    an unbroken product holds a frame-buffer    workload, spread (with bursts) and backpressure
      half and deadlocks                          against the model, at most 2 phases waiting at a
                                                  spread sender, and settings and floor with
                                                  changes between the frames of one pass
D2    the exponent steps inside a pass            power run against the model, whose leading mode
                                                  follows the floating-point reference; the
                                                  core-reset frames of every case (pass 0 steps in
                                                  the workload and power cases)
D3    crossing list and budget                    not by this bench (floorplan check)
D4    outline below the covariance row's width    not by this bench (synthesis and floorplan)
D5    unequal frames with blocks in index order   workload, most cycles a frame over any four
F1    tilt of a pass whose covariance grows       stated as a limitation, with the model's checks
                                                  ``test_limitation_fast_power_step`` and
                                                  ``test_limitation_changing_amplitude``; the
                                                  power case keeps to steps that do not clip
F2    one dither generator a tile row             every case with dither on (the reset setting)
                                                  against the model's 16 generators, and the
                                                  sequencer unit bench with dither on and off
F3    frame time as a mean over groups of four    workload: mean over whole groups of four, most
                                                  over any four, longest close to close
F4    crossing budget's ends                      not by this bench (floorplan check)
====  ==========================================  ==============================================

Results
=======

These figures come from sign-off runs on the four-lane RTL with the lane
clusters and the registered port paths, with this bench and its cases:
``signoff run signoff/akikiki_cmd.toml --only lock,design,bench`` at commit
d54dc2a, and ``--only coverage,mutants -j 4`` at commit f1390fe, whose bench
differs from the later one only in printed lines and the wording of one
failure message. The bench, coverage and mutant rows were run again with
``--only bench,coverage,mutants -j 2`` at 27c0317 (before the unit invariants
and proofs) and at 02c0562 (with them), and both runs give every figure below
but the simulation time. The gate-level runs are in Gate-level simulation.

====================================  ===============================================
item                                  result
====================================  ===============================================
bench                                 11 of 11 runs pass, 15 of 15 bench items, 14 s
                                      (6.1 s at 27c0317 and 7.4 s at 02c0562)
frame_cycles                          6,570 (workload, frames 3 to 15, whole groups of four)
most cycles a frame over any four     6,575 (workload), longest close to close 13,117
clean_latency_cycles                  16 in workload (16 frames), spread and burst (32),
                                      backpressure (the 6 frames whose output was
                                      ready from their close), tones (16), floor and
                                      power (20 each)
phases waiting at a spread sender     at most 2 after frame 0, longest wait 89 cycles
line coverage                         99.8%
branch coverage                       99.0%
mutants over all modules              29 of 30 caught (bar 26), 20 set aside by rule
                                      and redrawn, 1 survives (19)
mutants in control logic              16 of 20 caught (bar 14), 4 survive (90, 95,
                                      97 and 108)
====================================  ===============================================

The spread sender's longest wait and the number of back-pressure frames
were read again from sign-off's bench at 7acccbc (89 cycles and 6 frames),
whose RTL and bench equal those of 27c0317 and 02c0562.

At 6f33c6e, before the port paths were registered, the bench gave 6,566
cycles a frame, 28 of 30 and 15 of 20 mutants. Its output always ready, the
RTL of 3b9adec also gives 6,570 with the bench before this change.

Surviving mutants
=================

Sign-off's draw leaves five survivors. None of them changes a port in any state
that the block reaches, so no test at the ports can catch them, and sign-off's
own proof, which works on the whole flattened design, does not finish in its
time. We answer each one twice. The invariant that makes the mutant harmless
is checked from inside the design in every run of the project's bench, and a
proof on the mutant's own unit shows that the mutant equals the design at the
unit's outputs, assuming at most what the bench checks.

They are the survivors of the bench at 6f33c6e in the same lines, under the
numbers of this draw (19, 90, 95, 97 and 108 were 18, 90, 94, 96 and 107). The
two other survivors at 6f33c6e, in the sequencer's sub-pass end and in
ingest's free-half rule, were not drawn this time, so their reasons below
still stand but were not run again, and they have neither an invariant nor a
proof.

====  ==============================  ============================================  ============================================
no.   place and change                invariant in the bench                        proof (tests/unit/mutants), assumption
====  ==============================  ============================================  ============================================
19    cmd_reduce, valid_pipe loses    the pipe is clear after every core reset      reduce_tag: every core reset gives the pipe
      its reset                       edge, and every core reset gives it five      five edges with a low tag
                                      edges with a low tag
--    cmd_sequencer, step_end,        none                                          none
      ``fetch_valid`` stuck at 1 in
      ``fetch_valid && visit_end``
      (28 at 6f33c6e)
90    cmd_project, mode_data load,    mode_data holds the data of the last mode     project_mode_data: none
      ``p3_fit | p3_out`` stuck at 1  read to arrive
95    cmd_normalizer, valid clear,    valid changes only at a pass start or in a    normalizer_valid: none
      ``pass_start`` inverted         column check
97    cmd_reciprocal, top_index       top_index changes only at a reciprocal        normalizer_top_index: none
      load, ``start`` stuck at 1      start, and the root holds from that start
                                      to the next square-root start
--    cmd_ingest, free_now, output    none                                          none
      term of the free half stuck
      at 1 (97 at 6f33c6e)
108   cmd_normalizer, floor capture,  the schedule counters keep the start rules,   normalizer_floor: the start rules on the
      ``floor_index ==                and an idle normalizer with a floor pending   counters that the normalizer receives
      passes_done`` stuck at 1        never sees the sweep that takes the next one
====  ==============================  ============================================  ============================================

Return tag without reset (19)
-----------------------------

valid_pipe carries the reduction tree's valid tag through five registers and
is fed from tag_valid, which the core reset clears. The sequencer's clock gate
is enabled while init_done is low, and its enable register is set by the reset
itself, so the clock runs throughout a core reset. The shortest core reset (4
cycles at the port and 2 more for the synchronizer's release) gives six edges
with a zero tag at the input, which flush the pipeline whatever it held
before. Five would do, so the margin is one edge. A stale tag could show only
after a reset shorter than the specification allows.

The bench counts those edges at every core reset and fails below five. It also
checks that the pipe is clear after every reset edge, which the mutant breaks
only when it starts from a random or unknown state, because the bench's own
resets then find an empty pipe. With Verilator's random start (seed 1) the
resets run fails at 29 ns, and in four-state simulation at the first reset.

Mode read register (90)
-----------------------

The mutant loads mode_data at every projection clock edge instead of only when
a mode read arrives. mode_data is used one cycle after an arrival (p4_fit or
p4_out), and the products formed from it reach the amplitudes only on m_fit
and the output queue only on u_out, both in lockstep with that cycle. In it,
both versions hold the value loaded when the read arrived, so the enable only
saves power. The bench checks the register's own rule, that mode_data holds
the data of the last read to arrive. The mutant breaks it whenever the mode
read register changes at an edge where no read arrives at the projection,
which the resets run shows at 115.9 us.

Valid flags of a pass (95)
--------------------------

The original clears valid when a pass starts. The mutant clears it in every
idle cycle without a pass start and keeps it at the start. Each flag of a pass
is written by the check of its own column before the pass reads it, in the
next sweep's column_valid, in the projection coefficients and in the copy to
mode_valid0 or mode_valid1 at the end. The flags left from the previous pass
are therefore never read, and the clear is redundant. Note that the design
keeps the previous pass's flags until the start edge, so valid is not 0 when a
pass starts, as this section said before. The bench checks that valid changes
only at a pass start or in a column check, which the mutant breaks after every
pass with a flag set (the workload run fails at 275.9 us).

Reciprocal shift (97)
---------------------

The mutant reloads top_index, the position of the root's leading one, at every
normalizer clock edge. The root changes only while the square root runs after
a column's check, so it is steady from the reciprocal's start to the end of
the following sweep, the only time top_index is used. The bench checks both
parts: top_index changes only at a reciprocal start, which the mutant breaks
in the workload run at 265.3 us, and the root holds from each reciprocal start
to the next square-root start.

Floor capture (108)
-------------------

The normalizer takes frame 4p + 3's floor into its pending register when
sweep 4p + 3 has ended, but only once the previous pending floor has been used
(the capture count equals PASSES or a normalize is running). The mutant drops
that condition. The two differ only if sweep 4p + 7 ends before normalize p
starts. Sweep 4p + 5 waits for pair 4p + 4, which waits for normalize p to
end (*Akikiki-CMD specification*, Frame schedule), so that state is never
reached. The normalizer unit bench, which drives the sweep count itself, ends
a later floor sweep during a pass, but not before it starts.

The bench checks that an idle normalizer with a floor pending never sees that
sweep end, and it checks the start rules themselves on the counters that the
normalizer receives: S and K step by one, a sweep ends only with K - S >= 0
and a pair only with S - K >= 1 and 4P - K + (K mod 4) >= 0. A rule that held
at a start still holds at the end, because K and P only grow. Both are judged
at the normalizer's own edges, because the counters move while its clock is
stopped and the gate opens at the edge after each move. The mutant itself
passes all eleven runs with every invariant, as it must, so these checks are
shown on other copies below.

Sub-pass end (not drawn)
------------------------

step_end ends a sub-pass after the last column of its last direct tile (or
of the diagonal pair for block 7). fetch_valid is 0 in exactly two kinds of
state in a pair: while the next sub-pass waits for its Y writes or variances,
when fetch_wait is 1 and the fetch kind is a reduction or the flush, and after
the flush window, when the kind is the flush. step_end is used only as
``step_end || fetch_wait``, and it also needs a direct or diagonal kind, so the
fetch_valid term changes no value.

Output term of the free half (not drawn)
----------------------------------------

free_now lets a frame start in when the frame two back in the same half has
finished its sweep and its output. Ingest takes no beat from the cycle after a
close until that frame's last word has been sent (*Akikiki-CMD interface*,
Phase input), so at most one closed frame is ever unsent and the output term
is 1 in every reachable state.

Invariants in the bench
-----------------------

The checkers are in ``tb/akikiki_cmd_invariants.sv`` and are bound into
cmd_reduce, cmd_project and cmd_normalizer by ``tb/run_bench.sh``, so every
run of ``make bench_a0``, ``make bench_a1`` and the bad-input targets checks
them. They stay out of design.json. The sign-off bench may not reach inside
the design, and sign-off builds its mutant benches on one flattened module in
which these names no longer exist, so the checkers cannot move sign-off's
mutant figures, and the five remain survivors there. The runs of Results
before and after them agree.

========================  ======================================  ======================================
sign-off figure           27c0317, before                         02c0562, after
========================  ======================================  ======================================
mutants, all modules      29 of 30 caught (bar 26), 19 survives   29 of 30 caught (bar 26), 19 survives
mutants, control logic    16 of 20 caught (bar 14), 90, 95, 97    16 of 20 caught (bar 14), 90, 95, 97
                          and 108 survive                         and 108 survive
lines, branches           99.8%, 99.0%                            99.8%, 99.0%
bench runs                11                                      11
========================  ======================================  ======================================

``make bench_invariants_bad_input`` copies the RTL to build/, changes one
line with perl, runs the bench and finds the message. The first four copies
carry exactly the change of sign-off's mutant.

==============================  ==============================================  ==========  =====================================================
copy                            change                                          run         message
==============================  ==============================================  ==========  =====================================================
tag_pipe_without_reset          mutant 19                                       resets,     return tag pipe holds 11100 after a core reset edge
                                                                                random
                                                                                start
mode_data_every_edge            mutant 90                                       resets      mode_data is not the data of the last mode read to
                                                                                            arrive
valid_clear_inverted            mutant 95                                       workload    valid went from 111111 to 000000 outside a pass start
                                                                                            and a column check
top_index_every_edge            mutant 97                                       workload    top_index changed from 0 to 1 without a reciprocal
                                                                                            start
reset_released_unsynchronized   core reset released straight from the port      resets      a core reset gave 4 edges with a low tag, fewer than 5
root_restarted_by_reciprocal    square root restarted at the reciprocal's       workload    root changed after the reciprocal started on it
                                start
sweep_before_pair               sweeps without K - S >= 0                       workload    schedule counters went from S 1, K 0 to S 2, K 0
                                                                                            with P 0
floor_taken_early               floors_behind without its -4, so each floor     workload    idle with the floor of pass 0 pending after 4 sweeps
                                is taken a pass early
==============================  ==============================================  ==========  =====================================================

The unchanged RTL passes the eleven runs with the checkers bound, in Verilator
from zeros and, for the resets, workload and spread runs, from three random
starts (seeds 1 to 3). In four-state simulation in the team's simulator
(tools/README.rst), where the same file binds as it is, the eleven runs pass
from unknown registers and the resets run from two random starts and from all
ones, and each of the eight copies fails with the same message. These
simulator runs were made by hand, and no make target repeats them.

Proofs
------

Each proof binds a harness into the unmodified unit. The harness holds the
mutant's version of the changed register, computed from the design's own
signals, flags the later registers that may differ from the design's, and
asserts at every reader of those registers that nothing differs when it is
read. The mutant's unit differs from the design's only in that register's
next state, so the two run alike for as long as the assertions hold, and
proving them shows the mutant equal to the design at the unit's outputs. The
RTL's own assertions are left to the bench. In the normalizer the init count,
the tone count and the residual are cut free, which only adds behaviour and
drops the multipliers. Each proof has a bad input, a harness for a change that
does show, which a bounded check must fail.

``make mutant_proofs`` (``tests/unit/run_mutant_proofs.sh``) ran at 02c0562
with PDR on every proof and the bounded check on every bad input.

====================  ==============  ===============================================  ======================================  ==========
proof                 unit            assumption                                       bad input, which fails                  time
====================  ==============  ===============================================  ======================================  ==========
reduce_tag            cmd_reduce      starts in reset; every core reset lasts five     resets of four edges                    1 s
                                      edges with a low tag
project_mode_data     cmd_project     starts in reset                                  register that takes output reads alone  1 s
normalizer_valid      cmd_normalizer  starts in reset                                  check of column 0 writes nothing        13 s
normalizer_top_index  cmd_normalizer  starts in reset                                  shift taken when the next square root   16 s
                                                                                       starts
normalizer_floor      cmd_normalizer  starts in reset; S and K follow the start        pairs that do not wait for the pass     375 s
                                      rules, and the reset clears them
====================  ==============  ===============================================  ======================================  ==========

normalizer_floor also proves the steps of its argument, each at every cycle
outside a reset: S - K is 0 or 1, K - 4P lies in 0 to 4, the floors taken run
at most one ahead of the passes, and a running pass has K - 4P = 4 and its own
floor taken. With a pending floor, S - 4P is then at most 5, so floors_behind
is at most -3 and the two captures agree.

These results were seen, and these points were left open.

* The readers of each flagged register were found by reading the RTL. A
  reader missed there would be a gap in its proof.
* The assumptions of reduce_tag and normalizer_floor are checked in the
  bench's runs, not proved for the whole design.
* The proofs step the unit's clock at every cycle and take the inputs as the
  unit sees them at its edges. A stopped clock only removes edges, between
  which the unit's registers hold. The one output read between edges, the
  normalizer's busy flag, sees the held registers with the new counters, which
  is the state that normalizer_floor checks at the next edge.
* The invariants run in the project's bench and not in sign-off or in CI.
  ``make bench_a0`` starts from zeros in Verilator, where mutant 19 leaves the
  pipe clear, so only a random or unknown start shows it.
* From a random start, seeds 4, 5 and 6 of the bench stop at 5 ns on the
  RTL's own assertions (``cmd_project.sv`` line 557, ``akikiki_cmd.sv`` lines
  279 and 280), which are enabled by a reset signal that a random start can
  set high before the reset has acted. This is older than this change and
  stays listed, because the RTL is frozen.

Unit benches
============

Each unit also has a bench of its own in tests/unit, written from the
specification, with golden vectors from a small Python model of the unit.
``make unit`` runs them all, each with the broken copies of the RTL that it
must reject, and fails if any run fails. They are not part of sign-off, and
of them only the reset window test is part of ``make test``. Unlike the top-level bench, some of them drive or read signals
inside the design.

==============  =============================================================  ===========================
bench           what it checks                                                 result at the four-lane RTL
==============  =============================================================  ===========================
cmd_regs        bus accesses, held core-register reads, settings, counters,    197 checks pass,
                one-cycle clear pulses, a clear meeting an event               3 of 3 copies rejected
reset_window    the register file as generic flip-flops that take X when D     12,290 output checks pass,
                changes less than 0.3 ns before their edge, with the bus       2 of 2 copies rejected
                reset 0.1 ns before each edge of a settings write and of a
                CLEAR of DROPPED after a CLEAR of every counter, and the
                core reset before each core edge of a counter, EXPONENT and
                STATUS read, with the clocked reset on the next edge or one
                later: no output is X, RESIDUAL_FLOOR goes from its old
                value to the written one and to the reset value and never
                back or to a mix, only DROPPED may be cleared, and a read
                returns the old value or the one after the reset
cmd_sram        wrapper read register and its hold on the behavioural macro    25 checks pass,
                models                                                         1 of 1 copy rejected
sequencer       the sequencer with both lane clusters, which drive port 0 of   at 357219c: 7 of 7 runs
                their four covariance banks each: every covariance word,       pass, 3 of 3 copies and
                variance and the exponent after each sweep, with dither on     2 of 2 cluster clocks
                and off, Y of each pass bit for bit from pairs 4p to 4p + 3    rejected
                (rows k and 7 - k after sweep 4p + k, shifted by the
                exponent change since pair 4p), V from half (p - 1) mod 2
                and Y into half p mod 2, the start rules of sweeps, pairs
                and Y writes, no command or covariance request while the
                clusters' clock stops, under port denial, bursts, gating
                and a random start state
normalizer      q and valid flags of each pass bit for bit, REJECTED, reset    9 of 9 runs pass,
                modes, the floor of pass p taken from set 1 when sweep 4p + 3  1 of 1 copy rejected
                ends, core reset mid-pass and in a gap
ingest_project  stored phases, means, counts and each closed frame's set,      at a82e83d (four lanes):
                every output word, frame m's modes and flags from half         75 of 75 runs pass, A1's
                floor((m + 3) / 4) mod 2 and its settings from half m mod 2,   RTL passes 6 with A1's
                every beat taken only with O = F and                           words, 20 of 20 copies
                4P - F >= -1 - ((F + 3) mod 4), first word within 16 cycles,   rejected, both structure
                settings written 1 to 8 edges after each start, ready low      checks pass and reject
                and high for one cycle in each state of the output buffer,     their 3 copies
                and the cones of s_phase_tdata, s_phase_tvalid and
                m_clean_tready in the synthesized units
counter_wrap    the whole block on the workload case with F, S, K and O        4 of 4 runs pass, both
                preset to 65,528 and P and C to 16,382 or 65,534, every word   quartered copies pass from
                and the counters against the model's counts from frame 0       reset and fail across
                modulo 2^16                                                    the wrap
==============  =============================================================  ===========================

These ran on the RTL of 6f33c6e with the benches of commit 8bf0244 after the
sign-off runs above, but for cmd_regs and reset_window, which ran on the RTL
of the register file's reset-domain mend (runs/reset_domain_mend.rst). On
release 1.1's register file the reset window test fails at its first cut
write, with RESIDUAL_FLOOR at X. The sequencer bench first instantiated the sequencer
with LANES at 8, which the sequencer refuses only by an elaboration message
that the simulator does not stop on. Lanes 4 to 7 then drove the same write
bits as lanes 0 to 3 with other dither generators, and 1.5% of the covariance
words differed by one LSB, with dither on only. The bench now sets LANES to 4.

With the lane clusters (merged at 3b0a435) the sequencer no longer drives the
covariance banks, and its bench no longer built, so ``make unit`` failed
there. The unit under test is now the sequencer with the north and south
clusters, wired as in the top: each cluster drives port 0 of its four banks,
the north cluster takes the mode word from port 1's read register and the
south cluster from a copy registered on its own clock. The sequencer's gate
passes exactly the edges that its enable asks for, and the clusters' gate
passes the edge one cycle after each of the sequencer's, as the top's
registered cluster enables do. The vectors and the checks of every word are
unchanged. The bench also checks, at every edge, the start rules of *Akikiki-
CMD specification*, Frame schedule: a sweep reads the frame bank only with F -
S >= 1 and K - S >= 0, a pair reads the mode banks only with S - K >= 1 and 4P
- K + (K mod 4) >= 0, and a Y write needs O - K >= 1. It fails a command word
or a covariance request shown in a cycle whose edge the clusters do not take.
Pass p is released 1,250 to 1,349 cycles after its last pair, about a
normalize, so at full rate pair 4p + 4 waits for it, and with bursts (sweeps
of up to 1,645 cycles) it does not.

The broken copies and bad clocks that ``tests/unit/run_sequencer.sh``
rejects:

=====================  ==========================================  ==========================================
copy                   change                                      first message
=====================  ==========================================  ==========================================
y_write_not_held       Y writes without O - K >= 1                 Y write of pair 1 before frame 1 was sent
sweep_before_pair      sweeps without K - S >= 0                   sweep 1 reads a frame with F = 3, K = 0
pair_before_normalize  pairs without the pass term                 pair 4 reads modes with S = 5, P = 0
clusters_early         clusters on the sequencer's own edges       covariance request while the clusters'
                                                                   clock stops
clusters_dropped       one cluster edge in 1,000 dropped           command 3 on the word while the clusters'
                                                                   clock stops
=====================  ==========================================  ==========================================

Before this change pair_before_normalize passed, because the bench released
each pass within 300 cycles of its last pair, always before the next sweep
ended.

The normalizer's floor runs of 1,300 passes end sweep 4p + 4, and change
set 1, at each cycle of pass p in turn (passes of 1,064 to 1,244 cycles, every
cycle at full rate and every second cycle with port 0 denied 30%), and a later
sweep then takes frame 4p + 7's floor while the pass still runs, which the
block itself never does. Wherever the rule says set 1 is not read, the bench
holds a floor there that flips the pass's residual tests. The copy that tests
columns against the pending floor fails with 2,360 errors.

The counter wrap run answers finding E1 of the eight-lane review at four
lanes. It must preset counters inside the design, which the top-level bench
may not do, and sign-off builds its mutant benches against a flattened
netlist, so the run stays a unit run and is not one of the bench's runs.
After the init sweep the bench deposits the counters of an idle block that
has closed 65,528 frames (F, S, K and O in ingest, the sequencer and the
projection, P and C in the normalizer, and the projection's fit number and
mode half and the status unit's copies), so F, S, K and O wrap at the ninth of
the 16 frames. The preset with 65,534 passes also wraps P and C after the
second pass. Two broken copies (``make unit_counter_wrap_bad_input``) take
the natural quartered conditions in 16 bits, P - floor((m + 3) / 4) + 1 >= 0
for the projection's hold and P - floor(K / 4) >= 0 for the pair's wait for
its pass. Both pass from reset and fail across the wrap, the first with
wrong words at frame 5 and the second by the mode banks' access assertion.

No unit run failed, so no miss is listed. Their weaknesses are these.

* The projection bench keeps one set of modes in each half for a whole case,
  so it shows which half a frame reads but not which pass.
* The sequencer bench releases frames as soon as their buffer half is free,
  so it never holds a frame for its modes as the block does.
* The sequencer bench's gate passes only the edges that the sequencer's enable
  asks for, while the top's registered gate also passes the edge after. The
  ungated run gives every unit all edges, but no run gives exactly the top's
  gate. Both clusters share one gated clock in the bench, where the top has
  one gate each with the same enable.
* The counter wrap run relies on the deposit reaching every copy of the
  counters. A copy that the bench does not know of would keep its reset value
  and show as a stall or wrong words, not as a wrap fault.

Gate-level simulation
=====================

``make bench_gates_synth`` and ``make bench_gates_final`` run the top-level
bench on the synthesized netlist (``build/flow/1_synth.v``) and on the routed
netlist that ``make check_netlist`` writes from the final DEF
(``build/checks/netlist/last.v``). The simulator runs in four states with the
kit's functional cell models, without delays or timing checks
(``tools/gates.sh``). The eleven runs start from unknown registers, and the
workload and resets runs also start from all ones and from two random states,
17 runs in all. The bench holds both resets from time zero, so each run also
shows that the netlist leaves an unknown state through its resets.

``make bench_gates`` ran at d6de699, whose RTL, flow, bench and sign-off
configuration are those of 18ee66e. ``make synth`` gave 87,040 cells (17,827 registers), and ``make final`` with
three layout threads built the routed database that the second netlist comes
from (114,582 instances with the clock tree, repair buffers and spare cells).

==============================  =================  =================  ==========================
run                             synthesized        routed             figures (both netlists)
==============================  =================  =================  ==========================
eleven runs, unknown start      11 of 11 pass      11 of 11 pass      frame_cycles 6,570,
                                                                      clean_latency_cycles 16
workload, resets from all ones  2 of 2 pass        2 of 2 pass        frame_cycles 6,570
workload, resets from random    4 of 4 pass        4 of 4 pass        frame_cycles 6,570
starts (seeds 1 and 2)
``make bench_gates_bad_input``  refused            not run            m_clean_tdata[0] cut from
                                                                      its driver: unknown bits
                                                                      in word 0
==============================  =================  =================  ==========================

The RTL gives the same workload figures at this commit (frame_cycles 6,570,
at most 6,575 a frame over any four, longest close to close 13,117). They
differ from the 6,566 of 8bf0244 because the registered port paths were
merged since. A run takes 5 to 30 seconds on either netlist.

We first built the netlist with the same cell models in Verilator 5.046, as
the RTL bench and the scan shift check do. Every run failed before the first
STATUS read returned. A test of two flip-flops in series showed why: with
the kit's models Verilator gives the second flip-flop the first one's new
value at the same edge, with UNIT_DELAY empty and with #1. Icarus Verilog
gets the same pair right, but takes a flip-flop behind the kit's clock gate
one edge early unless UNIT_DELAY is #1, and it cannot read the bench. The
four-state simulator handles both cases, so the gate-level runs use it. The
scan shift check (``checks/scan_shift.sh``) builds a layout netlist in
Verilator with the same models. It was not run here, and its result should be
read with this in mind.

Sign-off's own gatesim item, whose cell models come from Liberty and which
runs in Verilator, passed on the same two netlists (``signoff run
signoff/akikiki_cmd.toml --only gatesim``, 22 of 22 items, each of the eleven
runs from three random starts and from all ones on each netlist, 457 s).
No gate-level run of revision A1 was made.

Revision A1
===========

Revision A1 saturates cleaned phases and sets the tone-gap flag in STATUS
bit 7 (*Akikiki-CMD specification*, Revision A1). The same bench checks both
revisions. With ``+revision=a1`` a run takes its case from tests/cases/a1
where A1's results differ from A0's (``wrap``, ``tones``, ``degenerate`` and
``gaps``) and expects the flag's behaviour in the gaps run. ``make bench_a0``
runs the eleven runs on the RTL, and ``make bench_a1`` runs them with
``+revision=a1`` on A1's RTL, the copy that ``make a1_rtl`` patches.

The gaps run checks the flag after each of 19 stretches with one kind of gap,
a phase out of step swept over 33 cycles around one CLEAR write, the byte
strobes of the clear, and the flag through a bus reset and a core reset. Each
check was seen to fail on the other revision (``make
bench_revisions_crossed``), and three broken copies of A1's RTL are refused
by ``make bench_a1_bad_input``.

==================================  ===========================================
run                                 result
==================================  ===========================================
``make bench_a0``                   11 of 11 runs pass
``make bench_a1``                   11 of 11 runs pass (with this bench and its cases at 0965683)
``make bench_revisions_crossed``    7 of 7 runs fail each way, as they must (at 96b4eda)
``make bench_a1_bad_input``         all three copies refused
``signoff run`` on A1, design and   15 of 15 bench items pass, frame_cycles
bench                               6,566, clean_latency_cycles 16
``make model_check``                the model's self-checks and A1's pass
==================================  ===========================================

These ran on the four-lane RTL of 6f33c6e with A1's patches of commit 855c38d.
A1's netlists at four lanes do not exist yet, so no gate-level run or
equivalence proof of A1 has been made at four lanes.

Output rate
===========

The cleaned output must send the words of a frame one a cycle while
m_clean_tready is high (*Akikiki-CMD interface*, Cleaned output). The RTL of
3b9adec sent eight words and then left one cycle without a word, 15 such
cycles in every frame with the output always ready (240 in the 16 frames of the
workload run), so a frame's output took about 149 cycles instead of 134. The
projection issues a frame-buffer read only while a queue credit is free, and a
credit comes back only when its word leaves the queue, about nine cycles after
the read, so eight credits could not cover the round trip. The queue now holds
ten words. The bench holds the design to one word a cycle in every run
(``+rate=loose`` relaxes it), and the RTL of 3b9adec fails at once::

  tb/run_bench.sh design.json out "+test=workload"
  +test=workload: FAIL, 0.0 s: BENCH FAIL: m_clean_tvalid is 0 with 1 words of
  the frame held in the output buffer by its rules (8 sent) (test=workload
  case=workload cycle 685)

With ten entries all eleven runs pass held to that rate, and the sign-off
bench gives the same figures (frame_cycles 6,570, clean_latency_cycles 16).

Bad inputs
==========

Each check added for the registered port paths was seen to fail on a broken
copy of the RTL, built outside the repository from the RTL of 3b9adec with one
change, and run with ``tb/run_bench.sh`` on the runs named.

======================  =================================================  ===========================================
copy                    change                                             failure
======================  =================================================  ===========================================
ready_ignores_tone127   the ready register does not decode the tone 127    tones and workload: s_phase_tready high in
                        on offer (review finding G1)                       the cycle after a tone 127
ready_early             the projection counts a frame as sent on the       workload and tones: beat accepted 3 edges
                        transfer of its last word, not a cycle later       after the frame's last word
frame_open_late         stage 1 classifies a beat from the frame state     tones: beat accepted with a closed frame's
                        one cycle late (finding G2)                        134 words unsent, since ingest missed the
                                                                           close
capture_on_leave        the settings set loads when the start leaves       settings: first mismatch in frame 2, tone 0
                        stage 1 (finding G3)
capture_late            the settings set loads two edges after the accept  settings: first mismatch in frame 1, tone 0
capture_early           the settings set loads on the accepting edge       settings: first mismatch in frame 13, tone 0,
                                                                           after the write on frame 12's accepting edge
single_entry            an entry loads only when both are empty            backpressure: m_clean_tvalid low with one
                                                                           word held by the rules (the workload run
                                                                           passes)
valid_from_ready        m_clean_tvalid gated by m_clean_tready             backpressure: m_clean_tvalid changed between
                                                                           rising edges
first_word_late         the first word of a frame loads one cycle late     backpressure: frame 2's first word 17 cycles
                                                                           after its close
entry_keeps_reset       the output entries' flags and selects keep their   backpressure: m_clean_tvalid high during the
                        value through a core reset                         core reset with two words held
start_ready_gap         s_phase_tready low for a cycle after every         settings: the frame start at beat 128 not
                        accepted start                                     accepted on its planned edge, with the
                                                                           next start one edge later
======================  =================================================  ===========================================

The bench's own coverage check of the back-pressure run was seen to fail on a
copy of the bench whose single-cycle-low and short-run patterns keep ready
high: ``m_clean_tready 0 for one cycle never met 0 words in the output
buffer``.

Not checked
===========

The bench does not check these cases.

* The exact cycle where a clear and an event meet. The clear sweep checks only
  the two orders and the single change between them.
* Counters at 2^32 - 1.
* A counter read in the cycle it changes.
* The sweep part of the free-half rule. A frame start taken before the sweep
  of the frame two back has ended would show only as wrong results, and no
  run measures the hold itself.
* Byte strobes on registers other than RESIDUAL_FLOOR, CTRL and CLEAR.
* Concurrent bus accesses beyond the four read and write pairs on
  FORGET_SHIFT.
* Resets asserted or released exactly on a clock edge. The bench changes them
  at falling edges of clk_core.
* The first-word latency of a frame whose output was not ready on some edge
  between its close and its first word. The specification bounds it only with
  the output ready.
* The scan ports, which are held at 0.
* The start conditions through the wrap of the 16-bit frame, sweep, pair
  and pass counters (review finding E1). The first wrap comes after 65,535
  frames, about 430 million cycles back to back, and the bench cannot set the
  counters. The counter wrap unit run (Unit benches) presets them below the
  wrap instead, so the top-level bench itself does not reach it.
* The leading mode's angle to a floating-point reference is checked on the
  model, not read from the design; the bench carries it to the RTL only
  through its bit-exact comparison of the words.
* Gate-level runs of revision A1, whose netlists at four lanes do not exist
  yet.
