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
# Loops at met1 pins
# Some cells (sdfstp_1's SET_B) have a pin on met1 and on li1, and the router sometimes
# reaches both: a met1 wire onto the pin's met1 and a branch down to its li1 with an mcon of its
# own. That branch closes a loop, and its mcon stands against an mcon inside the cell that the
# LEF does not show, which the kit's DRC reads as one mcon over its maximum length (ct.1_b in
# release 1.1's sign-off). Where the net also has a met1 point on the via, the li1 branch goes.
proc wire_items {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set items {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH { lappend items [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION { lappend items [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT { lappend items [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend items [list point_ext {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend items [list tech_via [$decoder getTechVia]] } \
            $odb::dbWireDecoder_VIA { lappend items [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_RECT { lappend items [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM { lappend items [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { lappend items [list bterm [$decoder getBTerm]] } \
            $odb::dbWireDecoder_RULE { lset items end [linsert [lindex $items end] end [$decoder getRule]] } \
            default { error "wire of [$net getName] holds an element ($op) that the loop repair does not rewrite" }
    }
    return $items
}

with_output_to_variable wiring { check_wiring -verbose }
set loops 0
set cut 0
foreach line [split $wiring \n] {
    if {![regexp {^Loop (\S+) li1 \(([-0-9.]+), ([-0-9.]+)\)} $line -> name loop_x loop_y]} {
        continue
    }
    incr loops
    set net [[block] findNet $name]
    set x [database_units $loop_x]
    set y [database_units $loop_y]
    set items [wire_items $net]
    set met1_point 0
    set layer ""
    foreach item $items {
        if {[lindex $item 0] in {path junction}} {
            set layer [expr {[lindex $item 0] eq "path" ? [[lindex $item 1] getName] : $layer}]
        } elseif {[lindex $item 0] eq "point" && $layer eq "met1" && [lindex $item 1] == $x && [lindex $item 2] == $y} {
            set met1_point 1
        }
    }
    set found -1
    for {set i 0} {$i + 2 < [llength $items]} {incr i} {
        set path [lindex $items $i]
        set point [lindex $items [expr {$i + 1}]]
        set via [lindex $items [expr {$i + 2}]]
        if {[lindex $path 0] eq "path" && [[lindex $path 1] getName] eq "li1" && [lindex $point 0] eq "point"
                && [lindex $point 1] == $x && [lindex $point 2] == $y && [lindex $via 0] eq "tech_via"
                && ($i + 3 == [llength $items] || [lindex $items [expr {$i + 3}] 0] eq "path")} {
            set found $i
        }
    }
    set later [lsearch -all -index 0 [lrange $items [expr {$found + 3}] end] junction]
    if {!$met1_point || $found < 0 || [llength $later]} {
        puts "Loop on $name at $loop_x $loop_y: no li1 branch to remove"
        continue
    }
    set items [lreplace $items $found [expr {$found + 2}]]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        set arguments [lassign $item kind]
        switch $kind {
            path - junction { $encoder newPath {*}$arguments }
            point - point_ext { $encoder addPoint {*}$arguments }
            tech_via { $encoder addTechVia {*}$arguments }
            via { $encoder addVia {*}$arguments }
            rect { $encoder addRect {*}$arguments }
            iterm { $encoder addITerm {*}$arguments }
            bterm { $encoder addBTerm {*}$arguments }
        }
    }
    $encoder end
    incr cut
    puts "Loop on $name at $loop_x $loop_y: li1 branch removed, the net keeps the pin on met1"
}
with_output_to_variable wiring { check_wiring -verbose }
set left [llength [regexp -all -inline -line {^Loop } $wiring]]
puts "Loops: $loops found, $cut li1 branches removed, $left left"
if {$left} {
    error "$left wiring loops left"
}

save_stage 5_4_landings
