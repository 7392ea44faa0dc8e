# Floorplan and scan targets on a placed DEF, and the middle row's crossings after the crossing stage
# openroad -exit flow/check_floorplan.tcl, with CHECK_DEF naming another DEF than the placed one
# and CHECK_CROSSINGS_DEF another than the crossing stage's
source [file join [file dirname [info script]] common.tcl]

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$run_dir/3_4_place.def"}]
set floorplan_def $run_dir/2_1_floorplan.def
set chain_list $run_dir/reports/scan_chains.txt
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc pass {text} {
    puts "ok: $text"
}

# Whether a net carries the net named source, straight or through buffers and pairs of inverters
proc scan_follows {net source} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[$net getName] eq $source} {
            return [expr {!$inverted}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__*inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sky130_fd_sc_hd__*buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global unit
    return [expr {$value / $unit}]
}

# Die and core
# The DEF keeps no core box, so the core is the box of the rows, whose south edge the
# flush COV row has taken: that edge is the die's less the north inset.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $die_aspect - 1) > 0.005} {
    fail [format "die %.1f x %.1f um is %.4f:1, not %.4f:1" $die_width $die_height $aspect $die_aspect]
} else {
    pass [format "die %.1f x %.1f um (%.3f mm2), %.3f:1" $die_width $die_height [expr {$die_width * $die_height / 1e6}] $aspect]
}
if {$die_width * $die_height > $die_limit_um2} {
    fail [format "die area %.0f um2 over %.0f um2" [expr {$die_width * $die_height}] $die_limit_um2]
}
set rows [$block getRows]
set row_box [[lindex $rows 0] getBBox]
set core_x0 [$row_box xMin]
set core_x1 [$row_box xMax]
set core_y1 [$row_box yMax]
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set core_y0 [expr {[$die yMax] - $core_y1}]
set core [odb::Rect]
$core init $core_x0 $core_y0 $core_x1 $core_y1
set insets [list [um $core_x0] [um $core_y0] [um [expr {[$die xMax] - $core_x1}]] [um [expr {[$die yMax] - $core_y1}]]]
set uneven [expr {abs([lindex $insets 0] - [lindex $insets 2])}]
if {[tcl::mathfunc::max {*}[lmap inset $insets { expr {abs($inset - $core_inset)} }]] > 3.0 || $uneven > 0.01} {
    fail "core insets [lmap inset $insets { format %.2f $inset }] um (west, south, east, north), not about $core_inset um"
} else {
    pass "core insets [lmap inset $insets { format %.2f $inset }] um (west, south, east, north)"
}

# Banks
set banks {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set plain [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] ""]
    foreach bank [concat $north_row $middle_row $south_row] {
        if {[string first $bank $plain] >= 0} {
            dict lappend banks $bank $inst
        }
    }
}
foreach row {north middle south} {
    set previous ""
    foreach bank [set ${row}_row] {
        if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 1} {
            fail "bank $bank: [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}] SRAM instances"
            continue
        }
        set inst [dict get $banks $bank]
        set box [$inst getBBox]
        set wanted [dict get $row_orientation $row]
        if {[$inst getOrient] ne $wanted} {
            fail "bank $bank ([$inst getName]) is [$inst getOrient], its row wants $wanted"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "bank $bank is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "bank $bank lies outside the core"
        }
        if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
            fail "bank $bank is not east of the bank before it"
        }
        set previous $inst
        dict set row_of $bank $row
        dict set bottom_of $row [um [$box yMin]]
        dict set top_of $row [um [$box yMax]]
    }
}
if {[llength $macros] != [llength [concat $north_row $middle_row $south_row]]} {
    fail "[llength $macros] SRAM instances, the rows hold [llength [concat $north_row $middle_row $south_row]]"
}
if {[dict exists $bottom_of north] && [dict exists $top_of middle] && [dict exists $bottom_of middle] && [dict exists $top_of south]} {
    if {[dict get $bottom_of north] <= [dict get $top_of middle] || [dict get $bottom_of middle] <= [dict get $top_of south]} {
        fail "SRAM rows out of order north to south"
    }
    set strip [expr {[um [$core yMax]] - [dict get $top_of north]}]
    if {abs($strip - $north_strip) > $macro_grid} {
        fail "north strip [format %.1f $strip] um, not about $north_strip um"
    }
    pass [format "SRAM rows in place and turned, north strip %.1f um" $strip]
}
foreach row {north south} {
    if {[catch {
        set first [lindex [dict get $banks [lindex [set ${row}_row] 0]] 0]
        set last [lindex [dict get $banks [lindex [set ${row}_row] end]] 0]
    }]} {
        continue
    }
    if {[um [expr {[[$first getBBox] xMin] - [$core xMin]}]] > $keepout || [um [expr {[$core xMax] - [[$last getBBox] xMax]}]] > $keepout} {
        fail "$row COV row does not reach both core edges"
    }
}

