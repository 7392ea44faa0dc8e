Clock tree with gate copies on the eight-lane layout
====================================================

The trial scripts named below (gate copies, trials, level and wire-value reports) were not
taken into the flow, because the copies did not meet the limits and were left undecided by the
equivalence job; they stay in the commits named here. The eight-lane figures are on the 55%
outline, which does not route (*Outline at eight lanes*); the flow's own eight-lane layout on
the frozen outline is in runs/signoff_third.rst.


A third attempt at the clock limits (clk_core insertion at most 4.0 ns and skew at most 0.6 ns at
every corner), on the eight-lane layout. We placed the eight-lane netlist in an outline of
2978.04 x 1985.60 um (104,596 cells, 20,887 registers after synthesis), took the clock tree stage
from that placement, and judged each tree on global routes.

The layout does not route
-------------------------

At this outline the placer's least feasible density is 0.74 (cell area over free area), so it
raised its target from 0.62 to 0.96. Global routing of the flow's own stage, with the library's
tree, stops with GRT-0116: 45% of the die asks for more than the detailed router can fill, up to
1179% near (2180, 1449) um, and 5,538 nets cross a column between x = 1532 and 2201 um that has
3,452 tracks. So no eight-lane tree could be routed, and the figures below come from global routes
made with ``-allow_congestion`` after 20 rounds. On these routes the upper tree nets carry about
twice their placement estimate (a third-level net of the copies run: 0.30 pF placed, 0.59 pF on
global routes), where a routed layout that closed gave 1.2 to 1.3 times (see *Wire values* below), so the insertion figures on global routes are
pessimistic.

Where the insertion goes
------------------------

``flow/clock_levels.tcl`` prints a stage's arrival range over the register and SRAM clock pins
and the latest and earliest sinks' paths, cell by cell, with the capacitance that each cell
drives. The library's tree on the eight-lane placement has 10 to 13 levels. Its latest pin on
global routes (slow corner) is a covariance bank register:

=================  ============  ========  ========
cell               master        arrival   drives
                                 (ns)      (pF)
=================  ============  ========  ========
root               inv_12        0.37      0.31
level 1            clkinv_16     0.97      0.62
level 2            buf_16        1.75      0.36
level 3            buf_12        2.25      0.09
level 4            buf_6         2.75      0.13
level 5            buf_16        3.52      0.44
level 6            buf_12        4.34      0.31
level 7            buf_6         4.76      0.03
level 8            buf_12        5.27      0.26
leaf               buf_4         5.75      0.03
=================  ============  ========  ========

The path runs from the root at (1484, 1950) to (1244, 1246), west to (1049, 1311), back east to
(1462, 1428) and then south-west to (1069, 685) um: about 3.5 mm of tree for a sink 1.7 mm from
the pin. Each level costs 0.4 to 0.8 ns: the long nets of the upper levels carry 0.3 to 0.6 pF, and
the tree builder takes data buffers (buf_4, buf_6) at several levels. The sequencer's gate
sits at the centre of 14,623 registers that cover the whole die, so its branch needs about nine
levels below the gate (the tree builder reports the gate 2.58 ns ahead of its last register).

Wire values
-----------

