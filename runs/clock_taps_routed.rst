Clock taps, leaf slew and the A1 reserve
=========================================

The whole sign-off of the landing checks' layout at 85a4463 (*Whole sign-off with the clock
trunk*) failed placement and the typical corner's clock pin slew, and had one slew miss at ss
on a pair inverter of the trunk. The project's clock check gave clk_core 3.131 to 3.834 ns with
0.703 ns of skew at ss, and ``make check_spares`` left 2.169 ns of setup slack into the output
entries against the 3.0 ns that revision A1 needs. This record follows the runs that fixed each
of these. Every run is the whole flow (``make final``), the project's clock check on the final
DEF with the kit's extraction rules, and where named a sign-off run with ``--only``.

Placement
---------

The 12 crossing buffers that failed sign-off's placement check lie inside the crossing columns'
region in the database (``check_placement`` passes in the flow), but OpenROAD reading the final
DEF fails them::

  [WARNING DPL-0008] Region placement check failed (12).
   crossing_buffer_1
   crossing_buffer_10 ...

All twelve sit in the east column, which the output stage's region overlapped (x 2,900.86 to
3,100.86 um against the column's 2,935.48 to 3,015.48 um). Read from the DEF, each site belongs
to one region only, so the column's sites counted as the output stage's. The output stage's
region is now made of the pieces of its box that lie outside every column (commit 9133bb1), and
sign-off's placement item passes (``--only placement,clocks,electrical`` on run r1).

Clock pin slew and the tap pitch
--------------------------------

On r1 the electrical item passed at every corner (the pair inverter's input came out at
0.672 ns at ss), and clocks failed on 26 clock pins over 150 ps at tt, the worst at
150.97 ps. The clock check's path table showed where the time went on the latest pin
(``mode_late0[63]``, 4.017 ns): three balance cells ahead of its tap (0.80 ns), one below it
driving the leaf tree's 1,173 um root net (0.65 ns), and two leaf levels (0.65 ns). With taps
800 um apart, each tap's leaf tree spans about 400 um either side, and its root net is over a
millimetre long.

=====  ==========================================  ===============  =======  =====  =====  =========
run    change (flow at)                            clk_core ss      skew ss  trunk  leaf   setup ss
=====  ==========================================  ===============  =======  =====  =====  =========
r1     region fix (9133bb1)                        3.374 to 4.017   0.644    2.546  1.331  +0.157
e1     r1, taps 400 um apart                       2.863 to 3.332   0.469    2.477  0.593  +0.157
e4     e1, leaves aimed at 0.14 ns register slew   3.024 to 3.693   0.669    2.324  1.043  +0.165
e5     e4, A1 reserve kept in the flow             2.929 to 3.479   0.549    2.413  0.942  +0.160
e6     e5, taps balanced again on routed wires     2.988 to 3.484   0.496    2.430  0.942  +0.157
=====  ==========================================  ===============  =======  =====  =====  =========

The trunk and leaf columns are the check's level figures at ss (budgets 1.6 and 1.2 ns), and
setup is the flow's own routed figure. The experiment runs used four threads, and e6 equals the
flow of commit b3d46c3 run with eight.

At 400 um (e1) the leaves fall to 0.6 ns and insertion and skew meet their limits, but the
balance cells that now drive a small tap's loads straight over up to 600 um of wire raised the
typical slew: a diagnostic read with the typical Liberty on the flow's slow SPEF gave 74
register pins over 150 ps, up to 183 ps. Aiming the leaf trees at 0.14 ns of register slew
(``-max_sink_slew`` in the leaf hook, e3 and e4) left none over in the same read, but the leaf
trees got a level deeper and e4's skew rose to 0.669 ns. Its latest pin sat behind four balance
cells that the balance on global routes had put ahead of a tap near the root, while the far
strip's branch, whose long trunk nets the global-route estimate reads slower than their
extracted wires, came out earliest at 3.024 ns.

The taps are now balanced once more on the routed, extracted wires, before the timing repair:
a tap whose earliest pin lies more than 0.45 ns below the latest pin gets clock buffers ahead of
it, as long as its own latest pin stays no later than the latest of all (``flow/route_repair.tcl``,
commit b3d46c3). On e6 this added five buffers in one round, and the second round found
nothing to add::

  Routed tap balance 1: latest pin 3.481 ns, floor 3.031 ns, 5 cells added
  Routed tap balance 2: latest pin 3.481 ns, floor 3.031 ns, 0 cells added

A1 reserve
----------

The flow had a setup reserve for revision A1 at the output entries' phase bits, off by default
since the eight-lane layout overflowed global routing with it. It now also covers every register
that the nets which A1 rewires reach through logic (``register_fanout`` in ``flow/common.tcl``),
66 registers in all, and is on by default at 3.0 ns (commit 54e8108). Global routing was no
more congested than without it (4,393 tracks of overflow before its repair, against 4,280):

==================================  ============  ============
``checks/a1_slack.tcl`` at ss       r1 (off)      e5 (3.0 ns)
==================================  ============  ============
output entries, phase bits          2.169 ns      3.567 ns
through ``u_project.out_of_range``  5.1 ns        4.862 ns
through ``event_mismatch``          2.301 ns      4.208 ns
==================================  ============  ============

The r1 column repeats the figures of the layout at 85a4463, which r1 equals but for the
region fix.

Whole sign-off and the relays
-----------------------------

A whole sign-off of the flow at commit 7657741 (e6's settings, eight threads; run so_whole1)
passed every item but one::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst clock_sequencer_pair_143406/A
               0.8268 ns (at most 0.75)

DRC, LVS, rtl, equiv, slack (setup +0.266 ns at ss, hold +0.112 ns), clocks, placement, IR
and mutants passed. The project's clock check had read the same pin at 0.743 ns. It is the
sequencer's pair inverter in the far strip, which its strip node reached in one net of 1,671 um
from the middle row's channel. Strip nets longer than 1,150 um now pass through relays, clock
buffers at equal spacing along the strip (commit 6f25231). On the same settings with four
threads (e7) the worst trunk input in the clock check fell to 0.618 ns:

=====  ==========================================  ===============  =======  =====  =====  =========
run    change                                      clk_core ss      skew ss  trunk  leaf   setup ss
=====  ==========================================  ===============  =======  =====  =====  =========
c1     flow of 7657741, eight threads              2.988 to 3.484   0.496    2.430  0.942  +0.157
e7     e6 with relays on long strip nets           3.280 to 3.720   0.439    2.675  0.914  +0.158
=====  ==========================================  ===============  =======  =====  =====  =========

Left open
---------

The trunk level stays at 2.4 to 2.7 ns against its budget of 1.6 ns. The far strip's branch drives two
nets of about 1.7 mm each (the strip driver and the strip node, 0.71 and 0.97 ns at ss), and
only the routed balance's cells, not the leaves, lie between them and the 4.0 ns limit. The
check therefore still fails on its level rows, and the ``clock_tree`` row of signoff/pending
keeps that figure.
