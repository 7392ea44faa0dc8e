Outline at four lanes
=====================

The four-lane RTL with the lane clusters (commit 3b0a435) synthesizes to 87,088 cells,
967,632 um2 with every flop at its scan twin's area. We sized the die for 55% of the free
area and took it to global routing seven times, changing the floorplan between runs. Every run
used that netlist, 4 threads, and global routing with the repair on its routes
(``make global_route``). The crossing count is ``make check_floorplan`` on the placed design,
whose budget still counts both ends of the middle row. The congestion maps are drawn by
``flow/congestion_map.py`` from the router's congestion report, in red where an edge holds
more wires than its adjusted capacity.

Runs
----

=====  ===================================================  =========  ==========================================  ============================
run    floorplan                                            crossing   global routing                              setup, hold at global route
                                                            nets
=====  ===================================================  =========  ==========================================  ============================
A      2,888.34 x 1,925.76 um, old floorplan: middle row    610 of     fails: 13% of the die over, 23,138 edges
       R0, 80 um channels, 100 um north strip, no regions   690        short of free tracks
B      MX, channels from the list (70.84 um), 70/30 split,  1,523 of   fails: 57% over, 115,061 edges short
       60 um north strip, regions traced from registers     690
C      B, ingest and projection north of the centre line,   1,455 of   fails: 53% over, 98,294 edges short
       read registers by pin side, no placer resizing       690
D      C, regions dropped after global placement, no rows   856 of     routes: 0 edges short, 6,263 tracks over    -5.208 ns, +0.104 ns
       inside the openings, side pins above the centre      690        115% of the adjusted capacity
E      D, logic labelled from the register that it feeds    631 of     routes: 0 edges short, 13,901 tracks over   -0.936 ns, +0.092 ns
                                                            720        115%
F      E, 2,918.24 x 1,944.80 um sized on the rows, read    597 of     routes: 0 edges short, 5,032 tracks over    -0.446 ns, +0.103 ns
       registers in front of their pins, 475-net channels   740        115%
G      F with channels for 600 nets (92.00 um, ends         607 of     routes: 0 edges short, 6,737 tracks over    -1.236 ns, +0.105 ns
       63.94 um), 2,918.70 x 1,944.80 um                    742        115%
=====  ===================================================  =========  ==========================================  ============================

Run F is commit 409a2d8. Its rebuild from synthesis at that commit gave the same figures and
went on through detailed routing (0 violations, 0 antenna violations) and the routed repair.
``make check_route`` then passed, with setup slack +0.162 ns at the slow corner and hold slack
+0.049 ns at the fast corner. Run G went the same way and passed with setup -0.158 ns, a miss
that signoff/pending lists.

Diagnosis
---------

Run A (map ``runs/images/outline_four_lanes_a.png``). The router counted 1,047 nets across
the north COV row against 409 tracks, and the three channels of that row are red from end to
end. The placer had filled the 100 um north strip with lane and normalizer logic (about 7,400
cells, 1,194 of them u_north registers), which then talked to strip 1 through channels of
43.7 um, all keep-out. The middle row itself held 610 crossing nets.

Run B. Regions held the clusters to their strips and ingest and the projection to the full
height of the row ends. The placer's own timing repair made about 9,400 cells that joined no
group, and the legalizer kept every cell outside a group out of all regions, so these cells
and later every repair buffer piled into the north strip and the openings. The ends' regions
also straddled the middle row's centre line, so nets inside ingest and the projection counted
as crossings.

Run C (map ``runs/images/outline_four_lanes_c.png``). With the ends north of the centre line
and no resizing in global placement, the repairs of the placement and clock tree stages still
put about 5,000 buffers into the north strip (2,934 ``rebuffer``, 1,750 ``load_slew``), and
5,717 nets had to cross the north COV row. Buffers that the repair put halfway up the
channels, on the read data of the mode banks' port 0, counted as crossings.

Run D routed, but setup missed by 5.2 ns from ``u_project.outputs_done`` to
``u_ingest.s_phase_tready``. The path crossed the die four times, because the logic of one
cone had been labelled partly ingest and partly projection by how close it lay to each
unit's registers. The checker also read 58.0% against 55%, since it takes the rows as the
free area and the openings had lost theirs.

Run E missed by 0.936 ns from VARMEAN's port-1 data into its wrapper's read register. The
register had taken the north label from the register that it feeds, while the logic on the
pin stayed south, and the wire between them carried 0.79 pF.

Run G tried channels wide enough for the nets as placed. Its count of 607 still exceeds the
600 that the four channels take, and the narrower ends cost timing: the worst paths ran from
ingest to the projection (-1.236 ns) and from the register file into ingest (-0.960 ns). We
kept run F.

Run F's worst path, -0.446 ns, runs inside the south cluster from ``b_y[7]`` to the
multiplier of lane 0, with a long wire in the flat south strip, and the clock arrives 0.48 ns
earlier at the capture register than at the launch register. The flow's clk_core tree reads
5.39 ns of insertion and 1.245 ns of skew at the slow corner, over both limits.

Fix
---

The floorplan and placement now work as follows (commit 409a2d8):

- The middle row is turned MX, so the mode banks' port 0 faces the sequencer and normalizer
  and their Y and normalizer writes stay north, and the port-1 read data cross once. That
  cuts the crossing list from 653 to 475 nets, and the channels are 73.14 um wide.
- The middle row sits lower, with 75% of the rows between the COV rows north of it, because
  the north side holds the north cluster, sequencer and normalizer (about 543,000 um2 against
  237,000 um2 south). The north strip is 60 um, enough for the register file and gates.
- Rows exist in the openings only at their mouths and north of the row's centre line in the
  ends, and the die is sized for 55% of the rows that remain.
- The side pins start at the middle row's centre line and go north at 6.8 um.
- Regions hold the units in global placement. Logic is labelled backwards from the register
  that it feeds, and the read registers of every bank are moved in front of their pins. The
  regions are removed after global placement.

================================  ==============================  ==============================
figure                            run A                           run F
================================  ==============================  ==============================
die                               2,888.34 x 1,925.76 um          2,918.24 x 1,944.80 um
                                  5.562 mm2                       5.675 mm2
synthesized cells / rows          55.7%                           55.4%
placed cells and taps / rows      65.6%                           65.8%
middle channels, ends             80.04 um, 52.68 um              73.14 um, 101.20 um
crossing nets at placement        610 of 690                      597 of 740
edges short of free tracks        23,138                          0
setup, hold at global route       not reached                     -0.446 ns, +0.103 ns
detailed routing                  not reached                     0 violations
================================  ==============================  ==============================

The map of run F (``runs/images/outline_four_lanes_f.png``) has no red over the north COV
row. Its edges over the adjusted capacity lie in the rows north of the middle row, densest
along the COV port-0 pins and the mode banks' port-0 edge, and in the south rows between
x = 1,100 and 1,700 um, where the south Y rows and the mode data pass channels 2 and 3. None
is short of free tracks.

Not checked or still open: the routed repair and routed timing, the clock tree against its
limits (it misses both), spares, scan, equivalence and sign-off on this layout. The spares
stage reports cells up to 226 to 250 um from a spare gate in every run, run A included. Of
the 597 crossing nets, 122 are more than the list: the buffer trees of the lane settings
(``update_shift``, ``forget_shift``, ``adjust``, ``y_shift``, 64 nets for 16 bits) and about
60 single nets of repair buffers. Counted over the four channels alone
(``make check_floorplan_crossings_bad_input``), the budget is 476.
