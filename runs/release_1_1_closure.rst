Release 1.1: the merged mcon and A1's electrical misses
=======================================================

Release 1.1's first run (runs/release_1_1.rst, commit e7cfcd5) left three items open after the
placement fix: one merged mcon in both revisions (ct.1_b), and slew at ss on two nets of revision
A1. This record traces each to its cause and gives the fix that main takes. Every figure comes
from ``signoff run ... --only`` with an output folder of its own, on layouts that ``make final
a1 a1_reference`` built in one build folder from the commits named; no whole sign-off was run
for these steps (the next release run is recorded in runs/release_1_1.rst).

The merged mcon (ct.1_b)
------------------------

The two markers at (2199.37, 1415.85) and (2199.37, 1416.02) lie on the SET_B pin of the
sdfstp_1 ``u_north.g_lane[0].u_lane.lfsr[3][15]`` (placed FN at 2193.74, 1414.40), on net
net102216. The pin is drawn on met1: a bar from x = 6.58 to 9.17 um of the cell and two pads.
The kit's LEF gives it li1 shapes and one mcon (8.94 to 9.11 um) under the right-hand pad, but
not the cell's second mcon under the left-hand pad (6.64 to 6.81 um, read from the cell's GDS).
The router reached the pin on met1 from a met1-to-met2 via at x = 2199.030 um and then added its
own L1M1 via 0.275 um further on, at 2199.305 um, which it counts as a second way into the pin
through li1. That cut (2199.22 to 2199.39 um) overlaps the hidden one (2199.35 to 2199.52 um),
and the merged cut is 0.30 um long against the rule's 0.17 um. A search of the whole A0 database
for an L1M1 via of a net inside the met1 of a pin of the same net, on a pin that has met1 of its
own, found this one via and no other.

Such a via adds no connection, since the pin is joined on met1 already. The final stage
(``drop_pin_mcon_branches`` in ``flow/common.tcl``, called by ``flow/final.tcl`` and, after its
route, by ``flow/eco_route.tcl``) now removes the via's cut and li1. The first version removed
the via's met1 and the met1 piece that led to it as well; that left a notch of 0.10 um between
the met2 via's met1 and the pin's pad, which sign-off's routing item read as met1 spacing and the
DRC item as m1.2 (two markers at x = 2199.24 um), and which A1's router patched with two met1
rectangles on net102216, an A0 net (``make check_a1_nets`` failed on it). The version on main
keeps the via's met1 as a patch of the same size, so the met1 is the router's own and only the
cut and its li1 go. A0's DEF differs from the first run's layout in that one line of net102216.

=====================================  =========================  ===============================
A0 at the pin                          DRC item                   routing item
=====================================  =========================  ===============================
router's via (release 1.1's run)       ct.1_b, 2 markers          pass
via and met1 removed (e6e29a6)         m1.2, 2 markers; no ct.1_b met1 spacing at net102216
cut and li1 removed, met1 kept         no marker (13e1540)        pass
=====================================  =========================  ===============================

A1's status bit
---------------

On the 55% outline ingest stands at the west end of the strip north of the middle row, and the
reserved status bit's loads that A0 left on it (antbuf123234 and a diode, before the STATUS
register) stand in the north strip at x = 281 to 303 um, north of the first macro of the north
row. The bit must pass through the opening east of that macro (x = 695 to 750 um), which holds no
cells: 1,612 um of way on a 10 um grid round the macros, against the 770 um of a straight line.
The two inverters of main's first repair were chosen nearest to the points at a third and two
thirds of the straight line, which fall inside the macro; the nearest spares to those points
stood at the two ends of the way, so the inverter beside ingest drove 179 fF through the opening
to the one beside the loads.

=======================================================  ==========================================
repair of the status bit                                 A1's electrical item at ss
=======================================================  ==========================================
spare or2 alone (release 1.1's run)                      220.6 fF (limit 190.4 fF), 1.745 ns
2 inv_2 on the straight line (fe9143f)                   179 fF, 1.32 ns on the segment between them
3 or2_2 at equal parts of the way (cbb3846)              112 fF, 0.904 ns on the first segment
5 or2_2 chosen along the way                             A1's route stopped on 4 antenna misses
inv_2 and 5 inv_2 chosen along the way (c35f4c9)         pass; worst segment 98.8 fF, 0.743 ns
=======================================================  ==========================================

The way's first part runs through ingest's crowded strip, where A1's routes came to 0.27 fF a
micron against 0.19 fF through the opening, so three or2 gates at equal parts left the first
segment too heavy. Five or2 gates placed along the way broke the antenna rule on three segments
(side area on met3 and met4, ratios of 1,165 to 5,444 against 400 and 2,778), since an or2
input has 0.126 um2 of gate against an inverter's 0.495 um2. ``flow/eco_gap_flag.tcl`` now takes
a spare inverter beside the flag flop as the bit's driver, and ``way_repeaters`` in
``flow/eco.tcl`` picks an odd number of spare inverters within 60 um of the way, the least sum of
squared segments for each count, and the smallest count at which only segments that no
candidate could split stay over 350 um (the opening's 476 um), up to five. It took
spare_3_11_inv_2_1, spare_5_11_inv_2_0, spare_6_13_inv_2_1, spare_6_17_inv_2_0 and
spare_4_17_inv_2_1. The six segments carry 70.6, 55.5, 72.1, 98.8, 57.3 and 50.9 fF on sign-off's
ss extraction. The segment through the opening, between the two spares at its mouths, is the
longest that any choice leaves, and its 0.743 ns is 7 ps inside the limit: a further change to
this bit has no margin there, and only a spare inside the opening (an A0 change) would give it
some.

A1's saturation select
----------------------

The same electrical item listed ``u_project.out_of_range`` at 0.872 ns in release 1.1's run
too: its driver is an o21ai_1 that A0 left with one and2_1 load 8 um away, and A1 put the
select's nand2_2 (4.4 fF of input) on it 91 um away, halfway to the phase select's driver,
21.1 fF in all. The select is now one spare and2_2 beside the o21ai_1 (58.7 um, 1.4 fF of
input), which also drives the two gates at the output entries, so the halfway inverter goes and
saturation takes 22 gates instead of 23. The net fell to 14.6 fF and 0.587 ns. Routed on every
layer, the phase select's net, which A1 routes anew to its sixteen loads and the and2, then broke
the antenna rule at an a22o_1 input (met2 side area 671 against 400); it now keeps to met3 and
below like the formatted bits, and the antenna item passes.

Checks of the A1 of c35f4c9
---------------------------

========================================  =================================================
check                                     result
========================================  =================================================
``make checks_a1``                        30 gates and 1 flop taken (limit 30 gates); 106
                                          nets changed, no other net with other wires;
                                          the three equivalence parts exit 0
``make xor``                              XOR PASS: every layer through li1 equal
A1 placement, antenna, frozen, slack      PASS (setup +0.311 ns at ss, as A0)
A1 electrical                             19 of 20 items; the 20th asked for the removal of
                                          the pending row, which the next commit does
========================================  =================================================

The spare budget is now used in full: 22 gates for saturation and 8 for the flag (or2_2, mux2_2
and six inv_2), so a further metal-only change needs a revision of its own budget.
