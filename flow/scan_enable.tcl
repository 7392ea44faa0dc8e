# Scan enable tree from the places of the scan enable pins
source flow/common.tcl
load_stage 3_3_scan_chains

set db [ord::get_db]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|dlygate|clkdlybuf|bufinv|dlymetal)} [[$inst getMaster] getName]]
}

# Present tree
# Timed placement has already buffered scan_en. Its repeaters go, and every scan enable pin
# joins the port buffer's output again.
set port_net [[[block] findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] != 1 || ![is_repeater [[lindex $port_loads 0] getInst]]} {
    error "scan_en does not drive one port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[output_of $port_buffer] getNet]
$root_net rename scan_enable_port_net

set enables {}
set old_cells {}
set old_nets {}
set queue [list $root_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            lappend enables $iterm
        } elseif {[is_repeater $inst]} {
            lappend old_cells $inst
            set output [[output_of $inst] getNet]
            if {$output ne "NULL"} {
                lappend old_nets $output
                lappend queue $output
            }
        } else {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan enable"
        }
    }
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach iterm $enables {
    $iterm disconnect
    $iterm connect $root_net
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "Scan enable: [llength $old_cells] repeaters removed, [llength $enables] scan enable pins"

# Core, root and macro rows
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
lassign [inst_centre $port_buffer] root_x root_y

set rows {}
set row_macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} {
        continue
    }
    set box [$inst getBBox]
    set bottom [format %.1f [microns [$box yMin]]]
    dict set rows $bottom [expr {max([microns [$box yMax]], [dict exists $rows $bottom] ? [dict get $rows $bottom] : 0.0)}]
    dict lappend row_macros $bottom [list [microns [$box xMin]] [microns [$box xMax]]]
}
set rows [lsort -real -stride 2 -index 0 $rows]

# Logic strips, north to south, each as {low high} and with the channel centres of the macro row
# below it; the macro rows' gaps are the only ways between two strips.
set strips {}
set floor $core_bottom
set below {}
foreach {bottom top} [concat $rows [list $core_top $core_top]] {
    set low [expr {$floor == $core_bottom ? $floor : $floor + $keepout}]
    set high [expr {$bottom == $core_top ? $core_top : $bottom - $keepout}]
    if {$high - $low >= $clock_strip_min} {
        lappend strips [list $low $high $below]
    }
    set floor $top
    set below {}
    if {[dict exists $row_macros $bottom]} {
        set edge $core_left
        foreach span [concat [lsort -real -index 0 [dict get $row_macros $bottom]] [list [list $core_right $core_right]]] {
            if {[lindex $span 0] - $edge >= $clock_channel_min} {
                lappend below [expr {($edge + [lindex $span 0]) / 2}]
            }
            set edge [lindex $span 1]
        }
    }
}
set strips [lsort -real -decreasing -index 0 $strips]

proc channels_below {index} {
    global strips
    return [lindex $strips $index 2]
}

# Strip of a point: the strip that holds it, else the nearest one
proc strip_of {y} {
    global strips
    set best 0
    set best_distance inf
    set index 0
    foreach strip $strips {
        lassign $strip low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
set root_strip [strip_of $root_y]

# Cells of the tree
# The port buffer drives the long nets to the strips, so it takes the tree's own cell.
$port_buffer swapMaster [$db findMaster sky130_fd_sc_hd__[dict get $scan_enable_cells port]]
set level_count [dict create]
set tree_cells [list $port_buffer]
set tree_nets [list $root_net]
set net_levels [dict create $root_net port]
proc add_cell {level x y loads} {
    global db scan_enable_cells level_count tree_cells tree_nets net_levels
    set master [$db findMaster sky130_fd_sc_hd__[dict get $scan_enable_cells $level]]
    dict incr level_count $level
    set number [dict get $level_count $level]
    set inst [odb::dbInst_create [block] $master scan_enable_${level}_$number]
    set net [odb::dbNet_create [block] scan_enable_${level}_net_$number]
    [output_of $inst] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set x [expr {$x - [microns [$master getWidth]] / 2}]
    set y [expr {$y - [microns [$master getHeight]] / 2}]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    lappend tree_cells $inst
    lappend tree_nets $net
    dict set net_levels $net $level
    return [input_of $inst]
}

proc centroid {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

# Groups of at most limit items {x y ...} and of at most span in width and height together: cut
# across the longer side into two parts, each with a whole number of the groups to come
proc bisect {items limit span} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1 && ($width + $height <= $span || $count < 2)} {
        return [list $items]
    }
    set groups [expr {max(2, $groups)}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [bisect [lrange $sorted $cut end] $limit $span]]
}

# Scan enable pins by strip and section
# The clock gates sit beside the clock pin once the clock tree is built, so their pins take a
# leaf of their own beside the root.
set sections [expr {max(1, int(round($core_width / $scan_enable_section_pitch)))}]
set section_width [expr {$core_width / $sections}]
set gate_pins {}
set pins {}
foreach iterm $enables {
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gate_pins $iterm
        continue
    }
    lassign [inst_centre $inst] x y
    set section [expr {min($sections - 1, max(0, int(($x - $core_left) / $section_width)))}]
    dict lappend pins [list [strip_of $y] $section] [list $x $y $iterm]
}

