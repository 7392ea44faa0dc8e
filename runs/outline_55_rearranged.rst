Outline at 55%, rearranged
==========================

The four-lane RTL on the 55% outline: die 2,921.46 x 1,947.52 um, the largest 3:2 die within the
specification's die area goal of 5.69 mm2, in which the synthesized cells fill 55.8% of the rows.
The arrangement was derived in the specification (Floorplan, Arrangement) before these runs: the
middle row turned MX with six equal openings of 82.8 um, ingest and the projection at the ends of
the strip north of the middle row, and both ends of the row free for crossings. Its crossing
list is 497 nets against 813 at half of the openings' tracks. Every run is ``make final`` from
synthesis on eight threads (cores 0 to 7), about seven minutes, then ``make check_route``,
``make check_floorplan`` and, for the kept run, ``make checks``. The maps are drawn by
``flow/congestion_map.py`` from the router's congestion report, red where an edge holds more
wires than its adjusted capacity.

Runs
----

===  ==================================================  ================================  ====================  =========================================
run  change                                              global routing                    setup at global       routed (flow), checks
                                                                                           route, after repair
===  ==================================================  ================================  ====================  =========================================
1a   the derived arrangement, spares at a 110 um pitch   22% of the die over, 16,489       -1.686 ns before      not routed
                                                         tracks over 115%, none short      repair
1    received-tone masks' select logic with ingest       10% over, 2,219 tracks over       +0.062 ns             -0.061 ns, hold +0.100 ns; crossings
                                                         115%, none short                                        over in both ends; utilization 56.2%;
                                                                                                                 spares 1.32%; clk_core to 3.992 ns
2    mouths of 40 um, repair cells out of the columns,   13% over, 5,336 tracks            -1.809 ns             -0.517 ns (TNS -8.5 ns)
     spares at 96 um, die on the rows as cut
3    middle row VARMEAN, MODE0-2, FRAME                  16% over, 4,994 tracks            -0.826 ns             -0.831 ns (TNS -24.4 ns), see below
3a   3 with each south lane in its half of the strip     fails: 2,156 edges short, peak    not reached           not routed
     and a 30 um band for the cluster's shared logic     195% along the south strip
4    3 with each south lane in its part of the strip     fails: 4,709 edges short, peak    not reached           not routed
     and a 400 um middle part for the shared logic       406% beside channel 3
5    2 with spares at 110 um in clusters of 11 gates,    13% over, 5,776 tracks            -0.816 ns             -0.196 ns; check_route +0.040 ns, hold
     middle row of run 1                                                                                         +0.095 ns; channels 1 and 4 over (143
                                                                                                                 and 145 against 135); spares 1.81%
6    5 with the crossing stage filling openings to 45%   13% over                          -1.031 ns             -0.267 ns (TNS -0.5 ns); floorplan check
                                                                                                                 passes (127 to 132 in the channels)
7    6 with the accumulator rings moved to their lanes   16% over                          -1.503 ns             -0.086 ns
     and an incremental placement
8    7 with the middle row VARMEAN, MODE0-2, FRAME       16% over, 5,009 tracks over       -0.208 ns             +0.326 ns, hold +0.100 ns, 0 router
                                                         115%, none short                                        violations; check_route +0.326 ns at ss,
                                                                                                                 hold +0.047 ns at ff; floorplan check
                                                                                                                 passes
===  ==================================================  ================================  ====================  =========================================

Run 3's route stages ran while run 4 rebuilt the stages before them in the same folder, from
run 3's own databases, so its routed figure stands, but no check ran on it.

Cause and fix
-------------

Run 1a (``runs/images/outline_55_1a.png``). The map was read region by region. Its red lies
along the strip north of the middle row, east to west, from x = 300 to 2,100 um, and the over
edges are horizontal. Of the 1,115 nets that cross x = 1,200 um with a pin in that strip, 256 are
ingest's received-tone masks (``u_ingest.rx_mask0`` and ``rx_mask1``). The sequencer reads 16 of
those bits at a time and the projection one, but the placement labels had put their select logic
(a22o leaves with decoded selects) with the readers, so every mask bit ran from the west end
across the strip. The global placement now gives the masks' forward cone, and the gates that feed
only that cone, to ingest (``strip_bus_sources``): 1,292 and 263 gates. In run 1 the over tracks
fell from 16,489 to 2,219 (``runs/images/outline_55_1.png``).

Run 1's checks. The new floorplan check counted 111 and 140 nets through the two ends against 62
and 100: a mouth of one keep-out holds about 45 buf_8, so the legalizer moved the channels'
overflow of crossing buffers to the ends, and 59 repair cells had joined the crossing columns'
group and stood in the mouths, which took the ends' free width. The mouths are now 40 um deep,
and a repair cell in that group is released before each legalization. The utilization read 56.2%
because the floorplan counted rows in the COV channels that the row cutter removes (less than a
tapped row is left once cut to whole sites). The floorplan now sizes on that rule and bounds the
die by the goal. The spares held 1.65% of the placed cells but 1.32% of the final ones, which
grow by a quarter through the repairs, the tree and the buffers, so the spares stage sizes for
the final area. The A1 slack check had judged a scan-out port without the tree's mean arrival.

