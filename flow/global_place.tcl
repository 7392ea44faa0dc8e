# Global placement
source flow/common.tcl
load_stage 2_5_taps
reserve_a1_slack
runner_hook repair_options

# Revision A1 cells
# They stay as synthesis left them: no tie sharing and no removal of the open buffer.
foreach name $a1_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no revision A1 cell $name"
    }
    $inst setDoNotTouch 1
}

# Port buffers
# Inputs under case analysis in the functional mode get theirs by hand, since they switch in shift.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name port_$port -net_name ${port}_buffered
}

# Tie cells
# One tie cell for each load, kept a site apart from its neighbours.
foreach {master pin} $tie_cells {
    repair_tie_fanout -separation $tie_spacing $master/$pin
}
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1

# Strips
# Each lane cluster is held to the strip in front of its banks by a region. The sequencer, the
# normalizer, ingest and the projection go north of the middle row, ingest at the west end of
# that strip and the projection at its east end, so that only the south cluster's own nets and
# the middle banks' south ports cross the row, and both ends of the row stay free for them.
# Synthesis keeps module names on registers only, so every other cell is labelled from the
# registers through the netlist, by nets of up to strip_trace_pins pins. The read registers of every bank start from the strip that faces the
# pins they take. Units outside strip_units (register file, clock gates, reset synchronizers)
# claim their logic too but keep no region, so it settles in the north strip.
set middle [middle_row_boxes]
set middle_bottom [lindex $middle 0 1]
set middle_top [lindex $middle 0 3]
set centre [expr {($middle_bottom + $middle_top) / 2}]

set unit_of {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[string match *.* $name] ? "top" : ""}]
    foreach {strip patterns} $strip_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set unit $strip
            }
        }
    }
    if {$unit eq "" || [string match {*.u_*.rdata[01]*} $name] || [string match {*.u_*.read[01]_pending*} $name]} {
        continue
    }
    dict set unit_of $inst $unit
}

# Read registers beside the bank pins
# Each bank wrapper registers its read data on the rising edge after the macro drives it, half a
# cycle later. The logic on each output pin and the registers that it feeds take the strip that
# faces the pin, and after global placement they are moved in front of the pin.
set read_cells {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bank_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set strip [expr {[microns $pin_y] > $centre ? "north" : "south"}]
        if {$pin_y > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
            set target_y [expr {[$bank_box yMax] + [database_units [expr {$keepout + 5.0}]]}]
        } else {
            set target_y [expr {[$bank_box yMin] - [database_units [expr {$keepout + 10.0}]]}]
        }
        set cells {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} {
                lappend cells [$other getInst]
            }
        }
        foreach cell $cells {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]} {
                        lappend cells [$load getInst]
                    }
                }
            }
        }
        foreach cell [lsort -unique $cells] {
            if {[[$cell getMaster] getType] eq "CORE" && ![$cell isFixed]} {
                dict set unit_of $cell $strip
                dict set read_cells $cell [list $pin_x $target_y]
            }
        }
    }
}

# Labels spread from the labelled cells in waves, each cell taking the unit that most of its
# labelled neighbours of the last wave hold. The first spread goes backwards only, from each
# cell to the drivers of its inputs, so that logic joins the register that it feeds and a path
# between two units makes one long wire, at its start. The second goes both ways and reaches
# the rest, such as the logic in front of the bank pins.
proc spread_labels {backwards} {
    global unit_of strip_trace_pins
    set frontier [dict keys $unit_of]
    while {[llength $frontier]} {
        set votes {}
        foreach inst $frontier {
            set unit [dict get $unit_of $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $strip_trace_pins} {
                    continue
                }
                if {$backwards && ![$iterm isInputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$backwards && ![$other isOutputSignal]} {
                        continue
                    }
                    set next [$other getInst]
                    if {[dict exists $unit_of $next] || [$next isFixed] || [[$next getMaster] getType] ne "CORE"} {
                        continue
                    }
                    dict incr votes $next,$unit
                }
            }
        }
        set best {}
        dict for {key count} $votes {
            lassign [split $key ,] inst unit
            if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
                dict set best $inst [list $unit $count]
            }
        }
        set frontier {}
        dict for {inst choice} $best {
            dict set unit_of $inst [lindex $choice 0]
            lappend frontier $inst
        }
    }
}
spread_labels 1
spread_labels 0

