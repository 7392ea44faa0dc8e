Clock trunk of buffer taps on the 55% outline
=============================================

Release 1.1's run at commit 339bbcc met every clock limit of the specification (clk_core 2.916 to
3.418 ns at ss, 0.502 ns of skew) but missed two of the plan's level budgets at ss: the trunk
level took 2.036 ns against 1.6 ns and the leaf level 1.206 ns against 1.2 ns (pending row
clock_tree, now gone). This record traces the three causes, gives the runs that were made
against them and the arrangement that main takes (commits 044d1c6 and 317fc70, with A1's
status bit in a3c9098). Every run below is ``make final`` in a build folder of its own from a
copy of main's placed stages, then ``make check_clock_tree`` and ``make clock_tap_table``; for
the later runs also ``signoff run signoff/akikiki_cmd.toml --only electrical,slack`` with an
output folder of its own. The variants before run I were changes to the flow's scripts in those
folders' checkouts and are not committed; main takes run I's scripts. No whole sign-off was run on these layouts; the release run of the
kept arrangement is recorded in *Release 1.1*.

Causes read from the tap table
------------------------------

``make clock_tap_table`` on the release layout gave the trunk of every tap with and without its
balance cells:

- The far strip's branch (strip 2, west end) took 1.648 ns of trunk before any balance cell:
  driver 0.390, strip node 0.682, pair 0.420 and tap 0.156 ns. The pair and the inverter tap
  took 0.58 ns behind the strip node's 0.56 ns of slew. With that branch alone the trunk level
  cannot meet 1.6 ns.
- The level of 2.036 ns was a tap with a short branch (``clock_south_tap_131803``, natural trunk
  1.459 ns) and two balance cells ahead of it (0.577 ns). The balance on global routes capped
  the cells ahead of a tap at the longest natural trunk read on those routes, 2.061 ns, which the
  estimates put 0.26 ns over the extracted wires, and the routed balance added cells ahead of a
  tap with no cap at all (eight cells in its first round).
- The leaf level of 1.206 ns was a tap of 145 scattered loads (``clock_core_tap_131689``: spare
  flops and register file) whose leaf tree the tree builder made six levels deep; the layout
  tool's retune of the tree on global routes changed 1,305 clock cells and connections there.

Runs
----

The tap stays at 400 um pitch and the trunk's gate level is the same in every run. "Threads" is
the layout tool's thread count; a layout at seven threads differs from one at eight, so those
runs show a trend only. Electrical is sign-off's slew and capacitance item at every corner.

=====  ==============================================  =======  =====  =====  =====  =============  =====  =====================================
run    change                                          threads  gate   trunk  leaf   clk_core (ns)  skew   electrical
=====  ==============================================  =======  =====  =====  =====  =============  =====  =====================================
rel.   release 1.1 (339bbcc): inverter pairs and taps  8        0.715  2.036  1.206  2.916-3.418    0.502  pass
A      no pairs, clkbuf_16 taps; balance cells ahead   8        0.710  1.578  1.700  2.816-3.421    0.604  not run
       within the trunk budget less 0.1 ns, below
       within the leaf budget less 0.1 ns
A2     A without the tool's retune on global routes    8        0.715  1.609  1.307  2.845-3.285    0.440  not run
       and routed wires
B      A2 with leaf clusters up to 150 um across       7        0.699  1.620  1.136  2.802-3.313    0.511  not run
C      A2 with clkbuf_16 strip nodes and clkinv_16     8        0.708  1.706  1.191  2.756-3.420    0.664  clock slew 0.849 ns (13 pins)
       taps
E      B with a second column for the strip behind    8        0.692  1.715  1.081  2.675-3.222    0.547  not run
       the middle row, balance reserve 0.2 ns and
       window margin 0.15 ns
E2     E with the window margin at 0.25 ns             7        0.716  1.830  1.093  2.719-3.280    0.562  clock slew 0.843 ns
F2     E with one column                               7        0.697  1.605  1.045  2.693-3.146    0.453  2 pins, scan_enable_section_4/A
                                                                                                          0.790 ns
F      F2 with the trunk's wires at the least width    8        0.701  1.590  1.041  2.581-3.028    0.447  2 pins, 1.155 ns on a repair net
       and three times the spacing                                                                       routed round the die's south edge
F6     F with twice the spacing                        8        0.705  1.615  1.065  2.596-3.057    0.461  not run
G8     E with a driver for each column, clkinv_8       8        0.707  1.844  1.091  2.767-3.271    0.504  8 pins, strip node inputs 0.906 ns
G16    G8 with clkinv_16 column drivers                8        0.839  1.602  1.076  2.676-3.108    0.433  pass
H      F with clkbuf_16 at the root of each leaf tree  8        0.708  1.595  1.254  2.901-3.223    0.322  2 pins, 0.754 ns at a balance cell
H2     H with the release's trunk wires (1.5 times     8        0.710  1.544  1.250  2.720-3.271    0.551  2 pins, scan_enable_section_4/A
       the width, twice the spacing)                                                                     0.765 ns
I      F with clkinv_8 at the root of each leaf tree   8        0.703  1.550  1.141  2.621-3.044    0.423  pass; setup +0.157, hold +0.090 ns
I2     I with the release's trunk wires                8        0.711  1.751  1.166  2.689-3.232    0.543  10 pins, scan_enable_section_11/A
                                                                                                          1.807 ns
=====  ==============================================  =======  =====  =====  =====  =============  =====  =====================================

A run of F with the routed repair's slew margin at 20% in place of 10% gave the same layout and
figures as F.

