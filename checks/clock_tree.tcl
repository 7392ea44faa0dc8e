# Clock arrival at every clock pin, for one corner and one mode
# openroad -exit checks/clock_tree.tcl, with CLOCK_DEF, CLOCK_CORNER, CLOCK_MODE and CLOCK_PARASITICS
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow clock_levels.tcl]
set_thread_count 1

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_MODE CLOCK_PARASITICS CLOCK_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set layout $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics $::env(CLOCK_PARASITICS)
set spef $::env(CLOCK_SPEF)

# Corner views
# The SRAMs have a typical view only, which serves at every corner.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs {
    slow    sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner_rules {slow max typical nom fast min}
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set kit_sram_libs [lmap macro $sram_macros { file join $sram_dir lib ${macro}_TT_1p8V_25C.lib }]
set kit_sram_lefs [lmap macro $sram_macros { file join $sram_dir lef $macro.lef }]
set sdc constraints/$mode.sdc

# Slew limit of the mode, as the SDC gives it for the whole design
set slew_limit ""
if {[file exists $sdc]} {
    set constraints [open $sdc]
    regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $constraints] -> slew_limit
    close $constraints
}
if {$slew_limit eq ""} {
    fail "no set_max_transition on the design in $sdc"
}
set inputs [concat [list $layout $sdc $tech_lef $cell_lef [file join $cell_lib_dir [dict get $corner_libs $corner]]] $kit_sram_libs $kit_sram_lefs]
foreach input $inputs {
    if {![file exists $input]} {
        fail "missing input $input"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $kit_sram_lefs {
    read_lef $lef
}
read_liberty [file join $cell_lib_dir [dict get $corner_libs $corner]]
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_def $layout
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# extract: the kit's calibre rules for the corner (max, nom, min) on a routed layout;
# spef: a file that a sign-off run left; estimate: placement estimate, for a layout before routing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
switch $parasitics {
    extract {
        if {!$routed} {
            fail "$layout has no routing to extract"
        }
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
        if {![file exists $rules]} {
            fail "missing extraction rules $rules"
        }
        if {$spef eq ""} {
            fail "extraction needs CLOCK_SPEF for its output"
        }
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file $rules
        file mkdir [file dirname $spef]
        write_spef $spef
        read_spef $spef
    }
    spef {
        if {![file exists $spef]} {
            fail "missing parasitics $spef"
        }
        read_spef $spef
    }
    estimate {
        set_wire_rc -signal -layers {met2 met3}
        set_wire_rc -clock -layers {met3 met4}
        estimate_parasitics -placement
    }
    default {
        fail "unknown parasitics source $parasitics"
    }
}
report_worst_slack -max -digits 3

# Clock pins
# Register clock pins, clock gate inputs and SRAM clock pins; a COV bank's port 1 clock is tied off.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] register
}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match sky130_fd_sc_hd__*dlclkp_* $cell]} {
        dict set sinks [get_full_name $inst]/CLK gate
    } elseif {$cell in $sram_macros} {
        foreach port {clk0 clk1} {
            dict set sinks [get_full_name $inst]/$port macro
        }
    }
}

set unclocked {}
set arrivals {}
set macro_pins {}
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        if {$kind ne "macro"} {
            lappend unclocked $name
        }
        continue
    }
    if {[llength $clocks] > 1} {
        fail "$name is clocked by [join $clocks {, }]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at $name"
    }
    dict lappend arrivals [lindex $clocks 0] [list $arrival $name $kind]
    if {$kind eq "macro"} {
        lappend macro_pins $name
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins without a clock, such as [lindex $unclocked 0]"
}

# One line per clock: corner, mode, clock, sinks, macro pins, earliest, latest, skew, then the
# clock gates' input pins. Skew is taken over the sinks (register and SRAM clock pins), because a
# gate's input lies above the subtree that it drives and is not balanced with the leaves.
foreach clock {clk_core s_axi_aclk} {
    if {![dict exists $arrivals $clock]} {
        fail "no pin clocked by $clock"
    }
    set all [dict get $arrivals $clock]
    set sorted [lsort -real -index 0 [lmap entry $all { expr {[lindex $entry 2] eq "gate" ? [continue] : $entry} }]]
    set gates [lsort -real -index 0 [lmap entry $all { expr {[lindex $entry 2] eq "gate" ? $entry : [continue]} }]]
    if {![llength $sorted]} {
        fail "no register or SRAM pin clocked by $clock"
    }
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set macros [llength [lsearch -all -index 2 $sorted macro]]
    set gate_range [expr {[llength $gates] ? [format "%.3f %.3f" [lindex $gates 0 0] [lindex $gates end 0]] : "- -"}]
    puts [format "ARRIVAL %s %s %s %d %d %.3f %.3f %.3f %s %s %s %d %s" $corner $mode $clock [llength $sorted] $macros \
        [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        $parasitics [lindex $earliest 1] [lindex $latest 1] [llength $gates] $gate_range]
}

# Levels of clk_core: clock pin to the gates' outputs, gates to the trunk's taps, taps to the
# clock pins, each as its worst over the clock pins against its budget
set core_sinks [lmap entry [dict get $arrivals clk_core] { expr {[lindex $entry 2] eq "gate" ? [continue] : [lindex $entry 1]} }]
set levels [clock_level_delays $core_sinks $clock_head_name $clock_tap_name]
# A layout without the trunk has pins that reach no gate or head cell and tap, and its levels
# are not judged but failed.
if {[dict exists $levels missing]} {
    set missing [dict get $levels missing]
    puts "[llength $missing] clk_core pins reach no gate or head cell and tap, such as [lindex $missing 0]"
    foreach level {gate trunk leaf} {
        puts [format "LEVEL %s %s clk_core %s %.3f missing %s" $corner $mode $level [dict get $clock_level_budget $level] [lindex $missing 0]]
    }
} else {
    foreach level {gate trunk leaf} {
        lassign [dict get $levels $level] delay where
        puts [format "LEVEL %s %s clk_core %s %.3f %.3f %s" $corner $mode $level [dict get $clock_level_budget $level] $delay $where]
    }
}

# Slew at every pin of each clock's network: tree cells, gates and clock pins
foreach {clock port} {clk_core clk_core s_axi_aclk s_axi_aclk} {
    lassign [clock_network_slew $port $slew_limit] count worst where over
    puts [format "SLEW %s %s %s %d %.3f %.3f %d %s" $corner $mode $clock $count $slew_limit $worst [llength $over] $where]
    foreach name [lrange $over 0 9] {
        puts "over the slew limit: $name"
    }
    dict for {name master} [clock_data_cells $port] {
        puts "DATA $corner $mode $clock $name $master"
    }
}
