# Revision A1: the cleaned phase saturates instead of wrapping
source flow/eco.tcl
load_eco $run_dir/final/$design.odb
global_route -start_incremental

# Saturated field
# In range, bit 25 of the full-width value equals bit 15, so bit 15 of the field is bit 25 in
# every case. Bits 14 to 0 take the complement of bit 25 when the value is out of range, through
# one mux2 each, the free spare nearest to the gate that it feeds. On the four-lane layout those
# gates sit about 480 um west of the output entries, and the group that A0 placed beside entry 0
# put that wire after the mux: 0.15 pF on each mux output and up to 0.85 ns of setup missed at
# the slow corner (runs/a1_four_lanes.rst). Bit 25 comes from a small head register that also
# feeds the range logic, so the complement is taken by an inverter beside that register, which
# drives the wire to the muxes, and bit 15 by a second inverter beside the muxes. On the eight-lane layout a
# complement taken at the muxes loaded the head register's own output with the whole wire and
# missed setup at the slow corner by 0.20 ns (runs/revision_a1.rst).
set sign [head_net 25]
set out_of_range [find_net u_project.out_of_range]

# The loads are found before anything is rewired: once the selects are in place, the range
# logic that reads bit 15 also reaches the entries.
set phase_loads [lmap bit [lsearch -all [lrepeat $phase_bits x] x] { phase_pins $bit }]

set muxes {}
for {set bit 0} {$bit < $phase_bits - 1} {incr bit} {
    lappend muxes [nearest_spare mux2_2 [[lindex $phase_loads $bit 0] getInst]]
}

set xs [lmap mux $muxes { lindex [inst_centre $mux] 0 }]
set ys [lmap mux $muxes { lindex [inst_centre $mux] 1 }]
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set complement_gate [nearest_spare inv_2 [[net_driver $sign] getInst]]
set complement [new_net a1_saturate_sign_n]
connect_pin $complement_gate A $sign
connect_pin $complement_gate Y $complement

set sign_copy_gate [nearest_spare inv_2 $centre]
set sign_copy [new_net a1_saturate_sign]
connect_pin $sign_copy_gate A $complement
connect_pin $sign_copy_gate Y $sign_copy

# Select timing
# out_of_range comes from an o21ai_1 late in the cycle, and driving all fifteen selects itself
# it missed setup at the slow corner by 0.38 ns. So the flag reaches them through three spare
# inverters: one beside its logic, which drives one for each half of the muxes (split at the
# median along their longer side), each driving its half's selects.
set range_driver [[net_driver $out_of_range] getInst]
set select_root [nearest_spare inv_2 $range_driver]
set select_n [new_net a1_saturate_select_n]
connect_pin $select_root A $out_of_range
connect_pin $select_root Y $select_n

set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
set sorted [lsort -real -index 1 [lmap mux $muxes { list $mux [lindex [inst_centre $mux] $axis] }]]
set middle [expr {[llength $sorted] / 2}]
set half_index 0
foreach half [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]] {
    set members [lmap item $half { lindex $item 0 }]
    set half_centre [list [expr {[tcl::mathop::+ {*}[lmap mux $members { lindex [inst_centre $mux] 0 }]] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}[lmap mux $members { lindex [inst_centre $mux] 1 }]] / [llength $members]}]]
    set driver [nearest_spare inv_2 $half_centre]
    set half_select [new_net a1_saturate_select_$half_index]
    connect_pin $driver A $select_n
    connect_pin $driver Y $half_select
    foreach mux $members {
        dict set selects $mux $half_select
    }
    incr half_index
}

# Each phase-path load leaves its bit of the head for the mux output, or for bit 25 at bit 15.
# The mux takes the bit from the net that reached that load, the head's own or a buffer of it.
for {set bit 0} {$bit < $phase_bits} {incr bit} {
    set pins [lindex $phase_loads $bit]
    set value [[lindex $pins 0] getNet]
    if {$bit == $phase_bits - 1} {
        set target $sign_copy
    } else {
        set mux [lindex $muxes $bit]
        set target [new_net a1_saturated_phase_$bit]
        connect_pin $mux A0 $value
        connect_pin $mux A1 $complement
        connect_pin $mux S [dict get $selects $mux]
        connect_pin $mux X $target
    }
    foreach pin $pins {
        set load [$pin getInst]
        set load_pin [[$pin getMTerm] getName]
        puts "Bit $bit: [$load getName]/$load_pin from [[$pin getNet] getName] to [$target getName]"
        connect_pin $load $load_pin $target
    }
}

finish_eco 1_saturate
