# Crossings of the middle row and long wires, buffered before global routing
source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints

# Side of a pin: north or south of the middle row, or inside one of its openings
proc pin_xy {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [microns $x] [microns $y]]
        }
    }
    return [inst_centre [$iterm getInst]]
}

proc pin_side {x y openings} {
    set first [lindex $openings 0]
    set y0 [dict get $first y0]
    set y1 [dict get $first y1]
    if {$y >= $y0 && $y <= $y1} {
        foreach opening $openings {
            if {$x >= [dict get $opening x0] && $x <= [dict get $opening x1]} {
                return opening
            }
        }
    }
    return [expr {$y > ($y0 + $y1) / 2 ? "north" : "south"}]
}

proc span_distance {x opening} {
    return [expr {max(0.0, [dict get $opening x0] - $x, $x - [dict get $opening x1])}]
}

set openings [row_openings]

# Crossing nets
# A signal net crosses when its driver lies on one side of the row and some of its loads on the
# other. Clock, supply, port and kept nets are left alone, and so are nets driven from inside an
# opening, which reach both sides from there.
set crossings {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [pin_xy $iterm] x y
        set side [pin_side $x $y $openings]
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $y $side]
        } elseif {[$iterm isInputSignal]} {
            lappend pins [list $iterm $x $y $side]
        }
    }
    if {$driver eq "" || [lindex $driver 3] eq "opening"} {
        continue
    }
    set near_side [lindex $driver 3]
    set near_x [list [lindex $driver 1]]
    set far {}
    set far_x {}
    foreach pin $pins {
        lassign $pin iterm x y side
        if {$side eq "opening" || $side eq $near_side} {
            lappend near_x $x
        } else {
            lappend far $iterm
            lappend far_x $x
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set mean_near [expr {[tcl::mathop::+ {*}$near_x] / [llength $near_x]}]
    set mean_far [expr {[tcl::mathop::+ {*}$far_x] / [llength $far_x]}]
    set costs [lmap opening $openings { expr {[span_distance $mean_near $opening] + [span_distance $mean_far $opening]} }]
    lappend crossings [dict create net $net side $near_side far $far costs $costs]
}

# Openings by cost and capacity
# Nets that lose most by a second choice choose first; each opening takes nets up to its share
# of tracks.
set capacity [lmap opening $openings { expr {int([dict get $opening tracks] * $crossing_plan_share)} }]
set order {}
foreach crossing $crossings index [lsearch -all $crossings *] {
    set sorted [lsort -real [dict get $crossing costs]]
    lappend order [list $index [expr {[lindex $sorted 1] - [lindex $sorted 0]}]]
}
set taken [lmap opening $openings { expr 0 }]
set detour [lmap opening $openings { expr 0.0 }]
set choices {}
foreach entry [lsort -real -decreasing -index 1 $order] {
    set index [lindex $entry 0]
    set costs [dict get [lindex $crossings $index] costs]
    set best -1
    foreach cost $costs number [lsearch -all $costs *] {
        if {[lindex $taken $number] < [lindex $capacity $number] && ($best < 0 || $cost < [lindex $costs $best])} {
            set best $number
        }
    }
    if {$best < 0} {
        error "crossings: [llength $crossings] nets, more than the openings take"
    }
    lset taken $best [expr {[lindex $taken $best] + 1}]
    lset detour $best [expr {[lindex $detour $best] + [lindex $costs $best] - [tcl::mathfunc::min {*}$costs]}]
    dict set choices $index $best
}

# Crossing buffers
# Each takes over a net's loads on the far side, from its opening's column at the end that
# faces the driver. They are kept through the repairs, which could remove them and let the
# router choose the way again.
set master [[ord::get_db] findMaster $crossing_buffer]
set columns [[block] findGroup crossing_columns]
if {$columns eq "NULL"} {
    error "crossings: no group of crossing columns"
}
set count 0
dict for {index number} $choices {
    set crossing [lindex $crossings $index]
    set opening [lindex $openings $number]
    lassign [dict get $opening column] column_x0 column_x1
    set x [expr {($column_x0 + $column_x1) / 2}]
    if {[dict get $crossing side] eq "north"} {
        set y [expr {[dict get $opening y1] - $crossing_inset}]
    } else {
        set y [expr {[dict get $opening y0] + $crossing_inset}]
    }
    incr count
    set inst [odb::dbInst_create [block] $master crossing_buffer_$count]
    set net [odb::dbNet_create [block] crossing_net_$count]
    [$inst findITerm A] connect [dict get $crossing net]
    [$inst findITerm X] connect $net
    foreach iterm [dict get $crossing far] {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [database_units [expr {$x - [microns [$master getWidth]] / 2}]] [database_units $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $columns addInst $inst
}

file mkdir $run_dir/reports
set report [open $run_dir/reports/crossings.txt w]
puts $report [format "# %-9s %9s %9s %7s %6s %6s %10s" opening x0_um x1_um tracks limit nets detour_um]
foreach opening $openings limit $capacity nets $taken extra $detour {
    set line [format "%-11s %9.2f %9.2f %7d %6d %6d %10.0f" [dict get $opening name] [dict get $opening x0] \
        [dict get $opening x1] [dict get $opening tracks] $limit $nets $extra]
    puts $report $line
    puts "Crossings: $line"
}
close $report
puts "Crossings: $count nets cross the middle row, each with a buffer in its opening"

# Long wires
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
release_column_strays
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
release_column_strays
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
save_stage 4_2_crossings
