Revision A1 on the four-lane A0
===============================

Revision A1 was built on the four-lane A0 of commit 18ee66e (``make final`` in a fresh build
folder, then ``make a1``), with the layout runs pinned to three cores. A0's flow gave routed
setup slack +0.167 ns at the slow corner and hold +0.120 ns at the fast one, with 2,490 landings
added at open spare pins and 5,176 pins landed by the route already. This record covers the
changes to the A1 stages that the four-lane layout needed, and the checks that judged them.

What the route keeps
--------------------

A1's route must connect and cut only the nets that its two changes name, and leave every
other net with its wires and vias. As received, the route stage held the nets within 30 um of
a touched pin as fixed wire, covered the touched pins with mcon blockages but for a hole round
each landing, and put back any via that the router had placed elsewhere in a hole. On the
four-lane A0 that failed in three ways, each seen in the stage's log:

=====================================================  ==========================================================
run                                                    result
=====================================================  ==========================================================
stages as received                                     2 shorts left after 20 iterations at ``spare_a1_out_7_mux2_0``
                                                       and ``spare_a1_out_6_mux2_0``, and 16, 12 and 7 vias put
                                                       back in the first three rounds
landings of the touched nets held as fixed wire,       route clean only after the antenna fallback freed the held
the two muxes left out                                 nets: 26 untouched nets moved (``make check_a1_nets``), 14
                                                       new mcon vias on them in sign-off's frozen check
every other net held, mux2 nearest to each phase       1 spacing violation and 3 antennas at mux inputs
gate, first attempt
second attempt, the three spares beside them left out  0 violations, 0 antennas, no via moved, 118,517 nets hold
                                                       exactly their vias
=====================================================  ==========================================================

The first failure was a landing boxed in by its neighbours. The three inputs of a spare mux2
are tied together in A0, so A0's router put their vias on one met1 track, 0.46 um apart, and
routed its own nets tightly round that one wire. In A1 each input is a different net. At
``spare_a1_out_7_mux2_0`` the A1 input's via had ``u_project.entry_word0[0]`` on met2 right over
it, ``u_project.entry_word0[28]`` on met1 above, ``u_project.entry_word0[29]`` on met1 below
and the other two inputs' vias on each side, so no route could leave it without moving one of
them. The met1 stubs that the change stages drew at each landing made it worse, since stubs of
two inputs one pin apart overlap.

The stages now do the following:

* A touched net keeps its landing vias without stubs, and the route stage holds them as fixed
  wire. The router cannot place a second via in a landing's hole, so it joins each pin at A0's
  via and no via slides.
* A spare tie left with its driver alone is not routed again. It keeps the piece of its own A0
  wire that touches its landing, minus anything within met1 spacing of a via that it lost.
* Every net that the change does not name (118,455 on this layout) is held as fixed wire for the
  route, not only those beside the change. With the 30 um reach the router still moved nets along
  the new routes. The fallback that freed held nets to cure antennas is gone, so an antenna now
  stops the stage.
* When the route leaves a violation within 10 um of a spare that A1 took, or an antenna at one
  of its inputs, the stage adds the spare to ``build/a1/excluded_spares.txt`` and fails. ``make
  a1`` then starts again from the saturation stage, which takes another spare, up to four
  attempts. A new A0 empties the list. Here the first attempt named ``spare_19_5_mux2_2_7``
  (a spacing violation between its cluster's tie and the landing of the unused
  ``spare_19_5_a21oi_2_6``), ``spare_22_5_mux2_2_7`` and ``spare_23_5_mux2_2_7`` (met3
  antennas at their inputs). The second attempt routed clean.

The eight-lane route's two violations
-------------------------------------

The 2 violations left on the eight-lane A0 (runs/spare_landings.rst) were an Overlap and a
DeadEnd on met1 at (1783.255, 2011.600), on net ``_052461_``, which joins ``_138710_/X`` to pin
C1 of ``_138711_`` (a221oi_1). That net was held as fixed wire and then freed to cure antennas.
C1 is 0.35 x 0.21 um, so the blockage inset inside it is removed whole by the hole round its
via, and the router was free to put its via 10 nm off the landing (2011.610). The put-back moved
the via to the landing and added a separate met1 piece 10 nm long from the old place, which the
router's check counts as an open. Each further round the router rerouted that piece and moved
a via again, and the stage stopped after round 10 with the last put-back not routed. Reading the
eight-lane A1 database gives exactly that wire: the router's met1 segment ending at 2011.610, a
met1 piece from 2011.610 to 2011.600 and the mcon via at 2011.600.