# Leaves, nodes and section drivers
set strip_sections {}
dict for {key items} $pins {
    lassign $key strip section
    lassign [lindex $strips $strip] low high
    set leaves {}
    foreach group [bisect $items $scan_enable_leaf_pins $scan_enable_leaf_span] {
        lassign [centroid $group] x y
        lappend leaves [list $x $y [add_cell leaf $x $y [lmap item $group { lindex $item 2 }]]]
    }
    set nodes {}
    foreach group [bisect $leaves $scan_enable_node_leaves $scan_enable_node_span] {
        lassign [centroid $group] x y
        lappend nodes [list $x $y [add_cell node $x $y [lmap item $group { lindex $item 2 }]]]
    }
    set x [lindex [centroid $nodes] 0]
    set y [expr {$strip in $scan_enable_edge_strips ? $high - 3.0 : ($low + $high) / 2}]
    dict lappend strip_sections $strip [list $x $y [add_cell section $x $y [lmap item $nodes { lindex $item 2 }]]]
    puts [format "Scan enable: strip %d section %d, %d pins, %d leaves, %d nodes, driver at %.0f %.0f um" \
        $strip $section [llength $items] [llength $leaves] [llength $nodes] $x $y]
}

# Halves and relays
# The sections of a strip are split into a western and an eastern half, each with a driver where
# its way from the root enters the strip. Through each macro row on the way, a half takes the
# channel that makes the way to its sections shortest, and a strip passed on the way holds a
# relay in line with the next channel. The root strip's halves sit at the root.
set root_loads {}
foreach strip [lsort -integer [dict keys $strip_sections]] {
    set sections [lsort -real -index 0 [dict get $strip_sections $strip]]
    set middle [expr {([llength $sections] + 1) / 2}]
    foreach half [list [lrange $sections 0 [expr {$middle - 1}]] [lrange $sections $middle end]] {
        if {![llength $half]} {
            continue
        }
        set target [lindex [centroid $half] 0]
        set way [list [list $root_x $root_y]]
        set x $root_x
        for {set step $root_strip} {$step < $strip} {incr step} {
            set x [lindex [lsort -real -index 1 [lmap channel [channels_below $step] {
                list $channel [expr {abs($channel - $x) + abs($channel - $target)}]
            }]] 0 0]
            lassign [lindex $strips [expr {$step + 1}]] low high
            lappend way [list $x [expr {$step + 1 in $scan_enable_edge_strips ? $high - 3.0 : ($low + $high) / 2}]]
        }
        lassign [lindex $way end] x y
        set loads [list [add_cell half $x $y [lmap section $half { lindex $section 2 }]]]
        for {set stop [expr {[llength $way] - 2}]} {$stop >= 1} {incr stop -1} {
            lassign [lindex $way $stop] x y
            set loads [list [add_cell relay [lindex $way [expr {$stop + 1}] 0] $y $loads]]
        }
        lappend root_loads {*}$loads
        puts [format "Scan enable: strip %d, half of %d sections entered at %.0f %.0f um through %d relays" $strip \
            [llength $half] {*}[lindex $way end] [expr {max(0, [llength $way] - 2)}]]
    }
}
lappend root_loads [add_cell gates $root_x [expr {$root_y - 10.0}] $gate_pins]

# Roots
# The port buffer keeps the drivers of its own strip and the gates' leaf. Two more port buffers
# beside it take the western and the eastern drivers of the strips further south, since one net
# to all of them ran about 3 mm on the 55% outline and left 0.93 ns of slew at ss.
set south_loads [dict create west {} east {}]
foreach iterm $root_loads {
    lassign [inst_centre [$iterm getInst]] x y
    if {[strip_of $y] == $root_strip} {
        $iterm connect $root_net
    } else {
        dict lappend south_loads [expr {$x < $root_x ? "west" : "east"}] $iterm
    }
}
foreach side {west east} offset {-10.0 10.0} {
    set loads [dict get $south_loads $side]
    if {[llength $loads]} {
        [add_cell port [expr {$root_x + $offset}] $root_y $loads] connect $port_net
    }
}

# The repairs that follow may not buffer or remove any of it.
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
puts "Scan enable: [llength $tree_cells] cells, [join [lmap {level count} $level_count { string cat $count " " $level }] {, }]"

# Estimated slew at the slow corner, by level
# scan_en switches in shift alone, so its constant is lifted for the report. The clock gates
# move beside the clock pin only with the clock tree, so their leaf's figure means little here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst [dict create]
dict for {net level} $net_levels {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {![dict exists $worst $level] || $slew > [lindex [dict get $worst $level] 0]} {
            dict set worst $level [list $slew $name]
        }
    }
}
dict for {level entry} $worst {
    puts [format "Scan enable: %-7s worst estimated slew %.3f ns at %s" $level {*}$entry]
}
set_case_analysis 0 [get_ports scan_en]

save_stage 3_3_scan_enable
