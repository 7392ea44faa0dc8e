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
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv|dlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Taps below a strip driver, through the trunk's own cells
proc branch_taps {net} {
    set taps {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[string match clock_*_tap_* [$inst getName]]} {
                lappend taps $inst
            } elseif {[string match clock_* [$inst getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $taps
}

proc room {taps latest} {
    global tap_sinks
    return [tcl::mathfunc::min {*}[lmap tap $taps { expr {$latest - [latest_arrival [dict get $tap_sinks $tap]]} }]]
}

# Balance of the taps
# The tree builder balances the loads of each tap but not the taps against each other, and a
# tap's depth follows its load count. So the balance cells of an earlier round are taken out,
# each branch from a strip driver is held back, by buffers ahead of the driver, as far as all its
# taps allow, and then each tap at its input, until every tap's latest load is within half a
# buffer of the latest tap's at the slow corner. The buffers go ahead of the cells they hold
# back, so that the long trunk nets keep their global routes when the balance is redone there.
proc balance_clock_taps {estimate} {
    global clock_balance_cell clock_balance_step clock_gate_offset tap_sinks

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

    foreach inst [[block] getInsts] {
        if {![regexp {^clock_(.+)_driver_[0-9]+$} [$inst getName] -> domain]} {
            continue
        }
        set driven [output_net $inst]
        set taps [branch_taps $driven]
        lassign [inst_centre $inst] x y
        set step $clock_balance_step
        set left [room $taps $latest]
        set cells 0
        while {$left > $step / 2 && $step > 0 && $cells < 8} {
            insert_level [list [$inst findITerm A]] $clock_balance_cell $x [expr {$y - $clock_gate_offset}] clock_${domain}_hold
            estimate_parasitics $estimate
            set before $left
            set left [room $taps $latest]
            set step [expr {$before - $left}]
            incr cells
        }
        puts [format "Clock branch %s: %d taps, %d balance cells, %.3f ns left to the latest tap" [$inst getName] \
            [llength $taps] $cells $left]
    }

    dict for {tap sinks} $tap_sinks {
        regexp {^clock_(.+)_tap_[0-9]+$} [$tap getName] -> domain
        lassign [inst_centre $tap] x y
        set step $clock_balance_step
        set left [room [list $tap] $latest]
        set cells 0
        while {$left > $step / 2 && $step > 0 && $cells < 8} {
            lassign [insert_level [list [$tap findITerm A]] $clock_balance_cell $x [expr {$y - 5.0}] clock_${domain}_hold] input net
            estimate_parasitics $estimate
            set before $left
            set left [room [list $tap] $latest]
            set step [expr {$before - $left}]
            incr cells
        }
        puts [format "Clock tap %s: %d loads, %d balance cells, latest %.3f ns against %.3f ns" [$tap getName] \
            [llength $sinks] $cells [expr {$latest - $left}] $latest]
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
