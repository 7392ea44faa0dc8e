# Floorplan: die, rows, tracks and SRAM rows
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $run_dir/1_synth.v
link_design $design
read_constraints

# Banks and cell area
# Flops count at the area of their scan twins, which take their place after the floorplan.
set cell_area 0.0
set banks {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set twin [scan_twin [$master getName] [$inst getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set plain [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] ""]
    set found {}
    foreach bank [concat $north_row $middle_row $south_row] {
        if {[string first $bank $plain] >= 0} {
            lappend found $bank
        }
    }
    if {[llength $found] != 1 || [dict exists $banks $found]} {
        error "SRAM [$inst getName] names banks {$found}"
    }
    dict set banks $found $inst
}
foreach bank [concat $north_row $middle_row $south_row] {
    if {![dict exists $banks $bank]} {
        error "no SRAM instance for bank $bank"
    }
}

# Sizes
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set cov_master [[dict get $banks [lindex $north_row 0]] getMaster]
set bank_master [[dict get $banks [lindex $middle_row 0]] getMaster]
set cov_width [microns [$cov_master getWidth]]
set cov_height [microns [$cov_master getHeight]]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Each row lies on the 6.9 um grid; dir is the way it may move (1 up, -1 down, 0 nearest).
proc grid_row {bottom height dir} {
    global macro_grid macro_grid_offset
    set above [expr {fmod($bottom + $height - $macro_grid_offset, $macro_grid)}]
    if {$above < 0} { set above [expr {$above + $macro_grid}] }
    if {$dir > 0 || ($dir == 0 && $above > $macro_grid / 2)} {
        set bottom [expr {$bottom + $macro_grid - $above}]
    } else {
        set bottom [expr {$bottom - $above}]
    }
    return [expr {round($bottom * 200.0) / 200.0}]
}

# Core box {x0 y0 x1 y1} for a die height
proc core_box {height} {
    global die_aspect core_inset site_width row_height
    set x0 [expr {round($core_inset / $site_width) * $site_width}]
    set y0 [expr {round($core_inset / $row_height) * $row_height}]
    set width [snap [expr {$die_aspect * $height - 2 * $x0}] $site_width]
    set tall [snap [expr {$height - 2 * $y0}] $row_height]
    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $tall}]]
}

# Macro boxes {bank x y width height orientation} for a core
# COV rows run flush from core edge to core edge, and the middle row's openings are equal.
proc macro_plan {core} {
    global north_row middle_row south_row row_orientation north_strip site_width
    global keepout north_share
    global cov_width cov_height bank_width bank_height
    lassign $core x0 y0 x1 y1
    set plan {}

    set south_y [grid_row $y0 $cov_height 1]
    set north_y [grid_row [expr {$y1 - $north_strip - $cov_height}] $cov_height -1]
    set step [expr {($x1 - $x0 - $cov_width) / ([llength $north_row] - 1)}]
    foreach north $north_row south $south_row index [lsearch -all $north_row *] {
        set x [snap [expr {$x0 + $index * $step}] $site_width]
        if {$x + $cov_width > $x1} { set x [snap [expr {$x1 - $cov_width}] $site_width] }
        lappend plan [list $north $x $north_y $cov_width $cov_height [dict get $row_orientation north]]
        lappend plan [list $south $x $south_y $cov_width $cov_height [dict get $row_orientation south]]
    }

    # The middle row divides the rows between the COV rows by the strips' shares of the logic,
    # and its six openings share the width that the banks leave.
    set count [llength $middle_row]
    set opening [snap [expr {($x1 - $x0 - $count * $bank_width) / ($count + 1)}] $site_width]
    set gap_bottom [expr {$south_y + $cov_height}]
    set rows [expr {$north_y - $gap_bottom - $bank_height - 4 * $keepout}]
    set middle_y [grid_row [expr {$gap_bottom + 2 * $keepout + (1 - $north_share) * $rows}] $bank_height 0]
    foreach bank $middle_row index [lsearch -all $middle_row *] {
        set x [expr {$x0 + $opening + $index * ($bank_width + $opening)}]
        lappend plan [list $bank [snap $x $site_width] $middle_y $bank_width $bank_height [dict get $row_orientation middle]]
    }
    return $plan
}

