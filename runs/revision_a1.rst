Revision A1 on the routed A0 database
=====================================

Revision A1 is built as three layout stages on A0's final database (``make a1``), each a
script of its own in ``flow/``. They ran on the routed 16-lane A0 layout of the flow at
40a1b2a (``build/flow/final/akikiki_cmd.odb``), on three cores, and wrote
``build/a1/final/akikiki_cmd.{odb,def,v,gds}``. The content stamps of that copy did not
match its files, so a plain ``make a1`` started to rebuild A0 from synthesis; the runs here
used ``make a1 -o build/flow/final/akikiki_cmd.def``, which takes A0's final DEF as it is.
Every spare is found by query: the candidates
come from A0's spare map and the database tells whether each is still free (inputs on a spare
tie and output open, or a flop's D still looped to its Q), and the nearest free one of the
needed type to the target cell is taken.

What each stage changed
-----------------------

``eco_saturate.tcl`` (``1_saturate.odb``, 29 to 40 s) finds, for each output bit i, the one load of
``u_project.queue_value[0][i]`` that leads through buffers and inverters of even count to bit i
of ``m_clean_tdata`` or ``spare_word``. It found exactly one for every bit, an ``a22o_1`` or
``a221oi_1`` input. For bits 0 to 14 that pin now takes a mux2 output (A0 the net that reached
the pin, A1 the complement of bit 25, S out_of_range through the inverters below), with the 15
mux2 taken from the output group beside ``m_clean_tdata`` (``spare_a1_out_*``, 8.7 to 23.4 um
from their register bits) and one inverter for the complement. The bit 15 pin moved to ``u_project.queue_value[0][25]``.

``eco_gap_flag.tcl`` (``2_gap_flag.odb``, 24 to 30 s) takes ``spare_a1_ingest_flop`` (39.8 um from
``u_ingest.event_mismatch``) and the or2_2, mux2_2 and and2_2 of its cluster. D takes
``clear ? event_mismatch : (flag | event_mismatch)``, with the clear from the output of
``u_ingest.u_clear_end.u_cell``, which was open in A0. The and2_2, with its second input on
the high side of its cluster's tie, drives ``status_reserved`` in place of the ingest tie cell,
whose output is left open. The flop keeps its clock leaf, reset, scan enable and chain.

Both stages open ``global_route -start_incremental``, rewire, remove the wire of every net
that gained or lost a pin (a spare tie whose gates are all taken keeps its net with the driver
alone, so that it stays in the netlist), and close with
``global_route -end_incremental``. ``eco_route.tcl`` (``a1_3_route``, 172 s, of which the
detailed route took 18 s and extraction and timing the rest) locks every cell, routes on met1
to met4 with ``-bridge_antennas``, so that antennas are cured with metal alone, and puts each
cell's status back. The router started at 81 violations and ended at 0, bridged 6 antenna
nets with jumpers, and ``check_antennas`` and ``check_wiring`` found nothing. The stage stops
on a new cell, a router violation, an antenna, an open, or a changed path that misses setup at
ss or hold at ff.

Timing of the changed paths
---------------------------

The first route took ``out_of_range`` straight to the 15 selects, as the specification's
table says. The ``o21ai_1`` that drives it then carried 15 selects, and the saturated bits
missed setup at the slow corner by up to 0.383 ns (12 of 15 muxes negative). The select
now passes through three spare inverters: one beside the range logic, driving one for each
half of the muxes, each driving its eight or seven selects. That is three gates beyond the
specification's 16 for saturation, so A1 takes 22 gates and one flop against the limit of
30, and it is the one point where the layout departs from the table in the plan.

Slack at the changed spares, on the flow's extraction with the kit's rules (``a1_3_route``
log):