On the four-lane A0 with the stages as now, no net is freed, no via moves and no put-back is
made, so these violations do not recur. The put-back is still in the stage for a via that
slides, and it now draws the router's own segment to the landing where that segment runs along
the move, instead of adding a short piece.

Spares and nets
---------------

``make check_a1_spares``: 23 spare gates and 1 spare flop of 2,290 taken, against the limit of
30 gates (``a1 spares: PASS``). ``make check_a1_spares_bad_input`` unties the first two spare
ties of the map in a copy of A1's DEF and is refused (``FAIL: 39 spare gates taken, above the
limit of 30``).

``make check_a1_nets`` compares the NETS sections of A0's and A1's DEF. A net whose pins differ,
or that only one layout holds, is a net that A1 changes, and every other net must have the same
wires and vias. A1: ``85 nets changed by A1, 118807 others, 0 of them with other wires``, PASS.
It failed on the A1 of the second row above (26 nets), and ``make check_a1_nets_bad_input``
moves one wire of one net in a copy of A0's DEF and is refused (``FAIL: 1 nets that A1 does not
change have other wires or vias, such as _000001_``).

Sign-off: frozen and equiv
--------------------------

``signoff run signoff/akikiki_cmd_a1.toml --only frozen --out build/so_frozen`` passed ports,
clock tree, placement, base layers, pins, pin order, outline and ``layer/li1`` with 0 changes
(185 s), with cells added, removed, resized and moved all 0. Its only failure was the pending
row for li1, under which nothing failed any more, so the row was removed. On the A1 of the
second row above the same check had counted 14 new mcon vias, all on untouched nets that the
freed route had moved (``_017790_`` at (2916.95, 594.15) and 13 more).

