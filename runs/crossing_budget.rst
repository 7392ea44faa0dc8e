Crossing budget from cell-free width
====================================

The floorplan check counted each end of the middle row from its outermost bank to the core edge,
less a 20 um band at the edge, so on the first four-lane placement (*First flow on the four-lane
RTL*) it passed 756 crossing nets against a budget of 1,056, of which 570 came from the ends.
Measured on that same placement, the width that no cell stands under over the row's height was
much smaller. The soft blockages over the crossing columns kept logic out in global placement
only. The repair's legalization put 66 repair buffers and inverters and 12 logic cells into the
first channel, and at least 53 repair inverters into the second, the spare grid put gates into
both, and at the west end ingest and the sequencer's variance logic (142 of its flops among
them) filled the corridor up to the bank's keep-out.

=============================  ============================  ============================
opening                        counted before (width, nets)  free of cells (width, nets)
=============================  ============================  ============================
west end                       164.9 um, 268                 21.2 um, 34
each channel                   79.6 to 80.0 um, 129 to 130   40.5 um, 65
east end                       165.4 um, 269                 153.9 um, 250 (nothing placed
                                                             there yet, and none of it kept)
budget                         1,056                         544
=============================  ============================  ============================

The fix has three parts. The check now counts each opening's cell-free width over the row's
height, taps, fill and crossing buffers aside, and at the ends only the bank's keep-out and the
corridor beside it. The channels' columns and the end corridors are one exclusive placement
region (``flow/global_place.tcl``), which only the crossing buffers join (``flow/crossings.tcl``),
so no legalization puts other cells there. The end corridors are 80 um wide, sized from the
crossing count as the specification derives it (Long nets and crossings), and the crossing
stage gives each opening nets up to half of the tracks of that same width.

Run of this commit's flow (``make final``, then ``make check_floorplan``):

=====================================  ==========================  ==========================
figure                                 first four-lane flow        this run
=====================================  ==========================  ==========================
nets across the middle row             756                         754
budget of the check                    1,056 (ends to the edge)    843 (cell-free width)
opening widths free of cells           see above                   all (100, 79.6, 80.0,
                                                                   80.0, 80.0, 100 um)
nets given a crossing buffer           489                         693
global route, tracks over adjusted     1,662 first, 2,425 last     1,700 first, 2,197 last
routed setup at slow, hold at fast     +0.163, +0.112 ns           +0.178, +0.109 ns
router violations                      0                           0
clk_core at ss (clock check)           3.293 to 3.682 ns, 0.389    3.770 to 4.258 ns, 0.489
=====================================  ==========================  ==========================

The check fails, as it must, on two bad inputs of this placement:
``make check_floorplan_column_cells_bad_input`` stands 136 spare gates across the four
channels' columns (``FAIL: 761 signal nets cross the middle row ... against a budget of 612``,
with each channel at 43.8 to 45.7 um free), and ``make check_floorplan_crossings_bad_input``
closes both ends (``FAIL: 754 ... against a budget of 519``).

The crossing stage now buffers 693 nets instead of 489, because the ends take 163 nets each at
most. The demand lies west of the row's middle: the west end and the first three channels are
full, the fourth channel takes 128 and the east end 13, and the nets that lose their nearest
opening run 131,834 um further at the west end and 128,097 um at the fourth channel.

The new placement also moved the clock tree. The library's tree, unchanged, now reaches 3.686 ns
after the tree stage against 3.453 ns before, and 4.258 ns routed at ss, over the 4.0 ns limit;
s_axi_aclk, matched to clk_core's mean, reaches 4.045 ns. The latest pin is now behind the
projection's gate, which the flow puts at the centre of the projection's registers beside the
east edge, 2.47 ns from the pin (``make clock_path_table``). Typical and fast pass (2.070 to
2.362 ns and 1.346 to 1.543 ns). So the crossing budget holds at the price of the clock limit
at the slow corner, with the library's tree; *Clock path at four lanes* gives the trunk.

The check judges the placed design, where every opening is free. The exclusive region does
not hold in the later stages: the repair on global routes put its buffers into the corridors and
columns (``load_slew43643`` at 2,970.7, 973.8 um in the east corridor), and the floorplan
check's measure on the global-route DEF reads the west end 31.9 um free and the channels 43.7 to
58.9 um, a budget of 562 against the 754 nets. The legalization in those stages does not keep
cells without a group out of the region. The same buffers are the farthest cells from a spare:
``make check_spares`` on the final layout of the trunk (a973c16) finds 29 cells farther than
100 um from a spare gate and 13 farther than 200 um from a spare flop, most of them in the
corridors and columns, where the spare grid now puts nothing; on the first four-lane layout it
found 7 and 6, at the east end. Both are open.

Not run: the whole sign-off, and the project's scan, reset and equivalence checks on this
layout.
