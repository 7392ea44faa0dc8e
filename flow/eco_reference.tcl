# Revision A1's changes made in A0's synthesized netlist, as the reference for A1's routed one
# A second synthesis of the patched RTL builds other parts of the design in other forms
# (runs/a1_equiv_cone.rst), so the comparison with A1's layout takes A0's netlist instead, with
# the same two changes that the layout stages make through spare cells.
source flow/eco.tcl

set reference_dir $eco_dir/reference
set synthesized $run_dir/1_synth.v

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $synthesized
link_design $design

proc new_cell {cell name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set inst [odb::dbInst_create [block] $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    return $inst
}

# Saturated field
# Bits 14 to 0 take the complement of bit 25 at the formatted word's net before both entries,
# selected when the value is out of range in a phase word that is not missing, and bit 15 takes
# bit 25 at its phase gate, or its complement where that gate takes bit 15 inverted, at the same
# pins that the layout stage rewires.
set sign [head_net 25]
set out_of_range [find_net u_project.out_of_range]
set bits [lsearch -all [lrepeat $phase_bits x] x]
set phase_loads [lmap bit $bits { phase_pins $bit }]
set word_loads [lmap bit [lrange $bits 0 end-1] { word_pins $bit }]
set phase_select [phase_select $phase_loads]

set select [new_net a1_saturate_select]
set select_gate [new_cell and2_2 a1_saturate_select_and]
connect_pin $select_gate A $out_of_range
connect_pin $select_gate B $phase_select
connect_pin $select_gate X $select
set complement [new_net a1_saturate_sign_n]
set inverter [new_cell inv_2 a1_saturate_sign_inv]
connect_pin $inverter A $sign
connect_pin $inverter Y $complement

foreach bit [lrange $bits 0 end-1] pins $word_loads {
    set value [[lindex $pins 0] getNet]
    set mux [new_cell mux2_2 a1_saturate_mux_$bit]
    set target [new_net a1_saturated_phase_$bit]
    connect_pin $mux A0 $value
    connect_pin $mux A1 $complement
    connect_pin $mux S $select
    connect_pin $mux X $target
    foreach pin $pins {
        set load [$pin getInst]
        set load_pin [[$pin getMTerm] getName]
        puts "Bit $bit: [$load getName]/$load_pin from [$value getName] to [$target getName]"
        connect_pin $load $load_pin $target
    }
}
foreach pin [lindex $phase_loads end] {
    set load [$pin getInst]
    set load_pin [[$pin getMTerm] getName]
    set value [expr {$phase_inverted([pin_name $pin]) ? $complement : $sign}]
    puts "Bit 15: [$load getName]/$load_pin from [[$pin getNet] getName] to [$value getName]"
    connect_pin $load $load_pin $value
}

# Tone-gap flag
# The flag register takes the name of the spare flop that the layout stage used, so that the two
# netlists pair it by name. Its clock and reset are those of the tone-mismatch register.
set flag_name ""
set channel [open $eco_dir/reports/2_gap_flag.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^spare (\S+) sdfrtp_1$} $line -> name]} {
        set flag_name $name
    }
}
close $channel
if {$flag_name eq ""} {
    error "the gap flag stage took no spare flop"
}

lassign $a1_cells tie_name clear_name
set status [find_net status_reserved]
set mismatch [find_net event_mismatch]
set mismatch_register [[net_driver $mismatch] getInst]
set clear_end [find_inst $clear_name]
set clear [output_net $clear_end]
if {$clear eq "NULL"} {
    set clear [new_net a1_gap_clear]
    connect_pin $clear_end X $clear
}

set flag [new_cell dfrtp_1 $flag_name]
set flag_q [new_net ${flag_name}_q]
set flag_or_gap [new_net a1_gap_held]
set next [new_net a1_gap_next]
connect_pin $flag CLK [[$mismatch_register findITerm CLK] getNet]
connect_pin $flag RESET_B [[$mismatch_register findITerm RESET_B] getNet]
connect_pin $flag D $next
connect_pin $flag Q $flag_q

set set_gate [new_cell or2_2 a1_gap_set]
connect_pin $set_gate A $flag_q
connect_pin $set_gate B $mismatch
connect_pin $set_gate X $flag_or_gap
set clear_mux [new_cell mux2_2 a1_gap_clear_mux]
connect_pin $clear_mux A0 $flag_or_gap
connect_pin $clear_mux A1 $mismatch
connect_pin $clear_mux S $clear
connect_pin $clear_mux X $next

set low_tie [new_cell conb_1 a1_gap_tie]
set low [new_net a1_gap_low]
connect_pin $low_tie LO $low
set status_gate [new_cell or2_2 a1_gap_status]
connect_pin [find_inst $tie_name] LO NULL
connect_pin $status_gate A $flag_q
connect_pin $status_gate B $low
connect_pin $status_gate X $status

file mkdir $reference_dir
write_verilog $reference_dir/$design.v
puts "A1 reference: [llength $eco_touched] nets changed in $synthesized, written to $reference_dir/$design.v"