# Inner parts of the middle row's openings, which hold no rows
# Only crossing buffers may stand inside the middle row's band, since a cell there counts on
# the side of the row's centre line where it lies, and a repair buffer halfway up an opening
# would make two crossings of one net. Every opening, the ends included, keeps rows only in a
# mouth at each edge of the row, deep enough for the crossing buffers that face that edge.
proc opening_cuts {core plan} {
    global opening_mouth
    lassign $core x0 y0 x1 y1
    set middle [lrange $plan 8 end]
    lassign [lindex $middle 0] bank first_x band_y0 width height
    set inner_y0 [expr {$band_y0 + $opening_mouth}]
    set inner_y1 [expr {$band_y0 + $height - $opening_mouth}]
    set cuts [list [list $x0 $inner_y0 [expr {$first_x - $::keepout}] $inner_y1]]
    foreach west [lrange $middle 0 end-1] east [lrange $middle 1 end] {
        lappend cuts [list [expr {[lindex $west 1] + $width + $::keepout}] $inner_y0 [expr {[lindex $east 1] - $::keepout}] $inner_y1]
    }
    lappend cuts [list [expr {[lindex $middle end 1] + $width + $::keepout}] $inner_y0 $x1 $inner_y1]
    return $cuts
}

# Area of the rows that the core keeps: outside the keep-outs, taken out to whole rows, outside
# the openings' inner parts, and outside gaps between keep-outs too narrow for a row with a tap
# once the row is cut to whole sites at both ends (the COV rows' channels)
proc free_area {core plan} {
    global keepout row_height tap_distance site_width
    lassign $core x0 y0 x1 y1
    set boxes {}
    foreach cut [opening_cuts $core $plan] {
        lassign $cut cx0 cy0 cx1 cy1
        lappend boxes [list $cx0 [expr {$y0 + ceil(($cy0 - $y0) / $row_height - 1e-9) * $row_height}] \
            $cx1 [expr {$y0 + floor(($cy1 - $y0) / $row_height + 1e-9) * $row_height}]]
    }
    set keep_outs {}
    foreach macro $plan {
        lassign $macro bank x y width height
        set by0 [expr {max($y0, $y0 + floor(($y - $keepout - $y0) / $row_height + 1e-9) * $row_height)}]
        set by1 [expr {min($y1, $y0 + ceil(($y + $height + $keepout - $y0) / $row_height - 1e-9) * $row_height)}]
        lappend keep_outs [list [expr {max($x0, $x - $keepout)}] $by0 [expr {min($x1, $x + $width + $keepout)}] $by1]
    }
    lappend boxes {*}$keep_outs
    foreach box $keep_outs {
        foreach other $keep_outs {
            lassign $box ax0 ay0 ax1 ay1
            lassign $other bx0 by0 bx1 by1
            if {$ay0 == $by0 && $ay1 == $by1 && $bx0 > $ax1 && $bx0 - $ax1 - 2 * $site_width < $tap_distance} {
                lappend boxes [list $ax1 $ay0 $bx0 $ay1]
            }
        }
    }
    set blocked 0.0
    foreach box $boxes index [lsearch -all $boxes *] {
        lassign $box ax0 ay0 ax1 ay1
        set blocked [expr {$blocked + ($ax1 - $ax0) * ($ay1 - $ay0)}]
        foreach other [lrange $boxes [expr {$index + 1}] end] {
            lassign $other bx0 by0 bx1 by1
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set blocked [expr {$blocked - $overlap_x * $overlap_y}]
            }
        }
    }
    return [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
}

