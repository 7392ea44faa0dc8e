# Loading and saving of the layout stages
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

proc read_libraries {} {
    global slow_lib fast_lib sram_libs
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $sram_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    global dont_use platform_dir
    read_sdc constraints/func.sdc

    # Wire values per layer, correlated with the extraction rules; without them the estimates
    # take the technology LEF's, which put routed clock latency 60% and slow-corner setup 3 ns off.
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    set_dont_use $dont_use
}

proc routing_layers {} {
    global signal_layer_min signal_layer_max clock_layer_min clock_layer_max
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
}

proc load_stage {stage} {
    read_libraries
    read_db $::run_dir/$stage.odb
    read_constraints
    routing_layers
}

proc save_stage {stage} {
    write_db $::run_dir/$stage.odb
    write_def $::run_dir/$stage.def
}

# Routed parasitics as sign-off takes them: the slow corner from the kit's maximum rules, the
# fast one from its minimum rules
proc extract_corners {prefix} {
    global slow_rc_rules fast_rc_rules
    foreach {scene rules} [list slow $slow_rc_rules fast $fast_rc_rules] {
        extract_parasitics -ext_model_file $rules
        write_spef $prefix.$scene.spef
    }
    foreach scene {slow fast} {
        read_spef -corner $scene $prefix.$scene.spef
    }
}

# Scan twin of a flop, by the names of its master and instance; empty for cells that stay
# The reset synchronizers stay plain, so that no chain starts or ends on a synchronizer stage.
proc scan_twin {master name} {
    global scan_skip
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        return ""
    }
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    return sky130_fd_sc_hd__s$base
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Spare cells, by the prefix of their names
proc spare_kind {inst} {
    if {![string match spare_* [$inst getName]]} {
        return ""
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__conb_1"} {
        return tie
    }
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        return flop
    }
    return gate
}

# Place of the bus clock's delay cells: beside the cell that the s_axi_aclk pin drives, the root
# of its tree or the head of the chain, so that each delay cell drives a short wire and the pin
# itself drives the way from the pin to the root, as the tree builder planned it.
proc bus_clock_chain_place {} {
    set net [[[block] findBTerm s_axi_aclk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    error "s_axi_aclk drives no cell"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Distance to the nearest site in 100 um bins, searched ring by ring until no nearer site can lie outside
proc nearest_site {bins x y} {
    set bx [expr {int(floor($x / 100))}]
    set by [expr {int(floor($y / 100))}]
    set distance inf
    for {set ring 0} {$ring < 40 && $distance > 100.0 * ($ring - 1)} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set key [expr {$bx + $dx}],[expr {$by + $dy}]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach site [dict get $bins $key] {
                    lassign $site sx sy
                    set distance [expr {min($distance, hypot($sx - $x, $sy - $y))}]
                }
            }
        }
    }
    return $distance
}

# Every standard cell but spares, taps and fill, with its distance to the nearest spare gate and flop
proc spare_coverage {} {
    set gates {}
    set flops {}
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        lassign [inst_centre $inst] x y
        set key [expr {int(floor($x / 100))}],[expr {int(floor($y / 100))}]
        switch [spare_kind $inst] {
            gate { dict lappend gates $key [list $x $y] }
            flop { dict lappend flops $key [list $x $y] }
            tie { }
            default { lappend cells [list [$inst getName] $x $y] }
        }
    }
    return [lmap cell $cells {
        lassign $cell name x y
        list $name $x $y [nearest_site $gates $x $y] [nearest_site $flops $x $y]
    }]
}

