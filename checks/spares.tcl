# Spare cells and the revision A1 provisions, on a layout DEF or a synthesized netlist
# openroad -exit checks/spares.tcl, with SPARES_INPUT (.def or .v) and, for a DEF, SPARES_CHAINS and SPARES_MAP
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc pass {text} {
    puts "ok: $text"
}

proc stop {text} {
    puts "FAIL: $text"
    puts "spares: stopped"
    exit 1
}

# Limits of the specification and the design review
set share_range {0.015 0.020}
set gate_reach 100.0
set flop_reach 200.0
set phase_bits 16
set output_mux_reach 50.0
set ingest_flop_reach 100.0
set status_end_reach 100.0
set spare_prefix spare_

if {![info exists ::env(SPARES_INPUT)]} {
    stop "SPARES_INPUT is not set"
}
set source $::env(SPARES_INPUT)
set layout [string match *.def $source]
set inputs [list $source $tech_lef $cell_lef $slow_lib]
set kit_sram_lefs [lmap macro $sram_macros { file join $sram_dir lef $macro.lef }]
set kit_sram_libs [lmap macro $sram_macros { file join $sram_dir lib ${macro}_TT_1p8V_25C.lib }]
if {$layout} {
    foreach name {SPARES_CHAINS SPARES_MAP} {
        if {![info exists ::env($name)]} {
            stop "$name is not set"
        }
    }
    set chain_report $::env(SPARES_CHAINS)
    set spare_map $::env(SPARES_MAP)
    lappend inputs $chain_report $spare_map
}
foreach input [concat $inputs $kit_sram_lefs $kit_sram_libs] {
    if {![file exists $input]} {
        stop "missing input $input"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $kit_sram_lefs {
    read_lef $lef
}
if {$layout} {
    read_def $source
} else {
    read_liberty $slow_lib
    foreach lib $kit_sram_libs {
        read_liberty $lib
    }
    read_verilog $source
    link_design $design
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts "spares: [expr {$layout ? "layout" : "synthesized netlist"}] $source"

# Names without the escapes of DEF and Verilog
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc cell_of {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_tie {inst} {
    return [string match conb_* [cell_of $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(clk)?(buf|inv|dlygate|clkdlybuf|bufinv|dlymetal)} [cell_of $inst]]
}

proc is_clock_gate {inst} {
    return [string match *dlclkp_* [cell_of $inst]]
}

proc is_inverter {inst} {
    return [string match *inv* [cell_of $inst]]
}

# Port behind a net through repeaters, with the inverters on the way; gated is set if a clock
# gate lies on the way, and end names the cell where a walk stops short of a port
# The walk ends only at a net already seen, because the repairs grow the scan_en tree to more
# than 70 repeaters.
proc source_port {net gated_name inverters_name end_name} {
    upvar $gated_name gated $inverters_name inverters $end_name end
    set gated 0
    set inverters 0
    set end "an open net"
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getId]]} {
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set end "undriven net [$net getName]"
            return ""
        }
        if {[is_clock_gate $driver]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            if {[is_inverter $driver]} {
                incr inverters
            }
            set net [[$driver findITerm A] getNet]
        } else {
            set end "[plain [$driver getName]] ([cell_of $driver])"
            return ""
        }
    }
    if {$net ne "NULL"} {
        set end "a loop at net [$net getName]"
    }
    return ""
}

# Instances whose name matches a pattern within a bounded cone of a net
# direction out follows loads, in follows drivers, through logic and never through registers.
# depth counts logic levels; repeaters that repair and the tree add are free.
proc cone_reaches {net direction pattern depth} {
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry current level
        if {[dict exists $seen [$current getId]] || [dict size $seen] > 100000} {
            continue
        }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set output [$iterm isOutputSignal]
            if {($direction eq "out" && $output) || ($direction eq "in" && !$output)} {
                continue
            }
            if {[string match $pattern [plain [$inst getName]]]} {
                return 1
            }
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set next_level [expr {[is_repeater $inst] ? $level : $level + 1}]
            if {$next_level >= $depth} {
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($direction eq "out" && [$other isOutputSignal]) || ($direction eq "in" && [$other isInputSignal])} {
                    lappend frontier [list $other_net $next_level]
                }
            }
        }
    }
    return 0
}

