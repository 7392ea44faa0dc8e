# Global placement
source flow/common.tcl
load_stage 2_5_taps

# Port buffers
# Inputs under case analysis in the functional mode get theirs by hand, since they switch in shift.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name port_$port -net_name ${port}_buffered
}

# Tie cells
# One tie cell for each load, kept a site apart from its neighbours.
foreach {master pin} $tie_cells {
    repair_tie_fanout -separation $tie_spacing $master/$pin
}
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1

global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place