What each step showed
---------------------

- **Buffer taps (A).** A clock buffer's input is a fifth of an inverter's (7.5 against 38 fF),
  so with no pairs a strip node's load is nearly all wire, and the branch is three stages: driver
  and strip node (inverters) and the tap (a buffer), an even number of inversions. The far
  branch took 1.578 ns. But the layout tool's retune of the tree changed
  3,288 clock cells and connections on the global routes, and resized leaf trees down to
  clkinv_4 stages: one took 1.70 ns (``g_mode[1].u_mode.u_macro/clk0``). It evens out skew by
  slowing the short branches' leaves, which is the leaf level's budget, so the flow no longer
  calls it (A2); the flow's own tap balance does the evening out within the budgets.
- **Leaf clusters (B).** With clusters of 100 um the tap of 145 scattered loads kept its six
  levels (1.307 ns at ``spare_flop_10_4/CLK``). With clusters of up to 150 um the leaf level
  read 1.136 ns, at a register of the status block.
- **Balance caps (B, F2).** In B the cells ahead of three taps took them to 1.62 ns: the
  balance on global routes capped them at the trunk budget less 0.1 ns, and the routed wires
  read those cells 0.1 ns slower than the estimates. A reserve of 0.2 ns on global routes and a
  routed balance that counts each of its cells at 0.35 ns kept the padded taps at 1.505 to
  1.564 ns from F2 on. The window margin went from 0.25 to 0.15 ns with it, since the estimates
  read the far branch late, and a window set from that reading padded taps past it.
- **Second column (E, G).** Behind the middle row the nearest opening to the root (x = 1,741 um)
  leaves the west end 1.67 mm along the strip. A second column through the opening at
  x = 1,178 um shortened the strip nodes' wires, but the one driver then drove both columns
  (about 2.4 mm) and slowed both halves (1.715 ns); a driver for each column loaded the south
  gate to 0.839 ns (G16) or, as clkinv_8, left 0.87 to 0.91 ns of slew at the strip nodes (G8).
  Every strip keeps one column (``clock_column_reach`` beyond the core width).
- **Trunk wires (F).** At the least width and three times the spacing the far branch read
  1.590 ns against 1.605 ns (F2, seven threads) and 1.615 ns at twice the spacing (F6): the
  coupling to neighbours is most of a trunk net's load.
- **Leaf root (H, I).** The far branch's slowest tap drove a clkinv_16 at the root of its leaf
  tree (55 fF with the wire) where its neighbours drove 16 fF, and took 0.589 against 0.539 ns.
  A clkbuf_16 root (H) took the far south branch to 1.529 ns, but a core tap of the same strip
  took 0.72 ns in its own stage (1.595 ns of trunk), and the root's second stage added to every
  leaf (1.254 ns); a clkinv_8 root (I) took the far branch to 1.550 ns and kept the leaf level at
  1.141 ns.

Electrical misses of the runs
-----------------------------

The runs that were read at sign-off's electrical item missed by two to ten pins each, on long
nets that neighbouring wires push over 0.75 ns: the scan enable tree's section inputs in strip 1
(``scan_enable_half_net_3``, about 1.6 to 1.8 mm on met3 and met4, reads 0.678 ns on the release
layout), a repair net of F that the router sent through two openings of the bottom macro row and
along the die's south edge (632 um between its pins, 1.5 mm routed), and strip node inputs where a
column driver was weak. The congestion map of F's global route
(``runs/images/clock_buffer_taps_f_congestion.png``) is that of the run at 339bbcc
(``runs/images/release_1_1_339bbcc_congestion.png``): the same band over strip 2, densest at
x = 1,900 um, so the clock arrangement did not move the crowding; which nets end near the limit
changes from layout to layout. Run I passes the item, and main takes run I's arrangement. The
scan enable section nets stay a listed weakness: they are within 0.07 ns of the limit on the
released layouts, and a change of the clock tree can push them over.

Revision A1 on run I
--------------------

``make a1`` on run I's A0 took the same spares as release 1.1 (30 gates and one flop) and the
same five inverters along the status bit's way (longest segment 497 um of way). Sign-off's
electrical item for A1 then failed on the segment through the north row's opening
(``a1_gap_status_4``, spare_6_13_inv_2_1 to spare_6_17_inv_2_0): 476 um of met4 carrying
111.6 fF, against 463 um and 98.8 fF on the release layout, and 0.833 ns of slew against 0.75 ns.
The length is the same; the extra load is coupling to the new neighbours. The segments now take
twice the spacing (``flow/eco_gap_flag.tcl``, commit a3c9098), and A1's electrical and slack
items pass (setup +0.155 ns, hold +0.090 ns), as do its placement, frozen and antenna items,
``make checks_a1`` (30 gates and one flop) and the XOR through li1. In the release run the
segment carries 86.5 fF and 0.662 ns of slew at ss.

Kept
----

Main takes run I: taps are clkbuf_16 driven by the strip nodes, leaf roots clkinv_8, leaf
clusters of 24 loads over up to 150 um, trunk wires at the least width and three times the
spacing on met3 and met4, no retune by the layout tool, and a tap balance that puts its cells
ahead of a tap only within the trunk budget less 0.2 ns on estimates (less 0.03 ns on routed
wires) and below it only within the leaf budget. On run I's layout ``make checks`` passed, the
clock check's 18 level rows and 12 slew rows included. Run I's final DEF (sha256 0b3da69d...) is
the one that main's build folder made from commit 317fc70.