# Instances by plain name, and the spares
set by_name {}
set spares {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set by_name $name $inst
    if {[string match $spare_prefix* $name]} {
        set master [$inst getMaster]
        if {[$master isSequential]} {
            dict set spares $name flop
        } elseif {[is_tie $inst]} {
            dict set spares $name tie
        } else {
            dict set spares $name gate
        }
    }
}

proc find_net {name} {
    global block
    foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_insts {pattern} {
    global by_name
    return [dict values [dict filter $by_name key $pattern]]
}

# Revision A1 nets
# The reserved status bit starts at ingest and reaches the register file, the clear strobe
# leaves the register file and reaches ingest, and the tone-mismatch net is live into its counter.
set mismatch_flop [lindex [find_insts {u_ingest.event_mismatch$*}] 0]

set net [find_net status_reserved]
if {$net eq "NULL"} {
    fail "no net status_reserved, the reserved status bit from ingest"
} else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        fail "status_reserved has no driver"
    } elseif {![is_tie $driver] && ![string match u_ingest.* [plain [$driver getName]]]} {
        fail "status_reserved is driven by [plain [$driver getName]], not by a tie or a cell of ingest"
    } elseif {$layout && $mismatch_flop ne "" && [distance [centre $driver] [centre $mismatch_flop]] > $status_end_reach} {
        fail [format "status_reserved starts %.0f um from the tone-mismatch register, not at ingest" \
            [distance [centre $driver] [centre $mismatch_flop]]]
    } elseif {![cone_reaches $net out u_regs.* 8]} {
        fail "status_reserved does not reach the register file"
    } else {
        pass "status_reserved from [plain [$driver getName]] to the register file"
    }
}

set net [find_net clear_reserved]
if {$net eq "NULL"} {
    fail "no net clear_reserved, the clear strobe of the reserved bit"
} else {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match u_regs.* [plain [$driver getName]]]} {
        fail "clear_reserved is not driven from the register file"
    } elseif {![cone_reaches $net out u_ingest.* 8]} {
        fail "clear_reserved leaves [plain [$driver getName]] but reaches no cell of ingest"
    } else {
        pass "clear_reserved from [plain [$driver getName]] to ingest"
    }
}

set net [find_net event_mismatch]
if {$net eq "NULL"} {
    fail "no net event_mismatch"
} else {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_tie $driver] || ![string match u_ingest.* [plain [$driver getName]]]} {
        fail "event_mismatch is not driven by ingest logic"
    } elseif {![cone_reaches $net out u_regs.u_status.* 8]} {
        fail "event_mismatch does not reach its counter"
    } else {
        pass "event_mismatch live from [plain [$driver getName]] to the status counters"
    }
}

# Full-width cleaned phase: the registered value keeps its bits above the phase field, and
# they all feed the out-of-range net, which drives the wrapped-phase event.
set missing {}
for {set bit 0} {$bit < 26} {incr bit} {
    if {![llength [find_insts "u_project.queue_value\\\[0\\\]\\\[$bit\\\]*"]]} {
        lappend missing $bit
    }
}
set net [find_net u_project.out_of_range]
if {[llength $missing]} {
    fail "cleaned phase register u_project.queue_value\[0\] lacks bits [join $missing {, }]"
} elseif {$net eq "NULL"} {
    fail "no net u_project.out_of_range"
} elseif {[driver_of $net] eq "NULL" || [is_tie [driver_of $net]]} {
    fail "u_project.out_of_range is not driven by logic"
} elseif {![cone_reaches $net out {u_project.event_wrapped*} 6]} {
    fail "u_project.out_of_range does not reach the wrapped-phase event"
} else {
    set unread {}
    for {set bit 15} {$bit < 26} {incr bit} {
        if {![cone_reaches $net in "u_project.queue_value\\\[0\\\]\\\[$bit\\\]*" 8]} {
            lappend unread $bit
        }
    }
    if {[llength $unread]} {
        fail "u_project.out_of_range does not read cleaned phase bits [join $unread {, }]"
    } else {
        pass "cleaned phase kept at 26 bits, bits 15 to 25 into u_project.out_of_range and the wrapped-phase event"
    }
}