# Die height
# The smallest die at which the cells fill the free area to the utilization, and the COV row
# still has a channel of twice the keep-out between its banks.
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
    set die_aspect [expr {$die_width / $die_height}]
} else {
    set low 500.0
    set high 5000.0
    while {$high - $low > 0.1} {
        set height [expr {($low + $high) / 2}]
        set core [core_box $height]
        if {$cell_area / [free_area $core [macro_plan $core]] > $utilization} {
            set low $height
        } else {
            set high $height
        }
    }
    set die_height $high
    set least_width [expr {[llength $north_row] * $cov_width + ([llength $north_row] - 1) * 2 * $keepout + 2 * $core_inset}]
    if {$die_aspect * $die_height < $least_width} {
        puts [format "Floorplan: %.2f of the free area would give a die %.1f um wide, narrower than the COV rows need; the die takes %.1f um" \
            $utilization [expr {$die_aspect * $die_height}] $least_width]
        set die_height [expr {$least_width / $die_aspect}]
    }

    # The die area goal binds before the utilization does: the die is then the largest 3:2
    # rectangle on the row grid within it.
    set core [core_box $die_height]
    if {([lindex $core 2] + [lindex $core 0]) * ([lindex $core 3] + [lindex $core 1]) > $die_limit_um2} {
        set wanted [expr {([lindex $core 2] + [lindex $core 0]) * ([lindex $core 3] + [lindex $core 1])}]
        set die_height [expr {sqrt($die_limit_um2 / $die_aspect)}]
        while {1} {
            set core [core_box $die_height]
            if {([lindex $core 2] + [lindex $core 0]) * ([lindex $core 3] + [lindex $core 1]) <= $die_limit_um2} {
                break
            }
            set die_height [expr {$die_height - 0.1}]
        }
        puts [format "Floorplan: %.2f of the free area would take a die of %.0f um2, over the goal of %.0f um2; the die takes the goal" \
            $utilization $wanted $die_limit_um2]
    }
}
set core [core_box $die_height]
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set plan [macro_plan $core]
set free [free_area $core $plan]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
make_tracks
routing_layers

# SRAM rows
foreach macro $plan {
    lassign $macro bank x y width height orientation
    set inst [dict get $banks $bank]
    $inst setOrient $orientation
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $keepout -halo_width_y $keepout -row_min_width $tap_distance

# Middle row openings
set cuts [opening_cuts $core $plan]
foreach cut $cuts {
    lassign [lmap value $cut { database_units $value }] cut_x0 cut_y0 cut_x1 cut_y1
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $cut_y0 || [$box yMax] > $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
            continue
        }
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set site_step [$row getSpacing]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        set left [expr {($cut_x0 - $row_x0) / $site_step}]
        if {$left * [microns $site_step] >= $tap_distance} {
            odb::dbRow_create [block] ${name}_west $row_site $row_x0 [lindex $origin 1] $orient HORIZONTAL $left $site_step
        }
        set start [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $site_step)) * $site_step}]
        set right [expr {($row_x1 - $start) / $site_step}]
        if {$right * [microns $site_step] >= $tap_distance} {
            odb::dbRow_create [block] ${name}_east $row_site $start [lindex $origin 1] $orient HORIZONTAL $right $site_step
        }
    }
}

set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}

# Report
puts [format "Floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Floorplan: synthesized cell area with scan flops %.0f um2, free area %.0f um2 in rows (%.0f um2 planned), utilization %.1f%%" \
    $cell_area $row_area $free [expr {100.0 * $cell_area / $row_area}]]
foreach macro $plan {
    lassign $macro bank x y width height orientation
    puts [format "Floorplan: %-8s %-40s %8.2f %8.2f %s" $bank [[dict get $banks $bank] getName] $x $y $orientation]
}
set cov_channel [expr {[lindex $plan 2 1] - [lindex $plan 0 1] - $cov_width}]
set middle_opening [expr {[lindex $plan 9 1] - [lindex $plan 8 1] - $bank_width}]
puts [format "Floorplan: COV channels %.2f um, middle row openings %.2f um (ends %.2f and %.2f um)" $cov_channel $middle_opening \
    [expr {[lindex $plan 8 1] - $core_x0}] [expr {$core_x1 - [lindex $plan end 1] - $bank_width}]]
set rows_by_strip {}
foreach {name y0 y1} [list north [expr {[lindex $plan 9 2] + $bank_height + $keepout}] [expr {[lindex $plan 0 2] - $keepout}] \
    south [expr {[lindex $plan 1 2] + $cov_height + $keepout}] [expr {[lindex $plan 9 2] - $keepout}]] {
    lappend rows_by_strip [format "%s %.1f um" $name [expr {$y1 - $y0}]]
}
puts "Floorplan: rows between the macro rows, [join $rows_by_strip {, }]"

save_stage 2_1_floorplan
