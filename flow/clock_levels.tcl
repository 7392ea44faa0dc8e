# Clock arrival range and the latest and earliest sinks' paths level by level, on a saved stage
# FLOW_RUN_DIR=DIR CLOCK_STAGE=4_cts|5_1_global_route|5_route CLOCK_CORNER=slow|fast [CLOCK_SPEF=FILE | CLOCK_ESTIMATE=placement] laypnr -exit flow/clock_levels.tcl
source flow/common.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# One corner's views, then the stage
read_liberty [dict get [list slow $slow_lib fast $fast_lib] $corner]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $run_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
routing_layers
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} elseif {$stage eq "4_cts" || ([info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "placement")} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Sinks: register and SRAM clock pins, as the clock check takes them
proc sink_arrivals {clock} {
    set rows {}
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap c [get_property $pin clocks] { get_name $c }]
        if {$clocks ne $clock} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *dlclkp* $cell]} {
            continue
        }
        lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $rows]
}

foreach clock {clk_core s_axi_aclk} {
    set rows [sink_arrivals $clock]
    set mean 0.0
    foreach row $rows {
        set mean [expr {$mean + [lindex $row 0]}]
    }
    set first [lindex $rows 0]
    set last [lindex $rows end]
    puts [format "RANGE %s %s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f earliest %s latest %s" $stage $corner $clock [llength $rows] \
        [lindex $first 0] [expr {$mean / [llength $rows]}] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
    if {$clock eq "clk_core"} {
        set core_rows $rows
        set table [open $run_dir/arrivals_${stage}_$corner.txt w]
        foreach row $rows {
            puts $table $row
        }
        close $table
    }
}

# Level by level, from the sink back to the clock port: each driver with its arrival and the
# capacitance of the net that it drives
proc levels {label sink} {
    set pin [get_pins $sink]
    puts "$label $sink [format %.3f [get_property $pin arrival_max_rise]]"
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cap [sta::format_capacitance [$net capacitance [sta::cmd_scene] max] 4]
        if {$driver eq ""} {
            puts [format "  port %-40s net %-28s cap %s pF" [get_full_name [get_ports -of_objects $net]] [get_full_name $net] $cap]
            return
        }
        set inst [get_cells -of_objects $driver]
        set box [[sta::sta_to_db_inst $inst] getBBox]
        puts [format "  %-50s %-30s rise %8.3f fall %8.3f ns cap %s pF at %.0f %.0f" [get_full_name $driver] [get_property $inst ref_name] \
            [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall] $cap [microns [$box xMin]] [microns [$box yMin]]]
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set next ""
        foreach input $inputs {
            if {[llength [get_property $input clocks]]} {
                set name [get_property $input lib_pin_name]
                if {$name in {A CLK}} {
                    set next $input
                }
            }
        }
        if {$next eq ""} {
            return
        }
        set pin $next
    }
}
levels LATEST [lindex $core_rows end 1]
levels EARLIEST [lindex $core_rows 0 1]