if {!$layout} {
    puts "spares: spare cells are placed after synthesis, so only the kept nets were checked"
    if {$failures} {
        puts "spares: $failures failures in $source"
        exit 1
    }
    puts "spares: passed, $source"
    exit 0
}

# Spare map against the layout
set listed {}
set channel [open $spare_map]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+(gate|flop|tie)\s+\S+\s+[-0-9.]+\s+[-0-9.]+\s*$} $line -> name kind]} {
        stop "unparsed line in $spare_map: $line"
    }
    dict set listed [plain $name] $kind
}
close $channel
set unlisted [lmap name [dict keys $spares] { expr {[dict exists $listed $name] ? [continue] : $name} }]
set absent [lmap name [dict keys $listed] { expr {[dict exists $spares $name] ? [continue] : $name} }]
if {![dict size $spares]} {
    fail "no spare cells (instances named $spare_prefix*)"
}
if {[llength $unlisted] || [llength $absent]} {
    fail "spare map and layout differ: [llength $unlisted] spares not in the map, [llength $absent] in the map not in the layout"
} else {
    pass "spare map lists the layout's [dict size $spares] spare cells"
}

# Area share
# Share of the standard-cell area, spares included; taps, fill and decap are not cells here.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)} [$master getName]]}]
}
set cell_area 0.0
set spare_area 0.0
set counts {gate 0 flop 0 tie 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    set name [plain [$inst getName]]
    if {[dict exists $spares $name]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr counts [dict get $spares $name]
    }
}
set share [expr {$spare_area / $cell_area}]
set text [format "spares %.0f um2 (%d gates, %d flops, %d ties) of %.0f um2 of cells, %.2f%%" $spare_area \
    [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] $cell_area [expr {100 * $share}]]
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    fail "$text, outside [expr {100 * [lindex $share_range 0]}]% to [expr {100 * [lindex $share_range 1]}]%"
} else {
    pass $text
}

# Reach
# Centre to centre, on a grid of buckets as wide as the reach, so a spare within reach of a
# cell lies in the cell's bucket or one of its eight neighbours.
proc bucket_key {x y size} {
    return [expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]
}

foreach kind {gate flop} reach [list $gate_reach $flop_reach] {
    set buckets {}
    dict for {name spare_kind} $spares {
        if {$spare_kind eq $kind} {
            lassign [centre [dict get $by_name $name]] x y
            dict lappend buckets [bucket_key $x $y $reach] [list $x $y]
        }
    }
    set far {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || [string match $spare_prefix* [plain [$inst getName]]]} {
            continue
        }
        lassign [centre $inst] x y
        set column [expr {int(floor($x / $reach))}]
        set line [expr {int(floor($y / $reach))}]
        set best inf
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$line + $dy}]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach point [dict get $buckets $key] {
                    set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                    if {$d < $best} {
                        set best $d
                    }
                }
            }
        }
        if {$best > $reach} {
            lappend far [list [plain [$inst getName]] $x $y]
        }
    }
    if {[llength $far]} {
        set examples [lmap cell [lrange $far 0 2] { format "%s at (%.0f, %.0f)" {*}$cell }]
        fail "[llength $far] cells farther than $reach um from a spare $kind, such as [join $examples {, }]"
    } else {
        pass "every cell within $reach um of a spare $kind"
    }
}

