# Clock trunk from the floorplan: inverter trunks from the clock pin to taps in the logic strips,
# balanced, with the tree builder on the leaf level under each tap
source flow/clock_balance.tcl

# Core, clock pin and macro rows
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set clock_port [[block] findBTerm clk_core]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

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

# Channels through each macro row: the gaps between its macros and at its ends
set channels {}
dict for {bottom spans} $row_macros {
    set edge $core_left
    foreach span [concat [lsort -real -index 0 $spans] [list [list $core_right $core_right]]] {
        if {[lindex $span 0] - $edge >= $clock_channel_min} {
            dict lappend channels $bottom [expr {($edge + [lindex $span 0]) / 2}]
        }
        set edge [lindex $span 1]
    }
}

# Channel of the macro row between two strips nearest to x
proc crossing_x {upper lower x} {
    global rows channels
    foreach {bottom top} $rows {
        if {$bottom >= [lindex $lower 1] && $top <= [lindex $upper 0]} {
            return [lindex [lsort -real -index 1 [lmap centre [dict get $channels $bottom] { list $centre [expr {abs($centre - $x)}] }]] 0 0]
        }
    }
    return $x
}

# Columns of the last macro row between two strips: the channel nearest to x, and where that
# lies more than the column reach from x, also the nearest channel on the other side of x, so
# that each half of the strip gets a column of its own and no strip node drives the whole strip.
proc crossing_columns {upper lower x} {
    global rows channels clock_column_reach
    foreach {bottom top} $rows {
        if {$bottom >= [lindex $lower 1] && $top <= [lindex $upper 0]} {
            set sorted [lsort -real -index 1 [lmap centre [dict get $channels $bottom] { list $centre [expr {abs($centre - $x)}] }]]
            set nearest [lindex $sorted 0 0]
            if {abs($nearest - $x) <= $clock_column_reach} {
                return [list $nearest]
            }
            foreach entry $sorted {
                if {([lindex $entry 0] < $x) != ($nearest < $x)} {
                    return [list $nearest [lindex $entry 0]]
                }
            }
            return [list $nearest]
        }
    }
    return [list $x]
}

# Logic strips
# A strip is the height between two macro rows, or between a row and the core edge, less the
# keep-outs. Strips run the full core width, and the middle row's ends fall to the nearer strip.
set strips {}
set floor $core_bottom
foreach {bottom top} [concat $rows [list $core_top $core_top]] {
    set low [expr {$floor == $core_bottom ? $floor : $floor + $keepout}]
    set high [expr {$bottom == $core_top ? $core_top : $bottom - $keepout}]
    if {$high - $low >= $clock_strip_min} {
        lappend strips [list $low $high]
    }
    set floor $top
}
set strips [lsort -real -decreasing -index 0 $strips]
set root_y [expr {[lindex $strips 0 1] - $clock_root_depth}]
foreach strip $strips {
    puts [format "Clock strip: %.1f to %.1f um" {*}$strip]
}

# Taps
# Each strip gets taps at equal spacing across the core, joined in pairs.
set core_width [expr {$core_right - $core_left}]
set taps_per_strip [expr {max(1, int(round($core_width / $clock_tap_pitch)))}]
set taps {}
set strip_index 0
foreach strip $strips {
    set y [expr {([lindex $strip 0] + [lindex $strip 1]) / 2}]
    for {set tap 0} {$tap < $taps_per_strip} {incr tap} {
        set x [expr {$core_left + ($tap + 0.5) * $core_width / $taps_per_strip}]
        lappend taps [list $strip_index [expr {$tap / 2}] $x $y]
    }
    incr strip_index
}
puts [format "Clock taps: %d strips, %d taps each, %.0f um apart" [llength $strips] $taps_per_strip \
    [expr {$core_width / $taps_per_strip}]]

# Pin place, so that an SRAM's clock pin goes to the tap on its own side of the macro row
proc iterm_location {iterm} {
    if {[catch {$iterm getAvgXY} place] || [llength $place] != 3 || ![lindex $place 0]} {
        return [inst_centre [$iterm getInst]]
    }
    return [list [microns [lindex $place 1]] [microns [lindex $place 2]]]
}

# Input capacitance of a cell at the slow corner, whose library is read first, in pF
proc clock_input_cap {cell} {
    set master [[ord::get_db] findMaster $cell]
    return [get_property [lindex [get_lib_pins */$cell/[signal_term $master INPUT]] 0] capacitance]
}

