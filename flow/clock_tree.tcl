# Clock tree: a trunk from the north clock pin to taps in the logic strips, the leaf level under
# each tap, then setup and hold repair against the built tree
source flow/common.tcl
load_stage 3_4_place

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
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} {
        continue
    }
    set box [$inst getBBox]
    set bottom [format %.1f [microns [$box yMin]]]
    dict set rows $bottom [expr {max([microns [$box yMax]], [dict exists $rows $bottom] ? [dict get $rows $bottom] : 0.0)}]
}
set rows [lsort -real -stride 2 -index 0 $rows]

# Logic strips
# A strip is the height between two macro rows, or between a row and the core edge, less the
# keep-outs. Strips run the full core width; the middle row's ends fall to the nearer strip.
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
# Each strip gets taps at equal spacing across the core, joined in pairs by a branch buffer.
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

# Trunk of one clock net
# The net's loads go to their nearest tap. Inverters are then inserted from the taps upwards, so
# that every load sees the same four trunk levels (tap, pair, strip, and a strip driver beside
# the net's root) and keeps its polarity.
proc signal_term {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
}

proc insert_level {iterms cell x y name} {
    global trunk_count
    set master [[ord::get_db] findMaster $cell]
    set source [[lindex $iterms 0] getNet]
    incr trunk_count
    set inst [odb::dbInst_create [block] $master ${name}_$trunk_count]
    set net [odb::dbNet_create [block] ${name}_net_$trunk_count]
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

proc build_trunk {net domain offset} {
    global taps root_x root_y clock_trunk_cell branches
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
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
    set pairs {}
    set tap_inputs {}
    # A tap with more loads than the limit is split by position, so that no leaf tree is deeper
    # than the others for its load count alone.
    global clock_tap_loads
    dict for {index iterms} $loads {
        lassign [lindex $taps $index] strip pair x y
        set parts [expr {int(ceil([llength $iterms] / double($clock_tap_loads)))}]
        set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [inst_centre [$iterm getInst]] 0] $iterm }]]
        set size [expr {int(ceil([llength $sorted] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lmap entry [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 1 }]
            set group_x [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [inst_centre [$iterm getInst]] 0 }]] / [llength $group]}]
            lassign [insert_level $group $clock_trunk_cell [expr {$group_x + $offset}] $y clock_${domain}_tap] input output
            lappend tap_nets $output
            lappend ::tap_list [list $domain $input $output [expr {$group_x + $offset}] $y]
            dict lappend pairs [list $strip $pair] $input
            dict lappend tap_inputs $strip $input
            puts [format "Clock tap %s %d: %d loads at %.0f %.0f um" $domain $index [llength $group] $group_x $y]
        }
    }
    set strip_inputs {}
    dict for {key iterms} $pairs {
        lassign $key strip pair
        set xs [lmap tap $taps { expr {[lindex $tap 0] == $strip && [lindex $tap 1] == $pair ? [lindex $tap 2] : [continue]} }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [lindex [lsearch -inline -index 0 $taps $strip] 3]
        lassign [insert_level $iterms $clock_trunk_cell [expr {$x + $offset}] $y clock_${domain}_pair] input output
        lappend trunk_nets $output
        dict lappend strip_inputs $strip $input
    }
    dict for {strip iterms} $strip_inputs {
        set y [lindex [lsearch -inline -index 0 $taps $strip] 3]
        set inputs {}
        foreach iterm $iterms {
            lassign [insert_level [list $iterm] $clock_trunk_cell [expr {$root_x + $offset}] $y clock_${domain}_strip] input output
            lappend trunk_nets $output
            lappend inputs $input
        }
        for {set relay [expr {$strip - 1}]} {$relay > 0} {incr relay -1} {
            set relay_y [lindex [lsearch -inline -index 0 $taps $relay] 3]
            foreach level {1 2} {
                lassign [insert_level $inputs $clock_trunk_cell [expr {$root_x + $offset}] $relay_y clock_${domain}_relay] input output
                lappend trunk_nets $output
                set inputs [list $input]
            }
        }
        lassign [insert_level $inputs $clock_trunk_cell [expr {$root_x + $offset}] $root_y clock_${domain}_driver] input output
        lappend trunk_nets $output
        lappend branches [list $domain $strip $output [expr {$root_x + $offset}] [dict get $tap_inputs $strip]]
    }
    return [list $tap_nets $trunk_nets]
}