# Wide buses read a slice at a time
# The logic that selects from such a bus stands with the unit that owns its registers: the
# forward cone of the registers up to the next registers, and every gate whose loads all lie in
# that cone, such as the select decoders. Ingest's received-tone masks are 256 nets, of which
# the sequencer reads 16 bits at a time and the projection one, so only their selects and the
# chosen bits cross the strip.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

foreach {pattern unit} $strip_bus_sources {
    set cone {}
    set frontier {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]] && [is_register $inst]} {
            lappend frontier $inst
        }
    }
    set sources [llength $frontier]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && ![dict exists $cone $cell] && [dict exists $unit_of $cell] && ![is_register $cell]} {
                        dict set cone $cell 1
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    set forward [dict size $cone]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict keys $cone] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver NULL
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "NULL" || [dict exists $cone $driver] || ![dict exists $unit_of $driver] || [is_register $driver]} {
                    continue
                }
                set inside 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $cone [$load getInst]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set cone $driver 1
                    set grown 1
                }
            }
        }
    }
    foreach inst [dict keys $cone] {
        dict set unit_of $inst $unit
    }
    puts "Bus $pattern: $sources registers, $forward gates in their cone and [expr {[dict size $cone] - $forward}] gates that feed only it, now $unit"
}

# Region boxes, from the placed banks
# Ingest and the projection take as much of the strip north of the row, at its west and east
# ends, as their cells need at strip_density. The north cluster's strip runs between them, and
# the south cluster takes the whole strip south of the row.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set north_bottom inf
set south_top 0.0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set plain [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] ""]
    set box [$inst getBBox]
    foreach bank $north_row {
        if {[string first $bank $plain] >= 0} {
            set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
        }
    }
    foreach bank $south_row {
        if {[string first $bank $plain] >= 0} {
            set south_top [expr {max($south_top, [microns [$box yMax]])}]
        }
    }
}
proc row_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
        set dy [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}