# Middle row crossings
# Counted on the crossing stage's DEF, whose buffers stand in the openings that their nets take.
# A pin lies in the north strip above the middle row's band, in the south strip below it, and
# otherwise in the opening nearest to it. A middle bank's pin counts on the side of its port,
# taken from where most of that port's pins lie, because a few port-1 address pins sit on the
# bank's far edge. The nets on both sides of a buffer or inverter inside an opening form one
# signal, which crosses there once if it has pins in both strips. A crossing with no cell inside
# an opening is left to the router and counted at the opening nearest to its pins. Supply and
# clock nets are left out.
set crossings_def [expr {[info exists ::env(CHECK_CROSSINGS_DEF)] ? $::env(CHECK_CROSSINGS_DEF) : "$run_dir/4_2_crossings.def"}]

# Nearest opening to an x in database units, as an index into spans of {name x0 x1}
proc nearest_opening {x spans} {
    set best 0
    set best_distance inf
    foreach span $spans index [lsearch -all $spans *] {
        lassign $span name x0 x1
        set distance [expr {max(0, $x0 - $x, $x - $x1)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# A net that repair or synthesis named is traced back through buffers and inverters to a
# named net, or else named after the cell that drives it.
proc source_name {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set name [string map {\\ ""} [$net getName]]
        if {![regexp {^(net|load_slew|split|max_length|wire|clone|rebuffer|place|crossing_net_|_)[0-9]+} $name]} {
            return $name
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            return $name
        }
        if {![regexp {__(buf|inv|clkbuf|clkinv|bufinv|bufbuf)_} [[$driver getMaster] getName]]} {
            return [regsub {\$.*$} [string map {\\ ""} [$driver getName]] ""]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $name
        }
        set net [$input getNet]
    }
    return [string map {\\ ""} [$net getName]]
}

# Width of a span that no blocked interval covers, in um
proc free_width {x0 x1 blocked} {
    set free 0
    set edge $x0
    foreach interval $blocked {
        lassign $interval low high
        if {$high <= $edge} {
            continue
        }
        if {$low >= $x1} {
            break
        }
        set free [expr {$free + max(0, $low - $edge)}]
        set edge [expr {max($edge, $high)}]
    }
    set free [expr {$free + max(0, $x1 - $edge)}]
    return [um $free]
}

# Signal that a net belongs to, once the nets on both sides of the cells in the openings are joined
proc signal_of {name} {
    global signal_parent
    while {[dict exists $signal_parent $name]} {
        set name [dict get $signal_parent $name]
    }
    return $name
}

# A missing DEF or any error below fails the crossings, and the other sections still run.
if {[catch {
    if {![file exists $crossings_def]} {
        error "no crossing stage DEF $crossings_def"
    }
    set openings [row_openings]

    # Crossing stage's layout, in a database of its own beside the placed one
    set crossing_db [odb::dbDatabase_create]
    foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs] {
        odb::read_lef $crossing_db $lef
    }
    set crossing_chip [odb::read_def [$crossing_db getTech] $crossings_def]
    if {$crossing_chip eq "NULL"} {
        error "$crossings_def could not be read"
    }
    set crossing_block [$crossing_chip getBlock]
    if {[$crossing_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
        error "$crossings_def has other database units than $placed_def"
    }

    # Middle banks, which must stand where the placed DEF has them
    set middle_banks {}
    foreach inst [$crossing_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set plain [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] ""]
        foreach bank $middle_row {
            if {[string first $bank $plain] >= 0} {
                lappend middle_banks $inst
            }
        }
    }
    set boxes [lsort -real -index 0 [lmap inst $middle_banks {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    if {$boxes ne [middle_row_boxes]} {
        error "the middle banks of $crossings_def do not stand where $placed_def has them"
    }
    set band_bottom [expr {round([dict get [lindex $openings 0] y0] * $unit)}]
    set band_top [expr {round([dict get [lindex $openings 0] y1] * $unit)}]
    set centre [expr {($band_bottom + $band_top) / 2}]
    set spans [lmap opening $openings {
        list [dict get $opening name] [expr {round([dict get $opening x0] * $unit)}] [expr {round([dict get $opening x1] * $unit)}]
    }]

    # Cells in the band
    # Every cell but taps, fill and the crossing buffers takes its width from the opening's
    # free tracks.
    set blocked {}
    set others {}
    set signal_parent {}
    set band_driven {}
    set joins {}
    foreach inst [$crossing_block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock] || [$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set opening [nearest_opening $x $spans]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match crossing_buffer_* [$inst getName]]} {
            lappend blocked [list [$box xMin] [$box xMax]]
            dict incr others $opening
        }
        if {$y < $band_bottom || $y > $band_top} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || "NULL" in [concat $inputs $outputs]} {
            continue
        }
        set input [signal_of [[lindex $inputs 0] getName]]
        set output [signal_of [[lindex $outputs 0] getName]]
        if {$input ne $output} {
            dict set signal_parent $output $input
        }
        dict set band_driven [[lindex $outputs 0] getName] 1
        lappend joins [list [[lindex $inputs 0] getName] $opening]
    }
    set blocked [lsort -integer -index 0 $blocked]
    set through {}
    foreach join $joins {
        lassign $join name opening
        dict set through [signal_of $name] $opening 1
    }

    # Side of each middle bank's ports
    set port_side {}
    foreach inst $middle_banks {
        set votes {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![regexp {^[a-z_]+?([01])(\[|$)} [$mterm getName] -> port]} {
                continue
            }
            set box [$iterm getBBox]
            dict incr votes $port,[expr {([$box yMin] + [$box yMax]) / 2 > $centre ? "north" : "south"}]
        }
        foreach port {0 1} {
            set north [expr {[dict exists $votes $port,north] ? [dict get $votes $port,north] : 0}]
            set south [expr {[dict exists $votes $port,south] ? [dict get $votes $port,south] : 0}]
            dict set port_side $inst $port [expr {$north > $south ? "north" : "south"}]
        }
    }

    # Pins of each signal by strip
    set north_pins {}
    set south_pins {}
    set x_sum {}
    set x_count {}
    set clocked {}
    set head {}
    set direct {}
    foreach net [$crossing_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set signal [signal_of $name]
        if {![dict exists $band_driven $name]} {
            dict set head $signal $net
        }
        if {[$net getSigType] eq "CLOCK"} {
            dict set clocked $signal 1
            continue
        }
        set north 0
        set south 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [string match clk* [$mterm getName]])} {
                dict set clocked $signal 1
                break
            }
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr x_sum $signal [expr {([$box xMin] + [$box xMax]) / 2}]
            dict incr x_count $signal
            if {[dict exists $port_side $inst] && [regexp {^[a-z_]+?([01])(\[|$)} [$mterm getName] -> port]} {
                set side [dict get $port_side $inst $port]
            } else {
                set side [expr {$y > $band_top ? "north" : $y < $band_bottom ? "south" : "opening"}]
            }
            switch $side {
                north { incr north }
                south { incr south }
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr x_sum $signal [expr {([$box xMin] + [$box xMax]) / 2}]
            dict incr x_count $signal
            if {$y > $band_top} {
                incr north
            } elseif {$y < $band_bottom} {
                incr south
            }
        }
        dict incr north_pins $signal $north
        dict incr south_pins $signal $south
        if {$north && $south} {
            dict set direct $signal 1
        }
    }

    # Crossing signals by opening
    set counts {}
    set unbuffered {}
    set unbuffered_names {}
    set several {}
    set partly 0
    set groups {}
    set prefixes {}
    set crossing 0
    dict for {signal north} $north_pins {
        if {!$north || ![dict get $south_pins $signal] || [dict exists $clocked $signal]} {
            continue
        }
        incr crossing
        set name [expr {[dict exists $head $signal] ? [source_name [dict get $head $signal]] : [string map {\\ ""} $signal]}]
        if {[dict exists $through $signal]} {
            set used [dict keys [dict get $through $signal]]
            if {[llength $used] > 1} {
                lappend several $name
            }
            if {[dict exists $direct $signal]} {
                incr partly
            }
        } else {
            set used [list [nearest_opening [expr {[dict get $x_sum $signal] / [dict get $x_count $signal]}] $spans]]
            dict incr unbuffered [lindex $used 0]
            lappend unbuffered_names "$name ([lindex $spans [lindex $used 0] 0])"
        }
        foreach opening $used {
            dict incr counts $opening
        }
        set group [regsub {[0-9]+$} [regsub -all {\[[0-9]+\]} $name {[*]}] {*}]
        dict incr groups $group
        dict incr prefixes [lindex [split $group .] 0]
    }

    # Capacity
    # Half of the met2 and met4 tracks over each opening's free width
    set tracks_per_um 0.0
    foreach name $crossing_layers {
        set layer [[$crossing_db getTech] findLayer $name]
        if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
            error "$name is no vertical routing layer"
        }
        set tracks_per_um [expr {$tracks_per_um + $unit / [$layer getPitchX]}]
    }
    puts [format "crossings: %s, nets at %.0f%% of %.3f vertical tracks per um (%s) over the width that no cell but taps, fill and crossing buffers covers" \
        $crossings_def [expr {100 * $crossing_share}] $tracks_per_um [join $crossing_layers { and }]]
    set total_capacity 0
    foreach span $spans index [lsearch -all $spans *] {
        lassign $span name x0 x1
        set free [free_width $x0 $x1 $blocked]
        set capacity [expr {int($crossing_share * $free * $tracks_per_um)}]
        incr total_capacity $capacity
        set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
        set line [format "crossings %-9s %6.2f of %6.2f um free, capacity %3d, %3d nets through it (%d unbuffered), %d other cells in it" \
            $name $free [um [expr {$x1 - $x0}]] $capacity $count \
            [expr {[dict exists $unbuffered $index] ? [dict get $unbuffered $index] : 0}] \
            [expr {[dict exists $others $index] ? [dict get $others $index] : 0}]]
        if {$count > $capacity} {
            fail $line
        } else {
            pass $line
        }
    }
    puts "crossings: unbuffered [llength $unbuffered_names]: [join [lsort $unbuffered_names] {, }]"
    puts "crossings: [llength $several] nets through more than one opening[expr {[llength $several] ? ": [join [lsort $several] {, }]" : ""}]"
    puts "crossings: $partly buffered nets that also cross without a buffer"
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
    set top {}
    foreach {group count} [lrange $ranked 0 39] {
        lappend top "$group $count"
    }
    puts "crossings: net groups, most first: [join $top {, }]"
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $prefixes]
    set top {}
    foreach {prefix count} [lrange $ranked 0 19] {
        lappend top "$prefix $count"
    }
    puts "crossings: by top-level name: [join $top {, }]"
    set line "$crossing signal nets cross the middle row against a capacity of $total_capacity in its [llength $spans] openings"
    if {$crossing > $total_capacity} {
        fail $line
    } else {
        pass $line
    }
} message]} {
    fail "middle row crossings: $message"
}

