A1 routed on the signed-off A0
==============================

On the A0 whose whole sign-off passed (layout of commit 94e8b20, DEF sha256 fe7e50a3), ``make a1``
had not routed: each attempt left antenna and router violations beside the spare muxes, and the
next attempt left those spares out, until 113 were gone and the stages reached clusters far from
the output entries. These runs traced every violation of the first attempt to its cause and fixed
each one with metal alone. Every run is ``make a1`` (the two change stages and the route) on that
A0, with eight threads.

Antennas
--------

The first attempt left four pins over the side-area rule, all on the A1 input of an output mux.
Each is a formatted bit's net, which A1 routes anew from its driver (a repair buffer of the
phase-field logic, about 360 um west and 110 um south) to one mux input beside the entries::

  net13064  spare_a1_out_11_mux2_0/A1  met2  partial side-area ratio  414.14 against 400.00
                                       met3  partial side-area ratio 1446.64 against 400.00
  net13052  spare_a1_out_1_mux2_0/A1   met3  partial side-area ratio  419.77 against 400.00
  net27508  spare_a1_out_19_mux2_0/A1  met3  partial side-area ratio 1473.76 against 400.00
  net32830  spare_23_6_mux2_2_7/A1     met3  (same form)

In A0 the same nets ended on the two a22o_1 load gates of the entries, 0.495 um2 of gate in all.
In A1 they end on one mux data input, 0.159 um2, so every ratio is three times A0's. The route
also climbed to met4 between the gate and the driver, so on met2 and met3 the gate's piece did
not reach the driver's diffusion and was judged against the plain ratio of 400. A met3 run of
that piece holds about 10 of ratio per micron on this gate (1.6 um2 of side area per micron of
0.8 um metal), so about 40 um of met3 is all it may carry.

Keeping A1's new nets to met1 to met3 (run t2) joins the driver's diffusion on every layer the
rule judges, and the limit becomes the diffusion-backed 2,778 to 3,236 of the kit's table. The
whole 360 um run then sits on met3 of one small gate, and ten pins broke even that limit
(3,103 to 3,869). Each bit now drives the mux's select pin (0.318 um2) instead, and the data
inputs take the two values between which the bit selects: 1 and 0 in range, and the limit on
both when the value saturates, from one nand2_2 and one and2_2 beside the muxes (run t3). With
the layer limit kept, the worst pins of the final route read::

  net13052  spare_a1_out_1_mux2_0/S    met3  1839.67 against 3134.60
  net42563  spare_a1_out_13_mux2_0/S   met2   268.69 against  400.00

The change costs one gate less than the two inverters of each half that it replaces.

Router violations
-----------------

* t1, met1 spacing between ``spare_a1_out_14_low`` and ``net28343`` at (3012.93, 760.34), and
  two more like it. A tie whose mux inputs all went to A1 nets keeps its landing. Its A0 met1
  piece reached the lost mux vias, so it got a new stub of 0.34 um, 0.06 um from the
  neighbour's via. In t4 the piece is cut back to end a spacing short of the lost vias, inside
  A0's own metal.
* t4, met1 spacing at ``spare_a1_out_19_low`` and ``spare_a1_out_4_low``. The tie's landing left
  A0 on met2 at once, with no met1 piece to keep. In t5 it keeps that via's met1 enclosure,
  which meets the minimum area.
* t1, met2 short between ``_002537_`` and ``spare_a1_ingest_tie_HI`` at (1807.04, 684.43). The
  tie-high landing of the status gate lies under a held met2 wire, and the router dropped its
  via onto the landing. With the via layer blocked there (t6) it shorted the met1 of
  ``net13814`` beside it instead, so the landing is boxed in. In t7 the status bit's gate is an
  or2 whose other input stays on its spare low tie, and needs no tie-high.

The via-layer blockage of t6 stays in the route stage: a short between a new net and a held wire
gets one more route of that net with the via layer blocked at the short. The retry loop that left
spares out is gone, so a violation now stops ``make a1``.

Runs
----

