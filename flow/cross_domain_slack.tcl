# Setup and hold slack of the paths between clk_core and s_axi_aclk, at one corner
# CROSS_DEF is the routed layout, CROSS_SPEF its parasitics at CROSS_CORNER (ss or ff), and
# CROSS_OUT the table that this writes. Each corner runs in a session of its own with only its
# Liberty, as sign-off does.
source flow/settings.tcl
set_thread_count $threads

set corner $::env(CROSS_CORNER)
set corner_libs [dict create ss $slow_lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner, expected ss or ff"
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
read_def $::env(CROSS_DEF)
read_spef $::env(CROSS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# 5% on-chip variation, late paths slow and early paths fast
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Worst path of each direction and check
# Every path launched by one clock and captured by the other is a crossing, since the two
# clocks have no synchronizer between them.
proc worst_path {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set channel [open $::env(CROSS_OUT) w]
foreach {from to} {clk_core s_axi_aclk s_axi_aclk clk_core} {
    foreach check {max min} {
        lassign [worst_path $from $to $check] slack start end
        set line [format "%s %s %s %s %.3f %s %s" $corner $from $to [expr {$check eq "max" ? "setup" : "hold"}] \
            $slack $start $end]
        puts $line
        puts $channel $line
    }
}
close $channel

# The worst slack of the whole corner, to compare with sign-off's
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