# Spare flops
# Each is on clk_core, in a chain, with SCE on scan_en, D looped to Q and its reset driven.
set chained {}
set channel [open $chain_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set chained [plain $name] 1
    }
}
close $channel
if {![dict size $chained]} {
    stop "no chained flops in $chain_report"
}

set flop_faults {}
set ungated_near_ingest {}
set enable_depth 0
dict for {name kind} $spares {
    if {$kind ne "flop"} {
        continue
    }
    set inst [dict get $by_name $name]
    set before [llength $flop_faults]
    set pins {}
    foreach pin {CLK D Q SCD SCE RESET_B} {
        set iterm [$inst findITerm $pin]
        dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    set port [source_port [dict get $pins CLK] gated inverters end]
    if {$port ne "clk_core"} {
        lappend flop_faults "$name not on clk_core (its clock ends at $end)"
        continue
    }
    if {$inverters % 2} {
        lappend flop_faults "$name clocked on the inverse of clk_core, through $inverters inverters"
    }
    if {![dict exists $chained $name]} {
        lappend flop_faults "$name in no scan chain"
    } elseif {[driver_of [dict get $pins SCD]] eq "NULL" && [llength [[dict get $pins SCD] getBTerms]] == 0} {
        lappend flop_faults "$name has an undriven SCD"
    }
    set port [source_port [dict get $pins SCE] unused inverters end]
    if {$port ne "scan_en"} {
        lappend flop_faults "$name SCE not on scan_en (it ends at $end)"
    } elseif {$inverters % 2} {
        lappend flop_faults "$name SCE on the complement of scan_en, through $inverters inverters"
    } else {
        set enable_depth [expr {max($enable_depth, $inverters)}]
    }
    if {[dict get $pins D] eq "NULL"} {
        lappend flop_faults "$name D open"
    } elseif {[dict get $pins D] ne [dict get $pins Q]} {
        set driver [driver_of [dict get $pins D]]
        lappend flop_faults "$name D driven by [expr {$driver eq "NULL" ? "nothing" : [plain [$driver getName]]}], not looped to its Q"
    }
    if {[dict get $pins RESET_B] ne "NULL" && [driver_of [dict get $pins RESET_B]] eq "NULL"} {
        lappend flop_faults "$name reset undriven"
    }
    if {!$gated && $mismatch_flop ne "" && [llength $flop_faults] == $before} {
        set d [distance [centre $inst] [centre $mismatch_flop]]
        if {$d <= $ingest_flop_reach} {
            lappend ungated_near_ingest [list $name $d]
        }
    }
}
if {[llength $flop_faults]} {
    fail "[llength $flop_faults] spare flop faults: [join [lrange $flop_faults 0 4] {; }]"
} else {
    pass "[dict get $counts flop] spare flops on clk_core, chained, SCE on scan_en in its polarity (at most $enable_depth inverters on the way), D looped to Q"
}

# Spare gate inputs
# Every signal input sits on a tie cell's output.
set loose {}
dict for {name kind} $spares {
    if {$kind ne "gate"} {
        continue
    }
    set inst [dict get $by_name $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![is_tie $driver]} {
            lappend loose "$name/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] spare gate inputs not tied, such as [join [lrange $loose 0 2] {, }]"
} else {
    pass "every spare gate input tied"
}

# Landings
# Every signal pin of a spare cell, and of the cells that A1 joins in ingest, is on a net whose
# wire has an mcon via on the pin's li1, with its met1 cover, so that A1 connects it in met1 and
# above. A pin drawn with met1 of its own carries the cell's mcon and needs none.
proc pin_li1 {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "met1"} {
                return met1
            }
            if {$layer ne "li1"} {
                continue
            }
            set xl [$box xMin]
            set yl [$box yMin]
            set xh [$box xMax]
            set yh [$box yMax]
            switch [$inst getOrient] {
                R0 { set rect [list $xl $yl $xh $yh] }
                MX { set rect [list $xl [expr {$height - $yh}] $xh [expr {$height - $yl}]] }
                MY { set rect [list [expr {$width - $xh}] $yl [expr {$width - $xl}] $yh] }
                R180 { set rect [list [expr {$width - $xh}] [expr {$height - $yh}] [expr {$width - $xl}] [expr {$height - $yl}]] }
                default { return {} }
            }
            lassign $rect xl yl xh yh
            lappend rects [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
        }
    }
    return $rects
}

