# Revision A1: detailed routing of the changed nets, then the final database, DEF and netlist
source flow/eco.tcl
load_eco $eco_dir/2_gap_flag.odb

# Cells held
# Every cell is locked for the route and gets its own status back afterwards, so that the
# router can move wires only. The router cures antennas with metal alone here, since a diode or
# a repeater would be a new cell.
set statuses {}
set cell_count 0
foreach inst [[block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    incr cell_count
}

# Landings moved by the route
# The route may line a pin's via up with its met1 wire a little off the landing, inside the hole
# of the blockage. That via goes back onto the landing, and a met1 piece joins the two places.
proc rewrite_wire {net moves {type ""}} {
    set items [wire_items $net]
    set tech [ord::get_db_tech]
    set met1 [$tech findLayer met1]
    for {set i 0} {$i + 2 < [llength $items]} {incr i} {
        lassign [lindex $items $i] kind layer
        lassign [lindex $items [expr {$i + 1}]] point_kind x y
        lassign [lindex $items [expr {$i + 2}]] via_kind via
        if {$kind eq "path" && [$layer getName] eq "li1" && $point_kind eq "point" && $via_kind eq "tech_via"
                && [dict exists $moves "$x $y"]} {
            lset items [expr {$i + 1}] [list point {*}[dict get $moves "$x $y"]]
        }
    }

    # A met1 segment that ends at the moved via and runs along the move is drawn to the landing
    # instead. A separate join there would be a piece a few nanometres long, which the router's
    # check counts as an open and its next route moves again.
    set joined {}
    set path_layer ""
    set previous ""
    for {set i 0} {$i < [llength $items]} {incr i} {
        set item [lindex $items $i]
        switch [lindex $item 0] {
            path - junction {
                set path_layer [expr {[lindex $item 0] eq "path" ? [[lindex $item 1] getName] : ""}]
                set previous ""
            }
            tech_via - via {
                set path_layer ""
            }
            point {
                lassign $item - x y
                if {$path_layer eq "met1" && [dict exists $moves "$x $y"] && "$x $y" ni $joined} {
                    lassign [dict get $moves "$x $y"] x1 y1
                    set neighbour $previous
                    if {$neighbour eq ""} {
                        set next [lindex $items [expr {$i + 1}]]
                        if {[lindex $next 0] eq "point"} {
                            set neighbour [lrange $next 1 2]
                        }
                    }
                    if {$neighbour ne ""} {
                        lassign $neighbour nx ny
                        if {($nx == $x && $x1 == $x) || ($ny == $y && $y1 == $y)} {
                            lset items $i [list point $x1 $y1]
                            lappend joined "$x $y"
                        }
                    }
                }
                set previous [list $x $y]
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        set arguments [lassign $item kind]
        switch $kind {
            path - junction {
                if {$type ne ""} {
                    lset arguments 1 $type
                }
                $encoder newPath {*}$arguments
            }
            point - point_ext { $encoder addPoint {*}$arguments }
            tech_via { $encoder addTechVia {*}$arguments }
            via { $encoder addVia {*}$arguments }
            rect { $encoder addRect {*}$arguments }
            iterm { $encoder addITerm {*}$arguments }
            bterm { $encoder addBTerm {*}$arguments }
        }
    }
    dict for {from to} $moves {
        if {$from in $joined} {
            continue
        }
        lassign $from x0 y0
        lassign $to x1 y1
        $encoder newPath $met1 ROUTED
        $encoder addPoint $x0 $y0
        if {$x0 != $x1 && $y0 != $y1} {
            $encoder addPoint $x1 $y0
        }
        $encoder addPoint $x1 $y1
    }
    $encoder end
}

# Landings
# Each touched net must keep exactly the mcon vias that A0 left on its pins, so that the change
# stays in met1 and above. The router places its own vias where it finds a way into a pin, so
# for the route an mcon blockage covers every such pin but for a hole at its landing. The
# blockage keeps a cut's half width inside the pin's edges (a thin line along a narrow shape),
# which holds every via of the pin off it but for the landing's and stays clear of the
# neighbours' vias. The router keeps a cut's spacing from a blockage, so the hole is that
# spacing and a half cut wide on each side.
set landings {}
foreach stage {1_saturate 2_gap_flag} {
    set channel [open $eco_dir/reports/$stage.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^landing (\S+) (-?[0-9]+) (-?[0-9]+)$} $line -> name x y]} {
            dict lappend landings $name [list $x $y]
        } elseif {[regexp {^net (\S+)$} $line -> name] && ![dict exists $landings $name]} {
            dict set landings $name {}
        }
    }
    close $channel
}
# Every other net
# The router moves sound wires to make way for new ones: with only the nets beside the change
# held, it moved wires and pin vias of nets along the new routes. So every net that the change
# does not name is held as fixed wire for the route, and its own vias cannot move.
set held {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $landings [$net getName]]} {
        continue
    }
    dict set held [$net getName] $net
}
dict for {name net} $held {
    dict set landings $name [wire_vias $net]
    rewrite_wire $net {} FIXED
}
puts "ECO route: [dict size $held] other nets held as fixed wire"

