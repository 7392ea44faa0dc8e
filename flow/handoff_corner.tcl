# Hand-off parasitics and timing view of one corner
source flow/settings.tcl
set_thread_count $threads

set layout $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Corner views and extraction rules
# With several corners loaded, a written view can take another corner's delays, so each corner
# runs in a session of its own with only its Liberty. The SRAMs have a typical view only.
set corner_libs [dict create \
    ss $slow_lib \
    tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $fast_lib]
set corner_rules [dict create \
    ss $slow_rc_rules \
    tt $kit_rc_dir/rules.openrcx.sky130A.nom.calibre \
    ff $fast_rc_rules]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, expected one of [dict keys $corner_libs]"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [dict get $corner_libs $corner]
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $layout

# Parasitics
# The via resistances come from the platform's values, as in the flow's own extraction.
source $platform_dir/setRC.tcl
file mkdir $out_dir
set spef $out_dir/$design\_$corner.spef
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
write_spef $spef
read_spef $spef

# Functional constraints without the input drivers
# A driving cell of the ports would be counted into every arc of the view and again by the
# chip's own driver, so the view is written from a copy of the SDC without it.
set channel [open constraints/func.sdc]
set lines [split [read $channel] \n]
close $channel
set model_sdc $out_dir/$design\_model_func.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Timing view
write_timing_model -library_name $design\_$corner -cell_name $design $out_dir/$design\_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
