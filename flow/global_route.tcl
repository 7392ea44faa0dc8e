# Global routing, with repair on the routed estimates
source flow/common.tcl
source flow/clock_levels.tcl
load_stage 4_2_crossings
set ::clock_tree_built 1
read_constraints
reserve_a1_slack

# Routing resources
# Capacity held back on each layer for the detailed router, most on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1

# SRAM inputs
# Sign-off's antenna check gives the SRAM input pins no credit for the driver's diffusion, and
# counts all met4 of the net against the pin's 0.06 um2 of gate, so some 15 um of met4 breaks
# the side-area rule. Their nets keep to met1 to met3 but where they enter the pin.
set sram_input_nets {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match clk* [[$iterm getMTerm] getName]]} {
            lappend sram_input_nets [[$iterm getNet] getName]
        }
    }
}
set sram_input_nets [lsort -unique $sram_input_nets]
set_net_routing -layers $signal_layer_min-met3 [get_nets $sram_input_nets]
puts "SRAM inputs: [llength $sram_input_nets] nets kept to $signal_layer_min to met3"

# Scan enable tree
# Its nets above the nodes run along the strips and through the channels, up to 1.9 mm. Routed
# partly on met1 and met2, a half driver's net of 1.9 mm left 1.09 ns of slew at ss, so the nets
# whose pins span more than scan_enable_upper_span keep to met3 and met4. The shorter ones take
# every layer: in the thin strip south of the middle row, where met3 is crowded, a half's net of
# 0.9 mm held to met3 and met4 was routed over 4.2 mm and left 1.01 ns of slew.
set scan_enable_nets {}
foreach net [[block] getNets] {
    if {![regexp {^scan_enable_(port|relay|half|section)_net(_[0-9]+)?$} [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $scan_enable_upper_span} {
        lappend scan_enable_nets [$net getName]
    }
}
set_net_routing -layers met3-$signal_layer_max [get_nets $scan_enable_nets]
puts "Scan enable: [llength $scan_enable_nets] nets kept to met3 to $signal_layer_max"

file mkdir $run_dir/reports
global_route -congestion_report_file $run_dir/reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas on the global routes
# Diodes and repeaters go in first, so that the timing repair below sees them.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
release_column_strays
detailed_placement
global_route -end_incremental

# Repair on the global routes
# The tree is evened out on its routes first. scan_en is left free for hold, as at the clock
# tree.
estimate_parasitics -global_routing
global_route -start_incremental
runner_hook global_route_clock

# Trunk balance on the global routes
# The trunk's routes carry more than the placement estimate that it was balanced on, so its
# balance cells are placed again on the routes' parasitics.
if {$clock_trunk} {
    source flow/clock_balance.tcl
    balance_clock_taps -global_routing
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
release_column_strays
detailed_placement
global_route -end_incremental -congestion_report_file $run_dir/reports/congestion.rpt
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
global_connect


# Report
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
report_clock_tree
report_clock_levels
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
save_stage 5_1_global_route