# The landings of the touched nets are fixed wire too. A via of the router's own in a landing's
# hole would meet the landing's cut, so the route can join each pin only at the via that A0 put
# there, and no via slides off.
set touched {}
dict for {name points} $landings {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [dict exists $held $name] || [$net getWire] eq "NULL"} {
        continue
    }
    rewrite_wire $net {} FIXED
    dict set touched $name $net
}

set blockages {}
set mcon [[ord::get_db_tech] findLayer mcon]
set hole 280
set sliver 10
set edge 85
dict for {name points} $landings {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [dict exists $held $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set rects [pin_rects $iterm]
        set holes [lmap point $points { expr {[inside $point $rects 0] ? $point : [continue]} }]
        foreach rect $rects {
            lassign $rect xl yl xh yh
            set x0 [expr {$xl + $edge}]
            set x1 [expr {$xh - $edge}]
            set y0 [expr {$yl + $edge}]
            set y1 [expr {$yh - $edge}]
            if {$x1 - $x0 < $sliver} {
                set x0 [expr {($xl + $xh) / 2 - $sliver / 2}]
                set x1 [expr {$x0 + $sliver}]
            }
            if {$y1 - $y0 < $sliver} {
                set y0 [expr {($yl + $yh) / 2 - $sliver / 2}]
                set y1 [expr {$y0 + $sliver}]
            }
            set pieces [list [list $x0 $y0 $x1 $y1]]
            foreach point $holes {
                lassign $point px py
                set cut_pieces {}
                foreach piece $pieces {
                    lassign $piece x0 y0 x1 y1
                    if {$px + $hole <= $x0 || $px - $hole >= $x1 || $py + $hole <= $y0 || $py - $hole >= $y1} {
                        lappend cut_pieces $piece
                        continue
                    }
                    lappend cut_pieces [list $x0 $y0 $x1 [expr {$py - $hole}]] [list $x0 [expr {$py + $hole}] $x1 $y1] \
                        [list $x0 [expr {max($y0, $py - $hole)}] [expr {$px - $hole}] [expr {min($y1, $py + $hole)}]] \
                        [list [expr {$px + $hole}] [expr {max($y0, $py - $hole)}] $x1 [expr {min($y1, $py + $hole)}]]
                }
                set pieces $cut_pieces
            }
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$x1 > $x0 && $y1 > $y0} {
                    lappend blockages [odb::dbObstruction_create [block] $mcon $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}
puts "ECO route: [llength $blockages] mcon blockages round the landings of [dict size $landings] nets"

file mkdir $eco_dir/reports


set route_options [expr {[info exists ::env(A1_ROUTE_OPTIONS)] ? $::env(A1_ROUTE_OPTIONS) : ""}]

# Route, then put back the vias that moved and route again to clear what that left, until no
# via moves
proc route_round {round} {
    global signal_layer_min signal_layer_max eco_dir landings
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
        -bridge_antennas -via_in_pin_bottom_layer li1 {*}$::route_options -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
    set snapped 0
    dict for {name points} $landings {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set found [lsort -unique [wire_vias $net]]
        set extra [lmap point $found { expr {$point in $points ? [continue] : $point} }]
        set lost [lmap point $points { expr {$point in $found ? [continue] : $point} }]
        if {![llength $extra] && [llength $lost] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            add_landings $net $points 1
            incr snapped [llength $lost]
            continue
        }
        if {![llength $extra] || [llength $extra] != [llength $lost]} {
            continue
        }
        set moves {}
        foreach iterm [$net getITerms] {
            set rects [pin_rects $iterm]
            set pin_extra [lmap point $extra { expr {[inside $point $rects 0] ? $point : [continue]} }]
            set pin_lost [lmap point $lost { expr {[inside $point $rects 0] ? $point : [continue]} }]
            if {[llength $pin_extra] == 1 && [llength $pin_lost] == 1} {
                dict set moves [lindex $pin_extra 0] [lindex $pin_lost 0]
            }
        }
        if {[dict size $moves] == [llength $extra]} {
            rewrite_wire $net $moves
            incr snapped [dict size $moves]
        }
    }
    puts "ECO route: round $round put $snapped vias back onto their landings"
    return $snapped
}

for {set round 1} {$round <= 3} {incr round} {
    if {![route_round $round]} {
        break
    }
}

# Pins under a held wire
# Where a held met2 wire runs over a landing, the router may drop its met1 to met2 via onto the
# landing and short that wire. Such a net is routed again with the via layer blocked round a
# met2 short, so that it leaves its landing in met1 first.
set via_layer [[ord::get_db_tech] findLayer via]
for {set round 1} {$round <= 2} {incr round} {
    set report_file $eco_dir/reports/route_shorts.rpt
    file delete $report_file
    detailed_route -check_only -output_drc $report_file -verbose 0
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set rerouted {}
    foreach {- type sources xl yl xh yh layer} [regexp -all -inline {violation type: (\w+)[^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $report] {
        if {$type ne "Short"} {
            continue
        }
        # Of two new nets that short, the first keeps its wire, held fixed, and the second is
        # routed again round it: the router alone put both on one free met1 track.
        set names [lmap source $sources { expr {[regexp {^net:(.+)$} $source -> name] && [dict exists $touched $name] ? $name : [continue]} }]
        if {[llength $names] > 1 && [lindex $names 0] ni $rerouted} {
            rewrite_wire [dict get $touched [lindex $names 0]] {} FIXED
            set names [lrange $names 1 end]
        }
        foreach name $names {
            if {$name in $rerouted} {
                continue
            }
            if {$layer eq "met2"} {
                set margin 0.5
                lappend blockages [odb::dbObstruction_create [block] $via_layer \
                    [database_units [expr {$xl - $margin}]] [database_units [expr {$yl - $margin}]] \
                    [database_units [expr {$xh + $margin}]] [database_units [expr {$yh + $margin}]]]
            }
            add_landings [dict get $touched $name] [dict get $landings $name] 0
            lappend rerouted $name
        }
    }
    if {![llength $rerouted]} {
        break
    }
    puts "ECO route: shorts round $round routes [join $rerouted {, }] again"
    route_round short_$round
}

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
dict for {name net} [dict merge $held $touched] {
    rewrite_wire $net {} ROUTED
}
foreach inst [[block] getInsts] {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# Second entries into pins drawn on met1, as in A0's final stage (common.tcl)
drop_pin_mcon_branches

# Route checks
# Cells, antennas and opens. A new cell, a router violation or an antenna stops the stage.
set failures {}
if {[llength [[block] getInsts]] != $cell_count} {
    lappend failures "cell count changed from $cell_count to [llength [[block] getInsts]]"
}
check_antennas -report_file $eco_dir/reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    lappend failures "[ant::antenna_violation_count] antenna violations"
}
# The landings of open pins end in the air by design, so faults on nets of one pin are not counted.
# A fault on a net that this route did not touch is A0's own and kept as A0 routed it (a loop of
# A0's routed repair on the 55% outline), so it is reported and not counted.
with_output_to_variable wiring { check_wiring -verbose }
set opens 0
foreach line [split $wiring \n] {
    if {[regexp {^(\S+) (\S+) (li1|met[0-9]|via[0-9]*|mcon) \(} $line -> kind name]} {
        set net [[block] findNet $name]
        if {$net ne "NULL" && ![dict exists $touched $name]} {
            puts "ECO route: A0's own wiring fault, kept: $line"
        } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr opens
            puts "ECO route: wiring fault $line"
        }
    }
}
if {$opens > 0} {
    lappend failures "$opens wiring faults"
}

# The check writes its report afresh; each violation in it begins with its type.
file delete $eco_dir/reports/route_drc.rpt
detailed_route -check_only -output_drc $eco_dir/reports/route_drc.rpt -verbose 0
if {![file exists $eco_dir/reports/route_drc.rpt]} {
    lappend failures "the router's check wrote no report"
} else {
    set channel [open $eco_dir/reports/route_drc.rpt]
    set report [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type} $report]
    if {$violations > 0} {
        lappend failures "$violations router violations"
    }
}
set moved {}
dict for {name points} $landings {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set found [lsort -unique [wire_vias $net]]
    set wanted [lsort -unique $points]
    if {$found ne $wanted} {
        set extra [lmap point $found { expr {$point in $wanted ? [continue] : $point} }]
        set lost [lmap point $wanted { expr {$point in $found ? [continue] : $point} }]
        lappend moved "$name ([llength $extra] new, [llength $lost] lost: $extra against $lost)"
    }
}
if {[llength $moved]} {
    lappend failures "[llength $moved] nets with mcon vias other than their landings, such as [join [lrange $moved 0 4] {, }]"
} else {
    puts "ECO route: [dict size $landings] nets hold exactly their landings and pin vias"
}
foreach failure $failures {
    puts "ECO route: $failure"
}

# Final database, DEF and netlist
file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog $eco_dir/final/$design.v
if {[llength $failures]} {
    error "the routed revision A1 has [llength $failures] faults"
}

# Timing of the changed paths at both corners, on extracted wires
extract_corners $eco_dir/final/$design
foreach scene {slow fast} {
    puts [format "Routed %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $scene \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}

# Each spare taken by the two change stages, with the worst path through its output (the
# flag register's D and Q for the flop)
proc path_slack {delay scene args} {
    with_output_to_variable text { report_checks -path_delay $delay -corner $scene -digits 3 {*}$args }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return none
    }
    return $slack
}

puts [format "%-28s %-9s %10s %10s" spare cell "setup ss" "hold ff"]
set outputs {}
set misses {}
foreach stage {1_saturate 2_gap_flag} {
    set channel [open $eco_dir/reports/$stage.txt]
    foreach line [split [read $channel] \n] {
        if {![regexp {^spare (\S+) (\S+)} $line -> name cell]} {
            continue
        }
        set inst [find_inst $name]
        if {[string match sdf* $cell]} {
            set paths [list [list -to [get_pins $name/D]] [list -from [get_pins $name/CLK]]]
        } else {
            set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : ""}
            }] ""]
            lappend outputs [get_pins $name/$output]
            set paths [list [list -through [get_pins $name/$output]]]
        }
        foreach path $paths {
            set setup [path_slack max slow {*}$path]
            set hold [path_slack min fast {*}$path]
            puts [format "%-28s %-9s %10s %10s" $name $cell $setup $hold]
            if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 0 || $hold < 0} {
                lappend misses $name
            }
        }
    }
    close $channel
}

# Worst changed paths in full
report_checks -path_delay max -corner slow -through $outputs -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -through $outputs -fields {slew cap fanout} -digits 3

# A changed path that misses, or that has no timed path, stops the stage after the reports,
# unless signoff/pending lists the miss as the matching slack item of A1's sign-off.
set listed ""
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(akikiki_cmd_a1:slack:\S+)} $line -> key]} {
            foreach item {setup/func/ss_100C_1v60 hold/func/ff_n40C_1v95} {
                if {[string match $key akikiki_cmd_a1:slack:$item]} {
                    set listed $key
                }
            }
        }
    }
    close $channel
}
if {[llength $misses] && $listed ne ""} {
    puts "changed paths miss at [llength $misses] spares, listed in signoff/pending as $listed: [lsort -unique $misses]"
} elseif {[llength $misses]} {
    error "changed paths miss or are untimed at [llength $misses] spares: [lsort -unique $misses]"
}