# Keep-outs and utilization
set margin [expr {round($keepout * $unit)}]
set intruders {}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "[$inst getName] is not placed"
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] cells inside a keep-out, such as [lindex $intruders 0]"
} else {
    pass "no cell within $keepout um of an SRAM"
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set placed [expr {($cell_area + $tap_area) / $row_area}]
if {$placed > $utilization_ceiling} {
    fail [format "placed cells fill %.1f%% of the free area, over %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization_ceiling}]]
} else {
    pass [format "placed cells and taps fill %.1f%% of the free area (%.0f um2)" [expr {100 * $placed}] $row_area]
}

# Starting utilization, from the floorplan's own DEF
# The die is sized for the synthesized cells with flops at their scan twins' area, unless the
# COV row needs a wider one. Once the outline is frozen the same figure is measured against it,
# and a miss passes only while signoff/pending lists it under the key utilization.
set utilization_listed 0
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^utilization\s} $line]} {
            set utilization_listed 1
        }
    }
    close $channel
}
if {1} {
    set channel [open $floorplan_def]
    set synthesized 0.0
    set in_components 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance name]} {
            set twin [scan_twin $name [string map {\\ ""} $instance]]
            set master [[ord::get_db] findMaster [expr {$twin eq "" ? $name : $twin}]]
            if {$master eq "NULL"} {
                fail "floorplan DEF names an unknown cell $name"
            } elseif {![$master isBlock]} {
                set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    close $channel
    set sized [expr {$synthesized / $row_area}]
    set least_width [expr {[llength $north_row] * [um [[[lindex $macros 0] getMaster] getWidth]] + ([llength $north_row] - 1) * 2 * $keepout + 2 * $core_inset}]
    if {$sized > $utilization + 0.01} {
        fail [format "synthesized cells fill %.1f%% of the free area, over %.0f%%" [expr {100 * $sized}] [expr {100 * $utilization}]]
    } elseif {$sized < $utilization - 0.01 && $die_width > $least_width + 1.0 && $utilization_listed} {
        pass [format "synthesized cells fill only %.1f%% of the free area against %.0f%%, listed in signoff/pending as utilization" [expr {100 * $sized}] [expr {100 * $utilization}]]
    } elseif {$sized < $utilization - 0.01 && $die_width > $least_width + 1.0} {
        fail [format "synthesized cells fill only %.1f%% of the free area, and the die is wider than the COV row needs" [expr {100 * $sized}]]
    } else {
        pass [format "synthesized cells fill %.1f%% of the free area" [expr {100 * $sized}]]
    }
}

# Pins
proc pin_side {name} {
    if {[string match s_phase_* $name]} { return west }
    if {[string match m_clean_* $name]} { return east }
    return north
}
set signal_layers {}
set inside 0
foreach layer [[$block getTech] getLayers] {
    if {[$layer getName] eq $signal_layer_min} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend signal_layers [$layer getName] }
    if {[$layer getName] eq $signal_layer_max} { break }
}
if {$signal_layer_min ne "met1" || $signal_layer_max ne "met4"} {
    fail "signal layers $signal_layer_min to $signal_layer_max, not met1 to met4"
}
if {[lsearch -exact $signal_layers $clock_layer_min] < 0 || [lsearch -exact $signal_layers $clock_layer_max] < 0} {
    fail "clock layers $clock_layer_min to $clock_layer_max outside the signal layers"
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend misplaced "$name has [llength $bpins] shapes"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch [pin_side $name] {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$ok} {
        lappend misplaced "$name off the [pin_side $name] edge"
    }
    if {[lsearch -exact $signal_layers $layer] < 0} {
        lappend misplaced "$name on $layer"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins misplaced: [join [lrange $misplaced 0 9] {, }]"
} else {
    pass "[llength [$block getBTerms]] pins on their sides, signals on [join $signal_layers {, }], supplies on $supply_layer"
}

# Scan chains
if {![file exists $chain_list]} {
    fail "no scan chain list $chain_list"
} else {
    set channel [open $chain_list]
    set chains {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            dict set chains $chain [list $clock {}]
        } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
            dict set chains $chain [list $clock [concat [lindex [dict get $chains $chain] 1] [list $flop]]]
        }
    }
    close $channel
    if {[dict size $chains] != $scan_chains} {
        fail "[dict size $chains] scan chains, not $scan_chains"
    }
    set lengths {}
    set chained {}
    set before $failures
    dict for {chain entry} $chains {
        lassign $entry clock flops
        set wanted [expr {$chain == $scan_bus_chain ? "s_axi_aclk" : "clk_core"}]
        if {$clock ne $wanted} {
            fail "chain $chain on $clock, not $wanted"
        }
        if {$clock eq "clk_core"} {
            lappend lengths [llength $flops]
        }
        set previous [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
        foreach name $flops {
            set flop [$block findInst $name]
            if {$flop eq "NULL"} {
                fail "chain $chain: no flop $name"
                break
            }
            dict set chained $name 1
            set scd [$flop findITerm SCD]
            if {$scd eq "NULL" || ![scan_follows [$scd getNet] $previous]} {
                fail "chain $chain broken at $name"
                break
            }
            set previous [[[$flop findITerm Q] getNet] getName]
        }
        if {![scan_follows [[$block findBTerm "scan_out\[$chain\]"] getNet] $previous]} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "clk_core chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
    set unchained {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master] && ![dict exists $chained [$inst getName]]} {
            lappend unchained [$inst getName]
        }
        if {[regexp {^sky130_fd_sc_hd__df} $master]} {
            set skip 0
            foreach pattern $scan_skip {
                if {[string match $pattern [$inst getName]]} { set skip 1 }
            }
            if {!$skip} {
                lappend unchained [$inst getName]
            }
        }
    }
    if {[llength $unchained]} {
        fail "[llength $unchained] flops outside the chains, such as [lindex $unchained 0]"
    }
    if {$failures == $before} {
        pass "[dict size $chains] scan chains, clk_core lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength [lindex [dict get $chains $scan_bus_chain] 1]] on s_axi_aclk"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures in $placed_def and $crossings_def"
    exit 1
}
puts "check_floorplan: passed, $placed_def and $crossings_def"
