Leaf trees clustered by place
=============================

The layout of commit fe821b5 passed sign-off for A0 and A1, but the project's clock check
(``make check_clock_tree``) read the leaf level at the slow corner as 1.203 ns against the
budget of 1.2 ns, at ``u_project.m_low[3][11]`` below ``clock_project_tap_130217``. This record
follows that miss to its cause, the change, and the two faults that the new tree brought out.

Cause
-----

The stage log of the clock tree (``4_cts``, placement estimates) lists each leaf tree. The taps
of 300 to 400 loads took trees of three to five levels and 0.72 to 1.02 ns, and three more of
six levels at 0.86 to 0.88 ns. Three took more than 1.09 ns:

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
* The flow's call with the tree builder's options against waiting for a later tree, against skew
  on purpose (two of them, each set to zero) or against counting the sinks' insertion delays
  added, one at a time: each left tap 130217 at seven levels and 1.163 ns.
* The flow's call with the option that builds the tree without reading the data paths added
  (tools/README.rst names it): tap 130217 took four levels and 0.781 to 0.786 ns,
  tap 130205 four levels and 0.790 ns, tap 130189 four levels and 0.824 ns. No tap net took
  more than six levels, and the latest was 0.981 ns (``clock_core_tap_net_130155``). The
  s_axi_aclk tree, built in the same call, took seven levels and 1.59 ns in place of nine and
  2.03 ns.

With the data paths read, the tree builder forms its clusters by timing as well as by place.
At three taps the clusters spread across the tap and the tree above them needed two more
levels. Nothing below the taps is meant to spend skew on timing: the taps are balanced against
each other by the flow, and each leaf tree has a skew bound of 0.1 ns.

Change
------

The leaf trees are built without the data paths (the layout tool's leaf hook,
tools/layout/cts_leaf_options.tcl), so that their clusters are drawn by place alone. On the same placement the stage gave:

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

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 60a5a61 (build folder
empty at the start) and ended with exit 0 after 215 minutes: both sign-offs passed, and so did
``make checks``, ``make checks_a1`` and ``make xor`` within it. Its routed DEF equals the working build's, on which the figures above and
the project's checks were first read (sha256 9a9e65b9...).

A0: SIGNOFF PASS, 29 items passed; not applicable: frozen, rebuilt, levels, faults, record.

=============================  ================================  ================================
figure                         fe821b5                           60a5a61
=============================  ================================  ================================
setup, func, ss                +0.298 ns (into an SRAM pin,      +0.297 ns (u_sequencer.shrink_flag
                               an estimate)                      to update_shift[4])
setup, shift, ss               +16.517 ns                        +16.430 ns
recovery, shift, ss            +11.597 ns                        +11.735 ns
hold, ff                       +0.085 ns                         +0.093 ns
port skew, clk_core, ss        0.223 ns of a mean of 2.816 ns    0.193 ns of a mean of 2.686 ns
port skew, s_axi_aclk, ss      0.072 ns of 2.870 ns              0.038 ns of 2.717 ns
clock pin slew, tt             77.1 ps                           78.0 ps
worst signal slew, ss          0.561 ns (SRAM address pin)       0.585 ns (SRAM address pin)
power, tt, workload            224.9 mW, clock 49.0 mW           220.7 mW, clock 45.2 mW
static drop                    0.184% VGND, 0.153% VPWR          0.178% VGND, 0.153% VPWR
placed cells                   118,762                           118,203
cell area                      1,230,504 um2                     1,220,378 um2
DRC item                       4,828 s                           4,839 s
=============================  ================================  ================================

Project checks in that run: the clock check passes at every corner and mode (clk_core
2.589 to 3.013 ns at ss with 0.425 ns of skew; s_axi_aclk 2.827 to 2.890 ns; levels 0.707,
1.553 and 1.036 ns at ss; worst clock-net slew 0.524 ns at ss); spares 1.81% of the cell area
(2,616 gates, 83 flops, 256 ties); A1 provisions 3.813 ns into the output entries' phase bits,
4.921 ns through the out-of-range flag, 7.132 ns through event_mismatch; scan shift through all
16 chains (1,191 or 1,192 flops and 155); the scan_en tree six levels deep with its latest
arrival at 17.395 ns at ss; the reset X check; equivalence of the routed netlist (exit 0).

Paths between the clocks (``make cross_domain`` on the sign-off's parasitics of each revision):

=========================  =====  ========  ========
from, to                   check  ss ns     ff ns
=========================  =====  ========  ========
clk_core to s_axi_aclk     setup  +1.576    +6.940
clk_core to s_axi_aclk     hold   +0.850    +0.275
s_axi_aclk to clk_core     setup  +2.893    +7.297
s_axi_aclk to clk_core     hold   +1.191    +0.328
=========================  =====  ========  ========

A1's differ by at most 2 ps. The s_axi_aclk pin may be 0.275 ns late and 0.328 ns early against
clk_core (0.239 and 0.208 ns on the layout of fe821b5).

A1: SIGNOFF PASS, 30 items passed; not applicable: rebuilt, levels, faults, record. Setup
+0.297 ns at ss, hold +0.093 ns at ff, port skew 0.190 ns of a mean of 2.686 ns (s_axi_aclk
0.037 ns of 2.718 ns), 220.8 mW, drop 0.178% on VGND and 0.153% on VPWR; its DRC item took
5,198 s. A1 takes 29 spare gates and 1 spare flop (``make check_a1_spares``), every other net
keeps A0's wires, its equivalence decides in three parts (exit 0 each), and the XOR through li1
is empty.

The two verdict lines and the recorded figures of that run, as it printed them:

::

    figures: bench_frame_cycles=6570 bench_clean_latency_cycles=16 synth_cells=87922
    die_area_um2=5.6896e+06 core_area_um2=4.3111e+06 cell_area_um2=1.2204e+06
    wire_length_um=6.7794e+06 power_mw=220.75 period_ns=9.7656 setup_slack_ns=0.29654
    hold_slack_ns=0.09288 timed_endpoints=95024 exceptions=7 excepted_endpoints=3542
    max_delays_ns=29.766
    SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=6570 bench_clean_latency_cycles=16 synth_cells=87944
    die_area_um2=5.6896e+06 core_area_um2=4.3111e+06 cell_area_um2=1.2204e+06
    wire_length_um=6.7807e+06 power_mw=220.75 period_ns=9.7656 setup_slack_ns=0.29654
    hold_slack_ns=0.092878 timed_endpoints=95026 exceptions=7 excepted_endpoints=3542
    max_delays_ns=29.766
    SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt, levels, faults, record
