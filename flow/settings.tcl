# Akikiki-CMD flow settings, by stage

# Design and run
set design akikiki_cmd
# Thread count; LAYOUT_THREADS lowers it where runs share the machine
set threads [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
set run_dir [expr {[info exists ::env(FLOW_RUN_DIR)] ? $::env(FLOW_RUN_DIR) : "build/flow"}]
set view_dir $run_dir/views

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd

# SRAM macros
# The flow reads copies of their views from view_dir: the Liberty without the 0.04 ns
# pin slew limit and the LEF with gate areas on the inputs for antenna repair.
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cov_macro sky130_sram_2kbyte_1rw1r_32x512_8
set bank_macro sky130_sram_1kbyte_1rw1r_32x256_8
set sram_macros [list $cov_macro $bank_macro]
set sram_libs [lmap macro $sram_macros { file join $view_dir ${macro}_TT_1p8V_25C.lib }]
set sram_lefs [lmap macro $sram_macros { file join $view_dir $macro.lef }]
set sram_limited_pins {addr0 wmask0 addr1}
set sram_antenna_gate_area 0.06

# Cells kept out of synthesis and repair
# Flops with an enable pin stay out so that every register has a plain scan twin.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__*_0
}

# Synthesis
# Nets that revision A1 rewires: the reserved status bit from ingest, the clear strobe back to it,
# the tone-mismatch net and the full-width cleaned phase with its out-of-range flag.
set a1_nets {status_reserved clear_reserved event_mismatch u_project.out_of_range}
# Kit cells that end the reserved status bit and the clear strobe in ingest
set a1_cells {u_ingest.u_reserved_tie.u_cell u_ingest.u_clear_end.u_cell}
# Phase bits of both output entries, where A1's saturation ends, and the setup slack that
# the layout stages keep there for it above the constraints' own uncertainty. The registers
# that the nets above reach through logic keep it too. A1_SETUP_RESERVE=0 turns it off.
set a1_reserved_registers {{u_project.entry_word[01]\[[0-9]\]$*} {u_project.entry_word[01]\[1[0-5]\]$*}}
set a1_setup_reserve [expr {[info exists ::env(A1_SETUP_RESERVE)] ? $::env(A1_SETUP_RESERVE) : 3.0}]
set setup_uncertainty 0.30

# Floorplan
# The die is a 3:2 rectangle sized from the synthesized cell area, so that the cells, with every
# flop at its scan twin's area, fill utilization of the free area: the rows outside the macro
# keep-outs and outside the middle row's openings, which carry the crossing nets and hold only
# their buffers. The specification derives the arrangement and its margins (Floorplan).
set die_size {}
set utilization 0.55
set die_aspect 1.5
set core_inset 12.0
set keepout 20.0
set north_strip 60.0
# Share of the rows between the COV rows that lies north of the middle row. The north side holds
# the north cluster, sequencer, normalizer, ingest and projection, about 2.8 times the cell area
# of the south cluster.
set north_share 0.74
# The middle row's six openings (four channels and two ends) share the width that its banks
# leave equally, since ingest and the projection stand north of the row and both ends are free.
set crossing_layers {met2 met4}
# Depth of the rows that each opening keeps at each edge of the middle row, for the crossing
# buffers of the nets driven from that side: about 80 buf_8 in a channel's column at this depth
set opening_mouth 40.0
# The specification's die area goal
set die_limit_um2 5.69e6

# Macro rows, north to south, with bank names as they appear in the instance names
set north_row {cov0 cov1 cov2 cov3}
set middle_row {varmean mode0 mode1 mode2 frame}
set south_row {cov4 cov5 cov6 cov7}
set row_orientation {north R0 middle MX south MX}

# SRAM rows route clean when their top edge lies 0.8 um above a multiple of 6.9 um.
set macro_grid 6.9
set macro_grid_offset 0.8

# Scan
set scan_chains 16
set scan_bus_chain 15
set scan_skip {u_core_reset.* u_axi_reset.*}

# Scan enable tree
# Leaves drive compact groups of scan enable pins and nodes groups of leaves, and each strip is
# cut into sections across its width. A group is halved while it has more members or spans more
# (width and height) than given. Above the leaves the tree takes double buffers, whose small
# inputs keep its long nets light. The sizes are derived in the specification (Scan).
set scan_enable_leaf_pins 32
set scan_enable_leaf_span 150.0
set scan_enable_node_leaves 12
set scan_enable_node_span 500.0
set scan_enable_section_pitch 500.0
set scan_enable_cells {
    port bufbuf_16 relay bufbuf_16 half bufbuf_16 section bufbuf_16 node bufbuf_16 leaf buf_12 gates buf_4
}
# Pin span above which a scan enable net keeps to met3 and met4 (global routing)
set scan_enable_upper_span 1000.0
# Strips, counted from the north, whose half and section drivers stand in the top row, beside the
# middle row's keep-out: the strip south of that row is 142 um high and crowded on met3, and a
# half's net of 0.9 mm between drivers in its middle was routed over 3.8 to 4.2 mm.
set scan_enable_edge_strips {2}