Runs 2 to 7. Setup on global routes swung between -0.8 and -1.8 ns, always inside the south
cluster's lane 0 (for example ``return_hit`` to ``sum_5[23]``, 10.4 ns of data path). Its
registers spread over the whole 2.9 mm of the south strip, 142 um high: its multiplier A at
x = 520 um, its accumulator ring of 240 registers at 2,815 um, and the sums between them. The
ring rotates among itself and is tied to the lane only at its head and tail, and the lanes' held
v registers (768 a lane) followed the mode copy towards the mode banks at the east of the row.
Regions that held each south lane to its half of the strip overflowed global routing (runs 3a
and 4, ``runs/images/outline_55_3a.png``), because the cluster's shared logic and the crossings
then met in one band. The rings now move to the centre of the cells that they connect to, with
the gates that serve only them, before an incremental placement (run 7), and the mode banks stand
at the centre of the middle row (run 8), so that both lanes of each cluster are equally near the
mode data. FRAME then stands beside the projection, which reads it on port 1, and VARMEAN stays
beside ingest.

Run 5 passed check_route but the floorplan check counted 143 and 145 nets through channels 1 and
4: the crossing stage had filled them to 135, and the later repairs made 10 and 12 crossings of
their own there. The stage now fills each opening to 45% of its tracks.

Runs 9 to 12
------------

=====  ==================================================  ==========================================
run    change                                              result
=====  ==================================================  ==========================================
9      8 with the clock trunk of inverters (2943b8c) and   routed +0.160 ns; clk_core 2.871 to 3.349 ns
       s_axi_aclk's routed delay cells rounded down        at ss, skew 0.478 ns, s_axi_aclk 3.123 to
                                                           3.191 ns; sign-off's electrical item fails:
                                                           15 pins over 0.75 ns at ss, worst
                                                           scan_enable_section_11/A 1.013 ns
10     scan enable nets under 1 mm of pin span take        routed +0.185 ns; electrical fails, worst
       every layer (e6b19c9)                               scan_enable_section_11/A 1.21 ns
11     the south strip's half and section drivers of the   routed +0.160 ns; electrical fails: the
       scan enable tree in its top row (2cc78bf)           scan enable root net 0.93 ns, a repair
                                                           chain 1.056 ns; A1 stops on an antenna
12     two more scan enable port buffers for the           routed +0.179 ns; sign-off's slack,
       southern drivers (5ae395f)                          electrical and clocks pass; A1 routed
                                                           after b4d4677
=====  ==================================================  ==========================================

Cause and fix of runs 9 to 12. Run 8's clock misses came from the clock-buffer trunk and the
balance on global routes (*Level budget at the 55% outline* in the specification), and the
inverter trunk brought the latest pin from 3.935 to 3.349 ns. Sign-off's electrical item, run with
``--only slack,electrical,clocks`` on each layout, then failed on the designed scan_en tree. The
western half of the south strip's tree was routed over 4.2 mm for a span of 0.9 mm: held to met3
and met4 in a strip whose met3 is crowded, and still over 3.8 mm on every layer. Its drivers now
stand in the strip's top row beside the middle row's keep-out, where that net runs 2.2 mm. The
port buffer's one net to seven drivers over about 3 mm then read 0.93 ns, and two more port
buffers beside it take the southern drivers, at the same depth.

The A1 route on these layouts met three faults that the earlier A0 had not shown: the sign copy
of bit 15 over the antenna rule on met3 (kept to met3 and below, like the formatted bits), the
stub of the reserved bit's open tie pin against a hold buffer's via and then its cell's rail (the
stub now takes the first direction clear of both), and a loop that A0's own routed repair left on
a reset net, which the route check no longer counts against A1.

Figures of run 12
-----------------

====================================  ================================================
check                                 result
====================================  ================================================
floorplan                             die 2,921.46 x 1,947.52 um (5.690 mm2); 55.8% of
                                      the rows; placed 66.6%; 582 crossings against
                                      813, each opening within its capacity
route                                 setup +0.179 ns at ss, hold +0.083 ns at ff, 0
                                      router violations
sign-off slack, electrical, clocks    pass: setup +0.311 ns at ss, hold +0.077 ns at
                                      ff, 0 slew misses, port skew within 0.127 ns
spares                                1.8% of the final cells, every cell within both
                                      reaches, A1 reserve 3.961, 5.631, 4.156 ns
scan shift, scan enable, reset, equiv pass (scan enable 4 levels of the tree below the
                                      port buffers, 6 in all)
clock                                 clk_core 2.916 to 3.418 ns at ss, skew 0.502 ns;
                                      s_axi_aclk 3.099 to 3.198 ns; slews pass; at ss
                                      the trunk level 2.036 and the leaf 1.206 ns fail
A1                                    26 gates and 1 flop; checks_a1 and the XOR pass
====================================  ================================================

Runs 1 to 8 are in the table above; their figures of run 8 were: route +0.326 ns at ss, and the
clock failed on s_axi_aclk (4.156 ns), 8 clock pins at 0.760 ns and the levels. The congestion map
of run 8 is ``runs/images/outline_55_8.png``. The whole sign-off of this outline is the release's
(runs/release_1_1.rst).
