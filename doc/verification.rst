========================
Akikiki-CMD verification
========================

Akikiki-CMD is verified at its ports by one top-level testbench,
``akikiki_cmd_tb``. It replays the reference model's cases in tests/cases as a
phase sender, an output sink and an AXI4-Lite master would, and compares every
cleaned word and every counter with the model's. It reads nothing inside the
design. The sign-off bench is its twelve runs, selected with ``+test=NAME``, and
the sign-off's coverage and mutant checks use the same runs.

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
spread         spread      every 64 cycles, always     held phases at frame starts, latency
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

Results
=======

These figures come from the sign-off run of bench, coverage and mutants at
revision 22aa456.

====================================  ===============================================
item                                  result
====================================  ===============================================
bench                                 10 of 10 runs pass, 4.3 s of simulation in all
frame_cycles                          7,600
clean_latency_cycles                  15 (workload, spread, burst and tones); 16 since 40a1b2a
line coverage                         99.5% (1,558 of 1,566)
branch coverage                       98.4% (728 of 740)
mutants over all modules              30 of 30 caught (bar 26), 19 set aside and redrawn
mutants in control logic              16 of 20 caught (bar 14), 4 survive
====================================  ===============================================

Surviving mutants
=================

The four survivors are control mutants that change no port in any cycle, so
no test can catch them. The whole-design proof that would replace them does
not finish in its time. For each we give the reason from the RTL. Each was
also simulated through all ten runs of the mutated bench of the run above,
and every run passed. To see that the runs reach the changed logic, we ran
the unmutated RTL at the same revision with a probe that shadowed each
mutant's register and counted, over the ten runs, the cycles where it differs
from the design's and the cycles where a differing value is read. The probe reads internal
signals, so it is an analysis aid and not part of the bench or the
repository.

====  =====================================  ================================================  ===============
no.   place                                  change                                            differs / read
====  =====================================  ================================================  ===============
90    cmd_project, mode_data load            ``p3_fit | p3_out`` stuck at 1                    4,815 / 0
95    cmd_normalizer, valid clear            ``pass_start`` inverted                           332,596 / 0
96    cmd_reciprocal, top_index load         ``start`` stuck at 1                              7,398 / 0
97    cmd_ingest, free_now                   ``output_lead[15:1] == 15'd0`` stuck at 1         0 / 0
====  =====================================  ================================================  ===============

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

Valid flags of a pass (95)
--------------------------

The original clears valid when a pass starts. The mutant clears it in every
idle cycle without a pass start and keeps it at the start. After a core reset
valid is already 0. After a pass the normalizer idles for at least one cycle
without a start, because product m + 1 starts only once pass m has completed
(*Akikiki-CMD specification*, Frame schedule), so PASSES and the product count
are equal when it returns to idle. Valid is therefore 0 in both versions when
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

Revision A1
===========

Revision A1 saturates cleaned phases and sets the tone-gap flag in STATUS
bit 7 (*Akikiki-CMD specification*, Revision A1). The same bench checks both
revisions. With ``+revision=a1`` a run takes its case from tests/cases/a1
where A1's results differ from A0's (``wrap``, ``tones``, ``degenerate`` and
``gaps``) and expects the flag's behaviour in the gaps run. Without it every
run expects A0. ``make bench_a0`` runs the twelve runs on the frozen RTL, and
``make bench_a1`` runs them with ``+revision=a1`` on A1's RTL, the copy that
``make a1_rtl`` patches. Both call ``tb/run_bench.sh``, which builds the
bench in the simulator from a design description and needs no sign-off.

The gaps run is one of the twelve runs of both revisions. It checks these, with
``+gaps_part=sweep``, ``strobes`` or ``resets`` running one part alone.

* The ``gaps`` case in 19 stretches, one kind of gap each (a skip, a repeat,
  a tone missing at the close, abandons, starts on tones 5 and 127, dropped
  phases, two tones swapped). After each stretch STATUS bit 7 must read the
  model's value, and must read 0 after a STATUS write of bit 7. Words and
  counters are then checked as in every run.
* A phase out of step swept over 33 cycles around one CLEAR write of
  MISMATCHES and the flag. After each step the flag must read 1 exactly when
  MISMATCHES reads 1, so it meets the clear as the counter does, in the same
  cycle too, and both orders must be seen with one change between them.
* A STATUS write without byte strobe 0 and a CLEAR write without byte strobe
  2 leave the flag set, and CLEAR bit 16 clears it.
* s_axi_aresetn leaves the flag set, and it reads 0 after a core reset.

In A0 the flag reads 0 in all of these.

Each check was seen to fail on the other revision (``make
bench_revisions_crossed``): each revision's RTL was run against the other's
results in the three case runs whose results differ and in each part of the
gaps run, and all 7 runs failed each way. For example, A0's RTL against A1's
results gave ``STATUS bit 7 reads 0 after beat 169, expected 1`` (gaps),
``STATUS bit 7 reads 0 and MISMATCHES 1 with the out-of-step phase 3 cycles
from the clear write`` (sweep), ``first mismatch at word 730 (frame 5, tone
60): got ... phase -22206, expected ... phase 32767`` (backpressure) and
``STATUS=00000007 (expected 00000087)`` (tones). Three broken copies of A1's
RTL show what the crossing cannot: a flag that a clear beats in the cycle
they meet, a flag without the core reset, and a saturated phase whose bit 15
is taken from bit 15 of the sum instead of its sign. ``make
bench_a1_bad_input`` runs the sweep, the reset part and the backpressure run
on them, and each must fail.

==================================  ===========================================
run                                 result
==================================  ===========================================
``make bench_a0``                   12 of 12 runs pass, 10.3 s of runs after an 86 s build
``make bench_a1``                   12 of 12 runs pass, 10.4 s of runs after a 94 s build
``make bench_revisions_crossed``    7 of 7 runs fail each way, as they must
``make bench_a1_bad_input``         all three copies refused: at offset 3 of the sweep, by STATUS 0x81 after the core reset, and by phase -1 for 32,767 at word 730
``make model_check``                14 and 8 self-checks pass, A1's cases rejected by the A0 model
==================================  ===========================================

These were run in the simulator at revision 012f6a6 (eight lanes), on three
cores. The sweep
shows the flag at 1 from offset 3 on, the offset at which MISMATCHES also
reads 1.

Sign-off's design and bench checks (``signoff run --only design,bench``)
pass with the gaps run on both revisions at revision 4c4e40d: 16 of 16 bench
items on A0 (``signoff/akikiki_cmd.toml``) and on A1
(``signoff/akikiki_cmd_a1.toml``, on the patched copy), frame_cycles 6,558
and clean_latency_cycles 16 in both. Coverage and mutants have not been run
with the gaps run.
A1's routed netlist, from the ECO stages on the routed 16-lane A0 layout, is
proved equal to the 16-lane RTL with A1's patches by the equivalence job, and
A0's routed netlist is refused against the same reference at STATUS bit 7
(*Revision A1 on the routed A0 database* in ``runs/``). No gate-level run of A1
has been made. The unit benches of
ingest and the projection run on A0's RTL only, and their projection cases
expect wrapping.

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
