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

Not run or not met
------------------

The setup, slew and capacitance results, the project's equivalence job and the XOR are in the
sections that the later commits of this record add; the whole A1 sign-off was not run.
