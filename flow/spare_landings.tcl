# Landings at the open pins of the spare cells
source flow/common.tcl
load_stage 5_route
set ::clock_tree_built 1
read_constraints

# Every pin of a spare cell (and of the two cells that A1 joins in ingest) must carry its mcon via and a met1 landing in A0, so that revision
# A1 connects it in met1 and above. Inputs, flop pins and the tie's low side are routed already.
# An open output or high side gets a net of its own, or keeps the net that it drives alone,
# with only the via and a short met1 stub, which the router keeps as a sound wire and routes round.
set cut_half 85
set met1 [[ord::get_db_tech] findLayer met1]
set li1 [[ord::get_db_tech] findLayer li1]

# li1 tracks run in x and met1 tracks in y, so pins are entered at their crossings.
proc track_grid {layer axis} {
    set grid [[block] findTrackGrid $layer]
    if {$axis eq "x"} {
        return [lrange [$grid getGridPatternX 0] 0 2]
    }
    return [lrange [$grid getGridPatternY 0] 0 2]
}
lassign [track_grid $li1 x] track_x0 track_x_count track_x_step
lassign [track_grid $met1 y] track_y0 track_y_count track_y_step

# Track crossing inside the pin nearest to the centre of its largest shape
proc landing_point {rects} {
    global cut_half track_x0 track_x_step track_y0 track_y_step
    set best {}
    set best_distance inf
    set largest [lindex [lsort -integer -decreasing -index 4 [lmap rect $rects {
        lassign $rect xl yl xh yh
        list $xl $yl $xh $yh [expr {($xh - $xl) * ($yh - $yl)}]
    }]] 0]
    lassign $largest cx0 cy0 cx1 cy1
    set cx [expr {($cx0 + $cx1) / 2.0}]
    set cy [expr {($cy0 + $cy1) / 2.0}]
    foreach rect $rects {
        lassign $rect xl yl xh yh
        for {set x [expr {$track_x0 + int(ceil(double($xl - $track_x0) / $track_x_step)) * $track_x_step}]} {$x <= $xh} {incr x $track_x_step} {
            for {set y [expr {$track_y0 + int(ceil(double($yl - $track_y0) / $track_y_step)) * $track_y_step}]} {$y <= $yh} {incr y $track_y_step} {
                if {![inside [list $x $y] $rects $cut_half]} {
                    continue
                }
                set d [expr {hypot($x - $cx, $y - $cy)}]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best [list $x $y]
                }
            }
        }
    }
    return $best
}

# The spares and the cells that synthesis keeps for revision A1 at the ends of its status bit
# and clear strobe, whose open pins A1 connects as well
proc landing_cell {inst} {
    return [expr {[spare_kind $inst] ne "" || [$inst getName] in $::a1_cells}]
}

# Landings
set added 0
set routed 0
set missing {}
foreach inst [[block] getInsts] {
    if {![landing_cell $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set rects [pin_rects $iterm]
        set net [$iterm getNet]
        set landed [expr {$net ne "NULL" && [met1_pin $iterm]}]
        foreach point [wire_vias $net] {
            if {[inside $point $rects 0]} {
                set landed 1
                break
            }
        }
        if {$landed} {
            incr routed
            continue
        }
        set alone [expr {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]}]
        if {$net ne "NULL" && !$alone} {
            lappend missing "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            continue
        }
        set point [landing_point $rects]
        if {![llength $point]} {
            lappend missing "[$inst getName]/[[$iterm getMTerm] getName], no track crossing inside the pin"
            continue
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$inst getName]_[[$iterm getMTerm] getName]]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $held
        }
        add_landings $net [list $point] 1
        incr added
    }
}
puts "Landings: $added added at open pins, $routed pins routed already"
if {[llength $missing]} {
    error "[llength $missing] spare pins without a landing, such as [join [lrange $missing 0 4] {; }]"
}

# Route round the landings
# Cells are locked, so that only wires move, and the check below finds every landing in place.
set statuses {}
foreach inst [[block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
file mkdir $run_dir/reports
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $run_dir/reports/landings_drc.rpt -verbose 1
foreach inst [[block] getInsts] {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# Checks
set failures {}
file delete $run_dir/reports/landings_drc.rpt
detailed_route -check_only -output_drc $run_dir/reports/landings_drc.rpt -verbose 0
if {![file exists $run_dir/reports/landings_drc.rpt]} {
    lappend failures "the router's check wrote no report"
} else {
    set channel [open $run_dir/reports/landings_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$violations > 0} {
        lappend failures "$violations router violations"
    }
}
set bare {}
foreach inst [[block] getInsts] {
    if {![landing_cell $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set rects [pin_rects $iterm]
        set landed [expr {[$iterm getNet] ne "NULL" && [met1_pin $iterm]}]
        foreach point [wire_vias [$iterm getNet]] {
            if {[inside $point $rects 0]} {
                set landed 1
                break
            }
        }
        if {!$landed} {
            lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $bare]} {
    lappend failures "[llength $bare] spare pins lost their landing, such as [join [lrange $bare 0 4] {, }]"
}
check_antennas -report_file $run_dir/reports/landings_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    lappend failures "[ant::antenna_violation_count] antenna violations"
}
foreach failure $failures {
    puts "Landings: $failure"
}
if {[llength $failures]} {
    error "the landings left [llength $failures] faults"
}
save_stage 5_4_landings
