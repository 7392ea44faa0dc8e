A1 equivalence in three parts
=============================

Revision A1 saturates the cleaned phase in front of the two output entries and adds the
tone-gap flag in ingest, both through spare cells of A0's routed database. Its equivalence job
(the routed netlist against the RTL with both patches) had not decided in any earlier run
(runs/a1_saturation_at_entries.rst). We tried it once more, then split the proof into three
parts that each decide. All runs below were made on one core with one thread of the job, on
the A1 routed netlist of ``build/a1/final`` (the attempt whose route still had violations,
which change wires only) and the A0 that it was built on.

Direct job
----------

We gave the job 1,800 s, the time that a release run can spend, with A0's synthesis stages as
hints and a second hint file that maps the changed registers: the flag's spare flop to
``u_ingest.tone_gap`` of the patched RTL, and both output entries to their RTL registers. The
job took the map (the flag no longer appeared among the unpaired registers) and still did not
decide:

================================  ====  =======  ============================================
run                               exit  time     left open
================================  ====  =======  ============================================
open-goal listing, A0's stages    none  1,261 s  47,620 of 72,734 goals, among them the
                                                 unpaired registers of both lane clusters
                                                 (``u_north.held_data``, ``load_data``,
                                                 ``lane_sum`` and more) and ``mode_late1``
A0's stages and the map           2     1,791 s  935 points, the first of them data bits of
                                                 ``u_normalizer.g_lane[1]``
                                                 ``.u_a_multiplier.partial_high``
================================  ====  =======  ============================================

Neither place is touched by A1. The listing shows registers of the lane clusters without a
partner, although both designs hold them under the same names, so once the RTL is patched the
pairing that A0's stages give no longer reaches them, and the proof has to search multipliers
of the lanes and the normalizer without it. A map of the changed points does not mend that.
The earlier record found that a shift of the reference's cell numbers alone (every register's
number moves by 6 or 7 here) does not break the stages, and we did not trace the cause further.
The job is kept as ``make check_equiv_a1_direct``, and the lines of both runs are in
tools/logs/equiv_a1.txt.

Three parts
-----------

``make check_equiv_a1`` now runs three jobs and fails unless each ends with exit 0:

#. A1's routed netlist against the reference that ``flow/eco_reference.tcl`` writes, A0's
   synthesized netlist with A1's two changes made through the same queries as the layout
   stages (netlist against netlist, ``check_equiv_a1_layout``).
#. The reference against the patched RTL, in the cones of the registers that A1 changes
   (``check_equiv_a1_cones``). Every other register, every clock gate output and every SRAM
   output is cut into an input named after its register bit or pin, and the outputs are the
   data, clock and reset pins of ``u_project.entry_word0``, ``u_project.entry_word1``,
   ``u_regs.u_status.reserved_flag`` and the flag, which the reference names after the spare
   flop that A1 took and which is paired with ``u_ingest.tone_gap``. The job compares these
   198 outputs as combinational functions of 266 inputs, the same 266 names in both cones.
#. A0's synthesized netlist against the frozen RTL (``check_equiv_synth``), with A0's own
   stages, which is the job of ``make check_equiv`` on the netlist that the reference is made
   from.

Before the cone job runs, its script compares the reference with A0's synthesized netlist
cell by cell and follows every changed cell's outputs through logic. It fails if they reach a
register or output outside the cones. It does the same in the patched RTL's reference from the
nets that the patches add or redefine (``A1_CHANGED_NETS`` in eco/a1.mk: ``phase_saturated``,
``phase_field`` and the flag's nets). On this A1, 54 cells of the reference differ (22 new and
32 rewired), and they reach 34 of the 66 register bits in the cones (bits 15 to 0 of both
entries, the status bit and the flag) and nothing else. The patched nets reach all 66, because
a word cell is followed as a whole.

