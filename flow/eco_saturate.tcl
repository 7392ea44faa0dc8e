# Revision A1: the cleaned phase saturates instead of wrapping
source flow/eco.tcl
load_eco $run_dir/final/$design.odb
global_route -start_incremental

# Phase path of each output bit
# For bit b the phase field of the output word takes bit b of the full-width head of the output
# queue. Its loads that lead to bit b of either output entry, through buffers and inverters of
# even count, are where the saturated bit goes in (one in A0, at the entries' shared D input).
set phase_bits 16
set search_depth 8

proc register_bit {name bit} {
    return [find_inst "u_project.$name\\\[$bit\\\]\$_DFFE_PP0P_"]
}

proc head_net {bit} {
    return [find_net "u_project.queue_value\\\[0\\\]\\\[$bit\\\]"]
}

proc is_flop {inst} {
    return [regexp {^s?df} [cell_name $inst]]
}

proc is_buffer {inst} {
    return [regexp {^(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [cell_name $inst]]
}

proc reaches_registers {inst registers} {
    global search_depth
    set front [list $inst]
    set seen {}
    for {set depth 0} {$depth < $search_depth && [llength $front]} {incr depth} {
        set next {}
        foreach gate $front {
            set net [output_net $gate]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [net_loads $net] {
                set cell [$load getInst]
                if {[is_flop $cell]} {
                    if {[[$load getMTerm] getName] eq "D" && $cell in $registers} {
                        return 1
                    }
                } elseif {$cell ni $seen} {
                    lappend seen $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    return 0
}

proc phase_pins {bit} {
    set registers [list [register_bit entry_word0 $bit] [register_bit entry_word1 $bit]]
    set pins {}
    set nets [list [list [head_net $bit] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach load [net_loads $net] {
            set cell [$load getInst]
            if {[is_flop $cell]} {
                continue
            }
            if {[is_buffer $cell]} {
                lappend nets [list [output_net $cell] [expr {$inverted ^ [string match *inv* [cell_name $cell]]}]]
            } elseif {[reaches_registers $cell $registers]} {
                lappend pins [list $load $inverted]
            }
        }
    }
    if {![llength $pins] || [lsearch -index 1 $pins 1] >= 0} {
        error "bit $bit: expected loads of even polarity on the phase path, found [llength $pins] with polarities [lmap pin $pins { lindex $pin 1 }]"
    }
    return [lmap pin $pins { lindex $pin 0 }]
}

# Saturated field
# In range, bit 25 of the full-width value equals bit 15, so bit 15 of the field is bit 25 in
# every case. Bits 14 to 0 take the complement of bit 25 when the value is out of range, through
# one mux2 each from the group that A0 placed beside output entry 0 (nearest to the
# entry bit first). Bit 25 comes from a small head register that also feeds the range logic,
# so the complement is taken by an inverter beside that register, which drives the long wire to
# the muxes, and bit 15 by a second inverter beside the muxes. On the eight-lane layout a
# complement taken at the muxes loaded the head register's own output with the whole wire and
# missed setup at the slow corner by 0.20 ns (runs/revision_a1.rst).
set sign [head_net 25]
set out_of_range [find_net u_project.out_of_range]

set muxes {}
for {set bit 0} {$bit < $phase_bits - 1} {incr bit} {
    lappend muxes [nearest_spare mux2_2 [register_bit entry_word0 $bit] spare_a1_out_*]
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
    set pins [phase_pins $bit]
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