# Spare map: every spare cell with its place, then the share of the cell area and the coverage
proc write_spare_map {file} {
    global spare_gate_reach spare_flop_reach
    set area 0.0
    set spare_area 0.0
    set lines {}
    set counts [dict create gate 0 flop 0 tie 0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set kind [spare_kind $inst]
        if {$kind eq ""} {
            set area [expr {$area + $cell_area}]
            continue
        }
        set spare_area [expr {$spare_area + $cell_area}]
        dict incr counts $kind
        lassign [$inst getLocation] x y
        lappend lines [format "%-36s %-5s %-28s %9.2f %9.2f" [$inst getName] $kind \
            [string map {sky130_fd_sc_hd__ ""} [$master getName]] [microns $x] [microns $y]]
    }
    set worst_gate {0 {}}
    set worst_flop {0 {}}
    foreach cell [spare_coverage] {
        lassign $cell name x y gate flop
        if {$gate > [lindex $worst_gate 0]} { set worst_gate [list $gate $name] }
        if {$flop > [lindex $worst_flop 0]} { set worst_flop [list $flop $name] }
    }
    set channel [open $file w]
    puts $channel "# Spare cells of [[block] getName], written by flow/spares.tcl and the final stage from the database"
    puts $channel [format "# %d gates, %d flops, %d ties: %.0f um2, %.2f%% of %.0f um2 of other cells" \
        [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] $spare_area \
        [expr {100 * $spare_area / $area}] $area]
    puts $channel [format "# farthest cell from a spare gate: %.1f um (%s), limit %.0f um" {*}$worst_gate $spare_gate_reach]
    puts $channel [format "# farthest cell from a spare flop: %.1f um (%s), limit %.0f um" {*}$worst_flop $spare_flop_reach]
    puts $channel [format "# %-34s %-5s %-28s %9s %9s" instance kind cell x_um y_um]
    puts $channel [join [lsort $lines] \n]
    close $channel
    puts [format "Spares: %.2f%% of the cell area, farthest cell %.1f um from a gate, %.1f um from a flop" \
        [expr {100 * $spare_area / $area}] [lindex $worst_gate 0] [lindex $worst_flop 0]]
    return [list [lindex $worst_gate 0] [lindex $worst_flop 0]]
}

# Commands of the layout tool's own, kept with the tool in tools/layout
proc runner_hook {name} {
    set file [file join tools layout $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# Clock pins of a clock's registers and SRAMs, without the clock gates
proc clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        dict set pins [get_full_name $pin] 1
    }
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk0 clk1} {
            set net [[$inst findITerm $name] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set pins [$inst getName]/$name 1
            }
        }
    }
    return [dict keys $pins]
}

# Insertion delay (latest late arrival) and skew (spread of the midpoints between early and
# late arrival, so that the derates cancel) of each clock at each corner
proc clock_tree_figures {} {
    set figures {}
    foreach clock {clk_core s_axi_aclk} {
        set sinks [clock_sinks $clock]
        foreach scene {slow fast} {
            set late_max 0.0
            set middles {}
            foreach name $sinks {
                with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $name]]
                if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                    set late_max [expr {max($late_max, $late)}]
                    lappend middles [expr {($early + $late) / 2}]
                }
            }
            set first [tcl::mathfunc::min {*}$middles]
            set last [tcl::mathfunc::max {*}$middles]
            set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
            dict set figures $clock $scene [list [llength $middles] $late_max $mean [expr {$last - $first}]]
        }
    }
    return $figures
}

proc report_clock_tree {} {
    global clock_insertion_limit clock_skew_limit
    puts [format "%-11s %-5s %6s %10s %8s %8s" clock corner sinks insertion mean skew]
    dict for {clock scenes} [clock_tree_figures] {
        dict for {scene figure} $scenes {
            lassign $figure count insertion mean skew
            set flag [expr {$insertion > $clock_insertion_limit || $skew > $clock_skew_limit ? "over the limits" : ""}]
            puts [format "%-11s %-5s %6d %10.3f %8.3f %8.3f %s" $clock $scene $count $insertion $mean $skew $flag]
        }
    }
}

# Landings at cell pins
# An mcon via on an li1 pin with its met1 cover. Revision A1 changes met1 and above only, so
# every spare pin carries one in A0, and A1's route keeps each where it stands.
set landing_via L1M1_PR
set landing_stub_half 170

# li1 shapes of an instance pin in database units, placed and oriented
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "li1"} {
                continue
            }
            set xl [$box xMin]
            set yl [$box yMin]
            set xh [$box xMax]
            set yh [$box yMax]
            switch $orient {
                R0 { }
                MX { lassign [list $xl [expr {$height - $yh}] $xh [expr {$height - $yl}]] xl yl xh yh }
                MY { lassign [list [expr {$width - $xh}] $yl [expr {$width - $xl}] $yh] xl yl xh yh }
                R180 {
                    lassign [list [expr {$width - $xh}] [expr {$height - $yh}] [expr {$width - $xl}] [expr {$height - $yl}]] xl yl xh yh
                }
                default { error "unexpected orientation $orient of [$inst getName]" }
            }
            lappend rects [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
        }
    }
    return $rects
}

proc inside {point rects margin} {
    lassign $point x y
    foreach rect $rects {
        lassign $rect xl yl xh yh
        if {$x - $margin >= $xl && $x + $margin <= $xh && $y - $margin >= $yl && $y + $margin <= $yh} {
            return 1
        }
    }
    return 0
}

# Pins drawn with met1 of their own (the flops' reset) carry the cell's mcon and are entered on met1
proc met1_pin {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met1"} {
                return 1
            }
        }
    }
    return 0
}