set cell_area [dict create top 0.0]
foreach {strip patterns} $strip_units {
    dict set cell_area $strip 0.0
}
dict for {inst unit} $unit_of {
    set master [$inst getMaster]
    dict set cell_area $unit [expr {[dict get $cell_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set west_x $core_x0
while {[row_area $core_x0 $middle_top $west_x $north_bottom] * $strip_density < [dict get $cell_area west]} {
    set west_x [expr {$west_x + 10.0}]
}
set east_x $core_x1
while {[row_area $east_x $middle_top $core_x1 $north_bottom] * $strip_density < [dict get $cell_area east]} {
    set east_x [expr {$east_x - 10.0}]
}
set boxes [dict create \
    west [list [list $core_x0 $middle_top $west_x $north_bottom]] \
    east [list [list $east_x $middle_top $core_x1 $north_bottom]] \
    north [list [list $west_x $middle_top $east_x $north_bottom]] \
    south [list [list $core_x0 $south_top $core_x1 $middle_bottom]]]

foreach {strip patterns} $strip_units {
    set region [odb::dbRegion_create [block] $strip]
    $region setRegionType INCLUSIVE
    set rows 0.0
    foreach box [dict get $boxes $strip] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
        set rows [expr {$rows + [row_area $x0 $y0 $x1 $y1]}]
    }
    set group [odb::dbGroup_create $region $strip]
    set count 0
    dict for {inst unit} $unit_of {
        if {$unit eq $strip} {
            $group addInst $inst
            incr count
        }
    }
    set area [dict get $cell_area $strip]
    puts [format "Strip %-5s %s um: %6d cells, %8.0f um2, %.1f%% of its rows" $strip \
        [join [lmap box [dict get $boxes $strip] { format "(%.1f %.1f %.1f %.1f)" {*}$box }]] $count $area [expr {100 * $area / $rows}]]
}
puts [format "Strip top: %d cells, %.0f um2 outside the regions" [llength [dict keys [dict filter $unit_of value top]]] [dict get $cell_area top]]

# Crossing columns
# Each opening's column of rows is one exclusive region, so that no cell is placed there in any
# legalization but the crossing buffers, which join its group when they are made, and the taps.
set columns [odb::dbRegion_create [block] crossing_columns]
$columns setRegionType EXCLUSIVE
foreach opening [row_openings] {
    lassign [dict get $opening column] x0 x1
    odb::dbBox_create $columns [database_units $x0] [database_units [dict get $opening y0]] \
        [database_units $x1] [database_units [dict get $opening y1]]
    puts [format "Crossing column %-9s %8.2f to %8.2f um, %d vertical tracks in the opening" \
        [dict get $opening name] $x0 $x1 [dict get $opening tracks]]
}
odb::dbGroup_create $columns crossing_columns

# The placer's own timing repair would make cells outside the regions, so the netlist is left
# to the repairs of the later stages.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Accumulator rings beside their lanes
# A lane's six accumulators rotate one place a mode, so the ring is tied to the rest of its lane
# only at its head and tail, and global placement left one ring 2.3 mm from its lane's
# multiplier in the thin south strip. Each ring, with the gates whose loads all lie in it, moves
# to the centre of the cells that it connects to, and an incremental placement settles the rest
# around it.
set rings {}
foreach inst [[block] getInsts] {
    if {[regexp $placement_rings [string map {\\ ""} [$inst getName]] -> key] && [[$inst getMaster] isSequential]} {
        dict lappend rings $key $inst
    }
}
proc ring_nets {inst} {
    global strip_trace_pins
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $strip_trace_pins} {
            lappend nets $net
        }
    }
    return $nets
}
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
dict for {key members} $rings {
    set ring [dict create]
    foreach inst $members {
        dict set ring $inst 1
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict keys $ring] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach pin [$net getITerms] {
                    set cell [$pin getInst]
                    if {![$pin isOutputSignal] || [dict exists $ring $cell] || [[$cell getMaster] isSequential] || [$cell isFixed]} {
                        continue
                    }
                    set private 1
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $ring [$load getInst]]} {
                                set private 0
                            }
                        }
                    }
                    if {$private} {
                        dict set ring $cell 1
                        set grown 1
                    }
                }
            }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set area 0.0
    foreach inst [dict keys $ring] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach net [ring_nets $inst] {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![dict exists $ring $cell]} {
                    lassign [inst_centre $cell] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set side [expr {sqrt($area / $strip_density)}]
    set x [expr {$centre_x - $side / 2}]
    set y [expr {$centre_y - $side / 2}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $ring]] {
        set width [microns [[$inst getMaster] getWidth]]
        if {$x + $width > $centre_x + $side / 2} {
            set x [expr {$centre_x - $side / 2}]
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [database_units $x] [database_units $y]
        set x [expr {$x + $width / $strip_density}]
    }
    puts [format "Ring %s: %d registers and %d gates moved to %.0f %.0f um" $key [llength $members] \
        [expr {[dict size $ring] - [llength $members]}] $centre_x $centre_y]
}

global_placement -incremental -routability_driven -density $place_density

# Read registers in front of their pins, for the legalizer to settle
dict for {cell target} $read_cells {
    $cell setLocation {*}$target
}
puts "Read registers: [dict size $read_cells] cells moved in front of their bank pins"

# The strip regions end with global placement. The repairs of the later stages add cells that
# join no group, and the legalizer would keep those out of every region, so they piled up in the
# north strip. The crossing columns stay, so that only crossing buffers and taps stand there.
foreach group [[block] getGroups] {
    if {[$group getName] eq "crossing_columns"} {
        continue
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}
save_stage 3_1_global_place
