Clock path at four lanes
========================

The table below follows clk_core from its pin to the latest and to the earliest clock pin of the
first four-lane layout (*First flow on the four-lane RTL*), routed, with the kit's maximum
extraction at ss_100C_1v60. The flow built the library's tree below the three clock gates. The
table comes from ``flow/clock_path_table.tcl`` (``make clock_path_table`` after ``make
check_clock_tree``), on the final DEF and the slow SPEF that the check extracted. Each row is
one cell with the net that it drives, the cell's delay, the wire's delay to the next cell and
the arrival there. Wire is the routed length of the whole net and its main layers.

===========  ===================================  ======  ===================  =======  =======  ==========
level        cell                                 fanout  wire                 cell_ns  wire_ns  arrival_ns
===========  ===================================  ======  ===================  =======  =======  ==========
pin          clk_core (port)                      1       14 um met2                    0.136    0.136
pin to gate  clkbuf_0_clk_core (inv_16)           1       859 um met4          0.163    0.025    0.324
pin to gate  clkbuf_1_0__f_clk_core (clkinv_16)   3       1833 um met3         0.322    0.019    0.665
pin to gate  clkbuf_leaf_0_clk_core (clkbuf_16)   3       979 um met4/met3     0.543    0.006    1.213
pin to gate  u_sequencer_gate.u_gate (sdlclkp_4)  1       6 um met3/met2/met1  0.451    0.001    1.665
below gate   clkbuf_0__000834_ (inv_8)            1       267 um met4/met3     0.139    0.006    1.811
below gate   clkbuf_2_0_0__000834_ (clkinv_16)    2       538 um met3          0.204    0.007    2.021
below gate   clkbuf_3_1_0__000834_ (inv_16)       2       721 um met3/met4     0.199    0.015    2.235
below gate   clkbuf_4_2_0__000834_ (clkinv_16)    3       1056 um met4/met3    0.285    0.022    2.543
below gate   clkbuf_5_7_0__000834_ (inv_8)        2       379 um met4/met3     0.248    0.005    2.796
below gate   clkbuf_6_28__f__000834_ (inv_12)     8       808 um met4/met3     0.346    0.008    3.150
below gate   clkbuf_leaf_412__000834_ (bufbuf_8)  1       9 um met1/met2       0.532    0.000    3.682
sink         lane 1, ``a_x[15]`` clock pin                                                       3.682
===========  ===================================  ======  ===================  =======  =======  ==========

===========  ====================================  ======  =================  =======  =======  ==========
level        cell                                  fanout  wire               cell_ns  wire_ns  arrival_ns
===========  ====================================  ======  =================  =======  =======  ==========
pin          clk_core (port)                       1       14 um met2                  0.136    0.136
ungated      clkbuf_0_clk_core (inv_16)            1       859 um met4        0.163    0.025    0.324
ungated      clkbuf_1_0__f_clk_core (clkinv_16)    3       1833 um met3       0.322    0.025    0.671
ungated      clkbuf_2_1_0_clk_core (buf_4)         1       7 um met1/met2     0.330    0.000    1.001
ungated      clkbuf_3_3__f_clk_core (clkbuf_16)    2       82 um met4/met3    0.261    0.001    1.263
ungated      clkbuf_leaf_2_clk_core (buf_16)       4       1099 um met4/met3  0.383    0.005    1.650
ungated      clkbuf_5_9_0_clk_core (clkbuf_4)      1       164 um met3/met4   0.471    0.002    2.123
ungated      clkbuf_6_20_0_clk_core (clkbuf_16)    3       671 um met3/met4   0.442    0.009    2.574
ungated      clkbuf_7_18__f_clk_core (buf_12)      5       895 um met4/met3   0.418    0.003    2.995
ungated      clkbuf_leaf_301_clk_core (clkbuf_16)  1       25 um met2/met1    0.298    0.000    3.293
sink         ``spare_flop_12_5`` clock pin                                                      3.293
===========  ====================================  ======  =================  =======  =======  ==========

Where the time goes
-------------------

The plan budgets 0.8 ns from the pin to the gates' outputs, 1.6 ns of trunk and 1.2 ns of leaves
at the slow corner. On the latest path the first level takes 1.665 ns, twice its budget. The flow
places each gate at the centre of the registers that it clocks, which for the sequencer is near
the middle of the die, so three cells (0.29, 0.34 and 0.55 ns with their wires) carry the edge about 2.5 mm from the
pin before the gate adds its own 0.45 ns. Below the gate seven levels take 2.017 ns, within the
2.8 ns that trunk and leaves have together, although the tree has no taps at which the two could
be told apart. Wire delay is small everywhere (25 ps at most): the time goes into cells driving
long met3 and met4 nets of 0.5 to 1.8 mm. The earliest pin is an ungated spare flop, reached
through nine cells of the same net as the gates. Four of those cells (inv_16, buf_4, buf_16,
buf_12) and the latest path's inv_8, inv_16, inv_12 and bufbuf_8 are data cells, 765 in all on
clk_core, which the plan does not allow.