# Pins
set pin_layer_north met2
set pin_layer_side met3
set pin_pitch_north 6.9
set pin_pitch_side 6.8
set pin_depth 2.0

# Routing layers
set signal_layer_min met1
set signal_layer_max met4
set clock_layer_min met3
set clock_layer_max met4

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 100.0
set strap_offset 25.0
set supply_layer met5
set supply_width 4.0
set supply_pitch 200.0
set supply_offset 50.0

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.62
set port_buffer sky130_fd_sc_hd__buf_4
set tie_cells {sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO}
set tie_spacing 1
set utilization_ceiling 0.68

# Strips
# Regions for the units by the names of their registers: the north cluster with the sequencer
# and normalizer, the south cluster, and ingest and the projection at the west and east ends of
# the north strip. The late read registers serve units north of the row, and the mode copy the
# south cluster.
set strip_units {
    north {u_north.* u_sequencer.* u_normalizer.* *_late*}
    south {u_south.* mode_copy*}
    west {u_ingest.*}
    east {u_project.*}
}
set strip_trace_pins 32
# Registers that rotate among themselves (each lane's accumulators), grouped by the first
# capture of this expression
set placement_rings {^(u_(?:north|south)\.g_lane\[[01]\]\.u_lane)\.accumulator\[}
# Register buses whose select logic stands with their own unit, by pattern and strip
set strip_bus_sources {u_ingest.rx_mask* west}
set strip_density 0.6


# Spares
# Gate clusters on a grid of this pitch, a flop in every second one each way, each cluster
# with its own tie cell. The reaches are the specification's; clusters are planned to
# reach every cell with the margin to spare, for legalization and the tree's buffers.
set spare_gates {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 and2_2 or2_2 a21oi_2 mux2_2 mux2_2}
set spare_flop sdfrtp_1
set spare_pitch 110.0
set spare_flop_every 2
set spare_gate_reach 100.0
set spare_flop_reach 200.0
set spare_margin 15.0
set spare_share {0.015 0.020}
# Cell area grows from this stage to the final layout by the repairs, the clock tree and the
# crossing and hold buffers (973,027 to 1,214,557 um2 on the first layout of this outline), and
# the share is judged on the final layout, so the stage sizes the spares for it.
set spare_area_growth 1.25
set spare_output_mux mux2_2
set spare_output_muxes 20
set spare_scan_buffer sky130_fd_sc_hd__buf_2

# Clock tree
set clock_gates {u_sequencer_gate.u_gate u_normalizer_gate.u_gate u_project_gate.u_gate u_north_gate.u_gate u_south_gate.u_gate}
# The tree's cells come from the library, inverters included: with clock buffers alone the
# tree took 12 to 17 levels and 4.1 to 5.4 ns at the slow corner, against 9 to 14 levels and 3.7 ns.
# Clusters span up to 150 um: at 100 um a tap of 145 scattered loads (spare flops and register
# file) took a leaf tree of six levels, 1.31 ns at the slow corner.
set clock_cluster_size 24
set clock_cluster_diameter 150

# Level budgets at the slow corner: clock pin to the gates' outputs, gates to the taps, taps to
# the clock pins, derived for the 55% outline from the farthest tap's way, the trunk cells'
# stage delay and the largest tap's leaf tree (specification, Level budget at the 55% outline).
# The levels are told apart by the names of the head and tap cells.
set clock_level_budget {gate 0.8 trunk 1.6 leaf 1.2}
set clock_head_name clock_*_head_*
set clock_tap_name clock_*_tap_*

# Trunk from the clock pin to the taps in the logic strips
# CLOCK_TRUNK=0 takes the library's tree below the clock gates instead, which meets neither the
# insertion limit on this placement nor the rule of clock cells alone.
set clock_trunk [expr {[info exists ::env(CLOCK_TRUNK)] ? $::env(CLOCK_TRUNK) : 1}]
# Leaf trees under the taps are built from clock cells alone, never from data buffers.
set clock_leaf_cells [lmap cell {clkbuf_4 clkbuf_8 clkbuf_16 clkinv_4 clkinv_8 clkinv_16} { string cat sky130_fd_sc_hd__ $cell }]
# Root of each leaf tree, the tap's only load: a small inverter keeps the tap's own stage short,
# where the tree builder's choice of a clkinv_16 root cost a far tap 0.05 ns.
set clock_leaf_root_cell sky130_fd_sc_hd__clkinv_8
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_tap_cell sky130_fd_sc_hd__clkbuf_16
set clock_strip_cell sky130_fd_sc_hd__clkinv_16
set clock_driver_cell sky130_fd_sc_hd__clkinv_16
set clock_head_cell sky130_fd_sc_hd__clkbuf_16
# Taps that share one pair inverter; with none, the strip nodes drive the taps, which are then
# clock buffers: the far strip's pair and inverter tap took 0.58 ns behind the node's 0.5 ns of
# slew, and its trunk 1.65 ns against the budget of 1.6 ns.
set clock_pair_taps 0
set clock_balance_cell sky130_fd_sc_hd__clkbuf_16
set clock_balance_step 0.25
# Share of the skew limit that the balance on placement estimates and global routes leaves for
# the routed wires
set clock_balance_margin 0.15
# On the extracted wires of the routed stage the window is wider, for what repair and the other
# corners add.
set routed_balance_margin 0.15
# Room that the balance leaves under the trunk and leaf budgets: on placement estimates and
# global routes for the routed wires, and on the extracted wires for repair and sign-off's own
# reading. A balance cell of the routed stage is counted at its routed delay, 0.34 ns at ss.
set clock_level_reserve 0.2
set routed_level_reserve 0.03
set routed_cell_delay 0.35
# Taps 400 um apart keep each leaf tree to about 20 loads and its root net short: at 800 um
# the leaf level took up to 1.33 ns at the slow corner, behind root nets of 1.2 mm.
set clock_tap_pitch 400.0
set clock_tap_loads 400
# A tap of more than half that many loads spread wider than the pitch is split too: on the layout
# of the register file's reset-domain mend one of 321 loads across 424 um took a leaf tree of five
# stages, 1.294 ns at the slow corner, where taps of up to 398 loads across at most 232 um took four.
set clock_tap_spread_loads 200
# Load of one strip node: its wire along the strip, at the extracted trunk wire's 0.19 fF/um,
# and its pairs' inputs. A clkinv_16 keeps 0.45 pF within about 0.55 ns and 0.5 ns of slew at
# the slow corner.
set clock_wire_cap 0.00019
set clock_node_load 0.45
set clock_strip_min 40.0
set clock_channel_min 30.0
# A strip behind a macro row gets a second column where the nearest channel lies further than
# this from the way above it. Beyond the core width every strip keeps one column: with a second
# column behind the middle row, the one driver's longer wire slowed both halves (1.72 ns of
# trunk at ss), and a driver for each column loaded the gate to 0.84 ns.
set clock_column_reach 10000.0
set clock_trunk_detour 1.25
set clock_root_depth 40.0
set clock_gate_offset 15.0
set clock_domain_spacing 12.0
set setup_margin 0.05

# Repair
# Longer wires get repeaters before their slew is judged. A buf_4 at the slow corner keeps
# 550 um of met2 or met3 within 0.6 ns, a fifth inside the 0.75 ns limit (the specification's
# derivation in Long nets and crossings).
set max_wire_length 550
set hold_margin 0.10
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_2
set clock_delay_step 0.3
set clock_insertion_limit 4.0
set clock_skew_limit 0.6

# Crossings of the middle row
# Every net with pins on both sides of the middle row is given to one opening of the row (a
# channel or an end) and gets a buffer in that opening's column, at the end that faces its
# driver, so the router has no reason to take it round. Each opening takes nets up to a share
# of its vertical tracks, and the columns are kept free of every other cell.
set crossing_buffer sky130_fd_sc_hd__buf_8
set crossing_share 0.5
# The stage fills each opening only to this share, since later repairs add a few crossings of
# their own through each (4 to 12 an opening on the layouts of this outline).
set crossing_plan_share 0.45
set crossing_inset 6.0

# Routing
# Capacity held back by layer for the detailed router
set route_adjustments {met1 0.5 met2 0.35 met3 0.15 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Routed repair
# Sign-off extracts the slow corner with the kit's maximum rules and the fast one with its
# minimum rules, so the routed stages do the same. The repair sees one extraction for both
# corners, the maximum, and the hold margin covers the fast corner's lighter wires. Its setup
# margin covers the 0.1 to 0.25 ns by which the flow's slack read better than sign-off's on the
# same layout (runs/routed_repair.rst).
set kit_rc_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $kit_rc_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $kit_rc_dir/rules.openrcx.sky130A.min.calibre
set routed_setup_margin 0.15
set routed_hold_margin 0.10
set routed_repair_rounds 8