# Trunk of one clock net
# The net's loads go to their nearest tap. The levels are then inserted from the taps upwards:
# tap, pair (where taps share one), strip node and a strip driver beside the net's root. The
# driver and the strip node are inverters: one drives a millimetre of trunk wire in about 0.3 ns
# at the slow corner, a clock buffer in about 0.55 ns, and the wire's own load outweighs the
# inverter's larger input. With no pairs the tap is a clock buffer, whose input is a fifth of an
# inverter's, so a strip node's load is nearly all wire and every load still passes an even
# number of inverters.
proc build_trunk {net domain offset} {
    global taps strips root_x root_y clock_trunk_cell clock_tap_cell clock_strip_cell clock_driver_cell clock_tap_loads \
        clock_tap_spread_loads clock_tap_pitch \
        clock_pair_taps clock_node_load clock_wire_cap
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [iterm_location $iterm] x y
        set best 0
        set best_distance inf
        set index 0
        foreach tap $taps {
            set distance [expr {abs($x - [lindex $tap 2]) + abs($y - [lindex $tap 3])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        dict lappend loads $best $iterm
    }

    set tap_nets {}
    set trunk_nets {}
    set strip_taps {}
    # A tap with more loads than the limit is split by position, so that no leaf tree is deeper
    # than the others for its load count alone, and so is a large tap whose loads spread wider
    # than the tap pitch.
    dict for {index iterms} $loads {
        lassign [lindex $taps $index] strip slot x y
        set parts [expr {int(ceil([llength $iterms] / double($clock_tap_loads)))}]
        set load_xs [lmap iterm $iterms { lindex [iterm_location $iterm] 0 }]
        if {$parts == 1 && [llength $iterms] > $clock_tap_spread_loads &&
                [tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs] > $clock_tap_pitch} {
            set parts 2
        }
        set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [iterm_location $iterm] 0] $iterm }]]
        set size [expr {int(ceil([llength $sorted] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lmap entry [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 1 }]
            set group_x [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [iterm_location $iterm] 0 }]] / [llength $group]}]
            lassign [insert_level $group $clock_tap_cell [expr {$group_x + $offset}] $y clock_${domain}_tap] input output
            lappend tap_nets $output
            dict lappend strip_taps $strip [list $group_x $input]
            puts [format "Clock tap %s %d: %d loads at %.0f %.0f um" $domain $index [llength $group] $group_x $y]
        }
    }
    # Neighbouring taps of a strip share one pair inverter, so that no pair net spans more than
    # a few taps. With no pairs, the strip nodes drive the taps' inputs themselves.
    set strip_inputs {}
    if {$clock_pair_taps == 0} {
        dict for {strip entries} $strip_taps {
            foreach entry $entries {
                dict lappend strip_inputs $strip [lindex $entry 1]
            }
        }
        set strip_taps {}
    }
    dict for {strip entries} $strip_taps {
        set sorted [lsort -real -index 0 $entries]
        set y [lindex [lsearch -inline -index 0 $taps $strip] 3]
        for {set first 0} {$first < [llength $sorted]} {incr first $clock_pair_taps} {
            set group [lrange $sorted $first [expr {$first + $clock_pair_taps - 1}]]
            set xs [lmap entry $group { lindex $entry 0 }]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 + $offset}]
            lassign [insert_level [lmap entry $group { lindex $entry 1 }] $clock_trunk_cell $x $y clock_${domain}_pair] input output
            lappend trunk_nets $output
            dict lappend strip_inputs $strip [list $input]
        }
    }
    # A strip below the first is reached through the channels of the macro rows above it, the
    # nearest to the root first, and its strip nodes sit in the last of those channels' columns.
    # The pairs, or the taps where there are no pairs, on each side of that column share nodes,
    # nearest first, while a node's wire along the strip and its loads' inputs stay within the
    # node load, so that one node drives the far end of a strip without relays.
    dict for {strip iterms} $strip_inputs {
        set way [list $root_x]
        for {set step 1} {$step < $strip} {incr step} {
            lappend way [crossing_x [lindex $strips [expr {$step - 1}]] [lindex $strips $step] [lindex $way end]]
        }
        set columns [expr {$strip ? [crossing_columns [lindex $strips [expr {$strip - 1}]] [lindex $strips $strip] [lindex $way end]] : [list $root_x]}]
        set y [lindex [lsearch -inline -index 0 $taps $strip] 3]
        set node_load_cell [expr {$clock_pair_taps == 0 ? $clock_tap_cell : $clock_trunk_cell}]
        set inputs {}
        foreach column $columns {
            set strip_x [expr {$column + $offset}]
            foreach side {west east} {
                set members {}
                foreach iterm $iterms {
                    set x [lindex [iterm_location $iterm] 0]
                    set nearest [lindex [lsort -real -index 1 [lmap other $columns { list $other [expr {abs($other - $x)}] }]] 0 0]
                    if {$nearest != $column} {
                        continue
                    }
                    set distance [expr {$x - $strip_x}]
                    if {($side eq "west") == ($distance < 0)} {
                        lappend members [list [expr {abs($distance)}] $iterm]
                    }
                }
                set group {}
                foreach member [lsort -real -index 0 $members] {
                    lassign $member distance iterm
                    set load [expr {$clock_wire_cap * $distance + [clock_input_cap $node_load_cell] * ([llength $group] + 1)}]
                    if {[llength $group] && $load > $clock_node_load} {
                        lassign [insert_level $group $clock_strip_cell $strip_x $y clock_${domain}_strip] input output
                        lappend trunk_nets $output
                        lappend inputs $input
                        set group {}
                    }
                    lappend group $iterm
                }
                if {[llength $group]} {
                    lassign [insert_level $group $clock_strip_cell $strip_x $y clock_${domain}_strip] input output
                    lappend trunk_nets $output
                    lappend inputs $input
                }
            }
        }
        lassign [insert_level $inputs $clock_driver_cell [expr {$root_x + $offset}] $root_y clock_${domain}_driver] input output
        lappend trunk_nets $output
    }
    return [list $tap_nets $trunk_nets]
}