# Clock gates at the root
# Each gate's branch covers a whole strip or more, so the gates sit beside the clock pin and each
# drives a trunk of its own. The ungated registers and the SRAMs get a head buffer in the gates'
# place, at the same level.
set trunk_count 0
set branches {}
set tap_list {}
set offset 0.0
set gate_insts {}
foreach gate $clock_gates {
    set inst [[block] findInst $gate]
    if {$inst eq "NULL"} {
        error "no clock gate $gate"
    }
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

# A clock buffer after each gate, since the gate itself is too weak for the strip drivers
set gate_nets {}
foreach inst $gate_insts {
    set output [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [insert_level $loads $clock_head_cell [microns [lindex [$inst getLocation] 0]] [expr {$root_y + $clock_gate_offset}] \
        clock_gate_buffer] input net
    lappend gate_nets $net
}

set tap_nets {}
set trunk_nets [concat [list [$clock_port getNet]] [lmap inst $gate_insts { [$inst findITerm GCLK] getNet }]]
set offset 0.0
foreach domain [concat [list core] [lmap gate $clock_gates { string map {u_ "" _gate ""} [lindex [split $gate .] 0] }]] \
    net [concat [list $head_net] $gate_nets] {
    lassign [build_trunk $net $domain $offset] domain_taps domain_trunk
    lappend tap_nets {*}$domain_taps
    lappend trunk_nets $net {*}$domain_trunk
    set offset [expr {$offset + $clock_domain_spacing}]
}

# Trunk balance
# Strips nearer the root are held back by buffers beside their strip driver, until their taps
# are within half a buffer of the latest strip at the slow corner.
proc latest_arrival {iterms} {
    return [tcl::mathfunc::max {*}[lmap iterm $iterms {
        get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap branch $branches { latest_arrival [lindex $branch 4] }]]
foreach branch $branches {
    lassign $branch domain strip driven x tap_inputs
    set step $clock_balance_step
    set arrival [latest_arrival $tap_inputs]
    set cells 0
    while {$latest - $arrival > $step / 2 && $cells < 8} {
        set loads [lmap iterm [$driven getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        lassign [insert_level $loads $clock_balance_cell $x [expr {$root_y - $clock_gate_offset}] clock_${domain}_hold] \
            input driven
        lappend trunk_nets $driven
        estimate_parasitics -placement
        set before $arrival
        set arrival [latest_arrival $tap_inputs]
        set step [expr {$arrival - $before}]
        incr cells
    }
    puts [format "Clock branch %s strip %d: %d balance cells, taps at %.3f ns against %.3f ns" $domain $strip $cells $arrival $latest]
}
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement

# Trunk wires
# Twice the width and spacing on met3 and met4, for lower resistance and less coupling.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaf level
# The tree builder drives each tap's loads, in clusters, with the skew bound keeping it from
# spending skew on timing.
estimate_parasitics -placement
set cts_options {}
runner_hook cts_options
set bus_net [[[block] findBTerm s_axi_aclk] getNet]
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $bus_net]] { $net getName }] \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options

# Tap balance
# The tree builder balances the loads of each tap but not the taps against each other, and a
# tap's depth follows its load count, so the earlier taps are held back at their input.
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv|dlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

estimate_parasitics -placement
set tap_sinks {}
foreach tap $tap_list {
    dict set tap_sinks [lindex $tap 2] [tree_sinks [lindex $tap 2]]
}
set latest [tcl::mathfunc::max {*}[lmap tap $tap_list { latest_arrival [dict get $tap_sinks [lindex $tap 2]] }]]
foreach tap $tap_list {
    lassign $tap domain input output x y
    set sinks [dict get $tap_sinks $output]
    set step $clock_balance_step
    set arrival [latest_arrival $sinks]
    set cells 0
    while {$latest - $arrival > $step / 2 && $step > 0 && $cells < 8} {
        lassign [insert_level [list $input] $clock_balance_cell $x [expr {$y - 5.0}] clock_${domain}_hold] input driven
        lappend trunk_nets $driven
        estimate_parasitics -placement
        set before $arrival
        set arrival [latest_arrival $sinks]
        set step [expr {$arrival - $before}]
        incr cells
    }
    puts [format "Clock tap %s %s: %d loads, %d balance cells, latest %.3f ns against %.3f ns" $domain [$output getName] \
        [llength $sinks] $cells $arrival $latest]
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

# Bus clock latency
# The s_axi_aclk tree is short, so a chain of delay cells at its root brings its registers to
# the mean latency of clk_core's at the slow corner, and the crossings between the two clocks
# see no skew.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk_core slow]
set bus_port [[block] findBTerm s_axi_aclk]
set port_box [[lindex [$bus_port getBPins] 0] getBBox]
set chain_x [microns [$port_box xMin]]
set chain_y [expr {[microns [$port_box yMin]] - 20.0}]

# A cell is added while the gap is over half of what the last cell added.
set stage 0
set step $clock_delay_step
set bus_latency [mean_clock_arrival s_axi_aclk slow]
while {$core_latency - $bus_latency > $step / 2 && $stage < 32} {
    incr stage
    insert_buffer -buffer_cell $clock_delay_cell -net [[$bus_port getNet] getName] \
        -location [list $chain_x [expr {$chain_y - 3.0 * $stage}]] -buffer_name bus_clock_delay -net_name bus_clock_delayed
    estimate_parasitics -placement
    set before $bus_latency
    set bus_latency [mean_clock_arrival s_axi_aclk slow]
    set step [expr {$bus_latency - $before}]
}
puts [format "Bus clock: %d delay cells, mean latency %.3f ns against %.3f ns" $stage $bus_latency $core_latency]
detailed_placement

# Constraints against the tree
# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints

# scan_en is left free for its buffer tree and for hold, so that the shift paths from Q to SCD
# get hold repair too. Setup is repaired in the functional mode: with scan_en free, its paths
# to every scan enable were timed against the functional clock and drove the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report, in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
save_stage 4_cts
