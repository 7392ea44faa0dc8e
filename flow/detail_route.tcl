# Detailed routing on met1 to met4 and antennas
source flow/common.tcl
load_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints

file mkdir $run_dir/reports
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $run_dir/reports/route_drc.rpt -verbose 1

# Antennas left by the router
# A diode at each such input and a second route over the changed nets
check_antennas -report_file $run_dir/reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
        -output_drc $run_dir/reports/route_drc.rpt -verbose 1
    check_antennas -report_file $run_dir/reports/antenna.rpt
}

global_connect
check_placement -verbose
save_stage 5_2_detail_route
