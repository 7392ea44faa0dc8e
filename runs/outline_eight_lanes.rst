Outline at eight lanes
======================

The eight-lane RTL synthesizes to about 105,000 cells, 1.16 mm2 with every flop at its scan
twin's area. Sized for 55% of the free area, that gives a die of 2,976.66 x 1,982.88 um
(5.90 mm2) with COV channels of 74 um. We took the eight-lane netlist through the committed
flow to global routing in several outlines, first with each lane's cells held to a band in front
of its bank's port-0 edge, as the plan places them.

Runs
----

Each run used the same synthesized netlist (the eight-lane RTL with ingest's shorter mean
removal), the flow of 5d543f9 with the changes named, and global routing with the tree
repaired on its routes. Overflow is global routing's own count.

======  ==============================  ======  ========  =====================================  ===========
run     outline                         lanes   middle    global routing                         setup at
                                                channels                                         global route
======  ==============================  ======  ========  =====================================  ===========
u55b    2,976.66 x 1,982.88 um, 55.0%   bands   40 um     fails: 44% of the die over capacity,
                                                          55,679 edges short of free tracks
u55     same                            free    40 um     fails: 14% over, 17,503 edges short
u50     3,030.02 x 2,018.24 um, 50.0%   free    40 um     fails: 12% over, 11,296 edges short
f40b    3,112.82 x 2,075.36 um, 43.6%   bands   40 um     fails: 35% over, 34,665 edges short
f40     same                            free    40 um     routes: 14,741 edges over the adjusted    -3.15 ns
                                                          capacity, none short of free tracks
f80b    same                            bands   80 um     fails: 30% over, 20,491 edges short
f80     same                            free    80 um     routes: 10,564 edges over the adjusted    -1.91 ns
                                                          capacity, 6 edges short after the
                                                          tree's repair on its routes
======  ==============================  ======  ========  =====================================  ===========

Diagnosis
---------

The congestion maps of the failing runs show two causes. With the lane bands, the hot edges
run along the inner edge of every band and through the COV channels: each lane exchanges about
350 signals with the sequencer (held and broadcast values, the reduction tree's inputs and
returns, the Y words), and the sequencer and reduction tree sit in one place, so four lanes'
worth of those signals crossed the middle row and the rest ran the length of the strips. In
run u55b the router counted 5,664 nets across a slab at COV2 and 3,427 tracks to carry them.
Without the bands the placer keeps the lanes near the sequencer and the crossing count falls
to a third.

The rest is the middle row itself. The banks block met1 to met3 and their rings block met4,
so every net between the two logic strips crosses the row in one of its four channels or round
its ends. At 40 um a channel is all keep-out and holds no cells, and the vertical hot spots of
runs u55, u50 and f40 sit in those channels. The 55% outline also narrows the COV channels to
74 um and the strips by about 45 um each.

Fix
---

The frozen outline of the sixteen-lane RTL (3,112.82 x 2,075.36 um, 6.46 mm2, the
die_area_um2 goal) stays, with the middle row's channels widened to 80 um (run f80). The lanes
are placed by the placer, not in bands. The eight-lane cells fill 43.6% of the free area there,
against the 55% starting utilization of the specification, which stays a listed miss
(signoff/pending, key utilization), and the lanes no longer sit at their banks' port-0 edges.
The ends of the middle row keep 185 um each for ingest and the projection.

Not run: an outline between 50% and 43.6%, or a floorplan with the sequencer split between
the strips, which the RTL does not allow.
