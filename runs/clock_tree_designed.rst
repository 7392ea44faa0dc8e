Clock tree designed from the floorplan
======================================

With the library's tree below the clock gates, the routed layout of the second whole sign-off
misses both clock limits at the slow corner (``make check_clock_tree``, commit 05f4f55 on the
layout of 40a1b2a). The latest pin is the north-west covariance bank's clk0 and the earliest the
projection's registers::

    slow   func   clk_core   26494  18  4.554  5.675  1.120  3  2.975  FAIL insertion skew
    latest arrival: 5.675 ns, slow func clk_core at g_cov[0].u_cov.u_macro/clk0

The sequencer's gate sat at the centre of its 20,205 registers, which cover the whole die west of
x = 2.4 mm, so its branch alone took about ten of the tree's 10 to 13 levels. We replaced the tree
above the leaves with a trunk built from the floorplan (``flow/clock_trunk.tcl`` and
``flow/clock_balance.tcl``, described in the plan's *Clock tree* section): the three gates and a
head buffer for the ungated loads beside the clock pin, an inverter trunk per gated clock to four
taps in each of the three logic strips, a relay in strip 1 on the way to strip 2 through the
middle row's channel nearest the pin, the tree builder on the leaf level under each tap, and
balance buffers at the strip drivers and the taps. Every object is found by query (core, clock
pin, macro rows and their channels, strips, SRAM pins, gates by master), so the script needs no
change for the 8-lane outline.

Runs
----

Each run built the clock tree stage from the committed placement and then the global routing
stage. Figures are the flow's own report at the slow and fast corners (insertion is the latest
pin, skew the spread of the middles between early and late arrival).

=====  ======================================================  =================  =================
run    change                                                  placement          global routes
                                                               estimate, slow     slow
=====  ======================================================  =================  =================
stock  library's tree below the gates                          4.32 / 0.13        (routed: 5.24 /
                                                                                  0.88)
1      clkbuf_16 trunk, repair left free on it                 6.66 / 3.36
2      clkinv_16 trunk kept from repair, strip balance         3.89 / 0.70
3      buffer after each gate, taps split above 1,500 loads    3.87 / 0.49        6.33 / 2.32
3a     rule of 1.5 times width and spacing (2 before)          3.88 / 0.49        5.19 / 1.28
4      middle row crossed at its nearest channel, trunk        4.10 / 0.46        5.47 / 1.28
       routed first
5      one pair inverter per tap                               4.03 / 0.62        5.10 / 1.06
6      balance on the leaf loads after the tree builder        3.48 / 0.55        4.32 / 0.83
7      rule of twice the spacing at the normal width           3.50 / 0.55        4.29 / 0.87
8      relay as a pair of inverters                            3.42 / 0.57        4.34 / 1.04
9      run 8 balanced again on global routes                                      4.59 / 0.82
10     run 8 as committed (4c0e605)                            3.42 / 0.58        4.39 / 1.10
=====  ======================================================  =================  =================

Run 1 showed that the repair after the tree buffers the long trunk nets with small data buffers
(``max_length`` and ``wire`` cells of 0.3 to 0.5 ns each), so the trunk is kept from it. In runs 2
to 5 the taps were balanced in two steps, first the strips on the trunk's arrival at the taps and
then the taps on their loads. A strip held back for the trunk alone carried its deepest leaf tree
past every other tap, and all the other taps were then padded up to it. Run 6 measures both steps
on the leaf loads after the tree builder, so a strip is held back only as far as its latest tap
allows, which took 0.5 ns off the latest pin.

Run 9 took the balance buffers out on global routes and balanced again on the routes' parasitics.
The latest tap then stood at 4.01 ns, and padding every other tap up to it raised the mean from
3.67 to 3.97 ns and the latest pin to 4.59 ns after the repair that follows, so it was left out.

On global routes the trunk's nets carry about 1.8 times the capacitance of the placement estimate
(0.3 to 0.5 fF/um on met3 and met4), and the balance, made on placement estimates, no longer
holds. Run 10's latest pin on global routes is an ungated tap in strip 1 whose branch carries
three balance buffers and whose leaf tree takes 1.56 ns::

    clock_core_head_197930          clkbuf_16   0.56 ns
    clock_core_driver_197960        clkinv_16   0.69
    three balance buffers           clkbuf_16   1.62   wire 0.164 pF
    clock_core_strip_197958         clkinv_16   2.09   wire 0.397 pF
    clock_core_pair_197947          clkinv_16   2.59   wire 0.184 pF
    clock_core_tap_197935           clkinv_16   2.82
    leaf tree (four levels)                     4.39   wires 0.276, 0.181, 0.120 pF

A strip 2 load of the sequencer, the farthest in trunk, reaches 3.42 ns on placement estimates and
3.84 ns on global routes, of which 0.78 ns are balance buffers (the plan's *Clock tree* section
gives it level by level against the budget).

Global routing with the trunk left its setup at -2.4 to -8.9 ns, on data nets of 1.6 pF that it
detoured round the middle row's west channel (near 786.6, 1110 um), against -2.5 ns for the
library's tree in the routed closing runs. Moving the gates to the pin also lengthens their
enable paths (``u_project_gate.u_gate/GATE`` at -2.4 ns in run 4). Hold at the slow corner on
global routes was -0.003 ns in run 10.

Result
------

The trunk does not meet the limits on global routes, so it was not routed and the flow keeps the
library's tree by default (``clock_trunk`` in ``flow/settings.tcl``, ``CLOCK_TRUNK=1`` takes the
trunk). The routed layout and its check are unchanged, so the project's clock check stays open.

=======  =====  ==========  =============================  ==============================
corner   mode   clock       library's tree, routed         trunk (run 10), global routes
                            (check on 40a1b2a)             (flow's report)
=======  =====  ==========  =============================  ==============================
slow     both   clk_core    4.554 to 5.675, skew 1.120     insertion 4.387, skew 1.098
slow     both   s_axi_aclk  4.544 to 4.569                 insertion 3.705
typical  both   clk_core    2.530 to 3.152, skew 0.621     not measured
typical  both   s_axi_aclk  2.441 to 2.456                 not measured
fast     both   clk_core    1.667 to 2.024, skew 0.357     insertion 1.826, skew 0.491
fast     both   s_axi_aclk  1.589 to 1.598                 insertion 1.346
=======  =====  ==========  =============================  ==============================

The check's modes func and shift give the same clock figures, because the tree is the same.

Not done: the trunk was not routed, so it has no extracted figures, no ``make check_clock_tree``
and no sign-off slew or hold at the fast corner. What is left is a balance that holds once routed
(run 9's rebalance on global routes was not it), lighter trunk and leaf-root loads so that no net
carries over 0.2 pF once routed, shallower leaf trees for the ungated taps, whose few loads (SRAM
pins and spare flops) are spread over a whole tap region, and the gates' enable paths.
