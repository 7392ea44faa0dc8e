# Global placement
source flow/common.tcl
load_stage 2_5_taps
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
odb::dbBox_create $region [expr {[$core xMax] - [database_units $output_stage_width]}] $region_y0 [$core xMax] $region_y1
set group [odb::dbGroup_create $region output_stage]
foreach pattern $output_stage_cells {
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
        }
    }
}
puts "Output stage: [llength [$group getInsts]] registers within $output_stage_width um of the east edge"

# Lanes beside their banks
# Each lane reads and writes port 0 of its own covariance bank, so its named cells are held to a
# band in front of that bank's port-0 edge, across the bank's width and outside its keep-out.
# A region is closed to every other cell, so the band is only as deep as the lane's cells need
# at lane_density, and the rest of the strip stays open to the sequencer and normalizer.
set cov_banks {}
set middle_y0 {}
set middle_y1 {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq $cov_macro} {
        regexp {g_cov\\?\[(\d+)\\?\]} [$inst getName] -> bank
        dict set cov_banks $bank $box
    } else {
        lappend middle_y0 [$box yMin]
        lappend middle_y1 [$box yMax]
    }
}
set middle_y0 [tcl::mathfunc::min {*}$middle_y0]
set middle_y1 [tcl::mathfunc::max {*}$middle_y1]

set lane_groups {}
foreach inst [[block] getInsts] {
    if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        dict lappend lane_groups $lane $inst
    }
}
set lanes_per_bank [expr {[dict size $lane_groups] / [dict size $cov_banks]}]
if {$lanes_per_bank < 1 || [dict size $lane_groups] % [dict size $cov_banks] != 0} {
    error "[dict size $lane_groups] lanes do not divide among [dict size $cov_banks] covariance banks"
}

set margin [database_units $keepout]
dict for {bank box} $cov_banks {
    set lanes [lsearch -all -inline -integer -exact -not [lmap lane [dict keys $lane_groups] {
        expr {$lane / $lanes_per_bank == $bank ? $lane : -1}
    }] -1]
    set members [concat {*}[lmap lane $lanes { dict get $lane_groups $lane }]]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set depth [database_units [expr {$area / $lane_density / [microns [$box getDX]]}]]
    if {[$box yMin] > $middle_y1} {
        set y1 [expr {[$box yMin] - $margin}]
        set y0 [expr {max($y1 - $depth, $middle_y1 + $margin)}]
    } else {
        set y0 [expr {[$box yMax] + $margin}]
        set y1 [expr {min($y0 + $depth, $middle_y0 - $margin)}]
    }
    set region [odb::dbRegion_create [block] lanes_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region lanes_$bank]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Lanes %s: %d cells beside bank %d, x %.1f to %.1f um, y %.1f to %.1f um" [join $lanes ,] \
        [llength $members] $bank [microns [$box xMin]] [microns [$box xMax]] [microns $y0] [microns $y1]]
}

global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place
