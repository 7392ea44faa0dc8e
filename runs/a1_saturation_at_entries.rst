A1 saturation at the output entries
===================================

Revision A1 as recorded in runs/a1_four_lanes.rst missed setup at the slow corner on the
saturation's changed paths and added slew and capacitance misses on the 11 nets that it
changes. These runs moved the saturation's muxes and rebuilt its select and complement
drivers. Every run was made on the A0 that ``make final`` builds from commit a15f2c7 in a
fresh build folder (layout runs on four cores), followed by ``make a1``.

Cause
-----

A0 formats each output word in phase-field logic that sits about 400 um west of the output
entries on the four-lane layout. For bit i, the head register ``u_project.queue_value[0][i]``
feeds an a22o (the phase gate) whose other input in the same AND term is the phase select, a
phase word that is not missing (``_001666_`` from an and2b_4). Three more gates and up to two
repair buffers follow, and one net then carries the formatted bit to the two load gates of
``entry_word0[i]`` and ``entry_word1[i]``, beside the entries.

The earlier stage put each mux at the phase gate, where ``out_of_range`` alone is the select.
Two faults follow from that place:

* The mux output still passes through about 3 ns of phase-field logic at ss, and the select
  arrives from an o21ai_1 3.45 ns after the clock, so the select path missed by 0.671 ns.
* The phase gates are spread over about 280 um, so the complement, each half of the select
  and six head registers (a drive of 1) drove long wires to fifteen far pins. The complement
  alone was 378 fF on one inv_2, where a drive of 2 reaches the slew limit of 0.75 ns at ss
  at about 90 fF:

  ==========  =====================================================================
  cell        worst output transition at ss, input slew 0.4 ns
  ==========  =====================================================================
  inv_2       0.58 ns at 80 fF, 0.72 ns at 100 fF
  nand2_2     0.67 ns at 80 fF, 0.83 ns at 100 fF
  or2_2       0.64 ns at 80 fF, 0.80 ns at 100 fF
  mux2_2      0.66 ns at 80 fF, 0.81 ns at 100 fF
  sdfxtp_1    0.60 ns at 40 fF, 0.88 ns at 60 fF
  ==========  =====================================================================

Fix
---

The mux for bits 0 to 14 now sits at the formatted bit's net beside the entries, where the
RTL comment of the output buffer puts it, and A0's group of 20 mux2_2 beside entry 0 serves
it. The mux takes that net on A1 and drives both load gates. Its select is ``out_of_range``
and the phase select, since that net carries the head bit only in a phase word that is not
missing. Bit 15 still takes q[25] at its phase gate. ``flow/eco.tcl`` finds the load gates
(``word_pins``) forward from each phase gate, and the phase select (``phase_select``) as the
partner of the head bit's pin in each phase gate's AND term, which must be one net behind
buffers for all 16 bits. The reference of sign-off's equiv (``flow/eco_reference.tcl``)
makes the same change in A0's synthesized netlist.

Every A1 net now has a driver with at most about 90 fF:

======================================  =======================================================
net                                     driver
======================================  =======================================================
``a1_saturate_select_n``                nand2_2 beside both drivers of the select
``a1_saturate_select``                  inv_2 halfway to the entries
``a1_saturate_select_n_0``, ``_1``      an inv_2 for each half of the muxes, to S
``a1_saturate_sign_n``                  inv_2 beside the head register of bit 25
``a1_saturate_sign_far``                inv_2 halfway to the entries
``a1_saturate_limit_0``, ``_1``         an inv_2 for each half of the muxes, to A0
``a1_saturate_sign``                    inv_2 beside bit 15's phase gate, in place of q[25]
======================================  =======================================================

The muxes take the limit on A0 and the formatted bit on A1, because their select arrives
inverted. That is 15 mux2, a nand2 and nine inv_2 for the saturation and the flag's three
gates: 27 spare gates and 1 flop (``make check_a1_spares``: ``spares: 27 gates and 1 flops
taken of 2298, limit 30 gates``, PASS). ``make check_a1_nets``: ``97 nets changed by A1,
126288 others, 0 of them with other wires``, PASS.

Runs
----

