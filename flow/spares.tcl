# Spare cells: gate clusters and scan flops on a grid, and the revision A1 spares
source flow/common.tcl
load_stage 3_1_global_place

set db [ord::get_db]
set unit [[block] getDbUnitsPerMicron]

proc master {name} {
    set found [$::db findMaster sky130_fd_sc_hd__$name]
    if {$found eq "NULL"} {
        error "no cell sky130_fd_sc_hd__$name"
    }
    return $found
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Driver of a net through buffers, inverters and the functional input of the test-mode reset mux
# Timed placement may buffer a reset net with pairs of inverters.
proc net_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [[$driver getMaster] getName]
        if {[string match sky130_fd_sc_hd__*buf_* $cell] || [string match sky130_fd_sc_hd__*inv_* $cell]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sky130_fd_sc_hd__mux2_* $cell]} {
            set net [[$driver findITerm A0] getNet]
        } else {
            return $driver
        }
    }
    return NULL
}

# Cell area before spares
set cell_area 0.0
foreach inst [[block] getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && [$cell getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [area $cell]}]
    }
}

# Reference flops
# Spare flops take clk_core before any clock gate, and the reset and scan enable of the
# nearest ungated core flop, whose reset must come from the core's reset synchronizer.
set core_clock [[[block] findBTerm clk_core] getNet]
set references {}
set reset_nets {}
foreach iterm [$core_clock getITerms] {
    set flop [$iterm getInst]
    if {![string match sky130_fd_sc_hd__sdfrtp_* [[$flop getMaster] getName]]} {
        continue
    }
    set reset [[$flop findITerm RESET_B] getNet]
    if {![dict exists $reset_nets [$reset getName]]} {
        set source [net_source $reset]
        dict set reset_nets [$reset getName] [expr {$source ne "NULL" && [string match u_core_reset.* [$source getName]]}]
    }
    if {[dict get $reset_nets [$reset getName]]} {
        lassign [$flop getLocation] x y
        lappend references [list [microns $x] [microns $y] $reset [[$flop findITerm SCE] getNet]]
    }
}
if {![llength $references]} {
    error "no ungated clk_core scan flop with the core reset"
}
puts "Spares: [llength $references] ungated core flops as references"

proc nearest_reference {x y} {
    set best {}
    set distance inf
    foreach reference $::references {
        lassign $reference rx ry
        set d [expr {hypot($rx - $x, $ry - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $reference
        }
    }
    return $best
}

# Cell creation
set spare_insts {}
proc place_cell {inst x y} {
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
}

proc spare_tie {name x y} {
    set tie [odb::dbInst_create [block] [master conb_1] ${name}_tie]
    place_cell $tie $x $y
    set net [odb::dbNet_create [block] ${name}_low]
    [$tie findITerm LO] connect $net
    $tie setDoNotTouch 1
    lappend ::spare_insts $tie
    return $net
}

# A gate with every input on the tie net; its output stays open.
proc spare_gate {name cell x y tie} {
    set inst [odb::dbInst_create [block] [master $cell] $name]
    place_cell $inst $x $y
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie
        }
    }
    $inst setDoNotTouch 1
    lappend ::spare_insts $inst
    return $inst
}

# A scan flop with D looped to Q. It stays free of dont_touch, so that the tree builder can
# take its clock pin; the chains join its SCD after this stage.
proc spare_flop {name x y} {
    global spare_flop core_clock
    set inst [odb::dbInst_create [block] [master $spare_flop] $name]
    place_cell $inst $x $y
    lassign [nearest_reference $x $y] rx ry reset enable
    set loop [odb::dbNet_create [block] ${name}_q]
    [$inst findITerm Q] connect $loop
    [$inst findITerm D] connect $loop
    [$inst findITerm CLK] connect $core_clock
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm SCE] connect $enable
    lappend ::spare_insts $inst
    return $inst
}

# Rows by the y of their origin
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
}