The trunk of commit 6f33c6e (``CLOCK_TRUNK=1``) puts the gates beside the pin and balances the
taps in ``flow/clock_balance.tcl``. That step pads every tap, and every strip branch ahead of its
driver, with clock buffers until its latest pin reaches the latest tap's, although the skew limit
only asks that every pin lie within 0.6 ns of the latest, less what the tap's own leaf tree
spreads. On this placement it added up to eight buffers of 0.2 to 0.3 ns to a branch, and the
padding itself made the latest pin: a projection register at 3.774 ns behind five balance
buffers, where the same path unpadded reaches about 2.5 ns.

Trunk from the table
--------------------

We changed the trunk as follows, each step judged at the clock tree stage on placement estimates
(the flow's report and ``flow/clock_path_table.tcl`` with ``CLOCK_PATH_SPEF=estimate``), on the
placement of the first flow. The gates and the ungated head stay beside the pin, which the port
reaches in 0.13 ns, so the first level takes 0.43 to 0.57 ns. The trunk nets keep the wider and
spaced rule on met3 and met4 and their length bound, which routes them before the signal nets.

- t1: the balance holds a tap back only until its earliest pin lies within 0.4 ns of the latest
  pin (the 0.6 ns limit less 0.2 ns for the routed wires), with no balance ahead of the strip
  drivers, and the relays on the way to strip 2 are gone: the driver beside the root reaches the
  strip node in strip 2 in one net through the middle row's nearest channel.
- t2: the gates drive their strip drivers without a buffer, the drivers are clock buffers
  (7.5 fF of input against 38 fF for clkinv_16), neighbouring taps share a pair inverter, and the
  balance cells go ahead of a tap while it stays no later than the latest tap and below it after
  that, so that no level exceeds what the deepest branch spends there.
- t3: strip nodes clock buffers and taps inverters, for the same polarity with lighter long nets.
- t4: no balance cell may carry a tap past the latest pin, and taps take at most 400 loads
  (800 before), for leaf trees of two or three levels.

======  =================================  ================  =========  =========  =============================
run     change                             estimate, slow    trunk      leaf       global routes, slow
                                           (ns, pins)        level      level
======  =================================  ================  =========  =========  =============================
lib     library's tree (first flow)        3.45 / 0.12                             4.00 / 0.51, setup +0.133
t0      trunk of 6f33c6e                   3.185 to 3.774    3.200      1.254
t1      balance in the window, no relays   2.889 to 3.451    2.221      1.844
t2      buffers for drivers and taps       3.049 to 3.631    2.136      1.250
t3      buffers for strip nodes            3.073 to 3.940    2.127      1.334
t4      latest-pin guard, 400 loads        2.810 to 3.463    2.259      1.139      4.056 / 0.690, setup -0.983
======  =================================  ================  =========  =========  =============================

The library row and the global-route column give the flow's own report (latest pin and skew).
t4 is the best trunk: its placement-estimate insertion (3.46 ns) is about the library tree's,
but on global routes it reaches 4.056 ns with 0.690 ns of skew, three clock pins over the
0.75 ns slew limit (0.779 ns at a sequencer pair inverter), setup at -0.983 ns and
6,719 tracks over the adjusted capacity against 2,425 for the library tree. Its trunk level
stays at 2.26 ns on estimates and 2.74 ns on global routes, against 1.6 ns. The deepest branch
(strip 2, about 1.4 mm down through the middle row's channel and up to 1.2 mm across the strip)
spends 0.2 to 0.7 ns in each of its four cells on estimates, most in the driver and the strip
node, which drive nets of 1.2 to 1.7 mm, and one more level per branch would cost about as much
as it saves. Since setup was far from met, t4 was not routed, as the closing notes advise.

The library's tree built from clock buffers and clock inverters alone (``-buf_list`` with the
leaf cells) was also tried, as the flow's default on the second four-lane layout: 4.053 ns with
0.258 ns of skew after the tree, 4.660 ns and 0.373 ns on global routes, and 4.150 ns with
0.392 ns in the final stage's report, against 3.550 ns for the same tree with data cells.

On the layout with the crossing corridors
-----------------------------------------

The crossing corridors of *Crossing budget from cell-free width* changed the placement, and the
library's tree on it routed to 3.770 to 4.258 ns at ss, over the limit. We took the trunk of t4
through the whole flow on that placement (t4b), since on global routes its setup was met:

=================================  =====================  =====================
figure                             library's tree         trunk t4b
=================================  =====================  =====================
after the tree stage, slow         3.686 / 0.166          3.205 / 0.536
global routes, slow                4.264 / 0.498          3.680 / 0.660
global routes, setup               +0.187                 +0.028
global routes, tracks over         2,197                  3,170
routed check, clk_core ss          3.770 to 4.258 ns      2.883 to 3.592 ns
routed check, skew ss / tt / ff    0.489 / 0.292 / 0.198  0.709 / 0.406 / 0.288
routed check, s_axi_aclk ss        4.031 to 4.045 ns      3.167 to 3.185 ns
routed check, clock slew ss        0.500 ns               0.701 ns
data cells in the clock networks   1,316                  0
levels at ss (gate, trunk, leaf)   not judged (no taps)   0.565, 2.614, 1.299
routed setup slow, hold fast       +0.178, +0.109 ns      +0.162, +0.118 ns
=================================  =====================  =====================

The first four rows are the flow's own report (latest pin and skew). The trunk meets insertion
at every corner, the slew limit and the clock cell rule, and matches s_axi_aclk to 3.17 ns
against clk_core's mean. It misses skew at ss by 0.109 ns, between COV7's clock pin (2.883 ns)
and a mode copy register (3.592 ns), and the trunk and leaf levels at ss. The tree builder was
given the whole tree's skew bound of 0.4 ns under each tap, so the spread inside a tap came out
of the same 0.6 ns as the spread between taps (0.35 ns inside one ungated tap on global routes).
Note also that the balance on global routes runs inside an incremental routing session, so its
balance cells' nets have no route yet when their delay is read (GRT-1271 warnings), and it
reads them a little short.

t5 gives the leaf trees under the taps a skew bound of 0.1 ns (a layout tool hook of its own,
``tools/layout/cts_leaf_options.tcl``) and the balance a margin of 0.25 ns, so taps are held
back into a window of 0.35 ns. The trunk is now the flow's default (``CLOCK_TRUNK=0`` takes the
library's tree), and the whole flow of this commit (``make final``) gives the same layout as t5:

=================================  =====================
figure                             trunk t5
=================================  =====================
after the tree stage, slow         3.174 / 0.477
global routes, slow                3.642 / 0.478
global routes, setup               -0.062, TNS -0.181
global routes, tracks over         2,077
routed check, clk_core ss          2.940 to 3.528 ns
routed check, skew ss / tt / ff    0.588 / 0.353 / 0.234
routed check, s_axi_aclk ss        3.162 to 3.205 ns
routed check, clock slew ss        0.738 ns
data cells in the clock networks   0
levels at ss (gate, trunk, leaf)   0.567, 2.568, 1.251
routed setup slow, hold fast       +0.109, +0.107 ns
=================================  =====================

The routed trunk at ss, from the same script on the check's extraction of this layout:

===========  ==============================================  ======  =================  =======  =======  ==========
level        cell                                            fanout  wire               cell_ns  wire_ns  arrival_ns
===========  ==============================================  ======  =================  =======  =======  ==========
pin          clk_core (port)                                 4       78 um met2/met3             0.127    0.127
pin to gate  clock_core_head_142857 (clkbuf_16)              3       67 um met3/met4    0.300    0.001    0.428
trunk        clock_core_driver_142884 (clkbuf_16)            2       1706 um met4/met3  0.517    0.086    1.031
trunk        clock_core_strip_142882 (clkbuf_16)             1       1320 um met3/met1  0.677    0.111    1.819
trunk        clock_core_pair_142874 (clkinv_16)              2       736 um met3        0.432    0.012    2.262
trunk        clock_core_tap_142862 (clkinv_16)               1       216 um met3/met4   0.221    0.005    2.489
leaf         clkbuf_0_clock_core_tap_net_142862 (clkinv_16)  7       1504 um met4/met3  0.320    0.008    2.817
leaf         ..._4__f_clock_core_tap_net_142862 (clkbuf_8)   3       445 um met3/met4   0.560    0.004    3.381
leaf         ...af_11_clock_core_tap_net_142862 (clkinv_8)   5       34 um met1/met2    0.146    0.001    3.528
sink         ingest, ``fit_x[15]`` clock pin                                                              3.528
===========  ==============================================  ======  =================  =======  =======  ==========

===========  ==============================================  ======  =====================  =======  =======  ==========
level        cell                                            fanout  wire                   cell_ns  wire_ns  arrival_ns
===========  ==============================================  ======  =====================  =======  =======  ==========
pin          clk_core (port)                                 4       78 um met2/met3                 0.127    0.127
pin to gate  u_normalizer_gate.u_gate (sdlclkp_4)            3       27 um met1/met2        0.437    0.001    0.565
trunk        clock_normalizer_driver_142907 (clkbuf_16)      3       704 um met4            0.410    0.018    0.993
trunk        clock_normalizer_strip_142906 (clkbuf_16)       1       1276 um met3/met4      0.591    0.063    1.647
trunk        clock_normalizer_pair_142900 (clkinv_16)        2       192 um met3            0.245    0.002    1.894
trunk        clock_normalizer_hold_147584 (clkbuf_16)        1       18 um met2/met1        0.322    0.002    2.219
trunk        clock_normalizer_tap_142892 (clkinv_16)         25      1076 um met4/met3      0.315    0.010    2.544
leaf         ...clock_normalizer_tap_net_142892 (clkbuf_16)  14      116 um met2/met1/met3  0.395    0.001    2.940
sink         ...tiplier.product[13]$_DFF_P_/CLK                                                               2.940
===========  ==============================================  ======  =====================  =======  =======  ==========

The latest pin is an ungated register of ingest at the west end, in a tap whose leaf tree spans
1.5 mm; the earliest a normalizer register one balance cell below its tap. The strip node's net
of 1.32 mm takes 0.68 ns and its driver's 1.71 mm another 0.52 ns, which is where the trunk level
goes past its budget.

Result
------

With the trunk, clk_core meets the insertion limit (3.528 ns at ss, 1.984 ns at tt, 1.321 ns at
ff) and the skew limit (0.588, 0.353 and 0.234 ns) at every corner, s_axi_aclk lies inside
clk_core's range at every corner, the worst clock slew is 0.738 ns against 0.75 ns by the
project's check (0.778 ns by sign-off's, below), and every cell of both networks is a clock
cell. ``make check_clock_tree`` still fails on the level
budgets at ss: the trunk takes 2.568 ns against 1.6 ns and the leaves 1.251 ns against 1.2 ns,
while the first level takes 0.567 ns against 0.8 ns. The trunk's deepest branch is strip 2's,
whose driver and strip node carry 1.2 to 1.7 mm each, and the leaf level includes the balance
cells below the shallow taps. The skew has 12 ps in hand and the slew 12 ps, so both are
fragile; the balance reads global routes whose balance nets are not yet routed.