=============================================  ==============================================================
stage version                                  result (flow's extraction after the A1 route)
=============================================  ==============================================================
muxes at the entries, one inverter each for    attempt 1: 2 router violations (at the tie of the ingest
the select and the complement driving the      cluster and at ``spare_a1_out_0_mux2_0``) and 6 met3 antennas
wire to the entries, an inv_2 and an or2_2     at mux A1 inputs (side-area ratio 464 to 1,805 against 400);
for each half                                  attempt 2: violations beside 4 spares; attempt 3 clean.
                                               ``a1_saturate_select``: 110 fF on one inv_2, 0.79 ns at 3 pins
select repeated halfway, bit 15 from a copy    routed at the first attempt; ``a1_saturate_sign_n`` 0.86 ns at
beside its phase gate                          4 pins
complement repeated halfway, an inv_2 for      routed at the first attempt; no pin over at ss or ff; worst A1
each half's limit                              net 0.64 ns (``a1_saturate_select_n``)
=============================================  ==============================================================

The antennas of the first attempt lie on the formatted bits' nets, about 400 um of met3 from
the phase-field logic into one mux2 input. A0's router had bridged the same runs with short
met4 jumpers beside the load gates, and with every other net held A1's router did not find a
bridge at those muxes. The retry left out the muxes and clusters named beside a fault (16
spares on this A0, ``build/a1/excluded_spares.txt``), so bit 14 took
``spare_23_5_mux2_2_7``, about 150 um from its load gates, and the flag took
``spare_flop_1_3`` and the cluster ``spare_2_6`` instead of ``spare_a1_ingest``.

Sign-off
--------

``signoff run signoff/akikiki_cmd_a1.toml --only slack,electrical -j 4 --out build/so/timing``
(611 s) on the last row:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 611 s
           fail pending/setup/*: nothing fails under the pending row akikiki_cmd_a1:slack:setup/*: remove the row
   OPEN  electrical   17 of 19 items passed, 610 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst clock_core_pair_144586/A 0.7597 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst clock_core_pair_144586/A 0.7597 ns (at most 0.75)

The one slew pin is an inverter of A0's clock trunk. ``signoff run signoff/akikiki_cmd.toml
--only electrical --out build/so/a0_electrical`` on the same A0 (469 s) gives the same pin
at the same 0.7597 ns under A0's own pending row, and no net that A1 changes has a coupling
capacitance to its net in sign-off's slow parasitics. A1 therefore adds no slew,
capacitance or fanout miss at any corner.

Setup of the changed paths at ss, from ``checks/a1_slack.tcl`` with sign-off's slow
parasitics of each layout:

================================  =============  =============  ====================================
where                             A0             A1             before (runs/a1_four_lanes.rst)
================================  =============  =============  ====================================
output entries, phase bits        2.281 ns       1.484 ns       -0.671 ns (A0 of 18ee66e, 2.127 ns)
through ``out_of_range``          4.571 ns       2.211 ns
through ``event_mismatch``        2.330 ns       2.261 ns
through ``clear_reserved``        8.144 ns       4.146 ns
================================  =============  =============  ====================================

The worst A1 path now is A0's own path of the formatted bit 14 (from ``word_count[7]``
through the phase select and the phase-field logic) with the far mux2 of bit 14 on it: its
A1 to X arc takes 0.80 ns with the wire to it, so A1 adds 0.80 ns to that path. The select
path ends 2.2 ns early. Sign-off's figures for the whole block: setup +0.281 ns at ss (A0's
own path), +2.388 ns typical, +3.043 ns fast; hold +0.111 ns at ff.

=====================================  ============  ======================  ===========  ============
A1                                     setup ss      slew / cap pins at ss   at tt / ff   spare gates
=====================================  ============  ======================  ===========  ============
before, A0 of 18ee66e                  -0.671 ns     64 / 3                  36 / 17      23
after, A0 of a15f2c7                   +0.281 ns     1 / 0 (A0's own pin)    0 / 0        27
=====================================  ============  ======================  ===========  ============

Equivalence
-----------

``make a1_reference`` makes the same change in A0's synthesized netlist (the and2 of the
select, the inverter of q[25] and the 15 mux2 at the same load gates), and ``signoff run
signoff/akikiki_cmd_a1.toml --only equiv --out build/so/equiv`` passed, 6 of 6 items in 151 s.
``signoff --only frozen --out build/so/frozen`` passed 8 of 8 items, ``layer/li1`` among them.

The project's job (``make check_equiv_a1``, ``tools/equiv.sh``) proves a netlist written from
A1's final DEF against the patched RTL, and only exit 0 passes. It did not decide on this A1
with any of the hints tried, each run with the job of ``tools/equiv.yaml`` on four cores
(``build/eq``):

==========================================  ========================  ==========================================
hints                                       candidate                 result
==========================================  ========================  ==========================================
A0's synthesis stages (the job as it is)    A1 as routed              still searching at 1,400 s, stopped
A1's own synthesis stages (make a1_synth)    A1 as routed              exit 2 after 3,595 s, 479 points open
A0's and A1's stages together               A1 as routed              still searching at 2,760 s, stopped
A0's stages, golden with one unused         A0 as routed              exit 0 after 58 s
expression added in ingest
A0's stages, golden with the saturation     A0 with the saturation    still searching at 540 s, stopped
patch only                                  stage only
A0's stages, golden with the tone-gap       A0 with the flag stage    still searching at 540 s, stopped
patch only                                  only
A0's stages and a file naming the two       A1 as routed              still searching at 840 s, stopped
changed points (``next_word[14:0]`` at the
mux outputs, ``tone_gap`` at the spare
flop's Q)
==========================================  ========================  ==========================================

The file of the last row gives two statements in the form that the job's own report of open
points uses, and the job took it without complaint, but it did not decide sooner either. On
A0 the same job decides in 54 s (``make check_equiv``). The fourth row shows that a shift
of the RTL's own elaboration, which renumbers every later expression of the golden, does not
hurt A0's hints. Either change of A1 on its own does: the job no longer decides within nine
minutes. Where a run ended, the points left open were a product register of the projection
(``u_project.m_high[0]`` bits 11 to 18, in the second row and in the earlier run of
runs/a1_four_lanes.rst), which neither change touches. The first row ran on the netlist of
the first stage version, which differs from the last only in its drivers.
A1's own stages do not help, because synthesis is timing-driven and builds the whole design
afresh for the patched RTL: 88,278 cells against A0's 86,885, and 8,976 full adders in the
word-level stage against 8,805 (``u_project`` 910 against 769, ``u_normalizer`` 633
against 612), so its ladder ends at multipliers of another structure than A1's layout,
which is A0's. The tone-gap patch alone gives 8,980, the saturation patch alone 8,805, and
cutting the status path's timing for that synthesis 8,886, so no setting of the A1 synthesis
that we tried gives A0's structure back.

What the job needs is a ladder from the patched RTL to A0's structure with A1's changes,
that is A0's stages with the two changes made in each of them, as ``make a1_reference``
makes them in the gate-level netlist. That was not built. Until then A1's layout is proved
equal only to the reference (sign-off's equiv above), and the reference's change is made by
the same queries as the layout's (``word_pins``, ``phase_select``), so a fault in those
queries would be in both. Sign-off's rtl check compares the final netlist with the patched
RTL, by proof and by random cycles where the proof is incomplete. ``signoff run
signoff/akikiki_cmd_a1.toml --only rtl --out build/so/rtl`` passed, 7 of 7 items in 1,051 s,
with 1,428 of 54,478 compare points resting on 20,000 random cycles (``u_ingest.event_duplicate``,
``u_ingest.s2_valid``, ``u_normalizer.dot[0][13]`` and more). None of those points is an
output entry bit, the flag or ``reserved_flag``, so A1's changed registers are among the
proved ones. That is no exit 0 of the project's job, which stays open.

Not run or not met
------------------

* The reserve that A0 leaves at the entries' phase bits is still 2.281 ns against the 3.0 ns
  of the specification, and at ``event_mismatch`` 2.330 ns. A1 meets setup without it here.
* The retry left bit 14 on a mux about 150 um away. A fresh exclusion list may give it a
  nearer one, which was not tried.
* The XOR, DRC, LVS, routing, antenna and the whole sign-off of this A1 were not run; the
  stage's own router check and ``check_antennas`` found nothing.
* ``make check_equiv_a1`` does not decide (above).

On the A0 of 94e8b20
--------------------

The A0 that passed its whole sign-off (*Whole sign-off of A0 at 94e8b20*) differs from the A0 of
a15f2c7 by the A1 reserve in its repairs, the clock taps, the spares in the crossing columns and
the SRAM input nets on the lower layers. On it ``make a1`` did not route. Each of ten attempts
(``A1_ATTEMPTS`` of 4 and then 6, on eight threads) ended with antenna violations on A1's new
nets at the spare muxes' inputs and a few router violations, and left out the spares beside
them::

  ECO route: 13 antenna violations
  ECO route: 5 router violations
  Error: eco_route.tcl, 415 the routed revision A1 has 2 faults

After the tenth attempt 113 spares were left out and the stages had moved to spares farther
from the entries (clusters 15 to 19), so more attempts were not run. A1 has no layout on this
A0, and its sign-off, XOR and checks were not run on it. The cause was not traced further: A1 is
metal-only, so its stages cannot add diodes, and the met3 pieces into the spare muxes' inputs
are what breaks the rule.
