Spare landings and the A1 reserve
=================================

Revision A1's frozen check counted 86 new or moved mcon vias (``L1M1_PR``) as li1 changes:
vias onto spare outputs and tie high sides that A0 left open, vias of touched nets that the
route placed anew on the same pins, and vias of about 20 untouched nets that the router moved
to make way. These runs give A0 a landing at every spare pin and make A1's route keep every
via where A0 put it. They ran on the eight-lane RTL, on cores 11 and 12 with two threads,
``make final`` and ``make a1`` at commits df6d73c to the one that adds this record.

A0: landings
------------

The stage ``5_4_landings`` (``flow/spare_landings.tcl``) follows the routed repair. Every signal
pin of a spare cell and of the two cells that A1 joins in ingest that has no mcon on its li1 gets
a net of its own (or keeps the net that it drives alone) with an mcon via at the li1 and met1
track crossing nearest the middle of the pin and a met1 stub of 0.48 um. Pins drawn with met1
(the flops' reset) need none. The router then routes round the landings with every cell locked.

=================================  =====================================
figure                             rebuilt A0
=================================  =====================================
landings added                     3,122 (outputs and tie high sides)
pins landed by the route already   6,772
router violations                  1,530, 39, 2, then 0
antennas                           0
stage time                         13 s
setup WNS / TNS at ss (flow)       -0.142 ns / -0.652 ns
hold WNS at ff (flow)              +0.064 ns
=================================  =====================================

``make check_spares`` on the final DEF: ``ok: all 9894 signal pins of the spare cells and the A1
ends carry an mcon and met1 landing``. ``make check_spares_landing_bad_input`` strips the wire of
the first spare output's landing and is refused: ``FAIL: 1 spare pins without an mcon landing,
such as spare_0_10_a21oi_2_6/Y``.

A1: keeping the vias
--------------------

The change stages now hand each mcon via of a touched net to the net that holds its pin after
the rewiring, and a net's new wire starts from those landings. The router still placed its own
vias elsewhere on the pins (22 nets on the trial, 60 to 340 nm off). The route stage therefore
covers each pin of a touched net with mcon blockages but for a hole of 0.28 um round its landing,
holds the nets with a pin within 30 um of the change as fixed wire (their vias under the same
blockages), puts back any via that slid inside a hole, and routes again.

==========================================  ==========  ==========  ============  ==============
trial (old A0 with landings)                touched     untouched   router        antennas
                                            nets off    nets off    violations
==========================================  ==========  ==========  ============  ==============
landings only                               22          n/a         0             0
blockages, hole 0.09 um                     57          n/a         22            3
blockages, hole 0.28 um, vias put back      0           about 63    0             0
same, nets within 20 um held fixed          0           16          0             0
==========================================  ==========  ==========  ============  ==============

On the rebuilt A0 all 5,352 touched and held nets kept exactly their vias, but holding 5,286
nets fixed left 11 antennas on the saturation's phase nets, since held wires take no bridge.
Freeing the held nets after the first rounds cured the antennas, and three more rounds each put
one via back and left 2 router violations and 2 wiring faults, so that stage stopped and wrote
no A1. With up to seven such rounds (232d520) one via still slid off in every round and the same
2 violations and 2 wiring faults were left.

A1 reserve at the output register
---------------------------------

On the A0 before this change the phase bits of the output register had 2.51 ns of setup slack at
ss (the project's own timing on the flow's slow SPEF), against the 3.0 ns that A1 needs. The
worst path runs from ``u_project.word_count[7]`` through the output formatting, not through the
phase path. ``reserve_a1_slack`` asks 3.0 ns more setup at those 16 registers by their clock pins'
own setup uncertainty, in the placement, tree and repair stages only. With it the tree stage's
worst path into the register ran from the port ``m_clean_tready`` (5.0 ns input delay) at
-0.667 ns against the reserve, so 2.33 ns by the constraints, and the repair on the global routes
added 2,979 buffers and overflowed global routing (``GRT-0232``, overflow 8,525). The reserve is
therefore off unless ``A1_SETUP_RESERVE`` sets it. The enable from ``m_clean_tready`` can never
leave 3.0 ns at that register, so a reserve that A0 can meet must cover the paths from the
output queue's head alone.

``make check_spares`` on the rebuilt A0 (``checks/a1_slack.tcl``, flow's slow SPEF, OpenROAD):

======================================  ===========  ======
item                                    setup ss     result
======================================  ===========  ======
output data register, phase bits        2.068 ns     FAIL
through ``u_project.out_of_range``      5.068 ns     ok
through ``event_mismatch``              4.367 ns     ok
through ``clear_reserved``              8.169 ns     ok
======================================  ===========  ======

``make check_spares_slack_bad_input`` scales every capacitance of the slow SPEF by eight and is
refused (``FAIL: output data register, phase bits: setup slack -18.751 ns``).

Not run
-------

Sign-off's frozen check, the XOR and the other checks were not run on a new A1, since no route
of A1 on the rebuilt A0 has passed its own checks yet. Sign-off's routing and LVS checks have not
seen the landing nets of one pin. The slack figures come from OpenROAD on the flow's SPEF, which
read 1.4 ns more slack at the same endpoint than the layout tool's own quick extraction.