Sign-off's slack and electrical checks (``signoff run signoff/akikiki_cmd.toml --only
slack,electrical --out build/so_trunk``) on this layout read its own extraction. Setup and hold
pass in both modes at every corner: setup +0.043 ns at ss, +2.473 ns at tt and +3.184 ns at ff,
hold +0.525, +0.225 and +0.109 ns. Slack fails only because the pending row for setup now lists
a miss that is gone. Electrical has one miss, on the trunk itself::

    fail slew/func/ss_100C_1v60: 1 pins over; worst clock_sequencer_pair_142971/A 0.7776 ns (at most 0.75)

That pin is the pair inverter at the end of the sequencer's 1.3 mm strip net in strip 2, which
the project's check reads at 0.738 ns. So the clock slew limit is missed by 28 ps at ss by
sign-off's extraction. A strip node placed part of the way towards its far pair, or a pair net
split once more, might mend it. The first was tried (t6): each strip node whose pair lay more
than 800 um from the channel moved towards it, so that no strip net was longer than 800 um. The
slew limit then broke on the driver nets instead (12 pins over 0.75 ns on global routes, worst
0.945 ns at a sequencer strip node), and the routed layout read 3.838 ns with 0.718 ns of skew
in the flow's report, so the change was dropped.

The slew check's bad input was run once, on the routed layout of 4fce34b with the library's
tree. That layout has no taps, so the target now also turns the library tree's leaf drivers of
the ungated loads (``clkbuf_leaf_N_clk_core`` of drive 8 to 16) into clkbuf_1 or clkinv_1. The
check failed on it, as it must, and the target passed::

    slow     func   clk_core     20112     0.750     1.266     4  FAIL slew clkbuf_5_3_0_clk_core/A
    typical  func   clk_core     20112     0.750     0.802     4  FAIL slew clkbuf_5_3_0_clk_core/A
    fast     func   clk_core     20112     0.750     0.601     0  ok       clkbuf_5_3_0_clk_core/A

Not done: a routed run of any trunk, and the clock check on one.
