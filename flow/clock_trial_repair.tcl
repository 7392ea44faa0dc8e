# The tree of a trial on its global routes, evened out as the global routing stage does
# FLOW_RUN_DIR=DIR laypnr -exit flow/clock_trial_repair.tcl
source flow/common.tcl
load_stage trial_global
set ::clock_tree_built 1
read_constraints
source flow/clock_trial_ranges.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
clock_ranges global
global_route -start_incremental -allow_congestion
runner_hook global_route_clock
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
clock_ranges repaired