# Clock gates at the root
# Each gate's branch covers a whole strip or more, so the gates sit beside the clock pin and each
# drives a trunk of its own. The ungated registers and the SRAMs get a head buffer in the gates'
# place, at the same level.
set offset 0.0
set gate_insts {}
set gates {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $inst setLocation [database_units [expr {$root_x + $offset}]] [database_units [expr {$root_y + $clock_gate_offset}]]
    lappend gate_insts $inst
    set offset [expr {$offset + $clock_domain_spacing}]
}
set ungated {}
foreach iterm [[$clock_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gate_insts} {
        lappend ungated $iterm
    }
}
lassign [insert_level $ungated $clock_head_cell [expr {$root_x + $offset}] [expr {$root_y + $clock_gate_offset}] clock_core_head] \
    input head_net

# Each gate drives its strip drivers itself, at most one clock buffer for each strip.
set gate_nets [lmap inst $gate_insts { [$inst findITerm GCLK] getNet }]

set tap_nets {}
set trunk_nets [list [$clock_port getNet]]
set offset 0.0
foreach domain [concat [list core] [lmap inst $gate_insts { string map {u_ "" _gate ""} [lindex [split [$inst getName] .] 0] }]] \
    net [concat [list $head_net] $gate_nets] {
    lassign [build_trunk $net $domain $offset] domain_taps domain_trunk
    lappend tap_nets {*}$domain_taps
    lappend trunk_nets $net {*}$domain_trunk
    set offset [expr {$offset + $clock_domain_spacing}]
}

set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement

# Leaf level
# The tree builder drives each tap's loads, in clusters, with the skew bound keeping it from
# spending skew on timing, from a root of the given cell beside the tap.
estimate_parasitics -placement
set cts_options {}
runner_hook cts_options
runner_hook cts_leaf_options
set bus_net [[[block] findBTerm s_axi_aclk] getNet]
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $bus_net]] { $net getName }] -buf_list $clock_leaf_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -root_buf $clock_leaf_root_cell {*}$cts_options

# Balance
balance_clock_taps -placement

# Trunk wires
# The least width and three times the spacing on met3 and met4: the coupling to neighbouring
# wires is most of a trunk net's load, and its resistance over the longest nets (1.7 mm) adds
# about 0.04 ns at the least width.
create_ndr -name clock_trunk -width {met3:met4 *1} -spacing {met3:met4 *3}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The trunk's nets are routed first and kept near their shortest length, so that its balance
# holds once routed.
foreach net $trunk_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] > 1} {
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set_net_routing -max_length [expr {$clock_trunk_detour * $length + 50.0}] [get_nets [$net getName]]
    }
}

# The trunk stays as built: the repairs below would buffer its long wires with data cells.
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement
report_clock_tree
