run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
spares_first,e7464ff,4_cts,0.342,0,0.100,,,4859727,slow corner on placement estimates with the technology LEF's wire values; clk_core insertion 3.55 ns skew 0.09 ns; bus clock 3 delay cells
spares_first,e7464ff,5_1_global_route,-1.196,-13.792,0.102,44471 over adjusted capacity; 0 edges over free tracks,,4895903,antenna repeaters added after the timing repair undid it
channel_blockages,e7464ff,5_1_global_route,-0.238,-0.503,0.014,64582 over adjusted capacity; 0 edges over free tracks,,,soft blockages over the ten channels between SRAMs; crowding moved to the north COV row; dropped
channel_blockages,e7464ff,5_route,-3.124,-1825.427,-0.221,,0,4898186,flow extraction: clk_core insertion 5.97 ns skew 1.26 ns against 3.68 ns estimated; hold -0.216 ns at the fast corner
platform_rc,1c17e1e,4_cts,0.085,0,0.100,,,4981253,platform wire values in every estimate; clk_core insertion 5.63 ns skew 0.21 ns
platform_rc,1c17e1e,5_1_global_route,-3.926,-803.066,0.007,23 edges over free tracks,,5097861,global routes put the clock 1.3 ns later than the placement estimate
platform_rc,1c17e1e,5_route,-3.315,-347.177,-0.055,,0,5098384,flow extraction; hold miss at the fast corner; clk_core insertion 6.14 ns skew 0.61 ns slow; 4 unconstrained endpoints
library_tree,59e6dc9,4_cts,0.297,0,0.100,,,4964912,placement estimates; clk_core insertion 3.93 ns skew 0.12 ns slow and 1.64 ns 0.14 ns fast; bus clock 8 delay cells
library_tree,59e6dc9,5_1_global_route,-2.297,-358.383,-0.570,21 edges over free tracks,,5076492,repair added 15408 buffers; incremental routing left the die too crowded and every net was routed anew
library_tree,59e6dc9,5_route,-1.249,-69.254,-0.350,,0,5077201,flow extraction; hold -0.166 ns slow and -0.350 ns fast; clk_core insertion 4.87 ns skew 1.06 ns slow; 0 antenna faults; spares 1.64%
library_tree,59e6dc9,signoff,-1.990,-198.2,-0.494,,,,sign-off slack electrical clocks: hold -0.352 ns fast; 414 slew and 10 capacitance misses; clk_core mean arrival 4.48 ns skew 1.47 ns; port skew 0.53 ns; clock slew 146 ps typical
routed_closing_1,60a6f48,4_cts,0.326,0,0.100,,,4944928,placement estimates; setup repaired in the functional mode; clk_core insertion 3.85 ns skew 0.18 ns slow; bus clock 8 delay cells
routed_closing_1,60a6f48,5_1_global_route,-2.490,-103.856,0.052,3 edges over free tracks,,5008269,5529 repair buffers and 1450 hold buffers; no crosstalk cures; no full reroute; worst path varmean_late1 to u_project.p1_x
routed_closing_1,60a6f48,5_route,-2.066,-82.959,0.083,,0,5008793,kit extraction by corner; hold +0.435 ns slow; clk_core insertion 4.32 ns skew 0.52 ns slow; routed repair rounds undone; 173848 cells; spare check passed
routed_closing_2,60a6f48,5_1_global_route,-3.499,-707.770,0.092,,,5000524,no output region; projection at the east end anyway; stopped
routed_closing_3,60a6f48,3_4_place,-1.739,-117.113,0.082,,,4968322,projection held west of VARMEAN; its paths from the MODE banks miss; stopped
routed_closing_4,60a6f48,5_route,-2.066,-82.959,0.083,,0,5008793,eight routed repair rounds; slew and load repeaters took setup to -3.2 to -3.4 ns so every round was undone
routed_closing_5,60a6f48,5_route,-2.066,-82.939,0.083,,0,,routed repair without its slew and load step; setup rounds changed no cell
routed_closing_6,60a6f48,5_1_global_route,-4.972,-431.173,0.072,0 edges over free tracks,,5031437,projection's first register beside VARMEAN; variance unit's index to x_1 misses; stopped
routed_closing_7,60a6f48,5_route,-2.066,-82.959,0.083,,0,5008793,flow of 60a6f48 from synthesis with each stage depending on its own hooks; same layout as run 1
signoff_first,59e6dc9,signoff,-1.990,-198.2,-0.494,,13,5032997,whole sign-off of the 59e6dc9 layout with RTL and configuration of 48fd05b; DRC 12 ct.1_b and 1 m3.7; LVS passes; IR drop 0.17%; power 296 mW; clk_core mean arrival 4.48 ns skew 1.47 ns slow
fit_register,40a1b2a,5_route,-0.116,,0.069,4 edges over free tracks,0,,fit stream registered at ingest's end; flow extraction with the kit's rules per corner; hold 0.360 ns slow; whole sign-off started on this layout
signoff_second,40a1b2a,signoff,-0.351,-10.23,0.079,,0,4990098,whole sign-off of the 40a1b2a layout with configuration of 98ade2c; DRC and LVS clean; IR drop 0.23%; power 293 mW; clk_core mean arrival 4.65 ns; project clock check 4.55 to 5.68 ns skew 1.12 ns slow
handoff_views,40a1b2a,views,-0.340,,-0.023,,,,hand-off views of the 40a1b2a layout; ss setup and ff hold of the view runs without input drivers; pin check passes with 204 signal and 2 supply pins; XOR of A0 with itself passes
clock_tree_designed_3,80aa393,5_1_global_route,-6.367,-760.780,-0.062,,,5061337,clock trunk from the floorplan with a rule of twice width and spacing; clk_core insertion 6.33 ns skew 2.32 ns slow on global routes (3.87 ns 0.49 ns placed); data nets detoured
clock_tree_designed_7,5bd7428,4_cts,0.271,0,0.100,,,4955006,CLOCK_TRUNK=1 with balance on the leaf loads and twice the spacing; clk_core insertion 3.50 ns skew 0.55 ns slow and 1.43 ns 0.24 ns fast on placement estimates
clock_tree_designed_7,5bd7428,5_1_global_route,-8.858,-590.429,0.090,2 edges over free tracks,,5043248,clk_core insertion 4.29 ns skew 0.87 ns slow and 1.95 ns 0.60 ns fast; trunk nets about twice the placed capacitance
clock_tree_designed_9,4c0e605,5_1_global_route,-2.868,-313.280,0.102,11 edges over free tracks,,5035940,balance cells of run 10 taken out and placed again on global routes; clk_core insertion 4.59 ns skew 0.82 ns slow; left out
clock_tree_designed_10,4c0e605,4_cts,0.052,0,0.100,,,4950919,CLOCK_TRUNK=1 as committed; clk_core insertion 3.42 ns skew 0.58 ns slow and 1.41 ns 0.26 ns fast on placement estimates
clock_tree_designed_10,4c0e605,5_1_global_route,-5.213,-367.837,-0.003,9 edges over free tracks,,5031669,clk_core insertion 4.39 ns skew 1.10 ns slow and 1.83 ns 0.49 ns fast; not routed since the limits are not met; library's tree stays the default
clock_tree_third_base,bcff37f,4_cts,0.222,0,0.100,,,4675408,eight-lane placement at 2978.04 x 1985.60 um; library's tree; clk_core 3.61 to 3.92 ns skew 0.31 ns slow and 1.40 to 1.59 ns fast on placement estimates; bus clock 7 delay cells
clock_tree_third_base,bcff37f,5_1_global_route,,,,45% of the die over capacity (up to 1179%),,,GRT-0116: global routing of the eight-lane placement does not finish; least feasible placement density 0.74
clock_tree_third_lib,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial without data repair; library's tree; clk_core 4.71 to 5.75 ns skew 1.04 ns slow on congested global routes
clock_tree_third_copies,3f36e0e,4_cts,0.266,0,0.100,,,4684175,CLOCK_COPIES=1: 20 gate copies; clk_core 3.31 to 3.50 ns skew 0.20 ns slow and 1.29 to 1.43 ns fast on placement estimates; bus clock 5 delay cells; gate enables 0.42 ns
clock_tree_third_copies,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial without data repair; gate copies; clk_core 4.30 to 5.16 ns skew 0.87 ns slow and 1.70 to 2.03 ns fast on congested global routes; not routed
clock_tree_third_wire,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial; gate copies built on met3 and met4 at 1.45 R and 1.27 C; clk_core 5.08 to 5.69 ns skew 0.61 ns slow on congested global routes
clock_tree_third_lib16,643a682,5_1_global_route,,,,,,,trial on the sixteen-lane placement of the last routed layout; library's tree; clk_core 4.93 to 5.78 ns skew 0.85 ns slow on global routes (4.19 to 4.32 ns placed)
clock_tree_third_copies16,643a682,5_1_global_route,,,,,,,trial on the sixteen-lane placement; gate copies; clk_core 5.23 to 5.90 ns skew 0.67 ns slow on global routes (4.46 to 4.66 ns placed); the copies' gain does not hold
clock_tree_third_copies_equiv,643a682,check_equiv,,,,,,,make check_equiv on the netlist of the copies trial's DEF: undecided (exit 2) after 3592 s with 105 compare points open; the library tree's trial DEF of the same placement proves in 87 s