# mcon vias of a net's wire
proc wire_vias {net} {
    set points {}
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return $points
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] && [string match L1M1* [[$shape getTechVia] getName]]} {
            set box [$shape getBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# A net's wire as a list of its encoder's items: path, junction, point, point_ext, tech_via,
# via, rect, iterm and bterm, each with the encoder's arguments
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
            $odb::dbWireDecoder_RULE {
                if {[lindex $items end 0] ni {path junction}} {
                    error "wire of [$net getName] holds a rule that follows no path"
                }
                lset items end [linsert [lindex $items end] end [$decoder getRule]]
            } \
            default { error "wire of [$net getName] holds an element ($op) that the wire rewrite does not handle" }
    }
    return $items
}

# Wire made anew from such a list
proc encode_wire {net items} {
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
}

# Second entries into pins drawn on met1
# A pin that the cell draws on met1 (the flops' set and reset) is joined on met1. The kit's LEF
# gives such a pin's li1 too but leaves out one of the cell's mcon vias under its met1, so the
# router can enter the pin a second time through its own mcon beside the hidden one, and the two
# cuts close into one over the layer's maximum length of 0.17 um (ct.1_b; an sdfstp_1 SET_B in
# the 55% outline's first sign-off). Such a via adds no connection. Its cut and li1 go, and its
# met1 stays as a patch of the same size, which also fills the notch that the pin's pad and the
# router's met1 leave beside it (removing the met1 too left a same-net notch of 0.10 um, which
# A1's router patched on an A0 net). A via that a li1 path of the net leads on from stays and is
# reported.
proc drop_pin_mcon_branches {} {
    set dropped 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set rects {}
        foreach iterm [$net getITerms] {
            if {![met1_pin $iterm]} {
                continue
            }
            set transform [[$iterm getInst] getTransform]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "met1"} {
                        continue
                    }
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {![llength $rects]} {
            continue
        }
        set items [wire_items $net]
        # Paths as the index of their first item, the layer and their items
        set paths {}
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $items $i 0] ni {path junction}} {
                continue
            }
            set j [expr {$i + 1}]
            while {$j < $count && [lindex $items $j 0] ni {path junction}} {
                incr j
            }
            set layer [expr {[lindex $items $i 0] eq "path" ? [[lindex $items $i 1] getName] : ""}]
            lappend paths [list $i $layer [lrange $items [expr {$i + 1}] [expr {$j - 1}]]]
        }
        set changed 0
        foreach path $paths {
            lassign $path first layer body
            if {$layer ne "li1" || [llength $body] != 2 || [lindex $body 0 0] ne "point" || [lindex $body 1 0] ne "tech_via"
                    || ![string match L1M1* [[lindex $body 1 1] getName]]} {
                continue
            }
            set point [lrange [lindex $body 0] 1 2]
            set on_pin 0
            foreach rect $rects {
                if {[inside $point [list $rect] 0]} {
                    set on_pin 1
                    break
                }
            }
            if {!$on_pin} {
                continue
            }
            set where [format "%.3f %.3f" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
            set held 0
            foreach other $paths {
                lassign $other other_first other_layer other_body
                if {$other_first != $first && $other_layer eq "li1" && [lsearch -exact [lmap item $other_body { lrange $item 1 2 }] $point] >= 0} {
                    set held 1
                }
            }
            if {$held} {
                puts "Pin mcon: [$net getName] at $where um kept, a li1 path leads on from it"
                continue
            }
            set via [lindex $body 1 1]
            set pad {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
                    set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {$pad eq ""} {
                error "via [$via getName] has no met1 box"
            }
            lset items $first [list path [[ord::get_db_tech] findLayer met1] [lindex $items $first 2] {*}[lrange [lindex $items $first] 3 end]]
            lset items [expr {$first + 2}] [list rect {*}$pad]
            puts "Pin mcon: [$net getName] at $where um, the via's cut and li1 removed, its met1 kept as a patch"
            incr changed
            incr dropped
        }
        if {!$changed} {
            continue
        }
        # A junction names an earlier item by its place in the wire, which the patch may move.
        if {[lsearch -index 0 $items junction] >= 0} {
            error "wire of [$net getName] joins its paths by junctions, which replacing a pin's mcon via would renumber"
        }
        encode_wire $net $items
    }
    puts "Pin mcon: $dropped vias removed"
    return $dropped
}

