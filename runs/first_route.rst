First routed block
==================

This run (``make route final check_route`` at commit 59e6dc9) is the first routed layout with
realistic wire values and the clock tree built from the library's cells. Detailed routing on
met1 to met4 ended with no violation and no antenna fault, the GDS streamed from the kit's
layouts, and every check of ``make check_route`` passed but routed slack.

Stage times
-----------

On eight pinned cores, from the wall times in ``logs/times.txt``:

==========================  =========
stage                       seconds
==========================  =========
synthesis                   16
floorplan to taps           4
global placement            22
spare cells                 4
scan chains                 11
repair, detailed placement  16
clock tree and repair       83
global routing and repair   256
detailed routing, fill      214
final database              22
GDS                         68
routed check                15
==========================  =========

The whole flow took about 12 minutes.

Results
-------

=================================  ===============  ===============
figure                             slow             fast
=================================  ===============  ===============
setup WNS / TNS                    -1.249 / -69.3   +2.071 / 0
hold WNS / TNS                     -0.166 / -0.84   -0.350 / -56.6
clk_core insertion (latest late)   4.872 ns         2.174 ns
clk_core skew (midpoints)          1.060 ns         0.651 ns
s_axi_aclk insertion / skew        3.790 / 0.012    1.365 / 0.008
=================================  ===============  ===============

Slack is from the flow's own extraction (the platform's ``rcx_patterns.rules``), both corners
on the same parasitics. Global routing left 21 gcell edges short of free tracks and 16% of
the die over the adjusted capacity; detailed routing still ended clean. Spares take 1.64% of the
final cell area, and no cell lies more than 70.7 um from a spare gate or 137.4 um from a
spare flop.

::

    FAIL: setup slack -1.249 ns at slow (TNS -69.254 ns)
    FAIL: hold slack -0.166 ns at slow (TNS -0.840 ns)
    ok: setup slack 2.071 ns at fast
    FAIL: hold slack -0.350 ns at fast (TNS -56.615 ns)

Causes
------

The tree met its targets on placement estimates (3.93 ns, 0.12 ns of skew) and lost them
in routing. The latest sinks, registers of lane 0 behind the sequencer's clock gate, come
through a clock inverter that drives 0.705 pF with a 0.74 ns edge into a ``clkinv_2``
(0.81 ns), so about 4,600 registers arrive later than 4.5 ns while others arrive at 3.4 ns.
The global router dropped the clock nets' non-default rule where the die was crowded, and
the routes that followed are longer than the tree was built for.

Global routing moved setup from +0.30 ns (placement estimates) to -3.17 ns before repair.
The repair on global routes added 15,408 buffers, after which the incremental route left the
die too crowded and every net was routed anew (``GRT-9017``); the 905 hold buffers came on
top. The crowding sits at the mouths of the COV channels (169% near 2415, 1546 um and 145%
near 745, 1670 um), as in the first run.

Not checked
-----------

Sign-off was not run on this layout. The slew of the clock pins at the typical corner, the
shift mode's timing and the spare and clock checks of the project were not run either.
