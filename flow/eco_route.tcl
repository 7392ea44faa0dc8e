# Revision A1: detailed routing of the changed nets, then the final database, DEF and netlist
source flow/eco.tcl
load_eco $eco_dir/2_gap_flag.odb

# Cells held
# Every cell is locked for the route and gets its own status back afterwards, so that the
# router can move wires only. The router cures antennas with metal alone here, since a diode or
# a repeater would be a new cell.
set statuses {}
set cell_count 0
foreach inst [[block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    incr cell_count
}

file mkdir $eco_dir/reports
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -bridge_antennas -output_drc $eco_dir/reports/route_drc.rpt -verbose 1

foreach inst [[block] getInsts] {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# Route checks
# Cells, antennas and opens. A new cell, a router violation or an antenna stops the stage.
set failures {}
if {[llength [[block] getInsts]] != $cell_count} {
    lappend failures "cell count changed from $cell_count to [llength [[block] getInsts]]"
}
check_antennas -report_file $eco_dir/reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    lappend failures "[ant::antenna_violation_count] antenna violations"
}
set opens [check_wiring]
if {$opens > 0} {
    lappend failures "$opens wiring faults"
}

# The check writes its report afresh; each violation in it begins with its type.
file delete $eco_dir/reports/route_drc.rpt
detailed_route -check_only -output_drc $eco_dir/reports/route_drc.rpt -verbose 0
if {![file exists $eco_dir/reports/route_drc.rpt]} {
    lappend failures "the router's check wrote no report"
} else {
    set channel [open $eco_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$violations > 0} {
        lappend failures "$violations router violations"
    }
}
foreach failure $failures {
    puts "ECO route: $failure"
}

# Final database, DEF and netlist
file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v
if {[llength $failures]} {
    error "the routed revision A1 has [llength $failures] faults"
}

# Timing of the changed paths at both corners, on extracted wires
extract_corners $eco_dir/final/$design
foreach scene {slow fast} {
    puts [format "Routed %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $scene \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}

# Each spare taken by the two change stages, with the worst path through its output (the
# flag register's D and Q for the flop)
proc path_slack {delay scene args} {
    with_output_to_variable text { report_checks -path_delay $delay -corner $scene -digits 3 {*}$args }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return none
    }
    return $slack
}

puts [format "%-28s %-9s %10s %10s" spare cell "setup ss" "hold ff"]
set outputs {}
set misses {}
foreach stage {1_saturate 2_gap_flag} {
    set channel [open $eco_dir/reports/$stage.txt]
    foreach line [split [read $channel] \n] {
        if {![regexp {^spare (\S+) (\S+)} $line -> name cell]} {
            continue
        }
        set inst [find_inst $name]
        if {[string match sdf* $cell]} {
            set paths [list [list -to [get_pins $name/D]] [list -from [get_pins $name/CLK]]]
        } else {
            set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : ""}
            }] ""]
            lappend outputs [get_pins $name/$output]
            set paths [list [list -through [get_pins $name/$output]]]
        }
        foreach path $paths {
            set setup [path_slack max slow {*}$path]
            set hold [path_slack min fast {*}$path]
            puts [format "%-28s %-9s %10s %10s" $name $cell $setup $hold]
            if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 0 || $hold < 0} {
                lappend misses $name
            }
        }
    }
    close $channel
}

# Worst changed paths in full
report_checks -path_delay max -corner slow -through $outputs -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -through $outputs -fields {slew cap fanout} -digits 3

# A changed path that misses, or that has no timed path, stops the stage after the reports,
# unless signoff/pending lists the miss as the matching slack item of A1's sign-off.
set listed ""
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(akikiki_cmd_a1:slack:\S+)} $line -> key]} {
            foreach item {setup/func/ss_100C_1v60 hold/func/ff_n40C_1v95} {
                if {[string match $key akikiki_cmd_a1:slack:$item]} {
                    set listed $key
                }
            }
        }
    }
    close $channel
}
if {[llength $misses] && $listed ne ""} {
    puts "changed paths miss at [llength $misses] spares, listed in signoff/pending as $listed: [lsort -unique $misses]"
} elseif {[llength $misses]} {
    error "changed paths miss or are untimed at [llength $misses] spares: [lsort -unique $misses]"
}
