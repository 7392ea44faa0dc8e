========================
Akikiki-CMD verification
========================

Akikiki-CMD is verified at its ports by one top-level testbench,
``akikiki_cmd_tb``. It replays the reference model's cases in tests/cases as a
phase sender, an output sink and an AXI4-Lite master would, and compares every
cleaned word and every counter with the model's. It reads nothing inside the
design. The sign-off bench is its twelve runs, selected with ``+test=NAME``,
and the sign-off's coverage and mutant checks use the same runs. The model is
built for 8 lanes, the built configuration, and keeps the 16-lane pass rule as
an option (``--lanes 16``) so that the two rules can be compared.

Every run
=========

Each run starts with both resets asserted from time zero for at least their
minimum length, waits for READY with a STATUS read that the init sweep holds,
and then applies the case. These checks hold in every run.

* Every output word equals the case's expected word, and the counters and
  STATUS equal the case's values once PASSES has reached its final count.
* m_clean_tdata and m_clean_tvalid hold while the word is stalled, and no word
  is offered during a core reset.
* s_phase_tready is low during a core reset and for at least 512 cycles after
  its release, the shortest init sweep that can clear the covariance banks.
* No tone 127 is accepted while words of the previous frame are unsent, and no
  frame start while words of the frame two back in the same half are unsent.
* PASSES, read after the last word until it reaches the case's final count
  (one pass for every two frames, rounded up), never exceeds that count.
* With the output always ready, the first word of each frame leaves at most 16
  cycles after tone 127 is accepted.
* Every bus response is OKAY, is held until taken and follows its request, and
  the slave is idle while s_axi_aresetn is low.
* Each CLEAR bit clears its own counter and no other, a CLEAR write with all
  strobes off clears nothing, and bit 16 leaves STATUS[7] at 0 and the other
  STATUS bits unchanged.
* A watchdog ends the run after 40,000 cycles without an accepted phase, an
  output word or a bus access, or after 1,500,000 cycles.

Runs
====

=============  ==========  ==========================  ====================================================
run            case        pacing and output ready     what the run adds
=============  ==========  ==========================  ====================================================
workload       workload    back to back, always ready  frame_cycles and clean_latency_cycles figures
spread         spread      every 64 cycles on a fixed  phases waiting at the sender after frame 0, at most
                           schedule, always ready      two, latency
burst          burst       bursts, always ready        latency with bursts of up to 160 phases
backpressure   wrap        back to back, stretches     both input holds under a first stall of 6,000
                           of low ready                cycles and later stalls of 100 to 6,099, WRAPPED
settings       settings    every 64 cycles, random     register map at reset, settings between frames at
                                                       random points, s_axi_aresetn during a frame
tones          tones       back to back, always ready  missing, repeated and out-of-order tones, abandoned
                                                       frames, phases outside a frame
degenerate     degenerate  back to back, random        zero and constant frames, a dead tone, rejected modes
kinds          kinds       back to back, random        every tile kind of the product, exponent growth and
                                                       shrink
resets         workload    random, random              core and bus resets in traffic, core reset in each
                                                       cycle of a core-register access, both together
clear          saturate    back to back, random        SATURATED, clear against an event, ingest counters,
                                                       accesses held by the init sweep
floor          floor       8 frames back to back, 8    the floor each pass takes, with mode 5's
                           every 64 cycles, always     residual between the floors of its two frames
gaps           gaps        back to back, random        tone-gap flag of revision A1 (STATUS bit 7) after each
                                                       kind of gap, against its clear, strobes and resets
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

The clear run sweeps a dropped phase over 33 cycles around a CLEAR write of
DROPPED. DROPPED must end at 0 for the early phases and at 1 for the late
ones, never above 1, with one change between the two. It then injects short
frames and checks ABANDONED, DROPPED, DUPLICATES and MISMATCHES against the
frame rules.

Pass rule
=========

At 8 lanes a pass follows the sweep of every even frame, so pass p sees the
covariance of frames 0 to 2p and takes frame 2p's settings, and frame m
projects with pass floor((m + 1) / 2) - 2. Frames 0, 1 and 2 use the reset
modes. The cases are long enough that the mapping is seen over several passes
with valid modes. In workload, spread and burst (16 frames) frames 3 to 15
project with passes 0 to 6, and each pass is used by two frames. In kinds (18
frames) each support runs for four frames from an even frame on, so the pass
of its first frame is projected by its last. The 8-lane cases fail on the
16-lane RTL at frame 2, the first frame whose pass differs, and the model's
self-check holds a case in which only frame 4's floor accepts modes. It passes
when frames 7 and 8 alone report valid amplitudes, and it is seen to fail on
the 16-lane rule.

