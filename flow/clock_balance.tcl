# Clock trunk cells and the balance of its taps, on placement estimates or global routes
proc signal_term {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
}

# One cell of cell's master that takes over the given loads, with its input on their net
proc insert_level {iterms cell x y name} {
    set master [[ord::get_db] findMaster $cell]
    set source [[lindex $iterms 0] getNet]
    set count [llength [[block] getInsts]]
    while {[[block] findInst ${name}_$count] ne "NULL" || [[block] findNet ${name}_net_$count] ne "NULL"} {
        incr count
    }
    set inst [odb::dbInst_create [block] $master ${name}_$count]
    set net [odb::dbNet_create [block] ${name}_net_$count]
    $net setSigType CLOCK
    [$inst findITerm [signal_term $master INPUT]] connect $source
    [$inst findITerm [signal_term $master OUTPUT]] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    return [list [$inst findITerm [signal_term $master INPUT]] $net]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc latest_arrival {iterms} {
    return [tcl::mathfunc::max {*}[lmap iterm $iterms {
        get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]]
}

# Clock pins below a net, through the buffers and inverters of the tree
# Antenna diodes and the open-ended cells that antenna repair puts on clock nets are no sinks:
# a diode below an inverter reads the clock's falling edge, and once took the routed balance's
# latest pin to 7.6 ns.
proc tree_sinks {net} {
    global antenna_diode
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $antenna_diode} {
                continue
            }
            if {[regexp {__(clk)?(buf|inv|dlybuf)[a-z0-9]*_[0-9]+$} $master]} {
                set output [output_net $inst]
                if {$output ne "" && $output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc earliest_arrival {iterms} {
    return [tcl::mathfunc::min {*}[lmap iterm $iterms {
        get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc tap_arrival {tap} {
    return [get_property [get_pins [$tap getName]/[[[output_iterm $tap] getMTerm] getName]] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Arrival at the output of the clock gate or head buffer above a tap. Every branch has an even
# number of inverters from there to the tap's output, so the rising edges match.
proc tap_root_arrival {tap} {
    set inst $tap
    while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master] || [string match clock_*_head_* [$inst getName]]} {
            return [get_property [get_pins [$inst getName]/[[[output_iterm $inst] getMTerm] getName]] arrival_max_rise]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set inst [net_driver [$input getNet]]
    }
    error "no clock gate or head above [$tap getName]"
}

# Delay of the balance cells right ahead of a tap
proc balance_delay_above {tap} {
    set delay 0.0
    set inst [net_driver [[$tap findITerm A] getNet]]
    while {$inst ne "NULL" && [regexp {^clock_[a-z]+_(hold|routed)} [$inst getName]]} {
        set output [get_property [get_pins [$inst getName]/[[[output_iterm $inst] getMTerm] getName]] arrival_max_rise]
        set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set delay [expr {$delay + $output - $input}]
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return $delay
}

# Longest trunk of any tap without its balance cells, the time that the slowest branch needs
# from its root to its tap
proc natural_trunk {taps} {
    return [tcl::mathfunc::max {*}[lmap tap $taps { expr {[tap_arrival $tap] - [tap_root_arrival $tap] - [balance_delay_above $tap]} }]]
}

# Balance of the taps
# The tree builder balances the loads of each tap but not the taps against each other, and a
# tap's depth follows its load count. The skew limit leaves a window below the latest clock
# pin, less a margin for routing, so a tap is held back only until its earliest pin lies inside
# that window, and never past the latest pin. Its delay cells go ahead of the tap while its
# trunk, from the gate or head buffer to the tap, stays within the longest natural trunk and the
# trunk budget less a reserve, and below the tap after that while its leaf level stays within the
# leaf budget less the reserve, so that the padding never takes a level over its budget; a tap
# that would need more keeps the rest of its skew. The cells of an earlier round are taken out first, so that the balance can be redone
# on global routes.
proc balance_clock_taps {estimate} {
    global clock_balance_cell clock_balance_step clock_skew_limit clock_balance_margin tap_sinks \
        clock_level_budget clock_level_reserve

    foreach inst [[block] getInsts] {
        if {[string match clock_* [$inst getName]]} {
            unset_dont_touch [get_cells [$inst getName]]
            unset_dont_touch [get_nets [[output_net $inst] getName]]
            unset_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
        }
    }
    foreach inst [[block] getInsts] {
        if {![string match clock_*_hold_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [output_net $inst]
        foreach iterm [input_loads $output] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics $estimate
    set tap_sinks {}
    foreach inst [[block] getInsts] {
        if {[string match clock_*_tap_* [$inst getName]]} {
            dict set tap_sinks $inst [tree_sinks [output_net $inst]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap {tap sinks} $tap_sinks { latest_arrival $sinks }]]
    set natural [natural_trunk [dict keys $tap_sinks]]
    set trunk_cap [expr {min($natural, [dict get $clock_level_budget trunk] - $clock_level_reserve)}]
    set leaf_cap [expr {[dict get $clock_level_budget leaf] - $clock_level_reserve}]
    set floor [expr {$latest - $clock_skew_limit + $clock_balance_margin}]
    puts [format "Clock tap balance: latest pin %.3f ns, floor %.3f ns, longest natural trunk %.3f ns, trunk cap %.3f ns, leaf cap %.3f ns" \
        $latest $floor $natural $trunk_cap $leaf_cap]

    dict for {tap sinks} $tap_sinks {
        regexp {^clock_(.+)_tap_[0-9]+$} [$tap getName] -> domain
        lassign [inst_centre $tap] x y
        set step $clock_balance_step
        set root [tap_root_arrival $tap]
        set earliest [earliest_arrival $sinks]
        set above 0
        set below 0
        while {$floor - $earliest > $step / 2 && [latest_arrival $sinks] + $step <= $latest && $step > 0 && $above + $below < 8} {
            if {[tap_arrival $tap] + $step - $root <= $trunk_cap} {
                insert_level [list [$tap findITerm A]] $clock_balance_cell $x [expr {$y + 5.0}] clock_${domain}_hold
                incr above
            } elseif {[latest_arrival $sinks] + $step - [tap_arrival $tap] <= $leaf_cap} {
                insert_level [input_loads [output_net $tap]] $clock_balance_cell $x [expr {$y - 5.0}] clock_${domain}_hold
                incr below
            } else {
                break
            }
            estimate_parasitics $estimate
            set before $earliest
            set earliest [earliest_arrival $sinks]
            set step [expr {$earliest - $before}]
        }
        puts [format "Clock tap %s: %d loads, %d balance cells above and %d below, trunk %.3f ns, %.3f to %.3f ns against a floor of %.3f ns" \
            [$tap getName] [llength $sinks] $above $below [expr {[tap_arrival $tap] - $root}] $earliest [latest_arrival $sinks] $floor]
    }

    # The trunk stays as built: the repairs would buffer its long wires with data cells. The
    # taps' own nets are left to the tree builder's repair.
    foreach inst [[block] getInsts] {
        if {![string match clock_* [$inst getName]]} {
            continue
        }
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
        if {![string match clock_*_tap_* [$inst getName]]} {
            set_dont_touch [get_nets [[output_net $inst] getName]]
        }
    }
}
