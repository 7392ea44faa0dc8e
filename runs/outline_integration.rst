Outline at four lanes, integrated
=================================

The 55% outline of *Outline at four lanes* (run F, commit 409a2d8) was built on the lane
clusters alone. Merged with the flow's crossing columns and clock trunk (runs/crossing_budget.rst,
runs/clock_path_four_lanes.rst), the ten-word output queue and the output word formatted a cycle
ahead, it did not reach a layout that passes the landing checks in this round. The runs below
used the flow of commit bb2e4d2 or its successors with the settings named, eight or five layout
threads, and ``make final``, ``make check_route``, ``make check_floorplan`` and, for H,
``make check_clock_tree``.

Runs
----

The outline's global placement removed every placement group after global placement, the crossing
columns' group among them, so the crossing stage stopped ("no group of crossing columns"). The
groups of the strips are now removed and the crossing columns kept. The flow's end corridor of
80 um would have taken the whole of the outline's 101 um row ends, where ingest and the projection
stand, so it was set to one keep-out (20 um), since the outline sizes its channels for the whole
crossing list.

===  ==========================================  ===================================  ==============================
run  change                                      global routing                       checks
===  ==========================================  ===================================  ==============================
H    the two fixes above, RTL of b791c9a's       0 edges short                        setup -0.055 ns at ss (TNS
     parent without the reserve change                                                 -0.483), hold +0.065 ns at ff;
                                                                                       605 nets across the row against
                                                                                       604; clk_core 3.031 to 3.713 ns,
                                                                                       skew 0.682 ns at ss, one clock
                                                                                       pin at 0.752 ns slew
I    H with the output word formatted a cycle    3,219 edges short; 4,003 nets must   not reached
     ahead, channels for 520 nets, balance       cross x 752 to 1,690 um over 3,119
     margin 0.40 ns                              tracks
J    I with channels for 475 nets                2,948 edges short                    636 nets against 604
K    I with channels for 500 nets                4,590 edges short                    654 nets against 624
L    J with the balance margin at 0.25 ns        4 edges short, routed                one spare pin lost its landing;
                                                                                       636 nets against 604
M    L with channels for 490 nets                3,941 edges short; 4,369 nets must   637 nets against 620
                                                 cross x 1,132 to 1,690 um over
                                                 3,115 tracks
===  ==========================================  ===================================  ==============================

Two further runs kept the frozen outline. Run N took the outline's floorplan scripts with the
frozen die (3,112.82 x 2,075.36 um) and a spare pitch of 124 um: it routed with setup -0.022 ns
at ss in the flow's own timing and hold +0.108 ns at ff, but 662 nets crossed the middle row
against a budget of 604. Run O took the flow of commit bccddce (the earlier floorplan with the
crossing corridors), the ten-word output queue and the output word formatted a cycle ahead: it
routed with setup +0.154 ns at ss and hold +0.112 ns at ff, and 933 nets crossed against 843.
The landing checks on commit 85a4463, which has the ten-word queue without the early format,
count 738 against 843.

Diagnosis
---------

The format registers added for revision A1's reserve (34 registers, 87,125 cells against 87,040)
raised the crossing count on both floorplans: from 605 to 636 on the 55% outline (H against J and
L) and from 738 to 933 on the frozen one (O). The floorplan check counts every net with pins on
both sides of the row's centre line, and the projection stands in the row's east end across that
line, so its own nets count as soon as its placement spreads over the line. That is a weakness of
the count as well as of the placement, and it was not separated in this round. Runs I, K and M
fail global routing in a vertical band (x = 752 or 1,132 to 1,690 um over the whole height) that
the router reports as holding more nets than tracks; the congestion map of those runs was not
read region by region. The cells also fill 56.0% of the free area once the crossing columns stay
free to the end of the flow, so the outline sized at 55% without them is short by one point.

These are the fourth to ninth runs on the 55% outline at four lanes (three before them in
*Outline at four lanes*), and none of them passes the landing checks. The outline's floorplan
scripts and the early output format therefore stay out of the flow for this round, utilization
stays a listed miss, and the flow keeps the frozen outline. Not run: a whole sign-off on any of
these layouts.
