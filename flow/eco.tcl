# Revision A1 stages: loading, spare cells by query and rewiring with incremental routes
source flow/common.tcl

set eco_dir [file join [file dirname $run_dir] a1]
set eco_touched {}
set eco_used {}

# Top routing layer of the long nets that A1 routes anew to a single gate, named by the stages
set a1_top_layer met3
set eco_low_nets {}

proc load_eco {file} {
    read_libraries
    read_db $file
    set ::clock_tree_built 1
    read_constraints
    routing_layers
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc cell_name {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A place is an instance or a point {x y} in microns
proc place_of {target} {
    if {[llength $target] == 2 && [string is double -strict [lindex $target 0]]} {
        return $target
    }
    return [inst_centre $target]
}

proc distance {a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc target_name {target} {
    if {[llength $target] == 2 && [string is double -strict [lindex $target 0]]} {
        return [format "(%.1f, %.1f)" {*}$target]
    }
    return [$target getName]
}

# Spares
# The spare map of A0 lists the candidates; the database tells whether one is still free.
# A gate is free while every input is on a spare tie and its output drives nothing, a flop
# while its D is still looped to its Q.
proc spare_map {} {
    global run_dir
    set spares {}
    set channel [open $run_dir/reports/spares.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(spare_\S+)\s+(gate|flop)\s+(\S+)\s} $line -> name kind cell]} {
            dict set spares $name $cell
        }
    }
    close $channel
    return $spares
}
set eco_spares [spare_map]

proc on_spare_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [string match spare_* [[$driver getInst] getName]]
        && [cell_name [$driver getInst]] eq "conb_1" && [[$driver getMTerm] getName] eq "LO"}]
}

proc spare_free {inst} {
    if {[string match sdf* [cell_name $inst]]} {
        set loop [[$inst findITerm Q] getNet]
        return [expr {$loop ne "NULL" && [[$inst findITerm D] getNet] eq $loop}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_spare_tie [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
            return 0
        }
    }
    return 1
}


# Nearest free spare of a cell type to a target instance or point, taken for this stage,
# among the spares whose names match a pattern
proc nearest_spare {cell target {pattern spare_*}} {
    global eco_spares eco_used
    set best NULL
    set best_distance inf
    dict for {name type} $eco_spares {
        if {$type ne $cell || $name in $eco_used || ![string match $pattern $name]} {
            continue
        }
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![spare_free $inst]} {
            continue
        }
        set d [distance $inst $target]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $cell named $pattern left"
    }
    lappend eco_used [$best getName]
    puts [format "Spare %s (%s) for %s, %.1f um away" [$best getName] $cell [target_name $target] $best_distance]
    return $best
}

# Phase path of each output bit
# For bit b the phase field of the output word takes bit b of the full-width head of the output
# queue. Its loads that lead to bit b of either output entry, through buffers and inverters of
# even count, are where the saturated bit goes in (one in A0, at the entries' common D input).
set phase_bits 16
set search_depth 8

proc register_bit {name bit} {
    return [find_inst "u_project.$name\\\[$bit\\\]\$_DFFE_PP0P_"]
}

proc head_net {bit} {
    return [find_net "u_project.queue_value\\\[0\\\]\\\[$bit\\\]"]
}

proc is_flop {inst} {
    return [regexp {^s?df} [cell_name $inst]]
}

