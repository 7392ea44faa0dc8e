# Revision A1: the cleaned phase saturates instead of wrapping
source flow/eco.tcl
load_eco $run_dir/final/$design.odb
global_route -start_incremental

# Saturated field
# In range, bit 25 of the full-width value equals bit 15, so bit 15 of the field takes bit 25 at
# its phase gate in every case. Bits 14 to 0 take the complement of bit 25 when the value is out
# of range in a phase word that is not missing. That choice is made by one mux2 a bit at the
# formatted word's net beside the output entries, from the group that A0 placed there, so that
# A0's phase-field logic (about 400 um west of the entries on the four-lane layout, 3 ns at the
# slow corner) lies before the mux and not after it (runs/a1_saturation_at_entries.rst).
set sign [head_net 25]
set out_of_range [find_net u_project.out_of_range]

# The loads are found before anything is rewired: once the muxes are in place, the limit also
# reaches the entries.
set bits [lsearch -all [lrepeat $phase_bits x] x]
set phase_loads [lmap bit $bits { phase_pins $bit }]
set word_loads [lmap bit [lrange $bits 0 end-1] { word_pins $bit }]
set phase_select [phase_select $phase_loads]

set muxes [lmap pins $word_loads { nearest_spare mux2_2 [centre_of [lmap pin $pins { $pin getInst }]] }]

# Drivers
# No spare may drive more than about 90 fF, the slow corner's slew limit for a drive of 2, and
# the router detours round the held nets, so a wire of 400 um came to 110 fF. The complement is
# taken beside its head register and repeated halfway to the entries. The select is an and2
# taken beside the out-of-range flag's driver, an o21ai_1 that A0 left with one load 8 um away:
# a nand2 halfway between that driver and the phase select's, 91 um off, put 21 fF on it and
# 0.87 ns of slew at ss (release 1.1's A1), where an and2 input is a third of a nand2's. The
# and2 drives the two gates at the entries itself.
set select_gate [nearest_spare and2_2 [[net_driver $out_of_range] getInst]]
set group_centre [centre_of $muxes]
set complement_driver [nearest_spare inv_2 [[net_driver $sign] getInst]]
set sign_repeater [nearest_spare inv_2 [halfway $complement_driver $group_centre]]

# Select
# select = out_of_range & phase_select. The phase select's net, which A1 routes anew to its
# sixteen loads and the and2, keeps to met3 and below, so that its side area is judged against
# the diffusion-backed ratio: routed on every layer, a met2 piece to an a22o_1 input came to a
# ratio of 671 against 400.
set select [new_net a1_saturate_select]
connect_pin $select_gate A $out_of_range
connect_pin $select_gate B $phase_select
connect_pin $select_gate X $select
lappend eco_low_nets [$phase_select getName]

# Limit
# The complement of bit 25 is taken beside its head register and inverted again halfway.
set complement [new_net a1_saturate_sign_n]
set sign_far [new_net a1_saturate_sign_far]
connect_pin $complement_driver A $sign
connect_pin $complement_driver Y $complement
connect_pin $sign_repeater A $complement
connect_pin $sign_repeater Y $sign_far

# Mux inputs
# Each formatted bit drives its mux's select pin, whose gate is twice that of a data input, so
# that the wire from the bit's driver, about 400 um, stays inside the antenna rule on one small
# gate. The data inputs take the two values that the bit selects between: 1 and 0 in range, the
# limit in both when the value saturates.
#   pass = !(select & bit 25), the value for a 1 (the limit, or 1 in range)
#   hold = select & !bit 25, the value for a 0 (the limit, or 0 in range)
set group_limit_gate [nearest_spare inv_2 $group_centre]
set pass_gate [nearest_spare nand2_2 $group_centre]
set hold_gate [nearest_spare and2_2 $group_centre]
set group_limit [new_net a1_saturate_limit]
set pass [new_net a1_saturate_pass]
set hold [new_net a1_saturate_hold]
connect_pin $group_limit_gate A $sign_far
connect_pin $group_limit_gate Y $group_limit
connect_pin $pass_gate A $select
connect_pin $pass_gate B $sign_far
connect_pin $pass_gate Y $pass
connect_pin $hold_gate A $select
connect_pin $hold_gate B $group_limit
connect_pin $hold_gate X $hold
foreach mux $muxes {
    connect_pin $mux A1 $pass
    connect_pin $mux A0 $hold
}

# Each formatted bit goes through its mux on the way to both entries' load gates.
foreach bit [lrange $bits 0 end-1] mux $muxes pins $word_loads {
    set value [[lindex $pins 0] getNet]
    set target [new_net a1_saturated_phase_$bit]
    connect_pin $mux S $value
    lappend eco_low_nets [$value getName]
    connect_pin $mux X $target
    foreach pin $pins {
        set load [$pin getInst]
        set load_pin [[$pin getMTerm] getName]
        puts "Bit $bit: [$load getName]/$load_pin from [$value getName] through [$mux getName] to [$target getName]"
        connect_pin $load $load_pin $target
    }
}

# Bit 15 at its phase gate
# The head register of bit 25 (a drive of 1) is left with its own loads and the complement's
# inverter, and bit 15 takes the complement again from an inverter beside its phase gate. A
# phase gate that takes bit 15 through an inverter takes the complement itself.
set bit15_pins [lindex $phase_loads end]
set sign_copy ""
foreach pin $bit15_pins {
    set load [$pin getInst]
    set load_pin [[$pin getMTerm] getName]
    if {$phase_inverted([pin_name $pin])} {
        set value $complement
    } else {
        if {$sign_copy eq ""} {
            set sign_copy_gate [nearest_spare inv_2 $load]
            set sign_copy [new_net a1_saturate_sign]
            connect_pin $sign_copy_gate A $complement
            connect_pin $sign_copy_gate Y $sign_copy
            # It ends on one small gate too, about 100 um away, so it keeps to met3 and below as well.
            lappend eco_low_nets [$sign_copy getName]
        }
        set value $sign_copy
    }
    puts "Bit 15: $load_pin of [$load getName] from [[$pin getNet] getName] to [$value getName]"
    connect_pin $load $load_pin $value
}

finish_eco 1_saturate
