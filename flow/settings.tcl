# Akikiki-CMD flow settings, by stage

# Design and run
set design akikiki_cmd
set threads 8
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

# Floorplan
# The die is a 3:2 rectangle. Until RTL freeze it was sized from the synthesized cell area,
# so that the cells fill utilization of the core outside the macro keep-outs. The outline is
# now frozen at the size that 130,352 cells gave (55.2% of the free area), one register stage
# before the frozen RTL.
set die_size {3112.82 2075.36}
set utilization 0.55
set die_aspect 1.5
set core_inset 12.0
set keepout 20.0
set north_strip 100.0
set middle_channel 40.0
set die_limit_um2 7.0e6

# Macro rows, north to south, with bank names as they appear in the instance names
set north_row {cov0 cov1 cov2 cov3}
set middle_row {varmean frame mode0 mode1 mode2}
set south_row {cov4 cov5 cov6 cov7}
set row_orientation {north R0 middle R0 south MX}

# SRAM rows route clean when their top edge lies 0.8 um above a multiple of 6.9 um.
set macro_grid 6.9
set macro_grid_offset 0.8

# Scan
set scan_chains 16
set scan_bus_chain 15
set scan_skip {u_core_reset.* u_axi_reset.*}

# Pins
set pin_layer_north met2
set pin_layer_side met3
set pin_pitch_north 6.9
set pin_pitch_side 13.6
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
set output_stage_ports {m_clean_tdata[*] m_clean_tvalid}
set output_stage_cells {u_project.m_clean_tdata* u_project.m_clean_tvalid*}
set output_stage_width 200.0

# Lane bands beside the covariance banks, filled to this density by the lanes' named cells
set lane_density 0.5

# Spares
# Gate clusters on a grid of this pitch, a flop in every second one each way, each cluster
# with its own tie cell. The reaches are the specification's; clusters are planned to
# reach every cell with the margin to spare, for legalization and the tree's buffers.
set spare_gates {inv_2 inv_2 nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 mux2_2 xor2_1}
set spare_flop sdfrtp_1
set spare_pitch 100.0
set spare_flop_every 2
set spare_gate_reach 100.0
set spare_flop_reach 200.0
set spare_margin 15.0
set spare_share {0.015 0.020}
set spare_output_mux mux2_2
set spare_output_muxes 20
set spare_scan_buffer sky130_fd_sc_hd__buf_2

# Clock tree
set clock_gates {u_sequencer_gate.u_gate u_normalizer_gate.u_gate u_project_gate.u_gate}
# The tree's cells come from the library, inverters included: with clock buffers alone the
# tree took 12 to 17 levels and 4.1 to 5.4 ns at the slow corner, against 9 to 14 levels and 3.7 ns.
set clock_cluster_size 24
set clock_cluster_diameter 100

# Clock gate copies by location, each for a compact group of at most clock_clone_loads registers,
# and each spare flop moved onto an ungated leaf whose driver lies within clock_spare_reach.
# They are off: they do not meet the limits on global routes, and the equivalence job leaves
# them undecided; CLOCK_COPIES=1 takes them.
set clock_copies [expr {[info exists ::env(CLOCK_COPIES)] ? $::env(CLOCK_COPIES) : 0}]
set clock_spare_reach 50.0
set clock_route_detour 1.25
set clock_route_detour_wide 1.5
set clock_clone_loads [expr {[info exists ::env(CLOCK_CLONE_LOADS)] ? $::env(CLOCK_CLONE_LOADS) : 1000}]

# Trunk from the clock pin to the taps in the logic strips
# It is off until it meets the insertion and skew limits on global routes; CLOCK_TRUNK=1 takes it.
set clock_trunk [expr {[info exists ::env(CLOCK_TRUNK)] ? $::env(CLOCK_TRUNK) : 0}]
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_head_cell sky130_fd_sc_hd__clkbuf_16
set clock_balance_cell sky130_fd_sc_hd__clkbuf_16
set clock_balance_step 0.3
set clock_tap_pitch 800.0
set clock_tap_loads 1500
set clock_strip_min 40.0
set clock_channel_min 30.0
set clock_trunk_detour 1.25
set clock_root_depth 40.0
set clock_gate_offset 15.0
set clock_domain_spacing 12.0
set setup_margin 0.05

# Repair
# Longer wires get repeaters before their slew is judged.
set max_wire_length 700
set hold_margin 0.10
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_2
set clock_delay_step 0.3
set clock_insertion_limit 4.0
set clock_skew_limit 0.6

# Routing
# Capacity held back by layer for the detailed router
set route_adjustments {met1 0.5 met2 0.35 met3 0.15 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Routed repair
# Sign-off extracts the slow corner with the kit's maximum rules and the fast one with its
# minimum rules, so the routed stages do the same. The repair sees one extraction for both
# corners, the maximum, and the hold margin covers the fast corner's lighter wires.
set kit_rc_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $kit_rc_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $kit_rc_dir/rules.openrcx.sky130A.min.calibre
set routed_setup_margin 0.05
set routed_hold_margin 0.10
set routed_repair_rounds 8
