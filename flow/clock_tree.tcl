# Clock tree, then setup and hold repair against the built tree
source flow/common.tcl
source flow/clock_levels.tcl
load_stage 3_4_place

# Tree
# The trunk designed from the floorplan (flow/clock_trunk.tcl) is taken with clock_trunk set;
# otherwise the tree builder makes the whole tree below the clock gates.
if {$clock_trunk} {
    source flow/clock_trunk.tcl
} else {
    # Clock gates beside their loads
    # Each gate moves to the centre of the registers it clocks, so that its branch of the tree
    # starts among them and the trunk reaches it once.
    foreach gate $clock_gates {
        set inst [[block] findInst $gate]
        if {$inst eq "NULL"} {
            error "no clock gate $gate"
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [inst_centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        $inst setLocation [database_units $x] [database_units $y]
        puts [format "Clock gate %s: %d loads, centre %.1f %.1f um" $gate $count $x $y]
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    detailed_placement

    # Tree
    estimate_parasitics -placement
    set cts_options {}
    runner_hook cts_options
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}$cts_options
}

# Bus clock latency
# The s_axi_aclk tree is short, so a chain of delay cells at its root brings its registers to
# the mean latency of clk_core's at the slow corner, and the crossings between the two clocks
# see no skew. The chain stands beside the tree's root, not at the pin: the leaf trees' root lay
# 300 um from the pin, and a delay cell at the pin left 0.746 ns of slew at the root at ss.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk_core slow]
set bus_port [[block] findBTerm s_axi_aclk]
lassign [bus_clock_chain_place] chain_x chain_y
set chain_x [expr {$chain_x + 5.0}]

# A cell is added while the gap is over half of what the last cell added.
set stage 0
set step $clock_delay_step
set bus_latency [mean_clock_arrival s_axi_aclk slow]
while {$core_latency - $bus_latency > $step / 2 && $stage < 32} {
    incr stage
    insert_buffer -buffer_cell $clock_delay_cell -net [[$bus_port getNet] getName] \
        -location [list $chain_x [expr {$chain_y - 3.0 * $stage}]] -buffer_name bus_clock_delay -net_name bus_clock_delayed
    estimate_parasitics -placement
    set before $bus_latency
    set bus_latency [mean_clock_arrival s_axi_aclk slow]
    set step [expr {$bus_latency - $before}]
}
puts [format "Bus clock: %d delay cells, mean latency %.3f ns against %.3f ns" $stage $bus_latency $core_latency]
detailed_placement

# Constraints against the tree
# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints
reserve_a1_slack

# scan_en is left free for hold alone, so that the shift paths from Q to SCD get hold repair too.
# Setup is repaired in the functional mode: with scan_en free, its paths to every scan enable
# were timed against the functional clock and drove the repair. Its own tree is kept as built.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report, in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree
report_clock_levels
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
save_stage 4_cts
