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
    global dont_use
    read_sdc constraints/func.sdc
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
