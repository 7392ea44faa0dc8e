# Checks of the routed block for CI: constraints, macros, supplies, routing and routed slack
source flow/common.tcl
read_libraries
read_db $run_dir/5_route.odb
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc pass {text} {
    puts "ok: $text"
}

# Constraints
# Every warning while the SDC is read counts, since each names something that matches nothing.
set sdc_log [open $run_dir/logs/check_route_sdc.log w]
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_constraints }
puts $sdc_log $sdc_messages
close $sdc_log
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages]
if {$unmatched} {
    fail "$unmatched warnings while reading the constraints, such as [lindex [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages] 0]"
} else {
    pass "constraints read without warnings"
}
# After the tree the input budgets name a reference pin, and the layout tool then lists the
# unused input ports (address bits 1 and 0 of the bus) as unconstrained endpoints, though they
# drive nothing; OpenROAD does not. Such ports are named, every other entry fails.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set unused {}
foreach line [split $unconstrained \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set port [[block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
        lappend unused $name
    } else {
        lappend endpoints $name
    }
}
if {[llength $endpoints] || ([string trim $unconstrained] ne "" && ![llength $unused])} {
    fail "unconstrained endpoints: [string range [string trim $unconstrained] 0 300]"
} else {
    pass "no unconstrained endpoint[expr {[llength $unused] ? ", apart from the unused inputs [join $unused {, }]" : ""}]"
}

# SRAMs
# Each lies inside the core on the manufacturing grid, fixed, and clear of the others.
set grid [[[block] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach macro $macros index [lsearch -all $macros *] {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$macro getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$macro getName] off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    fail "[llength $illegal] illegal SRAMs: [join [lrange $illegal 0 4] {, }]"
} else {
    pass "[llength $macros] SRAMs inside the core, on the grid, fixed and apart"
}
if {[catch {check_placement} message]} {
    fail "placement: $message"
} else {
    pass "placement legal"
}

# Supplies
# Every supply pin is on its net, and each net's grid is whole.
set supply_nets [dict create POWER $power_net GROUND $ground_net]
set loose {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins off their nets, such as [lindex $loose 0]"
} else {
    pass "every supply pin on $power_net or $ground_net"
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    } else {
        pass "grid of $net whole"
    }
}

# Routing
# A signal net with more than one pin has wires, and the router's last report holds no marker.
set unrouted {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
} else {
    pass "every signal net routed"
}
set drc_report $run_dir/reports/route_drc.rpt
if {![file exists $drc_report]} {
    fail "no router report $drc_report"
} else {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers} {
        fail "$markers router violations in $drc_report"
    } else {
        pass "no router violation"
    }
}

# Routed slack
# Negative slack fails unless signoff/pending lists the matching slack item of sign-off.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+:\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}
extract_corners $run_dir/reports/check_route
foreach {scene corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    foreach {side check} {max setup min hold} {
        set slack [worst_slack -$side -corner $scene]
        set item $design:slack:$check/func/$corner
        set listed ""
        foreach key $pending {
            if {[string match $key $item]} {
                set listed $key
            }
        }
        if {$slack >= 0} {
            pass [format "%s slack %.3f ns at %s" $check $slack $scene]
        } elseif {$listed ne ""} {
            pass [format "%s slack %.3f ns at %s, listed in signoff/pending as %s" $check $slack $scene $listed]
        } else {
            fail [format "%s slack %.3f ns at %s (TNS %.3f ns)" $check $slack $scene [total_negative_slack -$side -corner $scene]]
        }
    }
}

if {$failures} {
    puts "check_route: $failures failures"
    exit 1
}
puts "check_route: passed"
