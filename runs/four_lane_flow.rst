First flow on the four-lane RTL
===============================

We ran the whole flow (``make final``) on the four-lane RTL and flow of commit 6f33c6e, unchanged,
on the frozen outline of 3,112.82 x 2,075.36 um. Synthesis gave 86,554 cells, 17,041 of them
registers, against 104,583 at eight lanes. Every stage took under a minute on eight pinned
threads, and the GDS merge one minute, so the run from synthesis to GDS took about five minutes.

The flow reports the worst slack over both corners at each stage. Every worst setup path in
these reports is at the slow corner and every worst hold path at the fast one. Utilization is
the placer's (the core with its macros) and the floorplan check's (cells and taps in the free
area outside the macro keep-outs, ``CHECK_DEF`` set to the stage's DEF).

==================  ===========  ==========  ========  ========  ====================================  ==========
stage               utilization  free area   setup     hold      global routing                        router
                    (core)                   (slow)    (fast)    (edges over / tracks over, adjusted)  violations
==================  ===========  ==========  ========  ========  ====================================  ==========
placement           68.9%        42.3%       +0.461    +0.110
clock tree          69.1%        42.8%       +0.268    +0.101
crossing buffers    69.3%        43.3%       +0.349    +0.101
global route        69.6%        44.0%       +0.133    +0.100    1,434 / 1,662 first, 2,079 / 2,425
                                                                 after repair, all with free tracks
detailed route                                                                                         65 in the first
                                                                                                       pass, 0 at the end
routed repair                                +0.016    +0.086    (repair's own extraction)              0
spare landings                                                                                         8, then 0
final (extracted)   69%                      +0.163    +0.112    fast setup +3.126, slow hold +0.463
==================  ===========  ==========  ========  ========  ====================================  ==========

The crossing stage buffered 489 nets, and the floorplan check counted 756 signal nets across
the middle row on the placed design, against the budget of 1,056 that it then derived from
both row ends' full width. Antennas were clean after the routed repair.

Clock tree
----------

The flow builds the library's tree below the clock gates by default. Its own reports give
clk_core 3.453 ns of insertion with 0.123 ns of skew at the slow corner after the clock tree,
4.001 ns and 0.511 ns on global routes, and 3.550 ns and 0.351 ns after the routed repair.
``make check_clock_tree`` on the final layout, with the kit's extraction at each corner:

==========  ======  ===============  ==========  =====================
corner      mode    clk_core (ns)    skew (ns)   s_axi_aclk (ns)
==========  ======  ===============  ==========  =====================
slow        both    3.293 to 3.682   0.389       3.276 to 3.288
typical     both    1.834 to 2.049   0.215       1.765 to 1.773
fast        both    1.196 to 1.354   0.158       1.154 to 1.160
==========  ======  ===============  ==========  =====================

Insertion and skew meet their limits at every corner, and the worst clock slew is 0.442 ns at
the slow corner against the constraints' 0.75 ns. The check still fails, for two reasons. The
library's tree has no taps, so none of the 18 level rows can be judged, and 765 cells of the
clk_core network are data cells (``clkbuf_0__000833_`` is an inv_4, and the root is an inv_16).
The latest pin is a register of lane 1 (``u_sequencer.g_lane[1].u_lane.a_x[15]``), the earliest
a spare flop. Where its time goes is in *Clock path at four lanes*.

Not run on this layout: sign-off, and the project's spare, scan, reset and equivalence checks.
