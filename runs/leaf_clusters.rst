Leaf trees clustered by place
=============================

The layout of commit fe821b5 passed sign-off for A0 and A1, but the project's clock check
(``make check_clock_tree``) read the leaf level at the slow corner as 1.203 ns against the
budget of 1.2 ns, at ``u_project.m_low[3][11]`` below ``clock_project_tap_130217``. This record
follows that miss to its cause, the change, and the two faults that the new tree brought out.

Cause
-----

The stage log of the clock tree (``4_cts``, placement estimates) lists each leaf tree. Most taps
of 300 to 400 loads took a tree of five levels and 0.86 to 1.02 ns. Three took more:

======================================  =====  ======  ==============
tap net                                 loads  levels  latency, ns
======================================  =====  ======  ==============
clock_project_tap_net_130217            368    7       1.159 to 1.163
clock_north_tap_net_130205              384    6       1.106
clock_normalizer_tap_net_130189         376    7       1.097
======================================  =====  ======  ==============

The routed path to ``m_low[3][11]`` showed the extra levels as single-load stages
(three inverters and a clkbuf_4 of 0.28 ns) between the tree's first branch and its clusters.
The sinks of tap 130217 span 158 by 419 um, like those of its neighbours (114 to 159 by 400 um),
so the region alone does not explain the depth.

Diagnostic reads, with scratch scripts that are not part of the tree, on the stage's input
(``3_4_place`` with the trunk built as ``flow/clock_trunk.tcl`` builds it):

* The flow's own call, which builds every tap's tree at once, gave tap 130217 seven levels and
  1.159 to 1.163 ns again: the stage repeats exactly.
* Tap 130217's tree built again alone, with the same options, took five levels and 0.875 to
  0.881 ns.
* The flow's call with ``-no_tree_balance``, ``-may_skew 0``, ``-useful_skew 0`` or
  ``-no_insertion_delay`` added: each left tap 130217 at seven levels and 1.163 ns.
* The flow's call with ``-no_timing`` added: tap 130217 took four levels and 0.781 to 0.786 ns,
  tap 130205 four levels and 0.790 ns, tap 130189 four levels and 0.824 ns. No tap net took
  more than six levels, and the latest was 0.981 ns (``clock_core_tap_net_130155``).

With the data paths read, the tree builder forms its clusters by timing as well as by place.
At three taps the clusters spread across the tap and the tree above them needed two more
levels. Nothing below the taps is meant to spend skew on timing: the taps are balanced against
each other by the flow, and each leaf tree has a skew bound of 0.1 ns.

Change
------

The leaf trees are built with ``-no_timing`` (the layout tool's leaf hook), so that their
clusters are drawn by place alone. On the same placement the stage gave:

=====================================  ==============  ==============
figure                                 fe821b5         with the change
=====================================  ==============  ==============
leaf level at ``4_cts``, ss            1.175 ns        0.986 ns
leaf level at global route, ss         1.221 ns        1.122 ns
trunk level at global route, ss        1.739 ns        1.789 ns
setup at global route                  -0.408 ns       -0.131 ns
setup and hold after routed repair     (not kept)      +0.163, +0.100 ns
=====================================  ==============  ==============

The clock check on that routed layout passed: leaf 1.038 ns, trunk 1.543 ns, gate 0.702 ns at
ss. Two faults came with it.

Slew on a long scan wire
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only slack,electrical`` failed the electrical item with one pin:
``max_length117982/A`` at 0.7799 ns at ss, against 0.75 ns. Its driver, a clkinv_16 of a repair
chain, drives the scan input of a spare flop 504 um away through 0.336 pF of wire; the wire's
resistance sets the slew, and the driver was already the largest clock inverter, so the flow's
slew closure, which only takes the next larger cell, left it. The closure now puts a buf_8
halfway along a wire whose driver can grow no further, where the load lies over 100 um away.
In its first round it split three wires (504, 424 and 234 um), and the sign-off items slack,
electrical and antenna then passed: setup +0.293 ns at ss, hold +0.079 ns at ff.

That round also listed drivers that the closure could not size because its table knew only
buffers and inverters: a scan flop (sdfrtp_1) with five loads. On the layout with the chain
moved (below) they were two sdfxtp_1 flops and an a21oi_1 within a tenth of the limit. The
table now takes every function of the library at its next drive strength that the flow may
use, the scan flops included, and leaves delay cells at their size; that run's first round
mended all 22 drivers listed, two of them by a split.

Slew at the bus clock's root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check then read 0.746 ns of slew at the slow corner on ``clkbuf_0_s_axi_aclk/A``,
within the 0.75 ns limit by 4 ps. The flow puts delay cells (clkdlybuf4s15_2) ahead of the
s_axi_aclk tree to bring it to clk_core's mean latency, and placed them at the pin. The tree
built by place has its root at the bus registers, 300 um from the pin, where the tree built by
timing had put its root beside it; the last delay cell then drove the 300 um wire. The delay
cells now stand beside the tree's root, at the clock tree stage and at the routed repair's top
up, so the pin drives the wire to the root as the tree builder planned it.