proc is_buffer {inst} {
    return [regexp {^(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [cell_name $inst]]
}

proc reaches_registers {inst registers} {
    global search_depth
    set front [list $inst]
    set seen {}
    for {set depth 0} {$depth < $search_depth && [llength $front]} {incr depth} {
        set next {}
        foreach gate $front {
            set net [output_net $gate]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [net_loads $net] {
                set cell [$load getInst]
                if {[is_flop $cell]} {
                    if {[[$load getMTerm] getName] eq "D" && $cell in $registers} {
                        return 1
                    }
                } elseif {$cell ni $seen} {
                    lappend seen $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a head bit's phase path that reach the output entries, each of whose polarity against
# the head bit is kept in phase_inverted: synthesis takes some bits into an OR term through an
# inverter (an o22ai behind an inv, say).
proc phase_pins {bit} {
    set registers [list [register_bit entry_word0 $bit] [register_bit entry_word1 $bit]]
    set pins {}
    set nets [list [list [head_net $bit] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach load [net_loads $net] {
            set cell [$load getInst]
            if {[is_flop $cell]} {
                continue
            }
            if {[is_buffer $cell]} {
                lappend nets [list [output_net $cell] [expr {$inverted ^ [string match *inv* [cell_name $cell]]}]]
            } elseif {[reaches_registers $cell $registers]} {
                lappend pins [list $load $inverted]
            }
        }
    }
    if {![llength $pins]} {
        error "bit $bit: found no load on the phase path"
    }
    foreach pin $pins {
        set ::phase_inverted([pin_name [lindex $pin 0]]) [lindex $pin 1]
    }
    return [lmap pin $pins { lindex $pin 0 }]
}

# Formatted word at the entries
# Each output entry loads bit b of the formatted word through a gate of its own at its D input.
# The net that both gates take from the phase path's forward cone carries the formatted bit
# beside the entries; its two load pins are returned.
proc word_pins {bit} {
    global search_depth
    set cone {}
    set front [lmap pin [phase_pins $bit] { output_net [$pin getInst] }]
    for {set depth 0} {$depth < $search_depth && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [$net getName] in $cone} {
                continue
            }
            lappend cone [$net getName]
            foreach load [net_loads $net] {
                if {![is_flop [$load getInst]]} {
                    lappend next [output_net [$load getInst]]
                }
            }
        }
        set front $next
    }
    set pins {}
    foreach register [list [register_bit entry_word0 $bit] [register_bit entry_word1 $bit]] {
        set gate [[net_driver [[$register findITerm D] getNet]] getInst]
        set found [lmap iterm [$gate getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $cone ? $iterm : [continue]}
        }]
        if {[llength $found] != 1} {
            error "bit $bit: the D gate [$gate getName] of [$register getName] takes [llength $found] inputs from the phase path"
        }
        lappend pins [lindex $found 0]
    }
    if {[[lindex $pins 0] getNet] ne [[lindex $pins 1] getNet]} {
        error "bit $bit: the two output entries take the formatted word from different nets"
    }
    return $pins
}

# Net behind non-inverting buffers
proc buffer_source {net} {
    for {set depth 0} {$depth < $::search_depth} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [cell_name [$driver getInst]]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no source of [$net getName] within $::search_depth buffers"
}

# Phase select
# A phase gate passes its head bit in an AND term (A1 A2 of an a22o, say), and the other input
# of that term is the condition under which the formatted word is the head bit: a phase word
# that is not missing. Every bit must find the same net behind buffers.
proc phase_select {phase_loads} {
    set sources {}
    foreach pins $phase_loads {
        foreach pin $pins {
            set gate [$pin getInst]
            set name [[$pin getMTerm] getName]
            if {$::phase_inverted([pin_name $pin])} {
                continue
            }
            if {[regexp {^a[0-9]+oi?_} [cell_name $gate]] && [regexp {^([A-D])[0-9]$} $name -> letter]} {
                set pattern "^$letter\[0-9\]\$"
            } elseif {[regexp {^n?and2_} [cell_name $gate]]} {
                set pattern {^[AB]$}
            } else {
                continue
            }
            set partners [lmap iterm [$gate getITerms] {
                set other [[$iterm getMTerm] getName]
                expr {$other ne $name && [$iterm isInputSignal] && [regexp $pattern $other] ? $iterm : [continue]}
            }]
            if {[llength $partners] != 1} {
                error "phase gate [$gate getName]: [llength $partners] inputs share the term of $name"
            }
            set source [buffer_source [[lindex $partners 0] getNet]]
            if {$source ni $sources} {
                lappend sources $source
            }
        }
    }
    if {[llength $sources] != 1} {
        error "the phase gates take their select from [llength $sources] nets: [lmap net $sources { $net getName }]"
    }
    return [lindex $sources 0]
}

proc halfway {from to} {
    lassign [place_of $from] x0 y0
    lassign [place_of $to] x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Way between two places round the macros: the shortest path on a 10 um grid whose nodes
# stand 20 um or more outside every macro, as a list of points in microns, with its length. The
# margin keeps the way in the openings between macros, out of the few microns that a macro leaves
# to the core's edge.
proc macro_way {from to} {
    set step 10.0
    set margin 20.0
    set unit [[block] getDbUnitsPerMicron]
    set core [[block] getCoreArea]
    set x0 [expr {[$core xMin] / double($unit)}]
    set y0 [expr {[$core yMin] / double($unit)}]
    set columns [expr {int(([$core xMax] / double($unit) - $x0) / $step) + 1}]
    set rows [expr {int(([$core yMax] / double($unit) - $y0) / $step) + 1}]
    set blocked [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set i0 [expr {max(0, int(ceil(([$box xMin] / double($unit) - $margin - $x0) / $step)))}]
        set i1 [expr {min($columns - 1, int(floor(([$box xMax] / double($unit) + $margin - $x0) / $step)))}]
        set j0 [expr {max(0, int(ceil(([$box yMin] / double($unit) - $margin - $y0) / $step)))}]
        set j1 [expr {min($rows - 1, int(floor(([$box yMax] / double($unit) + $margin - $y0) / $step)))}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                dict set blocked "$i $j" 1
            }
        }
    }
    set ends {}
    foreach place [list $from $to] {
        lassign $place x y
        set node [list [expr {min($columns - 1, max(0, round(($x - $x0) / $step)))}] [expr {min($rows - 1, max(0, round(($y - $y0) / $step)))}]]
        # An end within the margin starts from the nearest node outside it.
        set free ""
        for {set r 0} {$r <= 4 && $free eq ""} {incr r} {
            lassign $node i j
            foreach {di dj} [list 0 0 $r 0 -$r 0 0 $r 0 -$r $r $r -$r -$r $r -$r -$r $r] {
                set candidate [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {![dict exists $blocked $candidate]} {
                    set free $candidate
                    break
                }
            }
        }
        if {$free eq ""} {
            error "way round the macros: [target_name $place] lies within a macro"
        }
        lappend ends $free
    }
    lassign $ends start goal
    # Breadth-first search; every step costs the same
    set came [dict create $start ""]
    set frontier [list $start]
    while {[llength $frontier] && ![dict exists $came $goal]} {
        set next {}
        foreach node $frontier {
            lassign $node i j
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                set neighbour "$ni $nj"
                if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows || [dict exists $blocked $neighbour] || [dict exists $came $neighbour]} {
                    continue
                }
                dict set came $neighbour $node
                lappend next $neighbour
            }
        }
        set frontier $next
    }
    if {![dict exists $came $goal]} {
        error "way round the macros: no way from [target_name $from] to [target_name $to]"
    }
    set nodes {}
    for {set node $goal} {$node ne ""} {set node [dict get $came $node]} {
        set nodes [linsert $nodes 0 $node]
    }
    set way [list $from]
    foreach node [lrange $nodes 1 end-1] {
        lassign $node i j
        lappend way [list [expr {$x0 + $i * $step}] [expr {$y0 + $j * $step}]]
    }
    lappend way $to
    set length 0.0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return [list $way $length]
}

# Point at a length along a way
proc way_point {way length} {
    set walked 0.0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set piece [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$walked + $piece >= $length && $piece > 0} {
            set f [expr {($length - $walked) / $piece}]
            return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
        }
        set walked [expr {$walked + $piece}]
    }
    return [lindex $way end]
}

# Repeaters along a way
# Free spares of a cell within 60 um of the way are candidates, each at the length of the way
# point nearest to it. A segment between two repeaters is counted as the way between those
# points and both offsets. For each count up to the largest, the choice with the least sum of
# squared segments is found, which shortens the longest segments first. The smallest count is
# taken at which every segment longer than the target runs between two neighbouring candidates,
# so that no further repeater could split it (an opening between macros holds no spares), or
# the largest count. Inverting repeaters ask for an odd or an even count (parity odd or even).
# The way's ends are the driver and the loads.
proc way_repeaters {way cell target largest {parity any}} {
    global eco_spares eco_used
    set reach 60.0
    set arcs {0.0}
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        lappend arcs [expr {[lindex $arcs end] + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set total [lindex $arcs end]
    set candidates {}
    dict for {name type} $eco_spares {
        if {$type ne $cell || $name in $eco_used} {
            continue
        }
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![spare_free $inst]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set best_offset inf
        set best_arc 0.0
        foreach point $way arc $arcs {
            set offset [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$offset < $best_offset} {
                set best_offset $offset
                set best_arc $arc
            }
        }
        if {$best_offset <= $reach} {
            lappend candidates [list $best_arc $best_offset $inst]
        }
    }
    set nodes [concat [list [list 0.0 0.0 NULL]] [lsort -real -index 0 $candidates] [list [list $total 0.0 NULL]]]
    set last [expr {[llength $nodes] - 1}]
    # cost($k,$j): the least sum of squared segments that reaches node j with k repeaters,
    # through from($k,$j); longest($k,$j): the longest segment of that choice
    for {set j 1} {$j <= $last} {incr j} {
        lassign [lindex $nodes $j] arc offset
        set segment [expr {$arc + $offset}]
        set cost(0,$j) [expr {$segment * $segment}]
        set longest(0,$j) $segment
        set from(0,$j) 0
    }
    set chosen {}
    set chosen_longest inf
    for {set k 1} {$k <= $largest} {incr k} {
        for {set j 1} {$j <= $last} {incr j} {
            set cost($k,$j) inf
            lassign [lindex $nodes $j] arc_j offset_j
            for {set i 1} {$i < $j} {incr i} {
                if {![info exists cost([expr {$k - 1}],$i)] || $cost([expr {$k - 1}],$i) == inf} {
                    continue
                }
                lassign [lindex $nodes $i] arc_i offset_i
                set segment [expr {$arc_j - $arc_i + $offset_i + $offset_j}]
                set value [expr {$cost([expr {$k - 1}],$i) + $segment * $segment}]
                if {$value < $cost($k,$j)} {
                    set cost($k,$j) $value
                    set longest($k,$j) [expr {max($longest([expr {$k - 1}],$i), $segment)}]
                    set from($k,$j) $i
                }
            }
        }
        if {$cost($k,$last) == inf} {
            break
        }
        set path {}
        set j $last
        for {set level $k} {$level > 0} {incr level -1} {
            set j $from($level,$j)
            set path [linsert $path 0 $j]
        }
        if {($parity eq "odd" && $k % 2 == 0) || ($parity eq "even" && $k % 2 == 1)} {
            continue
        }
        set chosen [lmap i $path { lindex $nodes $i 2 }]
        set chosen_longest $longest($k,$last)
        set splittable 0
        foreach i [concat 0 $path] j [concat $path $last] {
            lassign [lindex $nodes $i] arc_i offset_i
            lassign [lindex $nodes $j] arc_j offset_j
            if {$arc_j - $arc_i + $offset_i + $offset_j > $target && $j > $i + 1} {
                incr splittable
            }
        }
        if {!$splittable} {
            break
        }
    }
    foreach inst $chosen {
        lappend eco_used [$inst getName]
    }
    puts [format "Repeaters along the way: %d of %d candidates taken, %s, longest segment %.0f um (target %.0f um)" \
        [llength $chosen] [llength $candidates] [join [lmap inst $chosen { $inst getName }] {, }] $chosen_longest $target]
    return $chosen
}

proc centre_of {insts} {
    set xs [lmap inst $insts { lindex [inst_centre $inst] 0 }]
    set ys [lmap inst $insts { lindex [inst_centre $inst] 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Rewiring
# Each net that gains or loses a pin is noted, and its wire is routed anew at the end.
proc touch {net} {
    global eco_touched
    if {$net ne "NULL" && [$net getName] ni $eco_touched} {
        lappend eco_touched [$net getName]
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    set held [$inst isDoNotTouch]
    set net_held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$net_held} {
        $net setDoNotTouch 0
    }
    # A pin taken off its net keeps its landing on a net of its own, as A0's open pins do.
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        set net_held 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    touch $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    touch $net
    return $net
}

# A0's wire of a net cut back to its landings: each landing via, the met1 pieces that touch it
# and the met1 to met2 vias on those pieces. A piece that comes within met1 spacing of a via
# that the net has lost goes too, since that via now belongs to another net. A landing left
# without a piece gets a stub.
proc keep_landing_wire {net points} {
    if {[$net getWire] eq "NULL"} {
        open_pin_landings $net $points
        return
    }
    set tech [ord::get_db_tech]
    set spacing 140
    set pad_x 145
    set pad_y 115
    set vias {}
    set pieces {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend vias [list [$via getName] $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $rect]
        } elseif {[[$shape getTechLayer] getName] eq "met1"} {
            lappend pieces $rect
        }
    }
    set lost {}
    foreach via $vias {
        lassign $via name - x y
        if {[string match L1M1* $name] && [list $x $y] ni $points} {
            lappend lost [list [expr {$x - $pad_x - $spacing}] [expr {$y - $pad_y - $spacing}] [expr {$x + $pad_x + $spacing}] [expr {$y + $pad_y + $spacing}]]
        }
    }
    # A piece that reaches towards a lost via is cut back along its length to end a spacing
    # short of it, and to a stub's length beside the landing, so that what is kept lies inside
    # A0's own metal and leaves the track along the freed pins to the new routes.
    set kept_pieces {}
    foreach piece $pieces {
        foreach point $points {
            lassign $point x y
            set pad [list [expr {$x - $pad_x}] [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]]
            if {![overlap $piece $pad]} {
                continue
            }
            lassign $piece xl yl xh yh
            set along [expr {$xh - $xl >= $yh - $yl ? 0 : 1}]
            set low [lindex $piece $along]
            set high [lindex $piece [expr {$along + 2}]]
            set pad_low [lindex $pad $along]
            set pad_high [lindex $pad [expr {$along + 2}]]
            foreach area $lost {
                if {![overlap [list $xl $yl $xh $yh] $area]} {
                    continue
                }
                set area_low [lindex $area $along]
                set area_high [lindex $area [expr {$along + 2}]]
                if {$area_high <= $pad_low} {
                    set low [expr {max($low, $area_high)}]
                } elseif {$area_low >= $pad_high} {
                    set high [expr {min($high, $area_low)}]
                } else {
                    set low ""
                    break
                }
            }
            if {$low eq ""} {
                continue
            }
            set low [expr {max($low, $pad_low - 2 * $::landing_stub_half)}]
            set high [expr {min($high, $pad_high + 2 * $::landing_stub_half)}]
            if {$low >= $pad_high || $high <= $pad_low || $high - $low < 2 * $::landing_stub_half} {
                continue
            }
            set cut $piece
            lset cut $along $low
            lset cut [expr {$along + 2}] $high
            lappend kept_pieces $cut
        }
    }
    # A landing that A0 left on met2 at once keeps the met1 of that via instead, which is as large
    # as the layer's minimum area and stands where A0 had metal of the same net.
    set pads {}
    foreach via $vias {
        lassign $via name tech_via x y
        if {![string match M1M2* $name]} {
            continue
        }
        foreach point $points {
            lassign $point px py
            if {abs($px - $x) <= $pad_x && abs($py - $y) <= $pad_y} {
                foreach box [$tech_via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
                        lappend pads [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    if {![llength $kept_pieces] && ![llength $pads]} {
        add_landings $net $points 1
        return
    }

    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        $encoder newPath [$tech findLayer li1] ROUTED
        $encoder addPoint {*}$point
        $encoder addTechVia [$tech findVia L1M1_PR]
    }
    foreach pad $pads {
        lassign $pad x y xl yl xh yh
        $encoder newPath [$tech findLayer met1] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $xl $yl $xh $yh
    }
    set placed {}
    foreach piece $kept_pieces {
        lassign $piece xl yl xh yh
        $encoder newPath [$tech findLayer met1] ROUTED
        if {$xh - $xl >= $yh - $yl} {
            set half [expr {($yh - $yl) / 2}]
            $encoder addPoint [expr {$xl + $half}] [expr {$yl + $half}]
            $encoder addPoint [expr {$xh - $half}] [expr {$yl + $half}]
        } else {
            set half [expr {($xh - $xl) / 2}]
            $encoder addPoint [expr {$xl + $half}] [expr {$yl + $half}]
            $encoder addPoint [expr {$xl + $half}] [expr {$yh - $half}]
        }
        foreach via $vias {
            lassign $via name tech_via x y
            if {[string match M1M2* $name] && [overlap $piece [list $x $y $x $y]] && "$x $y" ni $placed} {
                lappend placed "$x $y"
                $encoder newPath [$tech findLayer met1] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $tech_via
            }
        }
    }
    $encoder end
}

# Landings of a pin taken off its net, each with a met1 stub that keeps the layer's spacing from
# the metal of other nets and from the cell's rails: along the row where it can, across it
# otherwise. A0's wire of the pin's old net reached the landing from one side only, and a
# neighbour's via can stand a stub's length away on the other (a hold buffer beside the reserved
# bit's tie on the 55% outline).
proc open_pin_landings {net points} {
    global landing_via landing_stub_half
    set tech [ord::get_db_tech]
    set via [$tech findVia $landing_via]
    set spacing 140
    set half_width 70
    set reach 3000
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        lassign $point x y
        set near {}
        foreach inst [[block] getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && $other ne $net && [$other getWire] ne "NULL"} {
                    dict set near $other 1
                }
            }
        }
        set metal {}
        foreach other [dict keys $near] {
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin [$other getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    foreach box [[$shape getTechVia] getBoxes] {
                        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
                            set centre [$shape getBox]
                            set cx [expr {([$centre xMin] + [$centre xMax]) / 2}]
                            set cy [expr {([$centre yMin] + [$centre yMax]) / 2}]
                            lappend metal [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]]
                        }
                    }
                } elseif {[[$shape getTechLayer] getName] eq "met1"} {
                    set box [$shape getBox]
                    lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        # The cell's own rails count too.
        set cell_box [[lindex [$net getITerms] 0] getInst]
        set cell_box [$cell_box getBBox]
        foreach rail_y [list [$cell_box yMin] [$cell_box yMax]] {
            lappend metal [list [expr {$x - $reach}] [expr {$rail_y - 240}] [expr {$x + $reach}] [expr {$rail_y + 240}]]
        }
        set length [expr {2 * $landing_stub_half}]
        set candidates [list \
            [list [expr {$x - $landing_stub_half}] $y [expr {$x + $landing_stub_half}] $y "along the row"] \
            [list [expr {$x - $length}] $y $x $y "along the row, west"] \
            [list $x $y [expr {$x + $length}] $y "along the row, east"] \
            [list $x [expr {$y - $landing_stub_half}] $x [expr {$y + $landing_stub_half}] "across the row"] \
            [list $x [expr {$y - $length}] $x $y "across the row, south"] \
            [list $x $y $x [expr {$y + $length}] "across the row, north"]]
        set chosen [lindex $candidates 0]
        foreach candidate $candidates {
            lassign $candidate x0 y0 x1 y1
            set grown [list [expr {$x0 - $half_width - $spacing + 1}] [expr {$y0 - $half_width - $spacing + 1}] \
                [expr {$x1 + $half_width + $spacing - 1}] [expr {$y1 + $half_width + $spacing - 1}]]
            set clear 1
            foreach rect $metal {
                if {[overlap $grown $rect]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set chosen $candidate
                break
            }
        }
        lassign $chosen x0 y0 x1 y1 where
        $encoder newPath [$tech findLayer met1] ROUTED
        $encoder addPoint $x0 $y0
        $encoder addPoint $x1 $y1
        $encoder newPath [$tech findLayer li1] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        puts "Open pin landing on [$net getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, stub $where"
    }
    $encoder end
}

proc overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

# Routes of the touched nets
# Every touched net loses its wire and gets a new global route; detailed routing follows in the
# route stage. The mcon vias of the old wires stay where A0 put them, each given to the net that
# now holds its pin, so that the route joins them in met1 and above. A net left with its driver
# alone (a spare tie whose gates are all taken) keeps it and its landing, so that the tie stays
# in the netlist as it stays in the layout. A net left with no pin is removed. Cells stay where
# they are, so nothing is placed.
proc finish_eco {stage} {
    global eco_touched eco_used eco_dir
    set pins {}
    set points {}
    foreach name $eco_touched {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set pins [$iterm getId] [list $iterm [pin_rects $iterm]]
        }
        lappend points {*}[wire_vias $net]
    }
    set landings {}
    set stray {}
    foreach point [lsort -unique $points] {
        set owner ""
        dict for {id pin} $pins {
            if {[inside $point [lindex $pin 1] 0]} {
                set owner $id
                break
            }
        }
        if {$owner eq ""} {
            lappend stray $point
        } else {
            dict lappend landings $owner $point
        }
    }
    if {[llength $stray]} {
        error "[llength $stray] mcon vias of the touched nets lie on none of their pins, such as [lindex $stray 0]"
    }

    set routed {}
    set kept {}
    foreach name $eco_touched {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set net_points {}
        foreach iterm [$net getITerms] {
            if {[dict exists $landings [$iterm getId]]} {
                lappend net_points {*}[dict get $landings [$iterm getId]]
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            puts "Removed net $name, which has no pin left"
            continue
        }
        # A net that the route joins keeps its vias without the met1 stubs of A0's open pins:
        # spare inputs tied together in A0 have their vias on one met1 track, one pin apart, where
        # stubs of different nets would touch. A net left with its driver alone is not routed
        # again and keeps a piece of its own A0 wire at its landing instead.
        set alone [expr {![llength [net_loads $net]]}]
        if {$alone} {
            keep_landing_wire $net $net_points
        } else {
            add_landings $net $net_points 0
        }
        foreach point $net_points {
            lappend kept [list $name {*}$point]
        }
        if {$alone} {
            puts "Net $name keeps its driver alone"
        } else {
            lappend routed $name
        }
    }
    # A formatted bit's net runs about 400 um from its driver to one mux select pin. Kept to
    # met3 and below it joins the driver's diffusion on every layer that the rule counts, so
    # its side area is judged against the larger, diffusion-backed ratio. The other new nets
    # end on several gates each and keep every layer, which the boxed-in spare pins need.
    set low [lmap name $::eco_low_nets { expr {$name in $routed ? $name : [continue]} }]
    if {[llength $low]} {
        set_net_routing -layers $::signal_layer_min-$::a1_top_layer [get_nets $low]
    }
    puts "$stage: [llength $low] of [llength $routed] nets kept to $::signal_layer_min to $::a1_top_layer"
    global_route -end_incremental

    file mkdir $eco_dir/reports
    set channel [open $eco_dir/reports/$stage.txt w]
    puts $channel "# Spares taken, nets routed anew and the landings that they keep, by the $stage stage"
    foreach name $eco_used {
        puts $channel "spare $name [cell_name [[block] findInst $name]]"
    }
    foreach name $routed {
        puts $channel "net $name"
    }
    foreach landing $kept {
        puts $channel "landing [join $landing]"
    }
    close $channel
    puts "$stage: [llength $eco_used] spares taken, [llength $routed] nets to route, [llength $kept] landings kept"
    write_db $eco_dir/$stage.odb
}
