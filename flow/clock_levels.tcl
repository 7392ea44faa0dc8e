# Clock tree levels and slews, shared by the flow's reports and the project's clock check
# The levels of clk_core end at the outputs of the clock gates (or of the head cell of the
# ungated loads), at the outputs of the trunk's taps, and at the clock pins.

proc clock_cell_kind {master} {
    if {[string match *dlclkp* $master]} {
        return gate
    }
    if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        return [expr {[string match *inv* $master] ? "inverter" : "buffer"}]
    }
    return ""
}

proc clock_cell_input {inst} {
    if {[clock_cell_kind [[$inst getMaster] getName]] eq "gate"} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Database pin of a timing pin name; a layout read from DEF keeps the escapes of its names.
proc db_iterm {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [file tail $name]]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Every pin of a clock's network below its port: the tree cells' inputs and outputs and the clock
# pins that it reaches. Returns a dict of pin name to kind (tree, gate or sink).
proc clock_network_pins {port} {
    set pins {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set kind [clock_cell_kind [[$inst getMaster] getName]]
            if {[$iterm isOutputSignal]} {
                dict set pins [iterm_name $iterm] [expr {$kind eq "gate" ? "gate" : "tree"}]
                continue
            }
            if {$kind ne "" && $iterm eq [clock_cell_input $inst]} {
                dict set pins [iterm_name $iterm] [expr {$kind eq "gate" ? "gate" : "tree"}]
                set output [clock_cell_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } else {
                dict set pins [iterm_name $iterm] sink
            }
        }
    }
    return $pins
}

# Tree cells of the network whose masters are not clock cells
proc clock_data_cells {port} {
    set cells {}
    dict for {name kind} [clock_network_pins $port] {
        if {$kind ne "tree"} {
            continue
        }
        set inst [[db_iterm $name] getInst]
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__clk* $master]} {
            dict set cells [$inst getName] $master
        }
    }
    return $cells
}

# Worst slew over the network's pins: count, worst slew, its pin, and the pins over the limit
proc clock_network_slew {port limit} {
    set worst 0.0
    set where ""
    set over {}
    set pins [clock_network_pins $port]
    dict for {name kind} $pins {
        set pin [get_pins $name]
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
        }
        if {$slew > $worst} {
            set worst $slew
            set where $name
        }
        if {$slew > $limit} {
            lappend over $name
        }
    }
    return [list [dict size $pins] $worst $where $over]
}

# Path of tree cells from the port to a clock pin, root first, as {inst inverting} pairs
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set kind [clock_cell_kind [[$driver getMaster] getName]]
        if {$kind eq ""} {
            break
        }
        set cells [linsert $cells 0 [list $driver [expr {$kind eq "inverter"}]]]
        set net [[clock_cell_input $driver] getNet]
    }
    return $cells
}

# Late arrival of the edge at a tree cell's output that becomes the rising edge at the sink
proc clock_edge_arrival {inst inversions} {
    set pin [get_pins [iterm_name [clock_cell_output $inst]]]
    return [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
}

# Worst delay of each level over clk_core's clock pins: a dict of level to {delay pin}. A pin
# whose path has no gate or head, or no tap, is returned under the key missing.
proc clock_level_delays {sinks head_pattern tap_pattern} {
    set levels [dict create gate {0.0 ""} trunk {0.0 ""} leaf {0.0 ""}]
    set missing {}
    foreach name $sinks {
        set pin [get_pins $name]
        set sink_arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $sink_arrival] || abs($sink_arrival) > 1e6} {
            continue
        }
        set iterm [db_iterm $name]
        if {$iterm eq "NULL"} {
            lappend missing $name
            continue
        }
        set path [clock_path_cells $iterm]
        set root ""
        set tap ""
        set below 0
        set index [llength $path]
        foreach cell [lreverse $path] {
            incr index -1
            lassign $cell cell_inst inverting
            set cell_name [$cell_inst getName]
            if {$tap eq "" && [string match $tap_pattern $cell_name]} {
                set tap [list $cell_inst $below]
            }
            if {[clock_cell_kind [[$cell_inst getMaster] getName]] eq "gate" || [string match $head_pattern $cell_name]} {
                set root [list $cell_inst $below]
            }
            set below [expr {$below + $inverting}]
        }
        if {$root eq "" || $tap eq ""} {
            lappend missing $name
            continue
        }
        set root_arrival [clock_edge_arrival {*}$root]
        set tap_arrival [clock_edge_arrival {*}$tap]
        foreach {level delay where} [list gate $root_arrival [[lindex $root 0] getName] \
            trunk [expr {$tap_arrival - $root_arrival}] [[lindex $tap 0] getName] \
            leaf [expr {$sink_arrival - $tap_arrival}] $name] {
            if {$delay > [lindex [dict get $levels $level] 0]} {
                dict set levels $level [list $delay $where]
            }
        }
    }
    if {[llength $missing]} {
        dict set levels missing $missing
    }
    return $levels
}

# Level table of clk_core and the worst slew of each clock network, for the stage reports
proc report_clock_levels {} {
    global clock_level_budget clock_head_name clock_tap_name
    set sinks [lmap pin [all_registers -clock clk_core -clock_pins] { get_full_name $pin }]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {clk0 clk1} {
                set iterm [$inst findITerm $name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend sinks [iterm_name $iterm]
                }
            }
        }
    }
    set sinks [lmap name $sinks {
        set iterm [db_iterm $name]
        expr {$iterm eq "NULL" || [clock_cell_kind [[[$iterm getInst] getMaster] getName]] eq "gate" ? [continue] : $name}
    }]
    set levels [clock_level_delays $sinks $clock_head_name $clock_tap_name]
    if {[dict exists $levels missing]} {
        puts "Clock levels: [llength [dict get $levels missing]] clk_core pins reach no gate or head cell and tap"
        return
    }
    puts [format "%-6s %9s %9s  %s" level budget_ns worst_ns at]
    foreach level {gate trunk leaf} {
        lassign [dict get $levels $level] delay where
        puts [format "%-6s %9.3f %9.3f  %s" $level [dict get $clock_level_budget $level] $delay $where]
    }
    foreach port {clk_core s_axi_aclk} {
        lassign [clock_network_slew $port 0.75] count worst where over
        puts [format "Clock slew %s: %d pins, worst %.3f ns at %s, %d over 0.75 ns" $port $count $worst $where [llength $over]]
        set data [clock_data_cells $port]
        puts "Clock cells of $port that are not clock cells: [dict size $data] [lrange [dict values $data] 0 4]"
    }
}
