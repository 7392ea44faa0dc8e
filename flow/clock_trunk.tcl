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

# Channels of the macro row between two strips
proc row_channels {upper lower} {
    global rows channels
    foreach {bottom top} $rows {
        if {$bottom >= [lindex $lower 1] && $top <= [lindex $upper 0]} {
            return [dict get $channels $bottom]
        }
    }
    return {}
}

# Order of two ways' costs, compared term by term
proc way_cost_less {cost other} {
    foreach term $cost against $other {
        if {$term != $against} {
            return [expr {$term < $against}]
        }
    }
    return 0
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

# Trunk of one clock net
# The net's loads go to their nearest tap. The levels are then inserted from the taps upwards:
# tap, pair and a driver beside the net's root. Pairs and taps are inverters, so every load keeps
# its polarity, and drivers are clock buffers, whose small inputs keep the gate's net light.
proc build_trunk {net domain offset} {
    global taps strips root_x root_y clock_trunk_cell clock_tap_cell clock_relay_cell clock_driver_cell clock_tap_loads \
        clock_pair_taps clock_relay_span clock_wire_cap clock_pair_cap clock_driver_load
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
    # than the others for its load count alone.
    dict for {index iterms} $loads {
        lassign [lindex $taps $index] strip slot x y
        set parts [expr {int(ceil([llength $iterms] / double($clock_tap_loads)))}]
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
    # Neighbouring taps of a strip share one pair inverter, which drives them in one net. A strip
    # below the first is reached through one channel of each macro row above it, and its pairs sit
    # in the column of the way's last channel, so that the driver's net crosses the rows and the
    # pair's net runs along the strip, with no buffer between them. Each pair takes the way that
    # needs the fewest relays, then the shortest, then the one whose longer net is shortest. The
    # pairs of the first strip sit between their taps. Pairs on one way share a driver beside the
    # root, as many to each driver as its net's load allows.
    dict for {strip entries} $strip_taps {
        set ways [list [list $root_x]]
        for {set step 1} {$step <= $strip} {incr step} {
            set centres [row_channels [lindex $strips [expr {$step - 1}]] [lindex $strips $step]]
            if {![llength $centres]} {
                set centres [list $root_x]
            }
            set ways [concat {*}[lmap way $ways { lmap centre $centres { concat $way [list $centre] } }]]
        }
        set y [lindex [lsearch -inline -index 0 $taps $strip] 3]
        set drop [expr {$root_y - $y}]
        set sorted [lsort -real -index 0 $entries]
        set groups {}
        for {set first 0} {$first < [llength $sorted]} {incr first $clock_pair_taps} {
            set group [lrange $sorted $first [expr {$first + $clock_pair_taps - 1}]]
            set xs [lmap entry $group { expr {[lindex $entry 0] + $offset} }]
            set low [tcl::mathfunc::min {*}$xs]
            set high [tcl::mathfunc::max {*}$xs]
            set best ""
            foreach way $ways {
                set pair_x [expr {$strip ? [lindex $way end] + $offset : ($low + $high) / 2}]
                set driver_length [expr {$drop + abs($pair_x - $root_x - $offset)}]
                if {$strip} {
                    set driver_length $drop
                    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
                        set driver_length [expr {$driver_length + abs($to - $from)}]
                    }
                }
                set pair_length [expr {max($high, $pair_x) - min($low, $pair_x)}]
                set cost [list [expr {int($pair_length / $clock_relay_span)}] [expr {round($driver_length + $pair_length)}] \
                    [expr {max($driver_length, $pair_length)}]]
                if {$best eq "" || [way_cost_less $cost [lindex $best 0]]} {
                    set best [list $cost $way $pair_x]
                }
            }
            lassign $best cost way pair_x
            # A pair far from its taps drives them through relays, since one clock buffer over
            # more than the relay span left the next input at 0.83 ns of slew at ss.
            set load [lmap entry $group { lindex $entry 1 }]
            set relays [lindex $cost 0]
            set centre [expr {($low + $high) / 2}]
            for {set relay $relays} {$relay >= 1} {incr relay -1} {
                set x [expr {$pair_x + ($centre - $pair_x) * $relay / ($relays + 1.0)}]
                lassign [insert_level $load $clock_relay_cell $x $y clock_${domain}_relay] input output
                set load [list $input]
                lappend trunk_nets $output
            }
            lassign [insert_level $load $clock_trunk_cell $pair_x $y clock_${domain}_pair] input output
            lappend trunk_nets $output
            dict lappend groups $way [list $pair_x $input]
        }
        # A driver takes the pairs of its way, nearest the root first, while its net's wire and
        # the pairs' inputs stay within the load that kept the pairs' input slew near 0.7 ns at ss.
        dict for {way pairs} $groups {
            set pairs [lsort -real -index 0 [lmap entry $pairs { list [expr {abs([lindex $entry 0] - $root_x)}] {*}$entry }]]
            set path $drop
            foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
                set path [expr {$path + abs($to - $from)}]
            }
            set driven {}
            foreach entry [concat $pairs [list {}]] {
                set xs [concat [list $root_x] [lmap item $driven { lindex $item 1 }] [lrange $entry 1 1]]
                set reach [expr {$strip ? $path : $drop + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
                set load [expr {$reach * $clock_wire_cap + ([llength $xs] - 1) * $clock_pair_cap}]
                if {[llength $driven] && ($entry eq "" || $load > $clock_driver_load)} {
                    set inputs [lmap item $driven { lindex $item 2 }]
                    lassign [insert_level $inputs $clock_driver_cell [expr {$root_x + $offset}] $root_y clock_${domain}_driver] input output
                    lappend trunk_nets $output
                    puts [format "Clock way %s, strip %d: channels %s, %d pairs at %s um" $domain $strip \
                        [join [lmap centre [lrange $way 1 end] { format %.0f $centre }] " "] [llength $inputs] \
                        [join [lmap item $driven { format %.0f [lindex $item 1] }] " "]]
                    set driven {}
                }
                if {$entry ne ""} {
                    lappend driven $entry
                }
            }
        }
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

# Each gate drives its strip drivers itself, one clock buffer for each way to a strip.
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
# spending skew on timing.
estimate_parasitics -placement
set cts_options {}
runner_hook cts_options
runner_hook cts_leaf_options
set bus_net [[[block] findBTerm s_axi_aclk] getNet]
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $bus_net]] { $net getName }] -buf_list $clock_leaf_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options

# Balance
balance_clock_taps -placement

# Trunk wires
# Half as wide again and twice the spacing on met3 and met4, which keeps the coupling off the
# trunk and its resistance low over the longest nets.
create_ndr -name clock_trunk -width {met3:met4 *1.5} -spacing {met3:met4 *2}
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
