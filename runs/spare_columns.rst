Spare flops' scan enable and spares in the crossing columns
===========================================================

``make check_spares`` failed on the layout of the landing checks with the clock trunk and the
crossing columns (*Whole sign-off with the clock trunk*) in two ways: 35 spare flops whose SCE
it did not trace to scan_en, and 5 cells out of a spare gate's reach and 1 out of a spare
flop's, all in the columns of the middle row. We traced both on four layouts:

* A: the final layout that ``make final`` of a15f2c7 built in the main build folder.
* B: main at 9133bb1 (the output stage region without the east column), ``make final`` on
  cores 8 to 10 with three threads.
* C: B with this record's two changes, built the same way.
* D: main at 7657741 (clock taps 400 um apart, A1's setup reserve in the flow by default) with
  the two changes (45324ef), built the same way.

Scan enable of the spare flops
------------------------------

A walk forward from the scan_en port through every buffer and inverter, with the polarity at
each inverter, finds on A 1,750 repeaters and 17,974 SCE pins (17,969 scan flops and the 5
clock gates), every one behind an even number of inverters, the 94 spare flops among them.
The check walked back from each spare flop for at most 64 nets, and the 35 that it failed lie
67 to 78 repeaters down the tree. spare_flop_10_1 sits behind 76 repeaters, 56 of them
inverters. So the pins were right and the check stopped early. It also counted no inverters,
so an SCE on the complement of scan_en would have passed within its 64 nets.

The check now walks back until it reaches a port or a net that it has already seen, counts the
inverters on the way, and fails an odd count on SCE or on the clock. Where a walk stops short of
a port, the message names the cell. ``make check_spares_enable_bad_input`` moves the SCE of
spare_flop_10_1 on C to the input of the last inverter before it and is refused::

  SCE of spare_flop_10_1 now on net24098, the input of inverter rebuffer34564
  FAIL: 1 spare flop faults: spare_flop_10_1 SCE on the complement of scan_en, through 45 inverters
  FAIL: 1 spare pins without an mcon landing, such as spare_flop_10_1/SCE

The second line is the one the target asks for. The landing fails too, because the moved pin's
mcon belongs to the old net's wire.

The depth of the tree is a problem of its own. The placement, tree, crossing and global routing
stages each add levels to the tree that they find. On B the clock gate of the normalizer
(``u_normalizer_gate``) sits behind 51 repeaters after the tree stage and 95 after the crossing
stage, which added 34 ``rebuffer`` cells, 6 ``load_slew``, 2 ``max_length`` and 2 crossing
buffers to that one path. Sign-off's slack on B (``signoff run ... --only slack``) fails shift
at ss::

  FAIL  slack        44 of 45 items passed, 356 s
        fail setup/shift/ss_100C_1v60: -7.1223 ns (at least 0), scan_en to u_normalizer_gate.u_gate/SCE;
        65 of 54512 endpoints miss, by 41.87 ns in all

On C the same run passes with 8.019 ns on the same path, because its tree came out 64 deep,
and on D with 8.973 ns at 51 deep.
A came out 81 deep. Its ``make check_spares`` figures are those of the layout of 85a4463, whose
whole sign-off passed slack. The depth thus varies by 35 levels between two runs of nearly the
same flow, and nothing in the flow bounds it.

A trial on B kept scan_en at 0 through the crossing stage's own repair_design, and it made
things worse: the deepest SCE lay 110 repeaters down after that stage, and sign-off's slack
failed shift setup at ss by -13.266 ns with 3,436 endpoints missing. The trial is not kept. The
levels therefore do not come from that repair alone, and which command of the crossing stage
adds them is still open. A tree built once, after placement, and kept out of the later repairs
could bound the depth, but it needs changes to the tree, crossing and global routing stages,
and it was not tried.

================================  ===========  ===========  ===========  ===========
scan_en tree                      A            B            C            D
================================  ===========  ===========  ===========  ===========
repeaters                         1,750        1,806        1,735        1,705
deepest SCE, repeaters            81           99           64           51
deepest spare flop, repeaters     78           94           62           51
SCE pins on the complement        0            0            0            0
shift setup at ss (sign-off)      pass         -7.122 ns    +8.019 ns    +8.973 ns
================================  ===========  ===========  ===========  ===========

Spares in the channels' columns
-------------------------------

The middle row is 397.5 um high (790.1 to 1187.6 um). The columns of its four channels, 39.6
to 40.0 um wide between the banks' keep-outs, belong to an exclusive region that only the
crossing buffers join, and the spare grid puts nothing there. The repairs after the crossing
stage put their repeaters into the columns all the same, up to 199 um from the rows above and
below the row. On A the 5 cells out of reach were such repeaters (rebuffer46214 at 720, 940 um
in the first channel, rebuffer46556 at 1293, 929 um, rebuffer46695 at 1835, 1092 um), and
rebuffer46214 lay 202.6 um from the nearest spare flop. On B there were 9 and 4
(load_slew48483 at 1259, 1005 um first). The end columns have ordinary rows beside them, whose
spares reach across.

A rule that exempts the columns' cells would go against the specification, which asks for a
spare gate and flop within reach of every cell, and it would leave A1 no gate in a channel to
buffer a crossing net again. Spares just outside the columns do not reach far enough, since a
flop in the first row below a column's mouth lies 201.4 um from a cell on the row's centre
line. So the spare stage now puts spares into the channels' columns:

* two stacks of a cluster's tie and eight gates, one cell to a row, at a quarter and three
  quarters of the row's height,
* a spare flop in the outermost row at each end, where its clock, scan and reset nets come
  from the logic beside it.

They stand at the column's west edge and join the columns' group, so they stay in the column
and take only a flop's width, 11.5 um, from its crossing tracks. That is 80 cells and 711 um2
for the four channels. The crossing stage gives each opening nets by its vertical tracks and
is unchanged, and the floorplan check's budget, which counts the width that no cell stands
under, falls from 129 or 130 nets to 111 in each channel.

=================================  ============  ============  ============  ============
figure                             A             B             C             D
=================================  ============  ============  ============  ============
spare cells                        2,591         2,591         2,671         2,662
share of the cells (check)         1.58%         1.57%         1.65%         1.62%
cells beyond 100 um of a gate      5             9             0             0
cells beyond 200 um of a flop      1             4             0             0
farthest from a gate, a flop (um)  163.2, 202.6  n/a           87.8, 188.7   85.1, 185.2
spare flops failed, old check      35            55            n/a           n/a
spare flops failed, new check      0             0             0             0
crossing nets, floorplan budget    738 of 843    678 of 843    680 of 768    668 of 768
crossing buffers                   n/a           603           606           597
routed setup (flow)                n/a           +0.158 ns     +0.158 ns     +0.166 ns
routed hold (flow)                 n/a           +0.134 ns     +0.119 ns     +0.108 ns
router violations, antennas        0, 0          0, 0          0, 0          0, 0
=================================  ============  ============  ============  ============

On B the old check also failed spare_a1_ingest_flop, whose SCE lay past its 64 nets, and with
it the spare flop beside the tone-mismatch register. The new check passes both there.

``make check_spares`` passes on D, A1's reserve included::

  ok: spares 19606 um2 (2260 gates, 102 flops, 300 ties) of 1207278 um2 of cells, 1.62%
  ok: every cell within 100.0 um of a spare gate
  ok: every cell within 200.0 um of a spare flop
  ok: 102 spare flops on clk_core, chained, SCE on scan_en in its polarity (at most 38 inverters on the way), D looped to Q
  ok: all 7914 signal pins of the spare cells and the A1 ends carry an mcon and met1 landing
  spares: passed, build/flow/final/akikiki_cmd.def
  ok: output entries, phase bits: setup slack 3.594 ns
  ok: through event_mismatch: setup slack 4.187 ns
  a1 slack: passed, build/flow/final/akikiki_cmd.def

On C every spare rule passed and A1's reserve failed (2.407 ns at the phase bits of the output
entries and 2.317 ns through event_mismatch, against 3.0 ns), since B's flow did not keep the
reserve yet. On C the other bad inputs are refused as before: ``check_spares_bad_input`` (no
spare mux2 within 50 um of 12 output data bits), ``check_spares_landing_bad_input`` (1 pin
without a landing) and ``check_floorplan_column_cells_bad_input`` (687 crossing nets against a
budget of 605). ``make check_scan_shift`` passes on C (16 chains, 1,389 shift cycles), the
channels' flops among them. On D the enable bad input is refused through 29 inverters.

Not run
-------

The whole sign-off, the reset and equivalence checks, and revision A1 on C and D, and the scan
shift and other bad inputs on D. A1's stages take the nearest free spares, and the channels'
spares are new candidates for them. The depth of the scan_en tree is not bounded by this
change: C and D pass shift setup only because their trees came out shallower.