=============================  ===========  ==========  ===============================
spares                         setup ss     hold ff     worst path
=============================  ===========  ==========  ===============================
15 saturation mux2             +0.586 ns    +0.976 ns   queue_value[0][21] to m_clean_tdata[12]
select and complement inv_2    +0.586 ns    +1.093 ns   through the select inverters
flag flop, or2, mux2, and2     +5.520 ns    +0.283 ns   event_mismatch to the flag's D
=============================  ===========  ==========  ===============================

========================  ==========  ==========  ============
figure                    A0 final    A1 first    A1
========================  ==========  ==========  ============
setup WNS, slow           -0.116 ns   -0.383 ns   -0.116 ns
setup TNS, slow           -1.651 ns   -4.355 ns   -1.670 ns
hold WNS, slow            +0.360 ns   +0.360 ns   +0.360 ns
setup WNS, fast           +2.457 ns   +2.457 ns   +2.457 ns
hold WNS, fast            +0.069 ns   +0.069 ns   +0.069 ns
router violations         0           0           0
spare gates taken         0           19          22
========================  ==========  ==========  ============

The worst slow path of A1 is A0's own. TNS is 19 ps worse than A0's, which we have not traced
to a path. The plan's 3.0 ns of slack at the output register did not hold: ``out_of_range``
arrives 3.5 ns after the clock, so the budget left for the select and the mux was about
2.5 ns at the slow corner.

Spares used
-----------

``make check_a1_spares`` compares A1's final DEF with A0's: 22 spare gates (15 mux2 and 4
inv_2 for saturation, or2, mux2 and and2 for the flag) and 1 spare flop, against 30 gates,
``a1 spares: PASS``. ``make check_a1_spares_bad_input`` removes the first two spare ties of
the map from the nets of a copy of A1's DEF, and the count refuses it: ``FAIL: 42 spare gates
taken, above the limit of 30``.

Frozen comparison
-----------------

``signoff run signoff/akikiki_cmd_a1.toml --only frozen`` (1,351 s) passed ports, clock tree,
placement, base layers, pins, pin order and outline with 0 changes, and failed ``layer/li1``
with 71 changes, all of them mcon vias (``L1M1_PR``) at cell pins. By our own comparison of
the two DEFs, 78 such vias are new and 70 gone. They are the vias onto pins that A0 left open
(the spares' outputs, the tie's high side, ``u_clear_end``), the vias of the touched nets and
spare ties that the route placed anew, and one via each of 13 untouched nets beside the new
wires, moved by 0.05 to 1.7 um along their pins. An earlier run of the same stages, which
removed the emptied tie nets, gave 70 changes, and a trial route of it with every untouched
net under dont_touch gave exactly the same vias.

The GDS XOR (``make xor``, 1,751 s) finds every layer through li1 equal, li1.drawing by an XOR
of its merged shapes, so each of these vias lies inside the li1 of its pin, and lists mcon
(358 shapes), met1 to met4 and their vias as changed (``XOR PASS: every layer through li1 is
equal``). A connection to an li1 pin that A0 left
open needs an mcon via, whose li1 enclosure the frozen comparison counts, so that item cannot
pass for any spare output that A1 takes unless A0 carries the via already. It stands in
``signoff/pending``.

The same sign-off run (``--only frozen,routing,antenna``, verdict SIGNOFF PARTIAL with frozen
open) passed ``routing`` (0 of 179,157 signal nets open, 0 rule violations, 0 shorts, no net
above met4, 2,547 s) and ``antenna`` (0 nets, 1,606 s), with cells_added, cells_removed,
cells_resized and cells_moved all 0 and 116 nets rerouted.

Equivalence
-----------

The equivalence job proves a netlist written from A1's final DEF (``make check_netlist_a1``)
against A1's RTL, in functional mode with ``scan_en`` at 0, as A0's does. Since the eight-lane
RTL was merged into this branch, ``make check_equiv_a1`` patches the eight-lane RTL, while the
layout is still the 16-lane one, so we ran the job three times:

