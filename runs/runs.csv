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
routed_repair_1,05f4f55,5_2_detail_route,-2.303,,,,,,detailed routing database on the flow's extraction: 607 pins past slew or load at the slow corner; worst antbuf101447/A 4.13 ns on a 3.7 mm net round the middle macro row
routed_repair_2,05f4f55,5_route,-1.794,,0.054,,,,one slew and load repair on the final layout then rerouted: 349 pins over; repeaters beside the row and the crossing piece still 3.6 mm
routed_repair_5,05f4f55,5_route,-6.765,,0.057,,,,buf_8 where 91 crossing wires pass the row's ends then one slew and load repair: 217 pins over; chains of buf_2 on the variance unit's paths; dropped
routed_repair_6,05f4f55,5_route,-0.123,,0.101,,,,routed repair with its extra rounds and 10% slew and load margins on the detailed route: 420 pins over; setup not met after eight rounds so no rounds for limits
routed_repair_8,1e32014,5_route,0.015,0,0.076,,0,5048854,make final: rounds for limits from round 13 took pins at or over a limit from 374 to 13 with setup held; hold 0.360 ns slow; stage 48 minutes
routed_repair_8,1e32014,signoff,-0.096,-1.196,0.079,,,,slack and electrical only: slew misses 37 ss 6 tt 1 ff (452 273 165 before); capacitance 0 at every corner (21 1 0); fanout 0; setup tt +1.853 ff +2.661; worst setup now the reduction tree
outline_u55b,5d543f9,5_1_global_route,,,,55679 edges short of free tracks,,,eight lanes; 55% outline 2976.66 x 1982.88 um with lane bands; global routing fails with 44% of the die over capacity
outline_u55,5d543f9,5_1_global_route,,,,17503 edges short of free tracks,,,eight lanes; 55% outline without lane bands; fails with 14% of the die over capacity
outline_u50,5d543f9,5_1_global_route,,,,11296 edges short of free tracks,,,eight lanes; 50% outline 3030.02 x 2018.24 um without lane bands; fails with 12% over capacity
outline_f40b,5d543f9,5_1_global_route,,,,34665 edges short of free tracks,,,eight lanes; frozen outline 43.6% with lane bands; fails with 35% over capacity
outline_f40,5d543f9,5_1_global_route,-3.153,,0.100,14741 edges over adjusted capacity; 0 short,,,eight lanes; frozen outline 43.6% without lane bands; routes
outline_f80b,5d543f9,5_1_global_route,,,,20491 edges short of free tracks,,,eight lanes; frozen outline with 80 um middle channels and lane bands; fails with 30% over capacity
outline_f80,5d543f9,5_1_global_route,-1.914,,0.097,10564 edges over adjusted capacity; 6 short after the tree repair,,,eight lanes; frozen outline with 80 um middle channels without lane bands; chosen
revision_a1,2429d65,a1_3_route,-0.383,-4.355,0.069,,0,,trial of the A1 stages with out_of_range driving the 15 selects directly (uncommitted); 12 of 15 saturated bits miss setup at ss by up to 0.383 ns; 19 spare gates
revision_a1,af85bf3,a1_3_route,-0.116,-1.670,0.069,,0,,A1 on the 16-lane A0 of 40a1b2a with three select inverters; changed paths +0.586 ns setup ss and +0.283 ns hold ff; worst path is A0's own; 22 spare gates and 1 flop; 0 antenna violations; frozen fails layer/li1 on 71 mcon vias; sign-off routing and antenna pass; XOR equal through li1
clock_tree_third_base,bcff37f,4_cts,0.222,0,0.100,,,4675408,eight-lane placement at 2978.04 x 1985.60 um; library's tree; clk_core 3.61 to 3.92 ns skew 0.31 ns slow and 1.40 to 1.59 ns fast on placement estimates; bus clock 7 delay cells
clock_tree_third_base,bcff37f,5_1_global_route,,,,45% of the die over capacity (up to 1179%),,,GRT-0116: global routing of the eight-lane placement does not finish; least feasible placement density 0.74
clock_tree_third_lib,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial without data repair; library's tree; clk_core 4.71 to 5.75 ns skew 1.04 ns slow on congested global routes
clock_tree_third_copies,3f36e0e,4_cts,0.266,0,0.100,,,4684175,CLOCK_COPIES=1: 20 gate copies; clk_core 3.31 to 3.50 ns skew 0.20 ns slow and 1.29 to 1.43 ns fast on placement estimates; bus clock 5 delay cells; gate enables 0.42 ns
clock_tree_third_copies,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial without data repair; gate copies; clk_core 4.30 to 5.16 ns skew 0.87 ns slow and 1.70 to 2.03 ns fast on congested global routes; not routed
clock_tree_third_wire,3f36e0e,5_1_global_route,,,,congested (allow_congestion),,,trial; gate copies built on met3 and met4 at 1.45 R and 1.27 C; clk_core 5.08 to 5.69 ns skew 0.61 ns slow on congested global routes
clock_tree_third_lib16,643a682,5_1_global_route,,,,,,,trial on the sixteen-lane placement of the last routed layout; library's tree; clk_core 4.93 to 5.78 ns skew 0.85 ns slow on global routes (4.19 to 4.32 ns placed)
clock_tree_third_copies16,643a682,5_1_global_route,,,,,,,trial on the sixteen-lane placement; gate copies; clk_core 5.23 to 5.90 ns skew 0.67 ns slow on global routes (4.46 to 4.66 ns placed); the copies' gain does not hold
clock_tree_third_copies_equiv,643a682,check_equiv,,,,,,,make check_equiv on the netlist of the copies trial's DEF: undecided (exit 2) after 3592 s with 105 compare points open; the library tree's trial DEF of the same placement proves in 87 s
eight_lane_route,661dcb2,5_route,-0.141,-0.638,0.054,6 edges short after the tree repair,0,,eight-lane A0 on the frozen outline with 80 um middle channels; flow view; routed repair rounds 1 to 4 undone; 293 pins over limits in the flow's view
signoff_third,661dcb2,signoff,-0.225,-1.637,0.061,,0,6460220,whole sign-off of the eight-lane A0 with configuration of cd9e74c; SIGNOFF FAIL on slack and electrical (267 slew and 10 capacitance at ss); DRC LVS rtl equiv pass; 241.1 mW; IR 0.15%; clk_core 3.42 to 4.20 ns skew 0.78 ns slow
a1_eight_lane,4a3fb6c,a1_route,-0.119,,0.242,,0,,revision A1 on the eight-lane A0; changed paths; 23 spare gates and 1 flop; XOR equal through li1; equivalence exit 0 after 108 s
signoff_a1,4a3fb6c,signoff,-0.224,-1.635,0.061,,0,6460220,whole sign-off of A1 on the eight-lane A0; SIGNOFF FAIL on equiv (1 register undecided) and electrical (352 slew and 15 capacitance at ss); frozen li1 86 mcon vias; DRC LVS rtl pass; 241.1 mW
spare_landings,df6d73c,5_4_landings,-0.142,-0.652,0.064,,0,,rebuilt eight-lane A0 with 3122 spare landings; router 1530 to 0 violations; antennas 0; check_spares landings pass; output register phase bits 2.068 ns against the 3.0 ns reserve
a1_reserve_trial,df6d73c,5_1_global_route,,,,8525,,,A1_SETUP_RESERVE=3.0 at placement tree and repair; tree stage worst into output register -0.667 ns against the reserve (2.33 ns by the constraints) from m_clean_tready; global route overflow GRT-0232
a1_landings_route,232d520,a1_route,,,,,2,,A1 on the rebuilt A0; 5352 touched and held nets keep exactly their mcon vias; after seven rounds past the antenna cure one via still slides off each round and 2 router violations and 2 wiring faults are left; A1 not written
build_rules,c67d87c,rules,,,,,,,make a1 no longer rebuilds A0 after dropping .SECONDARY; make final twice redoes nothing; a touched input redoes nothing and a changed one only its stage
crossings_check,d431b4b,3_4_place,,,,,,,890 signal nets cross the middle row against a budget of 1056 (channels 519 and ends 537 at half the met2 and met4 tracks); closing the ends gives 519 and fails
a1_equiv_cone,57d40be,a1_route,,,,,,,m_low[3][23] cone identical in A0 and A1 routed; A1 synthesized builds it in another form; cone proof 70 s against 0.2 s with A0's synthesis
crossing_buffers_a,7204ec6,signoff,0.018,,0.113,5858 over adjusted capacity at first route,0,,stage with a 600 um wire limit; 608 crossing nets buffered; slack and electrical pass at every corner; flow clk_core 4.33 ns skew 0.44 ns slow
crossing_buffers_b,7204ec6,signoff,-0.103,-0.425,0.122,5687 over adjusted capacity at first route,0,,as committed (550 um); 620 crossing nets; 1 slew miss at ss (u_frame.read1_pending SCE 0.85 ns); flow clk_core 4.93 ns skew 0.36 ns slow
clock_tree_levels,28cef6d,routed_check,,,,,,,trunk t2 on the eight-lane placement; clk_core 3.45 to 4.48 ns skew 1.03 ns slow; trunk level 3.47 ns against 1.6; 8 clock pins over 0.75 ns slew
landing_dry_run,ffbbc40,final,0.085,,0.122,,0,6460220,make test on a clean clone with an empty HOME in 848 s: eight-lane RTL with the crossing buffers and spare landings; flow's own routed slack at slow and hold at fast; 853 nets cross the middle row against a budget of 1056; equivalence of the routed netlist exit 0
four_lane_flow,6f33c6e,final,0.163,0,0.112,2425 over adjusted capacity after the repair (1662 at the first route); all edges with free tracks,0,4394115,four-lane RTL of 6f33c6e with its flow unchanged; 86554 cells; flow's routed slack at slow and hold at fast; library tree: clk_core 3.293 to 3.682 ns skew 0.389 ns slow (make check_clock_tree) which fails on missing taps and 765 data cells; 756 nets cross the middle row against 1056
crossing_budget,4fce34b,final,0.178,0,0.109,2197 over adjusted capacity after the repair (1700 at the first route); all edges with free tracks,0,4409603,754 nets cross the middle row against a budget of 843 from cell-free width; 693 nets buffered; library tree: clk_core 3.770 to 4.258 ns skew 0.489 ns slow (make check_clock_tree) over the insertion limit; s_axi_aclk 4.045 ns
clock_path_t4,01d304e,5_1_global_route,-0.983,-8.799,0.057,6719 over adjusted capacity; all edges with free tracks,,,trunk t4 on the first four-lane placement; clk_core 4.056 ns skew 0.690 ns slow on global routes; trunk level 2.741 ns against 1.6; 3 clock pins over 0.75 ns slew; not routed
trunk_default,a973c16,signoff,0.043,0,0.109,2077 over adjusted capacity at the end of global routing; all edges with free tracks,0,4435364,clock trunk as the default on the four-lane layout with the crossing corridors; signoff --only slack and electrical: setup and hold met at every corner and 1 slew miss (clock pair inverter 0.778 ns at ss); make check_clock_tree clk_core 2.940 to 3.528 ns skew 0.588 ns slow and fails on the trunk and leaf levels; make check_spares fails on 29 and 13 cells
signoff_four_lanes,18ee66e,signoff,0.321,0,0.121,,0,6460220,first whole sign-off at four lanes: SIGNOFF FAIL only on stale eight-lane pending rows and record; 0 slew and capacitance misses; power 205 mW; clock check clk_core 3.205 to 3.741 ns skew 0.536 ns at ss but no taps and data inverters in the library tree
a1_four_lanes_received,1cd2da2,a1_route,,,,,2,,A1 stages as received on the four-lane A0 of 18ee66e; 2 shorts at spare_a1_out_7_mux2_0 and spare_a1_out_6_mux2_0 left after 20 iterations; 16 12 and 7 vias put back in three rounds; stopped
a1_four_lanes_freed,86ec911,a1_route,-0.847,-7.845,0.120,,0,,landings fixed and the two muxes left out; clean only after the antenna fallback freed the nets held within 30 um; 26 untouched nets moved; frozen li1 14 new mcon vias on them; output-group muxes 480 um from the phase gates
a1_four_lanes,be24da8,a1_route,-0.755,-5.138,0.120,,0,,every other net held (118455); mux2 nearest each phase gate; second attempt after 3 spares left out; 0 antennas; no via moved; check_a1_nets and check_a1_spares pass (23 gates 1 flop); frozen passes li1 with 0 changes; equiv 17828 of 17828 registers in 63 s
a1_four_lanes_equiv,95da02c,equiv_job,,,,,,,make check_equiv_a1 on the four-lane A1 against the patched RTL with A0's synthesis stages as hints: exit 2 after 3595 s; 112 compare points of _9972_ undecided
outline_four_lanes_a,3b0a435,5_1_global_route,,,,23138 edges short of free tracks; 13% of the die over,,,55% outline (2888.34 x 1925.76 um) with the eight-lane floorplan; 610 crossing nets of 690; 1047 nets across the north COV row against 409 tracks
outline_four_lanes_b,3b0a435,5_1_global_route,,,,115061 edges short of free tracks; 57% of the die over,,,uncommitted trial: MX middle row and strip regions; 1523 crossing nets; unplaced repair cells kept out of every region
outline_four_lanes_c,3b0a435,5_1_global_route,,,,98294 edges short of free tracks; 53% of the die over,,,uncommitted trial: ends north of the centre line; 1455 crossing nets; repair buffers in the north strip
outline_four_lanes_d,3b0a435,5_1_global_route,-5.208,-16.420,0.104,0 edges short; 6263 tracks over 115% of adjusted capacity,,4447208,uncommitted trial: regions dropped after global placement; 856 crossing nets; ingest to projection path crossed the die four times
outline_four_lanes_e,3b0a435,5_1_global_route,-0.936,-1.451,0.092,0 edges short; 13901 tracks over 115% of adjusted capacity,,4469115,uncommitted trial: logic labelled from the register it feeds; 631 crossing nets of 720
outline_four_lanes_f,409a2d8,5_1_global_route,-0.446,-2.536,0.103,0 edges short; 5032 tracks over 115% of adjusted capacity,,4443992,2918.24 x 1944.80 um; 55.4% of the rows; 597 crossing nets of 740; clk_core 5.39 ns insertion 1.245 ns skew at slow
outline_four_lanes_f,409a2d8,routed_check,0.162,,0.049,,0,,make check_route passes; setup at slow and hold at fast on the flow's extraction; clk_core skew 1.16 ns
outline_four_lanes_g,409a2d8,5_1_global_route,-1.236,-21.751,0.105,0 edges short; 6737 tracks over 115% of adjusted capacity,,,uncommitted trial: channels for 600 nets (92.00 um); 607 crossing nets of 742; routed setup -0.158 ns at slow
outline_integrated_h,f5300c7,routed_check,-0.055,-0.483,0.065,0 edges short,0,5676000,55% outline with the crossing columns kept; 605 crossing nets against 604; clk_core 3.031 to 3.713 ns skew 0.682 ns at ss; RTL without the early output format
outline_integrated_i,f5300c7,5_1_global_route,,,,3219 edges short,,,channels for 520 nets and balance margin 0.40 with the early output format; 4003 nets across x 752 to 1690 um over 3119 tracks
outline_integrated_j,f5300c7,5_1_global_route,,,,2948 edges short,,,channels for 475 nets and balance margin 0.40 with the early output format; 636 crossing nets against 604
outline_integrated_k,f5300c7,5_1_global_route,,,,4590 edges short,,,channels for 500 nets and balance margin 0.40; 654 crossing nets against 624
outline_integrated_l,f5300c7,5_4_landings,,,,4 edges short,,,balance margin 0.25 with the early output format; routed but one spare pin lost its landing; 636 crossing nets against 604
outline_integrated_m,f5300c7,5_1_global_route,,,,3941 edges short,,,channels for 490 nets; 637 crossing nets against 620
outline_integrated_n,f5300c7,routed_check,-0.022,-0.022,0.108,,0,6460220,the outline's floorplan on the frozen die with a 124 um spare pitch; 662 crossing nets against 604
outline_integrated_o,272d62f,routed_check,0.154,,0.112,,0,6460220,flow of bccddce with the ten-word queue (b791c9a) and the early output format (272d62f); 933 crossing nets against 843
landing_dry_run_4,85a4463,final,0.159,,0.114,,0,6460220,make test on a clean clone with an empty HOME in 762 s: four-lane RTL with clusters and registered port paths and the ten-word output queue; 738 crossing nets against 843; equivalence of the routed netlist exit 0 in 22 s
signoff_trunk,85a4463,signoff,0.281,0,0.111,,,6460220,whole sign-off of the landing checks' layout with the clock trunk: placement fails (12 crossing buffers outside their region) and clocks fail (98 clock pins over 150 ps at tt); 1 clock slew miss at ss; DRC LVS rtl not finished when recorded
spare_columns_b,9133bb1,final,0.158,,0.134,,0,6460220,main on three threads; sign-off slack fails setup/shift/ss at -7.122 ns from scan_en to u_normalizer_gate.u_gate/SCE with the scan_en tree 99 repeaters deep; 9 cells beyond a spare gate's reach and 4 beyond a flop's; 678 crossing nets against 843
spare_columns_d,45324ef,final,0.166,,0.108,,0,6460220,spares in the channels' columns on main at 7657741; make check_spares passes with A1's reserve; sign-off slack passes with shift setup at ss +8.973 ns and the scan_en tree 51 deep; 668 crossing nets against 768
region_fix_r1,9133bb1,signoff,,,,,,6460220,placement and electrical pass; clocks fail at 26 pins over 150 ps at tt (150.97 ps); clk_core 3.374 to 4.017 ns skew 0.644 ns at ss in the clock check
taps_400_e1,9133bb1,final,0.157,0,0.457,,,,taps 400 um apart (uncommitted trial); clk_core 2.863 to 3.332 ns skew 0.469 ns at ss; leaf 0.593 trunk 2.477 ns; typical clock slew estimate up to 183 ps behind balance cells
leaf_slew_e4,9133bb1,final,0.165,0,0.540,,,,taps 400 um and -max_sink_slew 0.14 (trial); clk_core 3.024 to 3.693 ns skew 0.669 ns at ss; latest pin behind four balance cells from global routes
a1_reserve_e2,9133bb1,final,0.196,0,0.501,4393 tracks before repair,,,A1 reserve of 3.0 ns with the registers behind A1's nets (trial); entries 3.556 ns event_mismatch 3.870 ns
reserve_taps_e5,9133bb1,final,0.160,0,0.465,,,,taps 400 um + leaf slew + A1 reserve; clk_core 2.929 to 3.479 ns skew 0.549 ns; entries 3.567 ns event_mismatch 4.208 ns
routed_balance_e6,9133bb1,final,0.157,0,0.463,,,,e5 + tap balance on routed wires (5 cells); clk_core 2.988 to 3.484 ns skew 0.496 ns at ss
taps_c1,7657741,signoff,0.266,,0.112,,0,6460220,whole sign-off so_whole1: SIGNOFF FAIL on electrical alone (clock_sequencer_pair_143406/A 0.8268 ns at ss); DRC LVS rtl equiv slack clocks placement IR mutants pass; 220.8 mW
relays_e7,b3d46c3,final,0.158,0,0.444,,,,relays on strip nets over 1150 um (trial); worst trunk input 0.618 ns; clk_core 3.280 to 3.720 ns skew 0.439 ns
spares_relays_c2,20e752b,signoff,0.307,,0.123,,0,6460220,whole sign-off so_whole2: SIGNOFF FAIL on antenna alone (net26817 at COV1 din0[29] 1044.9 against 400); electrical clocks slack DRC LVS pass; 220.4 mW
sram_layers_e8,20e752b,final,-1.386,-70.801,0.067,,,,SRAM input nets on met1 to met3 including the clock pins' nets (trial): COV3 clock at 6.48 ns; 0 antenna violations in OpenROAD
sram_layers_e9,94e8b20,final,0.259,0,0.068,,,,SRAM input nets but clocks on met1 to met3: 0 antenna violations in OpenROAD; clk_core 3.418 to 3.885 ns skew 0.466 ns; entries 3.627 ns; make check_spares passes
a1_entries_1,a15f2c7,a1_route,0.159,0,0.114,,0,,muxes at the formatted word beside the output entries (stage uncommitted); third attempt clean after 2 router violations and 6 met3 antennas at mux A1 inputs; a1_saturate_select 110 fF on one inv_2 and 0.79 ns at 3 pins in the flow's extraction; WNS and hold are A0's own paths
a1_entries_2,a15f2c7,a1_route,0.159,0,0.114,,0,,select repeated halfway and bit 15 from a copy beside its phase gate (stage uncommitted); first attempt clean; a1_saturate_sign_n 0.86 ns at 4 pins
a1_entries_3,416be09,a1_route,0.159,0,0.114,,0,,complement repeated halfway and an inv_2 for each half's limit; first attempt clean; no A1 pin over slew or capacitance; changed paths +1.369 ns setup ss in the flow's extraction; 27 spare gates and 1 flop
signoff_a1_entries,416be09,signoff,0.281,0,0.111,,,,sign-off slack electrical frozen equiv of A1 on the A0 of a15f2c7; setup passes every corner (pending row to remove); electrical only A0's trunk pin clock_core_pair_144586/A 0.7597 ns at ss; changed paths +1.484 ns at ss with sign-off's parasitics; frozen and equiv pass
a1_entries_equiv,416be09,equiv_job,,,,,,,make check_equiv_a1 hints: A0 stages still searching at 1400 s (stopped); A1's own stages exit 2 after 3595 s with 479 points of u_project.m_high[0] open; both still searching at 2760 s (stopped); A0 with either patch alone still searching at 540 s where A0 decides in 54 s; A0 stages with a file naming next_word[14:0] and tone_gap still searching at 840 s (stopped)
signoff_a0_pass,94e8b20,signoff,0.374,0,0.126,,0,6460222,whole sign-off so_whole3 with --record: SIGNOFF PASS for akikiki_cmd (lock not compared in that checkout); clock skew 0.444 ns; IR 0.152%; 220.4 mW
a1_on_94e8b20,d3bc3f3,a1_route,,,,,5,,make a1 on the A0 of 94e8b20: ten attempts end with antenna (13) and router (5) violations beside the spare muxes; 113 spares left out; no A1 layout
landing_dry_run_5,e8001f4,final,0.259,,0.068,,0,6460222,make test on a clean clone with an empty HOME in 691 s (rc 0); final DEF equal by sha256 (fe7e50a3) to the layout of 94e8b20 that passed sign-off; 668 crossing nets against 768; equivalence exit 0 in 21 s
a1_routed_t7,d912855,a1_route,2.308,0,0.307,,0,,make a1 on the A0 of 94e8b20: 0 antenna and 0 router violations; 26 gates and 1 flop; changed paths setup ss and hold ff; whole A1 sign-off fails only electrical (stale pending row, since removed) and record; XOR through li1 empty
scan_enable_tree_t2,,signoff,0.267,0,0.110,,0,,slack and electrical (so_se1) on run t2 of the record (flow not committed): the first tree with its fixes (one entry per strip); electrical fails 5 pins at ss on scan_enable_section_16/A 1.087 ns (half net on met1 and met2); tree 7 deep; latest SCE arrival 19.197 ns
scan_enable_tree,26396da,final,0.171,0,0.086,,0,6460222,make final on cores 0-5 with 8 threads; DEF 035b58c4; scan_en tree built once (894 cells; deepest SCE 6 repeaters against 57; latest SCE arrival 18.854 ns at ss in shift against 30.878); 121910 standard cells against 123266
scan_enable_tree,26396da,signoff,0.178,0,0.078,,,,slack and electrical (so_se2) on DEF 035b58c4 pass; shift setup at ss +15.947 ns (+9.356 before); func setup +0.178 ns and hold at ff +0.078 ns against +0.374 and +0.126 on the layout of 94e8b20
clock_levels_1,2211ea4,final,0.172,0,0.117,,0,,ways through the channels without relays and a trunk cap in the balance; clk_core 2.819 to 3.252 ns skew 0.432 ns at ss; levels gate 0.717 trunk 2.197 leaf 0.945 ns against 0.8 1.6 1.2 (trunk fails); worst clock slew 0.690 ns; flow's routed slack
clock_levels_2,0fa3bcc,final,0.215,0,0.135,,0,,no strip nodes (pair in the channel column); clk_core 2.759 to 3.224 ns skew 0.464 ns; levels gate 0.786 trunk 1.961 leaf 1.038 ns (trunk fails); natural trunk up to 1.727 ns; 2 clock pins over 0.75 ns slew (0.761 ns)
clock_levels_3,32ef1fd,final,0.202,0,0.128,,0,,drivers by load and routed cells moved below the taps; budgets 0.8 1.9 1.1 ns; clk_core 2.827 to 3.297 ns skew 0.469 ns; levels gate 0.830 trunk 1.760 leaf 1.126 ns (gate and leaf fail); worst clock slew 0.747 ns
signoff_clk1,32ef1fd,signoff,0.324,,0.055,,,,sign-off --only slack electrical clocks on clock_levels_3 (so_clk1): slack and clocks pass; electrical fails on clock_sequencer_pair_143398/A 0.76 ns at ss; clock skew 0.465 ns
release_1_0,8aaee6e,signoff,0.178,0,0.078,,0,6460222,make signoff SIGNOFF_FLAGS=--record on a clean clone in 6049 s: SIGNOFF PASS akikiki_cmd (29 passed) and akikiki_cmd_a1 (30 passed); checks pass but the clock level rows (trunk 2.881 ns at ss); checks_a1 and XOR pass; exit 2 from the clock check
outline55_1a,bcf8ee3,5_1_global_route,-1.686,,,"22% of the die over; 16489 tracks over 115%; 0 edges short",,,55% outline rearranged (MX middle row with six equal openings; ingest and projection at the north strip's ends); received-tone masks' select logic with its readers: 256 mask nets across the north strip; not routed; flow of cb62f9a without the masks' placement, not committed
outline55_1,cb62f9a,5_route,-0.061,,0.100,"10% over; 2219 tracks over 115%; 0 short",0,,masks' select logic with ingest; check_route +0.088 ns ss hold +0.047 ns ff; crossings over in both ends (buffers displaced from full mouths); utilization 56.2%; spares 1.32% of the final cells; clk_core 3.510 to 3.992 ns skew 0.483 ns; trunk 2.950 ns
outline55_2,90666c2,5_route,-0.517,-8.5,0.102,"13% over; 5336 tracks over 115%; 0 short",0,,mouths of 40 um; repair cells out of the crossing columns; spares at 96 um; die on the rows as cut (55.8%); setup at global route -1.809 ns in the south cluster's lane 0 (spread over the strip); changes on top of the commit named, committed with the next runs
outline55_3,90666c2,5_route,-0.831,-24.4,0.097,"16% over; 4994 tracks over 115%; 0 short",0,,middle row VARMEAN MODE0-2 FRAME; its route stages ran while run 4 rebuilt the earlier stages in the same folder; no check run; changes on top of the commit named, committed with the next runs
outline55_3a,90666c2,5_1_global_route,,,,"2156 edges short; peak 195%",,,each south lane held to its half of the strip and a 30 um band for the cluster's shared logic; the whole south strip overflows; changes on top of the commit named, committed with the next runs
outline55_4,90666c2,5_1_global_route,,,,"4709 edges short; peak 406%",,,each south lane held to its part of the strip and a 400 um middle part for the shared logic; overflow beside channel 3; changes on top of the commit named, committed with the next runs
outline55_5,f569586,5_route,-0.196,-0.196,0.101,"13% over; 5776 tracks over 115%; 0 short",0,,spares at 110 um in clusters of 11 gates (1.81%); check_route +0.040 ns ss hold +0.095 ns ff; floorplan check fails channels 1 and 4 (143 and 145 against 135); clk_core 3.476 to 3.886 ns; trunk 2.883 ns
outline55_6,f569586,5_route,-0.267,-0.5,0.101,"13% over; 0 short",0,,crossing stage fills openings to 45%; floorplan check passes (127 to 132 nets in the channels); changes on top of the commit named, committed with the next runs
outline55_7,478631a,5_route,-0.086,-0.086,0.090,"16% over; 0 short",0,,accumulator rings with the gates that serve them moved beside their lanes and an incremental placement
outline55_8,3869cd7,5_route,0.326,0,0.100,"16% over; 5009 tracks over 115%; 0 short",0,,middle row VARMEAN MODE0-2 FRAME; check_route +0.326 ns ss hold +0.047 ns ff; floorplan spares scan reset equiv pass; clock fails: s_axi_aclk to 4.156 ns; 8 clock pins at 0.760 ns slew; trunk 2.948 ns; A1 routed after two fixes (sign copy antenna and open-pin stub)
outline55_9,7ad3f45,5_route,0.160,0,0.100,,0,,inverter trunk (2943b8c) and s_axi_aclk's routed delay cells rounded down; check_route +0.159 ns ss hold +0.074 ns ff; clk_core 2.871 to 3.349 ns skew 0.478 ns at ss; s_axi_aclk 3.123 to 3.191 ns; levels at ss gate 0.705 trunk 2.272 leaf 1.272 ns (trunk and leaf fail); tt and ff levels pass
outline55_10,e6b19c9,5_route,0.185,0,0.101,,0,,scan enable nets of under 1 mm span take every layer; sign-off electrical fails: 12 pins over slew at ss, scan_enable_section_11/A 1.21 ns (its half's net routed over 3.8 mm in the south strip)
outline55_11,2cc78bf,5_route,0.160,0,0.101,,0,,south strip's scan enable drivers in its top row (the half net 2.2 mm); sign-off electrical fails: 12 pins over, the scan enable root net to seven drivers (0.93 ns) and a repair chain in the south strip (1.056 ns); A1 route stopped on an antenna of status_reserved and an A0 loop
outline55_12,5ae395f,5_route,0.179,0,0.101,,0,,two more scan enable port buffers for the southern drivers; sign-off slack electrical clocks pass (setup +0.311 ns ss hold +0.077 ns ff); check_route +0.179 ns hold +0.083 ns ff; floorplan spares scan reset equiv pass; clk_core 2.916 to 3.418 ns skew 0.502 ns; trunk 2.036 leaf 1.206 ns at ss fail; A1 26 gates 1 flop; checks_a1 and XOR pass
release_1_1,e7cfcd5,signoff,0.311,0,0.077,,2,5689602,make signoff SIGNOFF_FLAGS=--record on a clean clone: SIGNOFF FAIL akikiki_cmd (27 passed; placement: 220 crossing buffers of the upper mouths read outside their region; drc: 2 ct.1_b markers of one merged mcon) and akikiki_cmd_a1 (27 passed; the same two and electrical on the reserved status bit 1.745 ns 220.6 fF); checks pass but the clock level rows at ss; power 219.0 mW; IR 0.175%
release_1_1_fixes,dc3716f,signoff,,,,,,,region dropped from the final layout: A0 placement PASS (--only placement); A1 status bit repeated by 2 inv_2: checks_a1 pass (28 gates 1 flop); A1 --only electrical placement antenna routing in a clean clone of main
release_1_1_mcon,e6e29a6,signoff,,,,,2,,router's L1M1 via at net102216's SET_B pin removed with its met1: ct.1_b gone but m1.2 2 markers and routing met1 spacing at net102216 (--only drc routing)
release_1_1_mcon,13e1540,signoff,,,,,0,,via's cut and li1 removed and its met1 kept as a patch: A0 --only drc routing pass (drc only the pending row to remove); A1 keeps net102216
release_1_1_a1,cbb3846,signoff,0.311,0,,,,,A1 status bit by 3 or2_2 at equal parts of the 1612 um way: electrical fails 0.904 ns at the first segment (112 fF) and out_of_range 0.872 ns
release_1_1_a1,c35f4c9,signoff,0.311,0,0.406,,,,A1 status bit by inv_2 and 5 inv_2 along the way and the select as one and2 by out_of_range's driver: A1 --only electrical placement antenna frozen routing slack pass (worst segment 0.743 ns 98.8 fF); checks_a1 30 gates 1 flop; XOR pass
release_1_1,339bbcc,signoff,0.311,0,0.077,,0,5689602,make signoff SIGNOFF_FLAGS=--record on a clean clone: SIGNOFF PASS akikiki_cmd (29 passed) and akikiki_cmd_a1 (30 passed); exit 2 on the clock check's level rows at ss alone (trunk 2.036 leaf 1.206 ns); checks_a1 30 gates 1 flop; XOR pass; make views PINS PASS on both; power 219.0 mW; IR 0.175%
clock_buffer_taps_A,8bb0950,check_clock_tree,,,,,,,trial on 8bb0950, not committed: clkbuf_16 taps without pairs and level caps in the balance; trunk 1.578 leaf 1.700 ns at ss skew 0.604: the layout tool's retune resized leaf trees to clkinv_4 (3288 clock cells and connections)
clock_buffer_taps_A2,8bb0950,check_clock_tree,,,,,,,trial on 8bb0950, not committed: A without the retune: trunk 1.609 leaf 1.307 ns (a tap of 145 scattered loads with six leaf levels) skew 0.440
clock_buffer_taps_F,8bb0950,signoff,0.108,0,0.092,,,,trial on 8bb0950, not committed: trunk wires at least width and 3x spacing with clusters of 150 um and balance reserve 0.2: every level row met (trunk 1.590 leaf 1.041) but electrical fails 2 pins (1.155 ns on a repair net routed round the die's south edge)
clock_buffer_taps_G16,8bb0950,signoff,0.294,0,0.085,,,,trial on 8bb0950, not committed: a driver for each of two columns behind the middle row: electrical pass; gate level 0.839 and trunk 1.602 ns over budget
clock_buffer_taps_I,317fc70,signoff,0.157,0,0.090,,,,trial build of the change that main took at 317fc70, with the same final DEF: F with a clkinv_8 root under each tap: every level and slew row of make check_clock_tree met (gate 0.703 trunk 1.550 leaf 1.141 ns at ss; clk_core 2.621-3.044 skew 0.423); electrical and slack pass; make checks pass
clock_buffer_taps_I_a1,a3c9098,signoff,0.155,0,0.090,,,,A1 on run I: the status segment through the north row's opening read 0.833 ns (111.6 fF) until its segments took twice the spacing; then electrical slack placement frozen antenna pass; checks_a1 30 gates 1 flop; XOR pass
release_1_1,29142f9,signoff,0.157,0,0.090,,0,5689602,make signoff SIGNOFF_FLAGS=--record on a clean clone in 86 min: SIGNOFF PASS akikiki_cmd (29 passed) and akikiki_cmd_a1 (30 passed); exit 0: make checks (clock levels gate 0.703 trunk 1.550 leaf 1.141 ns at ss; clk_core 2.621-3.044 skew 0.423) checks_a1 (30 gates 1 flop) and XOR pass; make views PINS PASS on both; power 224.0 mW; IR 0.197%
mend_skew_budget,8649937,5_3_route_repair,-0.214,-3.5,0.100,28024 tracks over at global route,0,,reset-domain mend with 0.25 ns of skew budget between the clock pins: 1459 hold buffers at global route (595 in release 1.1); routed -1.418 ns before repair; 21 pins at limits; spare landing lost at 5_4; budget taken out
mend_first,07b9fcb,signoff,0.304,0,0.081,,,,mend without the budget: electrical fail 4 pins 0.794 ns (repair buffer chain of MODE1 rdata0[31]); clock leaf 1.294 ns at ss (sequencer tap 321 loads over 424 um); A1 saturation stage stopped on phase gates in OR terms
mend_closure,fe821b5,signoff,0.298,0,0.085,,,,slew closure after the routed repair (6 drivers), sequencer tap split (161 and 160 loads), out_of_range driver o21ai_2, A1 stage reads the select from AND-term bits: A0 and A1 electrical and slack pass; checks_a1 29 gates 1 flop, equivalence three parts exit 0; clock leaf 1.203 ns at ss (3 ps over)
mend_signoff,fe821b5,signoff,0.298,0,0.085,,0,5689602,make signoff SIGNOFF_FLAGS=--record on a clean clone: SIGNOFF PASS akikiki_cmd (29 passed) and akikiki_cmd_a1 (30 passed); power 224.9 mW; IR 0.184%; clock check leaf 1.203 ns at ss (3 ps over); cross-domain holds +0.239 and +0.208 ns at ff
leaf_by_place,f34b2d3,5_1_global_route,-0.131,-0.308,0.083,,,,leaf trees clustered by place (-no_timing): leaf 1.122 ns trunk 1.789 ns at ss on global-route estimates (fe821b5: leaf 1.221 trunk 1.739 setup -0.408)
leaf_by_place,f34b2d3,signoff,0.291,0,0.078,,,,signoff --only slack electrical: electrical fail 1 pin 0.780 ns (max_length117982/A behind a clkinv_16 504 um away); clock check pass leaf 1.038 trunk 1.543 gate 0.702 ns at ss; bus tree root slew 0.746 ns at ss
leaf_split,60a5a61 draft,signoff,0.293,0,0.079,,,,slew closure splits wires whose driver can grow no further (3 splits): slack electrical antenna pass
leaf_chain,60a5a61,signoff,0.297,0,0.093,,,,bus delay cells beside the bus tree root and the slew closure's next drive for every function (22 drivers in round 1): slack electrical antenna pass on A0 and A1; clock check pass leaf 1.036 trunk 1.553 gate 0.707 ns at ss; bus root 0.258 ns; checks_a1 29 gates 1 flop; XOR pass
leaf_signoff,60a5a61,signoff,0.297,0,0.093,,0,5689602,make signoff SIGNOFF_FLAGS=--record on a clean clone: SIGNOFF PASS akikiki_cmd (29 passed) and akikiki_cmd_a1 (30 passed); make checks checks_a1 xor pass; exit 0 after 215 min; power 220.7 mW; IR 0.178%; clock leaf 1.036 trunk 1.553 gate 0.707 ns at ss; cross-domain holds +0.275 and +0.328 ns at ff
