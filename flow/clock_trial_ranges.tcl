# Clock arrival range over the register and SRAM clock pins of each clock, as the clock check takes them
proc clock_ranges {label} {
    foreach clock {clk_core s_axi_aclk} {
        set rows {}
        foreach pin [all_registers -clock_pins] {
            if {[lmap c [get_property $pin clocks] { get_name $c }] ne $clock} {
                continue
            }
            if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
        set rows [lsort -real -index 0 $rows]
        puts [format "RANGE %s %s sinks %d min %.3f max %.3f skew %.3f earliest %s latest %s" $label $clock [llength $rows] \
            [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] [lindex $rows 0 1] [lindex $rows end 1]]
    }
}