=============================================  ==========================================  ==========================
netlist                                        reference                                   result
=============================================  ==========================================  ==========================
A1's routed netlist                            16-lane RTL of abdfd1c with A1's patches    equal, exit 0 after 1,465 s
A0's routed netlist (bad input)                16-lane RTL of abdfd1c with A1's patches    differs at s_axi_rdata[7],
                                                                                           exit 1 after 458 s
A1's first netlist (``make check_equiv_a1``)   eight-lane RTL with A1's patches            no answer, exit 2 after
                                                                                           1,362 s, 13,068 registers
                                                                                           without a partner
=============================================  ==========================================  ==========================

The first two references were a copy of the RTL at abdfd1c with ``eco/a1_saturation.patch``
and ``eco/a1_tone_gap.patch`` applied (the first with an offset of 12 lines) in the build
folder, given to ``tools/equiv.sh`` as its third argument. The tool's own lines are
in ``tools/logs/equiv_a1.txt``. The proof leaves registers free, so the flag's spare flop
needs no pairing with ``u_ingest.tone_gap``. ``make check_equiv_a1`` and
``check_equiv_a1_bad_input`` will be meaningful once A0 is rebuilt from the eight-lane RTL.

Not run
-------

The whole A1 sign-off, its timing with sign-off's own extraction, DRC and LVS of the A1 GDS,
the structure and crossings checks, and gate-level simulation of the A1 netlist were not
run. ``make a1_synth`` synthesized the
eight-lane A1 RTL into ``build/a1/synth`` for the configuration's ``files.synth``, which
matches the A1 layout only once A0 is rebuilt at eight lanes. The eight-lane A0 has not been
built, so the stages have not yet run on its database; a rebuilt A0 whose synthesis or repair
changes the phase path stops the saturation stage with a message rather than guess. The
spare count, the route checks, sign-off's frozen, routing and antenna checks and the XOR
were run.

On the eight-lane A0
--------------------

The same stages ran on the eight-lane A0 layout of the flow at 661dcb2 (the layout of the
third whole sign-off), with the stage scripts of 4a3fb6c and fbdaeec, each stage started by
hand with the flow's own command, on four cores. ``make a1`` on that build folder had started
to rebuild A0 from synthesis, and was stopped before anything past the taps stage was
written, since the whole sign-off of A0 was reading the same folder.

=========================================  ==========================  ==========================
run                                        first route                 as committed (4a3fb6c)
=========================================  ==========================  ==========================
complement of bit 25 taken                 beside the muxes            beside the head register
bit 15                                     from the head register      second inverter at the muxes
worst changed path, setup at ss            -0.197 ns                   -0.119 ns
changed paths that miss                    8 spares                    5 spares
hold at ff of the changed paths            +0.24 ns or more            +0.24 ns or more
=========================================  ==========================  ==========================

The head register ``u_project.queue_value[0][25]`` is an sdfxtp_1, and with the complement's
inverter at the muxes it drove the whole wire to them besides A0's own range logic: 0.108 pF
and a slew of 1.58 ns at ss. Moving the inverter beside it took 0.08 ns back. What is left runs
from A0's range logic (``_126189_``, an o21ai_1 at 6.93 ns) through the select root and a half
driver to ``spare_a1_out_2_mux2_0``, whose output drives 0.116 pF back to the phase-path load
and on through A0's output formatting (six cells) to ``m_clean_tdata[2]``. The eight-lane A0
does not leave the planned 3.0 ns of slack into the output register, so the miss stays listed
(``akikiki_cmd_a1:slack:setup/*``). A trial that took the free spare mux2 nearest to each
phase-path load instead spread the muxes up to 270 um apart and missed by 0.62 ns, so it was
not kept.

The spare count (``make check_a1_spares``) passes: 23 gates and 1 flop of 2,926 spare cells, the
15 output-group mux2, 5 inv_2 and the or2, mux2 and and2 beside ingest with its flop. The XOR
(``make xor``, 256 s) finds every layer through li1 equal, and mcon, met1 to met4 and their
vias differ, as a metal change must.
