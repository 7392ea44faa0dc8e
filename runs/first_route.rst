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

Sign-off
--------

``signoff run signoff/akikiki_cmd.toml --only slack,electrical,clocks`` on this DEF gave
SIGNOFF FAIL with all three checks failed. Its extraction (the kit's calibre rules, max at
the slow corner) reads slower than the flow's:

::

    fail setup/func/ss_100C_1v60: -1.99 ns (at least 0), u_sequencer.u_variance.index[1]$_DFF_PP0_/Q to u_sequencer.u_variance.x_1[3]$_DFF_P_/D; 496 of 53797 endpoints miss, by 198.2 ns in all
    fail hold/func/ss_100C_1v60: -0.49447 ns (at least 0), g_cov[0].u_cov.rdata0[22]$_DFFE_PP_/Q to u_sequencer.g_lane[1].u_lane.u_update.whole_1[24]$_DFF_P_/SCD; 145 of 53795 endpoints miss, by 20.76 ns in all
    fail hold/func/ff_n40C_1v95: -0.352 ns (at least 0), g_mode[0].u_mode.rdata1[6]$_DFFE_PP_/Q to u_sequencer.g_lane[4].u_lane.held_next[1][12]$_DFFE_PP_/SCD; 725 of 53795 endpoints miss, by 85.2 ns in all
    fail slew/func/ss_100C_1v60: 414 pins over; worst load_slew61668/A 2.914 ns (at most 0.75), rebuffer13705/A 2.876 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst rebuffer69756/Y 638.3 fF (at most 501.7), rebuffer10170/Y 632.7 fF (at most 501.7)
    fail port_skew/func/ss_100C_1v60/clk_core: 0.53007 ns (at most 0.5), u_ingest.set_mode_count0[1]$_DFFE_PP1P_/CLK at 3.952, mean 4.482; 70 of 247 port registers over

Removal also misses by 0.054 ns (typical) and 0.090 ns (fast) at one lane register. The
clock slew at the typical corner passed at 146 ps (limit 150 ps). The mean clock arrival at
ss was 4.48 ns for clk_core and 3.62 ns for s_axi_aclk: the bus clock's delay cells were
matched to the placement estimate, and routing added more to clk_core's tree. Hold misses
end on scan inputs (SCD) of the lanes, in both modes. No repair runs after detailed routing
yet, so the slew and capacitance misses left by the repair on global routes stay.

Not checked
-----------

The project's spare and clock tree checks and a whole sign-off were not run on this layout.
