# Depth and latest arrival of the scan_en tree at every scan enable pin, in mode shift at ss
# openroad -exit checks/scan_enable.tcl, with ENABLE_DEF and ENABLE_SPEF (the slow corner's parasitics)
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc stop {text} {
    puts "FAIL: $text"
    puts "scan enable: stopped"
    exit 1
}

# Limits of the specification (Scan)
set depth_limit 6
set arrival_limit 19.7

foreach name {ENABLE_DEF ENABLE_SPEF} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set layout $::env(ENABLE_DEF)
set spef $::env(ENABLE_SPEF)
set sdc constraints/shift.sdc
set kit_sram_lefs [lmap macro $sram_macros { file join $sram_dir lef $macro.lef }]
set kit_sram_libs [lmap macro $sram_macros { file join $sram_dir lib ${macro}_TT_1p8V_25C.lib }]
foreach input [concat [list $layout $spef $sdc $tech_lef $cell_lef $slow_lib] $kit_sram_lefs $kit_sram_libs] {
    if {![file exists $input]} {
        stop "missing input $input"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $kit_sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_def $layout
read_spef $spef

# The port budgets count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "scan enable: $layout with $spef at ss_100C_1v60, mode shift"

set block [ord::get_db_block]

proc cell_of {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(clk)?(buf|inv|dlygate|clkdlybuf|bufinv|dlymetal)} [cell_of $inst]]
}

# Tree
# A walk from the port through buffers and inverters; every scan enable pin that it meets gets
# the number of repeaters above it. Any other load of the tree but an antenna diode is a fault,
# since the port is meant to reach the enables alone.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no scan_en port or net"
}
set depths {}
set others {}
set repeaters 0
set inverted {}
set seen {}
set queue [list [list [$port getNet] 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level inversions
    if {[dict exists $seen [$net getId]]} {
        fail "scan_en tree reaches net [$net getName] twice"
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]/$pin
        if {[string match *diode* [cell_of $inst]]} {
            continue
        }
        if {$pin eq "SCE"} {
            dict set depths $name $level
            if {$inversions % 2} {
                lappend inverted $name
            }
        } elseif {[is_repeater $inst]} {
            set output NULL
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            incr repeaters
            if {$output eq "NULL"} {
                continue
            }
            set flip [string match *inv* [cell_of $inst]]
            lappend queue [list $output [expr {$level + 1}] [expr {$inversions + $flip}]]
        } else {
            lappend others "$name ([cell_of $inst])"
        }
    }
}

# Every scan flop and clock gate of the layout must be in the tree.
set enables 0
set missing {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} {
        continue
    }
    incr enables
    if {![dict exists $depths [$inst getName]/SCE]} {
        lappend missing [$inst getName]/SCE
    }
}
if {!$enables} {
    stop "no scan enable pins in $layout"
}
if {[llength $missing]} {
    fail "[llength $missing] of $enables scan enable pins are not on the scan_en tree, such as [lindex $missing 0]"
}
if {[llength $others]} {
    fail "[llength $others] other loads on the scan_en tree, such as [lindex $others 0]"
}
if {[llength $inverted]} {
    fail "[llength $inverted] scan enable pins on the complement of scan_en, such as [lindex $inverted 0]"
}

# Depth: repeaters from the port to the deepest scan enable pin
set deepest ""
set depth -1
set histogram {}
dict for {name level} $depths {
    dict incr histogram $level
    if {$level > $depth} {
        set depth $level
        set deepest $name
    }
}
set spread [join [lmap level [lsort -integer [dict keys $histogram]] { string cat $level: [dict get $histogram $level] }] " "]
puts "scan enable: [dict size $depths] pins behind $repeaters repeaters, pins by depth $spread"
if {$depth > $depth_limit} {
    fail "deepest scan enable pin $deepest lies $depth repeaters down the tree, above the limit of $depth_limit"
} else {
    puts "ok: deepest scan enable pin $deepest lies $depth repeaters down the tree, limit $depth_limit"
}

# Latest arrival, from the port's input delay, and the setup slack
# The timer fills the arrivals that the properties read only once it has been asked for slack.
report_worst_slack -max -digits 3
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
set latest ""
set arrival 0.0
set worst inf
foreach name [dict keys $depths] {
    set pin [get_pins $name]
    set value [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set slack [get_property $pin slack_max]
    if {![timed $value] || ![timed $slack]} {
        fail "no arrival or setup check at $name"
        continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$latest eq "" || $value > $arrival} {
        set arrival $value
        set latest $name
    }
}
if {$latest eq ""} {
    stop "no arrival at any scan enable pin"
}

# The port's own arrival is read at the pin that its net drives.
set port_arrival ""
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set port_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
}
if {![timed $port_arrival]} {
    stop "no arrival at the scan_en port's load"
}
puts [format "scan enable: port arrival %.3f ns, tree %.3f ns, worst setup slack over the pins %.3f ns" \
    $port_arrival [expr {$arrival - $port_arrival}] $worst]
if {$arrival > $arrival_limit} {
    fail [format "latest scan enable arrival %.3f ns at %s, above the limit of %.1f ns" $arrival $latest $arrival_limit]
} else {
    puts [format "ok: latest scan enable arrival %.3f ns at %s, limit %.1f ns" $arrival $latest $arrival_limit]
}

if {$failures} {
    puts "scan enable: $failures failures in $layout"
    exit 1
}
puts "scan enable: passed, $layout"
