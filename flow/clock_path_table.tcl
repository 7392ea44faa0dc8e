# Stage table of clk_core's latest and earliest clock pins at the slow corner, for the run records
# openroad -exit flow/clock_path_table.tcl, with CLOCK_PATH_DEF and CLOCK_PATH_SPEF; a SPEF of
# "estimate" takes placement estimates, for a layout before routing.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_levels.tcl]

foreach name {CLOCK_PATH_DEF CLOCK_PATH_SPEF} {
    if {![info exists ::env($name)] || ($::env($name) ne "estimate" && ![file exists $::env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $::env(CLOCK_PATH_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_PATH_SPEF) eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
} else {
    read_spef $::env(CLOCK_PATH_SPEF)
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set layer ""
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {$previous ne ""} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + double($step) / $unit}]
                }
                set previous $point
            }
            6 - 7 {
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    return $lengths
}

# Routed length and its main layers, or the span of the pins on an unrouted layout
proc wire_text {net} {
    set lengths [layer_lengths $net]
    if {![dict size $lengths]} {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
        return [format "%.0f um span" $span]
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set layers [lmap {layer length} [lsort -stride 2 -real -decreasing -index 1 $lengths] {
        expr {$length >= 0.1 * $total ? $layer : [continue]}
    }]
    return [format "%.0f um %s" $total [join $layers /]]
}

proc pin_arrival {name edge} {
    return [get_property [get_pins $name] arrival_max_$edge]
}

proc short_name {name} {
    return [expr {[string length $name] > 34 ? "...[string range $name end-30 end]" : $name}]
}

# Clock pins of clk_core: registers and SRAM clock pins
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list $arrival $name]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_macros} {
        foreach port {clk0 clk1} {
            set iterm [$inst findITerm $port]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set name [iterm_name $iterm]
                lappend sinks [list [pin_arrival $name rise] $name]
            }
        }
    }
}
set sinks [lsort -real -index 0 $sinks]
puts [format "clk_core: %d clock pins, %.3f to %.3f ns at the slow corner" [llength $sinks] [lindex $sinks 0 0] [lindex $sinks end 0]]

# One row for each stage of the path: level, cell, its output net's fanout, wire and layers, the
# cell's delay, the wire's delay to the next stage, and the arrival at the next stage's input
proc path_table {title sink} {
    global clock_tap_name clock_head_name
    set iterm [db_iterm $sink]
    set path [clock_path_cells $iterm]
    set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]

    set rows {}
    set edge rise
    set first_input [iterm_name [clock_cell_input [lindex $path 0 0]]]
    set arrival [pin_arrival $first_input rise]
    lappend rows [list "pin" "clk_core (port)" [llength [$port_net getITerms]] [wire_text $port_net] "" [format %.3f $arrival] [format %.3f $arrival]]
    # A path that meets no clock gate or head cell is an ungated branch of a tree without a trunk.
    # Below the gate of a tree without taps, the levels are not told apart.
    set gated 0
    set tapped 0
    foreach cell $path {
        set inst [lindex $cell 0]
        if {[clock_cell_kind [[$inst getMaster] getName]] eq "gate" || [string match $clock_head_name [$inst getName]]} {
            set gated 1
        }
        if {[string match $clock_tap_name [$inst getName]]} {
            set tapped 1
        }
    }
    set seen_root 0
    set seen_tap 0
    foreach cell $path next [concat [lrange $path 1 end] [list {}]] {
        lassign $cell inst inverting
        set name [$inst getName]
        set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
        set input [iterm_name [clock_cell_input $inst]]
        set output [clock_cell_output $inst]
        set in_arrival [pin_arrival $input $edge]
        if {$inverting} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set out_arrival [pin_arrival [iterm_name $output] $edge]
        set next_pin [expr {$next eq "" ? $sink : [iterm_name [clock_cell_input [lindex $next 0]]]}]
        set next_arrival [pin_arrival $next_pin $edge]
        if {!$gated} {
            set level ungated
        } elseif {!$seen_root} {
            set level "pin to gate"
        } elseif {!$tapped} {
            set level "below gate"
        } elseif {!$seen_tap} {
            set level trunk
        } else {
            set level leaf
        }
        if {[clock_cell_kind [[$inst getMaster] getName]] eq "gate" || [string match $clock_head_name $name]} {
            set seen_root 1
        } elseif {$seen_root && [string match $clock_tap_name $name]} {
            set seen_tap 1
        }
        set net [$output getNet]
        lappend rows [list $level "[short_name $name] ($master)" [expr {[llength [$net getITerms]] - 1}] [wire_text $net] \
            [format %.3f [expr {$out_arrival - $in_arrival}]] [format %.3f [expr {$next_arrival - $out_arrival}]] [format %.3f $next_arrival]]
    }
    lappend rows [list "sink" [short_name $sink] "" "" "" "" [format %.3f [pin_arrival $sink rise]]]

    set heads {level cell fanout wire cell_ns wire_ns arrival_ns}
    set widths {}
    foreach column [lindex [list $heads] 0] index [lsearch -all $heads *] {
        lappend widths [tcl::mathfunc::max [string length $column] {*}[lmap row $rows { string length [lindex $row $index] }]]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts "\n$title: $sink"
    puts $rule
    puts [join [lmap column $heads width $widths { format %-*s $width $column }] "  "]
    puts $rule
    foreach row $rows {
        puts [join [lmap value $row width $widths { format %-*s $width $value }] "  "]
    }
    puts $rule
}

path_table "Latest clock pin" [lindex $sinks end 1]
path_table "Earliest clock pin" [lindex $sinks 0 1]