``flow/clock_wire_values.tcl`` and ``flow/clock_wire_values.py`` compare the placement estimate
of every clock net with its extraction by the kit's maximum rules, on the last routed sixteen-lane
layout (the routed repair's ``5_route``, 2,050 clock nets):

==================  =====  ==========  ===========  =========
estimated wire      nets   estimate    extracted    extracted
(pF)                       (pF)        (pF)         / estimate
==================  =====  ==========  ===========  =========
under 0.02          612    6.53        6.81         1.04
0.02 to 0.05        1289   38.74       41.18        1.06
0.05 to 0.10        85     5.61        6.88         1.23
0.10 to 0.20        48     6.72        8.93         1.33
0.20 and over       16     3.94        4.90         1.24
all                 2050   61.55       68.70        1.12
==================  =====  ==========  ===========  =========

The leaf nets hold their estimate, and the upper nets carry a quarter to a third more. On the
routed latest path of that layout (5.67 ns), the cell ahead of the leaf, a buf_12, drives
0.54 pF. Summed resistance was not comparable, because the estimate counts a via stack at each
pin.

Runs
----

Each trial (``flow/clock_trial.tcl`` at commits 3f36e0e and cad0ef9) builds the tree on the
eight-lane placement with the flow's options, then routes globally at once, without the data
repairs between. Figures are at the slow corner: the tree builder's own latency line, the range over the sinks on the placement estimate,
and the range on global routes (insertion from the latest sink, skew from the spread).

========  ===============================================  ==============  ==============  ==============
run       change                                           tree builder    placed          global routes
========  ===============================================  ==============  ==============  ==============
lib       library's tree below the gates (the default)     3.45-3.73 /     3.62-3.92 /     4.71-5.75 /
                                                           0.28            0.30            1.04
copies    gate copies, at most 1,000 registers each        3.19-3.33 /     3.30-3.49 /     4.30-5.16 /
                                                           0.14            0.19            0.87
c2000     copies of at most 2,000 registers                                3.80-4.06 /     4.92-6.06 /
                                                                           0.26            1.15
wire      copies, clock layers at 1.45 R and 1.27 C while  4.12-4.37 /     3.80-4.17 /     5.08-5.69 /
          the tree is built                                0.25            0.37            0.61
c500      as wire, copies of at most 500 registers         4.75-4.97 /     4.35-4.74 /
                                                           0.21            0.39
spares    copies, spare flops onto the nearest ungated                     3.17-4.87 /
          leaf at any distance                                             1.69
sp50      the same within 50 um (4 flops moved)                            3.30-3.50 /
                                                                           0.20
inv       as wire, tree of inverters alone                 5.63-6.56 /     5.15-6.18 /
                                                           0.93            1.03
clk       as wire, clock inverters and clock buffers       4.60-4.90 /     4.28-4.56 /
          alone                                            0.30            0.28
rules     copies, estimates foretelling extraction by the  4.17-4.50 /     3.96-4.49 /     5.41-6.53 /
          kit's maximum rules while the tree is built      0.33            0.54            1.12
cl48      copies, leaf clusters of 48 within 150 um        4.15-4.33 /     4.36-4.58 /
                                                           0.18            0.22
lib48     library's tree, leaf clusters of 48 within       4.06-4.34 /     4.26-4.56 /
          150 um                                           0.29            0.30
routes    copies, clock nets of up to eight pins routed                    3.30-3.49 /     4.30-5.16 /
          first within 1.25 or 1.5 times their box                         0.19            0.87
trunk     the trunk designed from the floorplan                            3.42-3.70 /     3.70-4.71 /
          (CLOCK_TRUNK=1)                                                  0.28            1.01
lib16     library's tree, sixteen-lane placement           3.99-4.10 /     4.19-4.32 /     4.93-5.78 /
                                                           0.11            0.14            0.85
copies16  gate copies, sixteen-lane placement              4.24-4.44 /     4.46-4.66 /     5.23-5.90 /
                                                           0.19            0.20            0.67
========  ===============================================  ==============  ==============  ==============

The gate copies (``flow/clock_clones.tcl``) cut each gate's registers by recursive halving into
compact groups of at most 1,000 and give each group an exact copy of the gate, on the same clock,
enable and test enable, at the group's centre: 15 copies of the sequencer's gate, 3 of the
normalizer's and 2 of the projection's. The tree builder then reaches the copies in one tree with
the ungated loads. This took 0.40 ns off the tree builder's latest pin and 0.59 ns off the latest
pin on global routes, with 0.18 ns less skew there. At the fast corner the copies give 1.70 to
2.03 ns with 0.34 ns of skew on global routes. Fewer, larger groups (c2000) lost that gain, and
smaller ones (c500) added a level.

Building the tree on the clock layers' measured values (wire) makes the tree builder buffer for
heavier wires. Its balance then held best on global routes (0.61 ns of skew), but every path took
0.5 ns more. The layout tool's own forecast of extraction (``set_extraction_rules_file`` with the
maximum rules, run rules) did the same with more skew. The tree builder prices the clock nets by
the layers that they will take, not by ``set_wire_rc -clock`` (its EST-0326 message), so run wire
scales ``set_layer_rc`` of met3 and met4 while the tree is built and restores them after. A tree of
inverters alone or of clock cells alone is slower than the library's choice, and leaf clusters of
48 add about 0.6 ns to either tree.

Moving the spare flops onto the nearest ungated leaf made them the latest pins: the ungated leaves
are few (the SRAM clock pins, the ungated registers and the flops themselves), and a flop 100 um
or more from one loads that leaf with its wire. Within 50 um only 4 of the 102 flops find a
leaf, which changes nothing. The spare flops stay on branches of their own, and one of them is the latest pin
of the copies run (spare_flop_5_3 at 5.16 ns, through ten levels).

Routing the clock nets first (``flow/clock_routes.tcl``: ``set_net_routing -max_length`` on the
789 clock nets of up to eight pins) left the global routes' figures unchanged to the picosecond.
The upper nets are long on global routes because they go round the macros and the congestion: the
net of the copies run's third level has 2,574 um of global route, against about 1,400 um of
shortest tree in its 0.30 pF estimate.

The trunk of the second attempt, run unchanged on the eight-lane placement, gives the lowest
latest pin on global routes (4.71 ns, an SRAM clock pin of a mode bank) and the lowest earliest
pin (3.70 ns), but 1.01 ns of skew, and its pins spread over the whole range (mean 4.19 ns, 937
pins later than 4.5 ns).