=====  ====================================================  ========  ======  ==================
run    change (on the one before)                            antennas  router  gates + flops
=====  ====================================================  ========  ======  ==================
t1     none (commit 27c0317)                                 4 pins    4       27 + 1
t2     A1's nets on met1 to met3                             10 pins   4       27 + 1
t3     bit on the mux select, data inputs from nand2/and2    0         4       26 + 1
t4     kept tie pieces cut back                              0         5       26 + 1
t5     kept met1 enclosure of a tie's met1-met2 via          0         1       26 + 1
t6     reroute with the via layer blocked at a short         0         1       26 + 1
t7     status gate or2 on its low tie (commit d912855)       0         0       26 + 1
=====  ====================================================  ========  ======  ==================

On t7 the changed paths keep +2.308 ns of setup at ss and +0.307 ns of hold at ff (the route
stage's own timing on extracted wires), ``make check_a1_nets`` finds no other net with other
wires (96 nets changed, 127,540 kept) and ``make check_a1_spares`` counts 26 gates and 1 flop
against the limit of 30.

A1 sign-off of t7
-----------------

A whole A1 sign-off ran on t7 (A1 DEF sha256 62f4b511) in a checkout without the lock. Antenna
passed, electrical found nothing at any corner (so the pending row that named a pin of an older
A0's trunk is removed), and slack, frozen, routing, structure and the others passed:

::

  PASS  antenna      1 of 1 items passed, 253 s
  PASS  equiv        6 of 6 items passed, 479 s
  FAIL  electrical   19 of 20 items passed, 629 s
          fail pending/*: nothing fails under the pending row akikiki_cmd_a1:electrical:*: remove the row
  PASS  slack        45 of 45 items passed, 650 s
  PASS  frozen       8 of 8 items passed, 760 s
  PASS  lvs          11 of 11 items passed, 1793 s
  PASS  rtl          7 of 7 items passed, 2018 s
  PASS  drc          3 of 3 items passed, 2896 s
  FAIL  record       10 of 17 items passed, 0 s
  SIGNOFF FAIL akikiki_cmd_a1 (not signed off): 28 passed; failed: electrical, record;
  not applicable: lock, rebuilt, levels, faults

The record item compares with the A1 row of runs/signoff.csv, last written for the eight-lane
A1, and is renewed only by a run with ``--record``. The A0 to A1 XOR of t7's GDS against A0's
(``make xor``) found all 33 layers through li1 equal.

A1 on the A0 with the designed scan_en tree
-------------------------------------------

The A0 that builds the scan_en tree in a stage of its own (commit 3bb4290, DEF sha256 035b58c4)
placed its cells differently, and the stages of t7 left two met1 shorts there, between
``net41109`` (bit 11) and ``a1_saturate_hold`` at (2984.18, 756.60). Both land on adjacent pins
of ``spare_a1_out_9_mux2_0`` (S and A0). Every met2 track over the two landings carries a held
wire (``_034323_``, ``net113``), the row's power rail runs 0.9 um below them, and the mux's own
tie kept 13 um of its A0 met1 along the landing row, up to one spacing from the S landing. Only
two met1 tracks led out, and the router put both nets on one of them in every round, also when
the hold net was routed again alone. Three changes route it clean (commit 81838d6):

* a tie that keeps its landing keeps at most a stub's length of its A0 piece beside it, which
  frees the track along the released pins;
* of two new nets that short, the first is held while the second is routed again;
* only the formatted bits' nets keep to met3 and below. The select, limit and data nets end on
  several gates each, and the route may take met4 for them.

On this A0 the route has no antenna and no router violation, the changed paths keep +2.404 ns of
setup at ss and +0.289 ns of hold at ff, ``make check_a1_nets`` and ``make check_a1_spares``
pass (26 gates and 1 flop), and ``make check_equiv_a1`` decides in its three parts (exit 0 each,
49 s in all).

What was not checked
--------------------

The whole A1 sign-off above stands on the A0 of 94e8b20. On the scan-tree A0 only the route
stage's own checks and the project's A1 checks were run. The project's A1 equivalence job was not run on t7, and sign-off's equiv item, which compares
A1's routed netlist with A0's synthesized netlist carrying A1's changes, passed.
