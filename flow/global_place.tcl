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

# Output stage of the projection
# The projection's logic settles at the west end, and its output registers followed it about
# 2.9 mm from the east pins. A region beside the pins keeps them there, so that the crossing
# falls on a register-to-register path with the whole period.
set pin_boxes {}
foreach port [get_ports $output_stage_ports] {
    set bterm [[block] findBTerm [get_full_name $port]]
    lappend pin_boxes [[lindex [$bterm getBPins] 0] getBBox]
}
set core [[block] getCoreArea]
set region_y0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { $box yMin }]]
set region_y1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { $box yMax }]]
set region [odb::dbRegion_create [block] output_stage]
$region setRegionType INCLUSIVE

# The region leaves out the east crossing column, which it would otherwise overlap: the
# placement check read from the DEF gives each site to one region only, so the crossing buffers
# there failed it although the database placed them legally.
set pieces [list [list [expr {[$core xMax] - [database_units $output_stage_width]}] $region_y0 [$core xMax] $region_y1]]
foreach box [$columns getBoundaries] {
    set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set kept {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
            lappend kept $piece
            continue
        }
        if {$cx0 > $x0} {
            lappend kept [list $x0 $y0 $cx0 $y1]
        }
        if {$cx1 < $x1} {
            lappend kept [list $cx1 $y0 $x1 $y1]
        }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} {
            lappend kept [list $mx0 $y0 $mx1 $cy0]
        }
        if {$cy1 < $y1} {
            lappend kept [list $mx0 $cy1 $mx1 $y1]
        }
    }
    set pieces $kept
}
foreach piece $pieces {
    odb::dbBox_create $region {*}$piece
}
set group [odb::dbGroup_create $region output_stage]
foreach pattern $output_stage_cells {
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
        }
    }
}
puts "Output stage: [llength [$group getInsts]] registers within $output_stage_width um of the east edge"

global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place