# A net's wire made anew from landings alone, each with a met1 stub where no route will join it
proc add_landings {net points stubs} {
    global landing_via landing_stub_half
    set tech [ord::get_db_tech]
    set via [$tech findVia $landing_via]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $points]} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        lassign $point x y
        if {$stubs} {
            $encoder newPath [$tech findLayer met1] ROUTED
            $encoder addPoint [expr {$x - $landing_stub_half}] $y
            $encoder addPoint [expr {$x + $landing_stub_half}] $y
        }
        $encoder newPath [$tech findLayer li1] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
    }
    $encoder end
}

# Setup reserve for revision A1
# A1 puts a mux2 and its select into the phase path before both output entries, so the
# layout stages ask that many more nanoseconds of setup slack there than the constraints do.
# The reserve is the clock pins' own setup uncertainty, which stands in for the clock's; it is
# never part of the sign-off constraints.
# Registers that a net reaches through combinational cells
proc register_fanout {net} {
    set registers {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $registers
}

proc reserve_a1_slack {} {
    global setup_uncertainty a1_setup_reserve a1_reserved_registers
    if {$a1_setup_reserve <= 0} {
        return
    }
    set pins {}
    foreach pattern $a1_reserved_registers {
        foreach inst [[block] getInsts] {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    if {![llength $pins]} {
        error "no registers match $a1_reserved_registers"
    }

    # The registers that the nets A1 rewires reach through logic, where its other changes end
    global a1_nets
    foreach name $a1_nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            error "no revision A1 net $name"
        }
        foreach inst [register_fanout $net] {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $a1_setup_reserve}] $pins
    puts "Revision A1 reserve: $a1_setup_reserve ns more setup slack asked at [llength $pins] registers"
}

# Banks of the middle row, west to east, as {x0 y0 x1 y1} in microns, found by their names
proc middle_row_boxes {} {
    global middle_row
    set boxes {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set plain [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] ""]
        foreach bank $middle_row {
            if {[string first $bank $plain] >= 0} {
                set box [$inst getBBox]
                lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    if {[llength $boxes] != [llength $middle_row]} {
        error "middle row: [llength $boxes] banks found, [llength $middle_row] named"
    }
    return [lsort -real -index 0 $boxes]
}

# Vertical signal tracks between two x values
proc vertical_tracks {x0 x1} {
    global signal_layer_min signal_layer_max
    set tech [[block] getTech]
    set low [[$tech findLayer $signal_layer_min] getRoutingLevel]
    set high [[$tech findLayer $signal_layer_max] getRoutingLevel]
    set count 0
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $low || $level > $high || [$layer getDirection] ne "VERTICAL"} {
            continue
        }
        foreach x [[[block] findTrackGrid $layer] getGridX] {
            set x [microns $x]
            if {$x > $x0 && $x < $x1} {
                incr count
            }
        }
    }
    return $count
}

# Openings of the middle row: its two ends and the channels between its banks, each as a dict
# with its span in x, the row's span in y, the column of rows kept for crossing buffers and the
# vertical tracks that no cell stands under (the whole opening, since ingest and the projection
# stand north of the row)
proc row_openings {} {
    global keepout
    set boxes [middle_row_boxes]
    set core [[block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_x1 [microns [$core xMax]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]

    set spans [list [list west $core_x0 [lindex $boxes 0 0]]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lappend spans [list channel$index [lindex $boxes [expr {$index - 1}] 2] [lindex $boxes $index 0]]
    }
    lappend spans [list east [lindex $boxes end 2] $core_x1]

    set openings {}
    foreach span $spans {
        lassign $span name x0 x1
        switch -glob $name {
            west {
                set column [list $x0 [expr {$x1 - $keepout}]]
            }
            east {
                set column [list [expr {$x0 + $keepout}] $x1]
            }
            default {
                set column [list [expr {$x0 + $keepout}] [expr {$x1 - $keepout}]]
            }
        }
        set free [list $x0 $x1]
        lappend openings [dict create name $name x0 $x0 x1 $x1 y0 $y0 y1 $y1 column $column \
            tracks [vertical_tracks {*}$free]]
    }
    return $openings
}

# Repair cells leave the crossing columns
# A repair that buffers a crossing buffer's net puts its new cells into the buffer's group, so
# they would stand in the mouths and take the tracks of the crossings. Released from the group,
# they are moved out of the columns by the next legalization.
proc release_column_strays {} {
    set group [[block] findGroup crossing_columns]
    if {$group eq "NULL"} {
        return
    }
    set strays {}
    foreach inst [$group getInsts] {
        if {![string match crossing_buffer_* [$inst getName]]} {
            lappend strays $inst
        }
    }
    foreach inst $strays {
        $group removeInst $inst
    }
    puts "Crossing columns: [llength $strays] repair cells released"
}
