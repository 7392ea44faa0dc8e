# Trunk of every clk_core tap at the slow corner, on the path to the tap's latest clock pin
# openroad -exit flow/clock_tap_table.tcl, with CLOCK_PATH_DEF and CLOCK_PATH_SPEF as for
# flow/clock_path_table.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_levels.tcl]

foreach name {CLOCK_PATH_DEF CLOCK_PATH_SPEF} {
    if {![info exists ::env($name)] || ($::env($name) ne "estimate" && ![file exists $::env($name)])} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $::env(CLOCK_PATH_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_PATH_SPEF) eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
} else {
    read_spef $::env(CLOCK_PATH_SPEF)
}

# Clock pins of clk_core, by the net that drives them
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks [list [get_full_name $pin] $arrival]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_macros} {
        foreach port {clk0 clk1} {
            set iterm [$inst findITerm $port]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set name [iterm_name $iterm]
                lappend sinks [list $name [get_property [get_pins $name] arrival_max_rise]]
            }
        }
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tap of each clock pin, through the path of the net that drives it
set net_taps {}
set tap_pins {}
foreach entry $sinks {
    lassign $entry name arrival
    set iterm [db_iterm $name]
    set net [$iterm getNet]
    if {![dict exists $net_taps [$net getName]]} {
        set tap ""
        foreach cell [lreverse [clock_path_cells $iterm]] {
            if {[string match $clock_tap_name [[lindex $cell 0] getName]]} {
                set tap [[lindex $cell 0] getName]
                break
            }
        }
        dict set net_taps [$net getName] $tap
    }
    set tap [dict get $net_taps [$net getName]]
    if {$tap ne ""} {
        dict lappend tap_pins $tap [list $arrival $name]
    }
}

# One row for each tap, on its latest pin: the root (gate or head) output, the trunk cells with
# their delays, and the leaf level. Balance cells (hold, routed) are summed apart, so that the
# trunk without them is the branch's own.
proc stage_kind {name} {
    if {[regexp {^clock_[a-z]+_(head|driver|strip|relay|pair|tap|hold|routed)[_0-9]} $name -> kind]} {
        return $kind
    }
    return leaf
}

puts [format "%-26s %6s %6s %5s %6s %6s %6s %3s %6s %3s %6s %6s %6s %6s  %s" tap x y pins root_ns trunk_ns natural above bal_ns \
    below leaf_ns early late wire_um stages]
set rows {}
dict for {tap pins} $tap_pins {
    set pins [lsort -real -index 0 $pins]
    lassign [lindex $pins end] latest sink
    set earliest [lindex $pins 0 0]
    set path [clock_path_cells [db_iterm $sink]]
    set inversions [tcl::mathop::+ 0 {*}[lmap cell $path { lindex $cell 1 }]]
    set root_arrival ""
    set tap_arrival ""
    set balance 0.0
    set above 0
    set below 0
    set relays 0
    set stages {}
    set wire 0.0
    set seen_tap 0
    set previous ""
    foreach cell $path {
        lassign $cell inst inverting
        set name [$inst getName]
        set kind [stage_kind $name]
        set inversions [expr {$inversions - $inverting}]
        set arrival [clock_edge_arrival $inst $inversions]
        if {$kind eq "head" || [clock_cell_kind [[$inst getMaster] getName]] eq "gate"} {
            set root_arrival $arrival
            set previous $arrival
            continue
        }
        if {$root_arrival eq ""} {
            continue
        }
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {$seen_tap} {
            if {$kind in {hold routed}} {
                incr below
            }
            continue
        }
        if {$kind in {hold routed}} {
            incr above
            set balance [expr {$balance + $delay}]
            continue
        }
        if {$kind eq "relay"} {
            incr relays
        }
        lappend stages [format "%s %.3f" $kind $delay]
        if {$kind in {driver strip relay}} {
            set length 0.0
            set net [[clock_cell_output $inst] getNet]
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set wire [expr {$wire + [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
        }
        if {$name eq $tap} {
            set tap_arrival $arrival
            set seen_tap 1
        }
    }
    if {$root_arrival eq "" || $tap_arrival eq ""} {
        puts "FAIL: no root or tap on the path of $sink"
        exit 1
    }
    lassign [[[ord::get_db_block] findInst $tap] getLocation] x y
    set trunk [expr {$tap_arrival - $root_arrival}]
    lappend rows [list $tap [microns $x] [microns $y] [llength $pins] $root_arrival $trunk [expr {$trunk - $balance}] $above $balance \
        $below [expr {$latest - $tap_arrival}] $earliest $latest $wire [join $stages ", "]]
}
foreach row [lsort -real -decreasing -index 6 $rows] {
    puts [format "%-26s %6.0f %6.0f %5d %6.3f %6.3f %6.3f %3d %6.3f %3d %6.3f %6.3f %6.3f %6.0f  %s" {*}$row]
}

# Summary
set naturals [lmap row $rows { lindex $row 6 }]
set trunks [lmap row $rows { lindex $row 5 }]
set leaves [lmap row $rows { lindex $row 10 }]
puts [format "Taps: %d; natural trunk %.3f to %.3f ns; trunk %.3f to %.3f ns; leaf up to %.3f ns; %d balance cells above, %d below" \
    [llength $rows] [tcl::mathfunc::min {*}$naturals] [tcl::mathfunc::max {*}$naturals] [tcl::mathfunc::min {*}$trunks] \
    [tcl::mathfunc::max {*}$trunks] [tcl::mathfunc::max {*}$leaves] [tcl::mathop::+ {*}[lmap row $rows { lindex $row 7 }]] \
    [tcl::mathop::+ {*}[lmap row $rows { lindex $row 9 }]]]