The floor case places RESIDUAL_FLOOR on both sides of mode 5's residual. For
each pass p one of frames 2p and 2p + 1 gets the residual and the other one
more, alternating between passes, so mode 5 of each pass is kept or rejected
according to whose floor the pass took. Mode 5 is the column tested last,
about 1,070 cycles into the normalize, which is when sweep 2p + 1 ends beside
it. The first eight frames come back to back and the last eight one phase
every 64 cycles. Swapping the two floors of any single pass p in the model
changes frame 2p + 3, and a run against expected words in which pass 0 took
frame 1's floor failed at frame 3.

The spread run sends each phase at a fixed cycle, one every 64 cycles, and
keeps a phase that the block does not take waiting at the sender. After frame
0 closes, the run fails when more than two phases wait at once, and it prints
the largest number and the longest wait. With a limit of one it failed at the
start of frame 1.

The review of the eight-lane schedule (*Akikiki-CMD design review*,
Eight-lane schedule) asks for these tests.

====  ==========================================  ==============================================
id    finding                                     covered by
====  ==========================================  ==============================================
E1    start conditions that halve a counter stop  not by this bench, see Not checked
      the block after 65,535 frames
E2    the floor of pass p changes when sweep      floor run, back to back and spread, and the
      2p + 1 ends beside its normalize            settings run, whose odd frames 5 and 9 set
                                                  floors that no pass may take
E3    a spread sender holds two phases at each    spread run, at most two waiting after frame 0
      frame start
====  ==========================================  ==============================================

Results
=======

These figures come from sign-off runs at commit ec367f1, the 8-lane RTL with
this bench and its cases: ``signoff run --only lock,design,bench`` and
``--only coverage,mutants``, and ``--only gatesim`` on the synthesized
netlist of the same commit.

====================================  ===============================================
item                                  result
====================================  ===============================================
bench                                 11 of 11 runs pass, 7.2 s of simulation in all
frame_cycles                          6,558 (workload, frames 3 to 15)
clean_latency_cycles                  16 (workload, spread, burst, tones and floor)
phases waiting at a spread sender     at most 2 after frame 0, longest wait 104 cycles
line coverage                         99.6% (1,671 of 1,677)
branch coverage                       98.5% (777 of 789)
mutants over all modules              29 of 30 caught (bar 26), 19 set aside and redrawn,
                                      1 survives
mutants in control logic              15 of 20 caught (bar 14), 5 survive
gatesim                               synthesized netlist only, see below
====================================  ===============================================

At 16 lanes (revision 22aa456) the same bench had ten runs, and the figures
were 7,600 cycles a frame, 30 of 30 and 16 of 20 mutants. At ec367f1 all
eleven runs also pass in the project's four-state simulator (tools/README.rst),
with the same figures.

Gate-level simulation is sign-off's gatesim check, which runs every bench run
on the synthesized netlist and on the final layout's netlist, each from three
random start states and from all ones. The whole sign-offs of the eight-lane
layout simulate both the synthesized and the final netlist.

==========  ============================  ===========================================
commit      netlist                       result
==========  ============================  ===========================================
cc55e0d     synthesized, 106,631 cells    44 of 44 runs pass (11 runs from 4 starts)
ec367f1     synthesized, 104,596 cells    44 of 44 runs pass (11 runs from 4 starts)
661dcb2     synthesized and final layout  gatesim 24 of 24 items pass (*Third whole sign-off*, A0 and A1)
==========  ============================  ===========================================

Surviving mutants
=================

The six survivors change no port in any cycle, so no test can catch them. The
whole-design proof that would replace them does not finish in its time. For
each we give the reason from the RTL. Each was simulated through all eleven
runs of the mutated bench of the run above, and every run passed. To see that
the runs reach the changed logic, we ran the unmutated RTL with a probe that
shadows the mutant's register or condition and counts, over the runs, the
cycles where it differs from the design's and the cycles where a differing
value is read. The probe reads internal signals, so it is an analysis aid and
not part of the bench or the repository. The probes of 21 and 108 ran at
ec367f1. Those of 90, 94, 96 and 97 ran on the 16-lane RTL at 66d3b5a (then
numbered 90, 95, 96 and 97). Their mutated lines are unchanged since, but the
pass start of 94 now compares the counters as differences, so its count is
from the 16-lane schedule.