# Row point nearest to x y, with room for a cluster of the given width
proc row_point {x y width} {
    global rows
    set best {}
    set distance inf
    foreach row $rows {
        lassign $row x0 row_y x1
        if {$x1 - $x0 < $width} {
            continue
        }
        set px [expr {min(max($x, $x0), $x1 - $width)}]
        set d [expr {hypot($px - $x, $row_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $px $row_y]
        }
    }
    return $best
}

set cluster_width [microns [[master conb_1] getWidth]]
foreach cell $spare_gates {
    set cluster_width [expr {$cluster_width + [microns [[master $cell] getWidth]]}]
}
set flop_width [microns [[master $spare_flop] getWidth]]

proc spare_cluster {name x y} {
    global spare_gates
    set tie [spare_tie $name $x $y]
    set offset 1.38
    foreach cell $spare_gates index [lsearch -all $spare_gates *] {
        set gate [spare_gate ${name}_${cell}_$index $cell [expr {$x + $offset}] $y $tie]
        set offset [expr {$offset + [microns [[$gate getMaster] getWidth]]}]
    }
}

# Grid sites
# One site in each pitch square that holds rows, at the row point nearest the square's centre.
proc grid_sites {pitch width} {
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set lines [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $lines}]
    set sites {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set cx [expr {$x0 + ($i + 0.5) * $step_x}]
            set cy [expr {$y0 + ($j + 0.5) * $step_y}]
            set point [row_point $cx $cy $width]
            if {![llength $point]} {
                continue
            }
            lassign $point px py
            if {abs($px - $cx) <= $step_x / 2 && abs($py - $cy) <= $step_y / 2} {
                lappend sites [list ${i}_$j $px $py]
            }
        }
    }
    return $sites
}

set clusters [grid_sites $spare_pitch $cluster_width]
foreach site $clusters {
    lassign $site name x y
    spare_cluster spare_$name $x $y
}
set flops [grid_sites [expr {$spare_flop_every * $spare_pitch}] $flop_width]
foreach site $flops {
    lassign $site name x y
    spare_flop spare_flop_$name $x $y
}

# Spares at the openings' mouths
# Each opening of the middle row holds rows only in a mouth at each edge of the row, where its
# crossing buffers stand, beyond the grid's planned reach until they are made. Every opening
# gets a stack of the cluster's gates, one to a row, at its west edge just outside each mouth,
# and a flop at its end. The stacks take only a flop's width of crossing tracks and stay outside
# the crossing columns' region.
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set core_x0 [microns [[[block] getCoreArea] xMin]]

# Rows that hold a cell from x over width inside y0 to y1, south to north
proc column_rows {x width y0 y1} {
    global rows row_height
    set found {}
    foreach row $rows {
        lassign $row x0 y x1
        if {$x0 <= $x && $x1 >= $x + $width && $y >= $y0 && $y + $row_height <= $y1} {
            lappend found $y
        }
    }
    return [lsort -real -unique $found]
}

set column_spares {}
set stack_height [expr {2 * ([llength $spare_gates] + 2) * $row_height}]
foreach opening [row_openings] {
    set name [dict get $opening name]
    lassign [dict get $opening column] x0 x1
    set x [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width - 1e-6) * $site_width}]
    set y0 [dict get $opening y0]
    set y1 [dict get $opening y1]
    foreach side {south north} {
        if {$side eq "south"} {
            set ys [lreverse [column_rows $x $flop_width [expr {$y0 - $keepout - $stack_height}] [expr {$y0 - $keepout}]]]
        } else {
            set ys [column_rows $x $flop_width [expr {$y1 + $keepout}] [expr {$y1 + $keepout + $stack_height}]]
        }
        if {[llength $ys] < [llength $spare_gates] + 2} {
            error "mouth of $name, $side: [llength $ys] rows at x $x"
        }
        set stack_name spare_${name}_$side
        set tie [spare_tie $stack_name $x [lindex $ys 0]]
        lappend column_spares [[block] findInst ${stack_name}_tie]
        foreach cell $spare_gates number [lsearch -all $spare_gates *] {
            lappend column_spares [spare_gate ${stack_name}_${cell}_$number $cell $x [lindex $ys [expr {$number + 1}]] $tie]
        }
        lappend column_spares [spare_flop spare_flop_${name}_$side $x [lindex $ys end]]
    }
}
puts "Spares: [llength $column_spares] cells beside the openings' mouths"

# Whether a point lies on a row; global placement leaves some cells over the keep-outs
set row_spans {}
foreach row $rows {
    lassign $row x0 y x1
    dict lappend row_spans [format %.2f $y] [list $x0 $x1]
}
set row_y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
proc on_row {x y} {
    global row_spans row_y0 row_height
    set key [format %.2f [expr {$row_y0 + floor(($y - $row_y0) / $row_height) * $row_height}]]
    if {![dict exists $row_spans $key]} {
        return 0
    }
    foreach span [dict get $row_spans $key] {
        lassign $span x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return 1
        }
    }
    return 0
}

