# Final database, DEF and netlist, with the routed timing on the kit's extraction rules
source flow/common.tcl
load_stage 5_4_landings
set ::clock_tree_built 1
read_constraints

# Crossing columns
# Their exclusive region held other cells out of the openings in every legalization. The final
# layout drops it: read back from the DEF, the placement check put the 220 crossing buffers of
# the openings' upper mouths outside it, although the database holds them inside its boxes.
set columns [[block] findGroup crossing_columns]
if {$columns ne "NULL"} {
    set region [$columns getRegion]
    odb::dbGroup_destroy $columns
    odb::dbRegion_destroy $region
}

# Second entries into pins drawn on met1 (common.tcl)
drop_pin_mcon_branches

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
file mkdir $run_dir/final $run_dir/reports
write_db $run_dir/final/$design.odb
write_def $run_dir/final/$design.def
write_verilog $run_dir/final/$design.v
write_spare_map $run_dir/reports/spares.txt

# Routed timing
extract_corners $run_dir/final/$design
report_clock_tree
report_design_area
foreach scene {slow fast} {
    puts [format "Routed %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $scene \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
