First placement at full size
============================

This run took the full RTL through synthesis and placement with ``make place`` and
decided how the die is sized. Synthesis gave 133,390 cells (26,571 registers and the 13
SRAMs) and 1.31 mm2 of standard cells, more than the 1.05 mm2 that the plan's first
estimate assumed.

Die sizing
----------

The first floorplan sized the die so that the synthesized cells filled 55% of the free
area. The scan swap that follows the floorplan then added 12% of cell area, and global
placement started from 65% (``GPL-1004 Minimum Feasible Density 0.6540``), which leaves
little for the clock tree and repair before the 68% that routes on met1 to met4. The
floorplan now counts every flop at the area of its scan twin, so the cells that are
placed fill 55% when the flow starts.

==============================  ======================  ======================
figure                          synthesized cells       flops as scan flops
==============================  ======================  ======================
cell area for sizing            1,311,375 um2           1,481,715 um2
die                             3,047.5 x 2,031.8 um    3,123.4 x 2,080.8 um
die area                        6.19 mm2                6.50 mm2
COV channels                    97 um                   122 um
cells over free area, GPL-1004  65.4%                   58.2%
==============================  ======================  ======================

After repair and detailed placement, cells and taps fill 58.9% of the rows. The COV rows run flush from core edge to core edge, so the core width beyond the four
banks goes into the three channels, which hold rows and logic. Whether their mouths
overflow in global routing is not checked yet.

Placed timing
-------------

Placement repairs slew and load only, and the slow corner then missed on the multiplier
stages of the lanes and the projection under ideal clocks. A setup repair in the
placement stage closes them for 0.1% less area.

=========================================  ===========  ===========
slow corner, ideal clocks                  WNS          TNS
=========================================  ===========  ===========
repair_design only                         -0.302 ns    -3.721 ns
repair_design and repair_timing -setup     +0.342 ns    0
=========================================  ===========  ===========

The worst path before the repair was ``u_project.m_high[5][23]``. Hold is 0.087 ns under
ideal clocks and is not repaired before the clock tree.

Floorplan check
---------------

``make check_floorplan`` passes on the placed DEF. ``make check_floorplan_bad_input``
turns COV4 to R0 in a copy of that DEF, and the check refuses it with
``FAIL: bank cov4 (g_cov\[4\].u_cov.u_macro) is R0, its row wants MX``. After the setup
repair was added, the check also refused all 16 chains, because repair had put inverter
pairs between a Q and the next SCD and the check followed buffers only. It now follows
buffers and pairs of inverters.

Early sign-off
--------------

``signoff run signoff/akikiki_cmd.toml --early build/flow/3_3_place.def`` gave SIGNOFF
PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed. An earlier
run failed sdc on a 10 fF load of ``s_phase_tready`` in shift mode, where the limits ask
20 fF on every port; the shift constraints now load every output alike.

Not run: clock tree, routing, channel overflow, parasitic extraction, the shift mode's
timing after placement, and the sign-off's slack, electrical and grid checks.

Later RTL
---------

With the RTL as of the routing-layer change (133,094 cells), the same flow gives a die of
3,118.3 x 2,078.1 um (6.48 mm2), 120.5 um COV channels and 59.4% of the rows filled. The
placed slow-corner WNS is -0.238 ns and TNS -0.312 ns over two endpoints. The worst is
``s_phase_tready``, whose path from ``s_phase_tdata[18]`` passes no register: with 3.9 ns
outside on each end and the port buffers, it has 1.67 ns for its logic and misses under
any repair (``LPN-0116``). The other is ``u_project.credits_used[3]`` at -0.074 ns. The
early sign-off and both floorplan check targets gave the same verdicts as above.
