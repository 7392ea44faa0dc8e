# Repair on the routed wires: clock tree, bus clock latency, timing and limits, then fill
source flow/common.tcl
load_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints
reserve_a1_slack

file mkdir $run_dir/reports
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $run_dir/reports/route_drc.rpt -verbose 1]
set extract_args [list -ext_model_file $slow_rc_rules]

# Clock tree
# The routes of the tree differ from the estimates that it was built and balanced on.
runner_hook routed_clock_tree

# Bus clock latency
# The delay cells at the s_axi_aclk root were matched to clk_core's mean latency on placement
# estimates; routing moves clk_core further, so cells are added for the rest of the gap.
extract_parasitics {*}$extract_args -for_timing
set core_latency [mean_clock_arrival clk_core slow]
set bus_latency [mean_clock_arrival s_axi_aclk slow]
set cells [expr {int(round(($core_latency - $bus_latency) / $clock_delay_step))}]
puts [format "Bus clock: mean latency %.3f ns against %.3f ns, %d delay cells to add" $bus_latency $core_latency [expr {max($cells, 0)}]]
if {$cells > 0} {
    set bus_port [[block] findBTerm s_axi_aclk]
    set port_box [[lindex [$bus_port getBPins] 0] getBBox]
    set chain_x [microns [$port_box xMin]]
    set chain_y [expr {[microns [$port_box yMin]] - 20.0}]
    global_route -start_incremental
    for {set stage 1} {$stage <= $cells} {incr stage} {
        insert_buffer -buffer_cell $clock_delay_cell -net [[$bus_port getNet] getName] \
            -location [list [expr {$chain_x + 6.0}] [expr {$chain_y - 3.0 * $stage}]] \
            -buffer_name bus_clock_routed_delay -net_name bus_clock_routed_delayed
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_parasitics {*}$extract_args -for_timing
    puts [format "Bus clock: mean latency %.3f ns against %.3f ns" \
        [mean_clock_arrival s_axi_aclk slow] [mean_clock_arrival clk_core slow]]
}

# Timing and limits
# Repair runs in the functional mode; hold on the scan inputs is timed there too. The repair's
# own extraction prices most nets quickly, so slew and load keep a tenth of their limits in hand.
set routed_slew_margin 10
set routed_cap_margin 10
runner_hook routed_repair

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route