# Added sites
# Cells that the grids leave too far, in corners beside the SRAMs, get a cluster or a flop of
# their own. Coverage is planned with a margin for legalization and the tree's buffers.
set coverage [spare_coverage]
set added_clusters {}
set added_flops {}
foreach {index reach kind} [list 3 $spare_gate_reach cluster 4 $spare_flop_reach flop] {
    set added {}
    foreach cell [lsort -real -decreasing -index $index $coverage] {
        set distance [lindex $cell $index]
        if {$distance <= $reach - $spare_margin} {
            break
        }
        lassign $cell name x y
        if {![on_row $x $y]} {
            continue
        }
        set covered 0
        foreach site $added {
            lassign $site sx sy
            if {hypot($sx - $x, $sy - $y) <= $reach - $spare_margin} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        if {$kind eq "cluster"} {
            lassign [row_point $x $y $cluster_width] px py
            spare_cluster spare_added_[llength $added] $px $py
        } else {
            lassign [row_point $x $y $flop_width] px py
            spare_flop spare_flop_added_[llength $added] $px $py
        }
        lappend added [list $px $py]
    }
    set added_${kind}s $added
}
puts "Spares: [llength $clusters] grid clusters and [llength $added_clusters] added, [llength $flops] grid flops and [llength $added_flops] added"

# Spares of revision A1
# Saturating the cleaned phase takes a mux2 for each bit of the phase field, beside that bit
# of output entry 0, since both entries take the muxed bit at their shared D input. The tone-gap
# flag takes a flop on ungated clk_core beside ingest, where the tone-mismatch net starts, and a
# cluster of gates there.
set output_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [[block] findInst "u_project.entry_word0\\\[$bit\\\]\$_DFFE_PP0P_"]
    if {$flop eq "NULL"} {
        error "no output entry bit entry_word0\[$bit\] in u_project"
    }
    lappend output_bits $flop
}
set count 0
foreach flop $output_bits {
    set box [$flop getBBox]
    lassign [row_point [microns [$box xMax]] [microns [$box yMin]] 10.0] x y
    set tie [spare_tie spare_a1_out_$count $x $y]
    set mux spare_a1_out_${count}_mux2_0
    spare_gate $mux $spare_output_mux [expr {$x + 1.38}] $y $tie
    incr count
}
while {$count < $spare_output_muxes} {
    set flop [lindex $output_bits [expr {$count % [llength $output_bits]}]]
    set box [$flop getBBox]
    lassign [row_point [microns [$box xMin]] [microns [$box yMax]] 10.0] x y
    set tie [spare_tie spare_a1_out_$count $x $y]
    spare_gate spare_a1_out_${count}_mux2_0 $spare_output_mux [expr {$x + 1.38}] $y $tie
    incr count
}

set mismatch [[block] findInst {u_ingest.event_mismatch$_DFF_PP0_}]
if {$mismatch eq "NULL"} {
    error "no tone-mismatch register in u_ingest"
}
set box [$mismatch getBBox]
lassign [row_point [microns [$box xMax]] [microns [$box yMin]] $cluster_width] x y
spare_cluster spare_a1_ingest $x $y
spare_flop spare_a1_ingest_flop [expr {$x + $cluster_width}] $y

# The tie of the reserved status bit and the end of the clear strobe go to the other side of
# the register, where revision A1 joins them to the flag's logic.
set a1_width 0.0
foreach name $a1_cells {
    set a1_width [expr {$a1_width + [microns [[[[block] findInst $name] getMaster] getWidth]] + 1.38}]
}
lassign [row_point [expr {[microns [$box xMin]] - $a1_width}] [microns [$box yMin]] $a1_width] x y
foreach name $a1_cells {
    set inst [[block] findInst $name]
    place_cell $inst $x $y
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 1.38}]
}

# Spare map
set spare_area 0.0
foreach inst $spare_insts {
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
}
set share [expr {$spare_area / ($cell_area * $spare_area_growth)}]
puts [format "Spares: %d clusters, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells expected on the final layout" \
    [expr {[llength $clusters] + [llength $added_clusters] + 1}] [llength $spare_insts] $spare_area [expr {100 * $share}] [expr {$cell_area * $spare_area_growth}]]
if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
    error [format "spare cells take %.2f%% of the cell area, outside %.1f%% to %.1f%%" \
        [expr {100 * $share}] [expr {100 * [lindex $spare_share 0]}] [expr {100 * [lindex $spare_share 1]}]]
}
file mkdir $run_dir/reports
write_spare_map $run_dir/reports/spares.txt
save_stage 3_2_spares
