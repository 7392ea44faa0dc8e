# Hand-off constraints of one mode
source flow/common.tcl

set layout $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_def $layout
read_spef -corner slow $out_dir/$design\_ss.spef
read_spef -corner fast $out_dir/$design\_ff.spef

# Port budgets
# They count from the mean clock arrival at the port registers, so the written file names the
# register clock pin nearest that mean, with both timing corners loaded as in the flow.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out_dir/$design\_$mode.sdc