====  =====================================  ================================================  ===============
no.   place                                  change                                            differs / read
====  =====================================  ================================================  ===============
21    cmd_lane, variance load of lane 4      a high tone load also writes the variance         185,021 / 0
90    cmd_project, mode_data load            ``p3_fit | p3_out`` stuck at 1                    4,815 / 0
94    cmd_normalizer, valid clear            ``pass_start`` inverted                           332,596 / 0
96    cmd_reciprocal, top_index load         ``start`` stuck at 1                              7,398 / 0
97    cmd_ingest, free_now                   ``output_lead[15:1] == 15'd0`` stuck at 1         0 / 0
108   cmd_normalizer, floor capture          ``floor_index == passes_done`` stuck at 1         0 / 0
====  =====================================  ================================================  ===============

Variance registers of a lane (21)
---------------------------------

The mutant lets every tone load of a high tile row in lane 4 also write the
lane's variance register, so the sweep overwrites the variances with tone
values. Tone loads come only in the sweep, and the variance registers are read
only in the product's variance columns. No sweep runs during a product
(*Akikiki-CMD specification*, Frame schedule), and every product loads the
variances of row block 0 when it starts and those of each later block before
its variance column. So a tone value written by a sweep is always replaced
before it is read. In the runs lane 4's shadow differs in 185,021 cycles
(5,561 to 35,464 a run) and is never read, and the other lanes behave alike.

Mode read register (90)
-----------------------

The mutant loads mode_data at every projection clock edge instead of only when
a mode read arrives. mode_data is used only in the next cycle (p4_fit or
p4_out). The products formed from it reach the amplitudes only on m_fit and
the output queue only on u_out, and both follow that cycle in lockstep. In it,
both versions hold the value loaded when the read arrived, and a value loaded
in any other cycle is replaced before it is used. The enable only saves power.
In the runs the two differ only in the tones, clear and resets runs, which
abandon frames with reads in flight or reset the core.

Valid flags of a pass (94)
--------------------------

The original clears valid when a pass starts. The mutant clears it in every
idle cycle without a pass start and keeps it at the start. After a core reset
valid is already 0. After a pass the normalizer idles for at least one cycle
without a start, because product p + 1 starts only once pass p has completed
(P - Pr >= 0, *Akikiki-CMD specification*, Frame schedule), so PASSES and the
product count are equal when it returns to idle. Valid is therefore 0 in both versions when
each pass starts. Independently of that, each flag is written in the check of
its own column before it is read in that pass (by the projection coefficients,
the restart choice and the flags stored at the end), so the clear is
redundant. The two differ only while the normalizer idles.

Reciprocal shift (96)
---------------------

The mutant reloads top_index, the position of the root's leading one, from the
square root's output at every normalizer clock edge. The root changes only
while the square root runs after a column's check, and it is steady from the
reciprocal's start to the end of the following sweep. top_index reaches the q
values and the dot products only through the scaled entries of that sweep, so
both versions use the same value. A sweep that follows a rejected column
writes the restart vector and uses no scaled entry. In the runs the two never
differ during a sweep.

Output term of the free half (97)
---------------------------------

free_now lets a frame start in when the frame two back in the same half has
finished its sweep and its output. Ingest takes no beat from the cycle after a
close until that frame's last word has been sent (*Akikiki-CMD interface*,
Phase input), so at most one closed frame is ever unsent and the output term
is 1 in every reachable state. The mutant changes no value at all, and the
probe never saw the term at 0. The output part of the free-half rule is
implied by the output hold, which the bench checks directly. Only the sweep
part is a hold of its own.

Floor capture (108)
-------------------

The normalizer takes frame 2p's floor into its pending register when sweep 2p
has ended, but only when the previous pending floor has been used, that is
when the capture count equals PASSES or a normalize is running (and so has
copied it). The mutant drops that condition and captures as soon as the sweep
has ended. The two differ only when sweep 2p + 2 has ended while normalize p
has not started. Normalize p starts in the cycle after product p ends, since
normalize p - 1 ended about 10,000 cycles earlier, and sweeps 2p + 1 and
2p + 2 cannot start before product p ends (*Akikiki-CMD specification*, Frame
schedule), so that state is never reached. The probe counted the cycles in
which the mutant's capture condition holds and the design's does not, and
found none in any run. The floor run, which would show a floor taken from the
wrong frame, passes with the mutant.

Unit benches
============

Each unit also has a bench of its own in tests/unit, written from the
specification at eight lanes, with golden vectors from a small Python model of
the unit. ``make unit`` runs them all, each with the broken copies of the RTL
that it must reject, and fails if any run fails. They are not part of
``make test`` or of sign-off. Unlike the top-level bench, some of them drive or
read signals inside the design.