On the sixteen-lane placement of the last routed layout, which routes, the copies do not help:
the library's tree gives 4.19 to 4.32 ns placed and 4.93 to 5.78 ns with 0.85 ns of skew on global
routes (that layout routed gave 4.55 to 5.68 ns), and the copies (21 of the sequencer's gate)
4.46 to 4.66 ns placed and 5.23 to 5.90 ns with 0.67 ns of skew. So the copies' gain on the
eight-lane placement is not a property of the method, and the tree builder's result moves by
several tenths of a nanosecond with the placement of its sinks.

The global routing stage's own evening of the tree (``repair_clock_tree`` on the global routes)
undid its round on the library's tree (skew 1.60 ns after the round against 0.99 ns before), and
left the copies runs as they were.

The flow's clock tree stage
---------------------------

The flow's own stage (``flow/clock_tree.tcl``, with the bus clock's delay chain and the setup and
hold repair) on the same placement, on placement estimates (``flow/clock_levels.tcl``):

==========  ==========  ==========================  ==========================
corner      clock       library's tree              gate copies (CLOCK_COPIES=1)
==========  ==========  ==========================  ==========================
slow        clk_core    3.607 to 3.917, skew 0.310  3.309 to 3.504, skew 0.196
slow        s_axi_aclk  3.822 to 3.837              3.307 to 3.321
fast        clk_core    1.403 to 1.588, skew 0.185  1.290 to 1.432, skew 0.142
fast        s_axi_aclk  1.405 to 1.420              1.250 to 1.264
==========  ==========  ==========================  ==========================

Setup slack after the stage is 0.222 ns with the library's tree and 0.266 ns with the copies, hold
0.100 ns for both, and the worst clock gate enable has 0.54 and 0.42 ns of setup slack. The stage
leaves 8 of the 20 gates as sdlclkp_2 (two copies of the normalizer's gate and six of the
sequencer's), the same function at a lower drive.

Checks on the copies
--------------------

Sign-off's checks ``signoff run signoff/akikiki_cmd.toml --only rtl,equiv``, with the copies
run's DEF from its global routes in place of the final DEF, passed: equiv 6 of 6 items in 531 s
and rtl 7 of 7 in 1,849 s, with scan_en and scan_mode at 0 and the scan outputs not compared. Its
rtl note says that 1,754 of 63,487 compare points, in the normalizer's multipliers, rest on 20,000
random cycles rather than a proof.

The project's equivalence job (``make check_equiv`` with ``CHECK_LAST_DEF`` set to that DEF) did
not prove the copies: it ended undecided (exit 2, 105 compare points open when its 3,600 s budget
ran out), so the check fails. The same job on the library tree's trial DEF from the same placement
proved it equivalent in 87 s, and on the flow's clock tree stage with the library's tree in 115 s.
The copies would need that proof before they could become the default. ``make check_spares`` on the
same DEF fails four items, and on the eight-lane placement without copies it fails the same four
(no net u_project.out_of_range, cells beyond a spare gate's and a spare flop's reach, and no spare
mux2 beside output bit 15), so they belong to the eight-lane placement, not to the copies. The
spare flop beside ingest stays on an ungated clk_core leaf, 42 um from the tone-mismatch register.

Result
------

No tree meets the limits on this layout, the copies' gain did not hold on the sixteen-lane
placement, and the layout cannot be routed until its outline or placement changes, so nothing was
routed and ``make check_clock_tree`` was not run on it. The flow keeps the library's tree by
default: with CLOCK_COPIES unset, the clock tree stage of c1699ec builds the same tree as before,
to the same latency line and 7 bus delay cells. ``CLOCK_COPIES=1`` takes the gate copies, with the
spare flop step, which moves 4 of the 102 spare flops at a reach of 50 um. The project's clock
check stays open with the routed figures of the sixteen-lane layout (4.55 to 5.68 ns, skew
1.12 ns at the slow corner).

========  ==========  ==========================  ==========================  ==========================  ==========================
corner    clock       library's tree (lib)        gate copies (copies)        copies at measured wire     trunk (trunk)
                                                                              values (wire)
========  ==========  ==========================  ==========================  ==========================  ==========================
slow      clk_core    4.708 to 5.751, skew 1.044  4.295 to 5.159, skew 0.865  5.081 to 5.694, skew 0.613  3.704 to 4.710, skew 1.007
slow      s_axi_aclk  1.730 to 1.811              1.984 to 2.177              1.501 to 1.577              1.705 to 1.791
fast      clk_core    1.829 to 2.261, skew 0.433  1.696 to 2.033, skew 0.337  2.022 to 2.337, skew 0.315  not measured
========  ==========  ==========================  ==========================  ==========================  ==========================

All on congested global routes, in ns.

The trials leave out the bus clock's delay chain, so s_axi_aclk is not matched to clk_core in them;
the flow's clock tree stage adds it (7 delay cells for the library's tree, mean 3.61 ns against
3.54 ns on the estimate). Hold and the typical corner were not measured on global routes.

What is left: an outline that routes, then a tree whose upper levels are few, fast and short. On
this layout the sequencer's registers cover the whole die, and the tree builder's tree from the
pin doubles back on itself and takes data buffers at several levels; its latest path has ten
levels of 0.4 to 0.8 ns. The trunk reaches the earliest pins soonest, but its mean pin is at
4.19 ns, and 19,122 of the 20,852 pins come later than 4.0 ns.