set net_vias {}
proc net_vias {net} {
    global net_vias
    if {[dict exists $net_vias [$net getId]]} {
        return [dict get $net_vias [$net getId]]
    }
    set points {}
    if {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set last [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA && [[[$decoder getTechVia] getBottomLayer] getName] eq "li1"} {
                lappend points $last
            }
        }
    }
    dict set net_vias [$net getId] $points
    return $points
}

set bare {}
set landed 0
set a1_ends [lmap name $a1_cells { plain $name }]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $spares $name] && $name ni $a1_ends} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set rects [pin_li1 $iterm]
        set ok 0
        if {$net ne "NULL" && $rects eq "met1"} {
            set ok 1
        } elseif {$net ne "NULL"} {
            foreach point [net_vias $net] {
                lassign $point x y
                foreach rect $rects {
                    lassign $rect xl yl xh yh
                    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
                        set ok 1
                        break
                    }
                }
                if {$ok} {
                    break
                }
            }
        }
        if {$ok} {
            incr landed
        } else {
            lappend bare "$name/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $bare]} {
    fail "[llength $bare] spare pins without an mcon landing, such as [join [lrange $bare 0 2] {, }]"
} else {
    pass "all $landed signal pins of the spare cells and the A1 ends carry an mcon and met1 landing"
}

# Revision A1 spares
# A spare mux2 for each bit of the phase field beside that bit of output entry 0, and a spare
# flop on an ungated clk_core leaf beside the tone-mismatch register, where the flag goes.
set muxes {}
dict for {name kind} $spares {
    if {$kind eq "gate" && [string match mux2_* [cell_of [dict get $by_name $name]]]} {
        lappend muxes $name
    }
}
set unmatched {}
set used {}
for {set bit 0} {$bit < $phase_bits} {incr bit} {
    set flops [find_insts "u_project.entry_word0\\\[$bit\\\]*"]
    if {[llength $flops] != 1} {
        fail "[llength $flops] output entry registers for entry_word0\[$bit\]"
        continue
    }
    set here [centre [lindex $flops 0]]
    set best {}
    set best_distance inf
    foreach mux $muxes {
        if {[dict exists $used $mux]} {
            continue
        }
        set d [distance $here [centre [dict get $by_name $mux]]]
        if {$d < $best_distance} {
            set best $mux
            set best_distance $d
        }
    }
    if {$best_distance > $output_mux_reach} {
        lappend unmatched $bit
    } else {
        dict set used $best 1
    }
}
if {[llength $unmatched]} {
    fail "no spare mux2 of its own within $output_mux_reach um of output data bits [join $unmatched {, }]"
} else {
    pass "a spare mux2 of its own within $output_mux_reach um of each of the $phase_bits phase bits of output entry 0"
}

if {$mismatch_flop eq ""} {
    fail "no tone-mismatch register u_ingest.event_mismatch"
} elseif {![llength $ungated_near_ingest]} {
    fail "no sound spare flop on an ungated clk_core leaf within $ingest_flop_reach um of the tone-mismatch register"
} else {
    set nearest [lindex [lsort -real -index 1 $ungated_near_ingest] 0]
    pass [format "spare flop %s on ungated clk_core, %.0f um from the tone-mismatch register" {*}$nearest]
}

if {$failures} {
    puts "spares: $failures failures in $source"
    exit 1
}
puts "spares: passed, $source"