Sign-off's equiv compares A1's final netlist with ``files.synth``. That is now
``build/a1/reference/akikiki_cmd.v`` (``make a1_reference``, ``flow/eco_reference.tcl``): A0's
synthesized netlist with the same two changes made by query, the 15 mux2 and the inverter of the
saturation at the same phase-path pins that the layout stage rewires (the stage log and the
reference's log name the same 16 pins), and the flag register, under the name of the spare flop
that the layout took, with its or2, mux2 and and2. ``--only equiv`` passed in 63 s: 17,828 of
17,828 registers' next states, clocks and resets and 75 of 75 outputs proved equal, among them
``u_project.m_low[3][23]``, which a second synthesis of the patched RTL had left undecided on the
eight-lane layout (runs/a1_equiv_cone.rst). The pending row for it was removed.

Timing of the changed paths
---------------------------

``signoff run signoff/akikiki_cmd_a1.toml --only slack,electrical --out build/so_timing`` (759 s)
passed 44 of 45 slack items. Hold holds at every corner (worst +0.121 ns at ff, A0's own path),
and the changed paths keep at least +0.275 ns of hold at ff in the stage's report. Setup at ss
misses:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.67148 ns (at least 0),
        u_project.queue_value[0][15]$_DFFE_PP_/Q to u_project.entry_word1[14]$_DFFE_PP0P_/D;
        14 of 36432 endpoints miss, by 4.117 ns in all

     2   30.6220    0.2725    0.3087    6.8445 v _106015_/Y (sky130_fd_sc_hd__o21ai_2)
     2  105.4179    0.7532    0.7017    7.5462 ^ spare_20_5_inv_2_0/Y (sky130_fd_sc_hd__inv_2)
     7  174.1101    0.7576    0.9365    8.4827 v spare_20_4_inv_2_0/Y (sky130_fd_sc_hd__inv_2)
     1   89.7252    0.4405    1.2595    9.7422 v spare_19_3_mux2_2_7/X (sky130_fd_sc_hd__mux2_2)

A0's own setup passes at every corner (+0.321 ns at ss), in a sign-off run on a DEF with the same
sha256 as this A0 (b141db60). The 14 endpoints are all phase bits of the output entries, through
the saturation. ``out_of_range`` leaves its o21ai at 6.84 ns, 3.45 ns after the clock at the head
register, and from the mux output to the entry register A0's phase-field logic takes another
3.1 ns (seven cells, two of them repair buffers), because on this layout that logic sits about
480 um west of the entries. A0 leaves 2.127 ns of setup slack at the entries' phase bits
(``checks/a1_slack.tcl`` on A0's slow SPEF), against the 3.0 ns that the specification reserves
for A1, so the miss is A0's before it is A1's. With the muxes in the output group beside the
entries (the second row of the table at the top) each mux drove 0.15 pF back west and the miss
was -0.847 ns. Taking the mux nearest to each gate brought it to -0.671 ns, and what is left is
the select and complement trees, whose two inverters each drive 0.10 to 0.38 pF to muxes spread
over about 280 um.

=============================================  ==============  ==============  =========
A1                                             setup ss        TNS ss          hold ff
=============================================  ==============  ==============  =========
output-group muxes, nets beside change held    -0.847 ns       -7.845 ns       +0.120 ns
mux nearest each phase gate, all nets held     -0.671 ns       -4.117 ns       +0.121 ns
=============================================  ==============  ==============  =========

The first row is the flow's extraction in the stage's log, the second sign-off's.

Slew and capacitance
--------------------

A0 has no slew, capacitance or fanout miss at any corner in that same sign-off run. A1 has 64
slew pins over at ss (36 at tt, 17 at ff) and 3 capacitance pins at ss (1 at tt), in both
modes. We traced every pin through A1's final DEF to its net (``build/so_logs`` holds the
table). All of them lie on 11 nets that A1's changes name, and none on any other net:

========================================  ==========  ======================================================
net                                       pins at ss  cause
========================================  ==========  ======================================================
``a1_saturate_sign_n``                    17 + 1 cap  one inv_2 drives the complement to all 15 mux A1
                                                      inputs and the bit 15 inverter, 378 fF (limit 210)
``a1_saturate_select_0``, ``_1``          8, 9 + 1    each half driver (inv_2) drives 7 or 8 selects
``a1_saturate_select_n``                  3           the select root drives both half drivers
``u_project.queue_value[0][6,8,9,10,      4 each,     the head registers (dfxtp_1) now also drive a mux
11,14]``                                  1 cap       input up to 280 um away
``status_reserved``                       3           and2_2 in place of the tie, into A0's antenna buffer
========================================  ==========  ======================================================

The fix would be more drive where A1 fans out: a buffer tree for the complement and the
selects, and muxes nearer the head registers. That needs more spare gates than the 7 left under
the limit, or spares that A0 places beside the phase-field logic instead of beside the entries.
Both stand open.

Equivalence and XOR
-------------------

``make check_equiv_a1`` proves a netlist written from A1's final DEF against the patched RTL,
with A0's synthesis stages as hints. It did not decide:

.. code-block:: text

   equivalence: exit 2 after 3595 s
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 112 compare points are not decided:
     _9972_[11]@1, _9972_[12]@1, _9972_[13]@1, ... _9972_[18]@1

An undecided proof is a failure. The hints come from A0's synthesis of A0's RTL, so they do not
cover the saturation and the flag, and we have not traced which RTL signal ``_9972_`` stands for
(the reference's own name for a word of the patched RTL). Sign-off's equiv against the reference
netlist decides every register (above), and its rtl check, which compares with the patched RTL
and falls back on random runs, was not run.

``make xor`` (282 s): ``layers through li1: 34 compared, 0 differ``, ``XOR PASS: every layer
through li1 is equal``. mcon is among the equal layers, as the frozen check found. met1 to met4
and their vias differ.

Not run or not met
------------------

* Setup at ss on the changed paths, and the slew and capacitance misses above, are not met.
  Their pending rows give the figures.
* The project's equivalence job on A1 ended undecided (exit 2), so it fails.
* The whole A1 sign-off was not run, nor its DRC, LVS, routing and antenna checks (the stage's
  own router check and ``check_antennas`` found nothing).
* The bench on A1's netlist (gate-level simulation) was not run.
* The first row of the route table was stopped by hand in its second round.