==============  =============================================================  ===========================
bench           what it checks                                                 result at 6bb5b85
==============  =============================================================  ===========================
cmd_regs        bus accesses, held core-register reads, settings, counters,    197 checks pass,
                one-cycle clear pulses, a clear meeting an event               3 of 3 copies rejected
cmd_sram        wrapper read register and its hold on the behavioural macro    25 checks pass,
                models                                                         1 of 1 copy rejected
sequencer       every covariance word, variance and the exponent after each    7 of 7 runs pass,
                sweep, Y of each pass bit for bit, product p after sweep 2p    2 of 2 copies rejected
                with V from half (p - 1) mod 2 and Y into half p mod 2, no Y
                write before frame 2p is sent, under port denial, bursts,
                gating and a random start state
normalizer      q and valid flags of each pass bit for bit, REJECTED, reset    9 of 9 runs pass,
                modes, the floor of pass p taken from set 0 when sweep 2p      1 of 1 copy rejected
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
counter_wrap    the whole block on the workload case with F, S, O preset to    4 of 4 runs pass, both
                65,526 and Pr, P, C to 32,763 or 65,531, every word and the    halved copies pass from
                counters against the model's counts from frame 0 modulo 2^16   reset and fail across
                                                                               the wrap
==============  =============================================================  ===========================

The normalizer's floor runs answer the second finding of the eight-lane
review. Two runs of 1,300 passes end sweep 2p + 1, and change set 0, at each
cycle of pass p in turn (passes of 1,064 to 1,244 cycles, every cycle at full
rate and every second cycle with port 0 denied 30%), and sweep 2p + 2 then
takes frame 2p + 2's floor while the pass still runs. Wherever the rule says
set 0 is not read, the bench holds a floor there that flips the pass's residual
tests. The copy that tests columns against the pending floor fails with 2,360
errors.

The counter wrap run answers the first finding. After the init sweep the bench
deposits the counters of an idle block that has closed 65,526 frames (F, S and
O in ingest, the sequencer and the projection, Pr, P and C in the sequencer and
the normalizer, and the projection's fit number and the status unit's copies),
so F wraps at the tenth of the 16 frames. The preset with 65,531 passes also
wraps Pr, P and C after five passes. With 32,763 passes an odd pass count
swaps the roles of the two mode halves, which hold the same reset modes, so
the expected words are the case's own. Two broken copies
(``make unit_counter_wrap_bad_input``) take the natural halved conditions in
16 bits, P - floor((m + 1) / 2) + 1 >= 0 for the projection's hold and
Pr - floor((m + 1) / 2) >= 0 for sweep m. Both pass from reset and fail across
the wrap. In the first, ingest's assertion that a beat is taken only while the
projection has caught up fires. The second stalls with the phases of frame
65,537 held, which the bench's time-out reports.

No unit run failed, so no miss is listed. Their weaknesses are these.

* The projection bench keeps one set of modes in each half for a whole case,
  so it shows which half a frame reads but not which pass.
* The sequencer bench releases frames as soon as their buffer half is free and
  passes as soon as their product ends, so it never holds a frame for its
  modes as the block does.
* The counter wrap run relies on the deposit reaching every copy of the
  counters. A copy that the bench does not know of would keep its reset value
  and show as a stall or wrong words, not as a wrap fault.
* The halved projection copy is caught by an assertion in the RTL, built with
  assertions on, before the bench's own time-out would catch the stall.

Revision A1
===========
Not checked
===========

The bench does not check these cases.

* The exact cycle where a clear and an event meet. The clear sweep checks only
  the two orders and the single change between them.
* Counters at 2^32 - 1.
* A settings write in the cycle a frame's first phase is accepted.
* A counter read in the cycle it changes.
* The sweep part of the free-half rule. A frame start taken before the sweep
  of the frame two back has ended would show only as wrong results, and no
  run measures the hold itself.
* Byte strobes on registers other than RESIDUAL_FLOOR, CTRL and CLEAR.
* Concurrent bus accesses beyond the four read and write pairs on
  FORGET_SHIFT.
* Resets asserted or released exactly on a clock edge. The bench changes them
  at falling edges of clk_core.
* The first-word latency under random or stretched output ready. It is
  measured only with the output always ready.
* The scan ports, which are held at 0.
* The start conditions through the wrap of the 16-bit frame, sweep, product
  and pass counters (review finding E1). The first wrap comes after 65,535
  frames, about 430 million cycles back to back, and the bench cannot set the
  counters. The counter wrap unit run (Unit benches) presets them below the
  wrap instead, so the top-level bench itself does not reach it.
