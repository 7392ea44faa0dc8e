# Design repair and detailed placement
source flow/common.tcl
load_stage 3_3_scan_enable
reserve_a1_slack

# Repair
# scan_en's tree is built by its own stage and kept (dont_touch), so the repair leaves it alone.
estimate_parasitics -placement
repair_design

# Setup repair under ideal clocks; the tree's own repair follows it
estimate_parasitics -placement
repair_timing -setup

set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
save_stage 3_4_place