The parts compose as follows. Part 3 pairs every register of A0's synthesized netlist with its
RTL namesake: its report lists all 18,912 free variables of the RTL and all 18,831 of the
netlist as paired, none one-sided, and synthesis keeps every register under its name and
polarity. The reference differs from that netlist only in cells whose change reaches the four
cone registers, and the patched RTL differs from the frozen RTL only in nets that reach the
same registers. Every other register and every output therefore has the same next-state or
output function in the reference as in A0's netlist, and in the patched RTL as in the frozen
RTL, which part 3 proves equal. The cone registers' functions, with their clocks, resets and
reset values, are proved equal by part 2 at cut points that part 3 pairs. So the reference is
equivalent to the patched RTL, and part 1 carries that to A1's routed netlist.

Results
-------

Where a target ran twice, both times are given, the later run first.

=========================  ==========================  ====  =========  ==========================================
part                       target                      exit  job time   compared
=========================  ==========================  ====  =========  ==========================================
layout against reference   ``check_equiv_a1_layout``   0     11, 13 s   38,296 points; 17,887 registers in the
                                                                        reference, 17,988 in the layout (spares)
cones against patched RTL  ``check_equiv_a1_cones``    0     under 1 s  198 outputs over 266 inputs (whole target
                                                                        15 s)
A0 synthesis against RTL   ``check_equiv_synth``       0     42, 41 s   847 points, 17,967 RTL register bits
all three                  ``check_equiv_a1``          0     77, 85 s   wall time of the target, with A1's
                                                                        netlist and both RTL references written
=========================  ==========================  ====  =========  ==========================================

``make check_equiv`` (A0's routed netlist against the frozen RTL) still passes, exit 0 after
41 s, and is not a part of the chain.

Each part fails on a bad input (``make check_equiv_a1_bad_input`` runs all four):

=========================================  ==========================================  ====  ==========
target                                     input                                       exit  time
=========================================  ==========================================  ====  ==========
``check_equiv_a1_layout_bad_input``        A1's netlist, bit 0's saturation mux with   2     28, 27 s
                                           its data inputs swapped
``check_equiv_a1_cones_bad_input``         the reference, the flag's clear mux with    1     0, 1 s
                                           its data inputs swapped
``check_equiv_a1_cones_reach_bad_input``   the cones without ``reserved_flag``         none  16 s
``check_equiv_synth_bad_input``            A0's synthesized netlist, its first         2     146, 158 s
                                           nand2_1 made a nor2_1
=========================================  ==========================================  ====  ==========

The cone job gives a counterexample at the flag's data output. The layout job names the two
entry bits 0 as the points that differ and the swapped mux as the suspect, but ends without a
register relation, as A0's own job does on a changed cell (runs/equivalence_hints.rst). The
cone script stops the reach case before any job: "the change reaches 1 registers or outputs
outside the cones: u_regs.u_status.reserved_flag".

===========================  ======================================  ===========================
A1 equivalence               before                                  after
===========================  ======================================  ===========================
``make check_equiv_a1``      undecided after 1,400 s (stopped) and   exit 0 after 77 s
                             3,595 s (exit 2)
direct job with A0's stages  no map                                  with the map, exit 2 after
                                                                     1,791 s
===========================  ======================================  ===========================

Weaknesses and what was not checked
-----------------------------------

* The chain rests on part 3 pairing the cut registers by name. The job claims equivalence
  with registers free, not one to one, and what it reports is that every free variable has a
  partner of its name. A relation that part 3 used beyond equal names is not shown.
* The RTL side of the reach check is only as complete as ``A1_CHANGED_NETS``, which is kept by
  hand beside the patches. The netlist side is found from the netlists themselves.
* Parts 1 and 3 refuse their bad inputs with exit 2 (no register relation), not with a
  counterexample. Only exit 0 passes, so the parts still fail, but a changed cell is seen only
  as a proof that cannot be made. Part 1's bad input with both resets named in its job also
  ended with exit 2, at the end of a budget of 1,800 s.
* As in A0's job, scan mode is not compared (``scan_en`` held at 0), nor glitches on clocks
  and resets, and the designs are compared from any power-up.
* The routed netlist proved here is the attempt with route violations. The route that mends
  them changes wires only, and part 1 has to be run again on its netlist.
* The whole sign-off of A1 was not run.
