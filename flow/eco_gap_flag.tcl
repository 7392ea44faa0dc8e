# Revision A1: sticky tone-gap flag in the reserved status bit
source flow/eco.tcl
load_eco $eco_dir/1_saturate.odb
global_route -start_incremental

# Ends of the flag in ingest
# The reserved status bit leaves ingest from a tie cell, and the clear strobe ends on a buffer
# whose output is open in A0. Both cells are the ones that synthesis keeps for revision A1.
lassign $a1_cells tie_name clear_name
set status [find_net status_reserved]
set mismatch [find_net event_mismatch]
set reserved_tie [find_inst $tie_name]
set clear_end [find_inst $clear_name]
set clear [output_net $clear_end]
if {$clear eq "NULL"} {
    set clear [new_net a1_gap_clear]
    connect_pin $clear_end X $clear
}
set mismatch_register [[net_driver $mismatch] getInst]

# Spares beside the tone-mismatch register
set flag [nearest_spare sdfrtp_1 $mismatch_register]
set set_gate [nearest_spare or2_2 $flag]
set clear_mux [nearest_spare mux2_2 $flag]
set status_gate [nearest_spare inv_2 $flag]

# Next state
# next = clear ? gap : (flag | gap), so a gap in the cycle of a clear leaves the flag set. The
# flop keeps its clock, reset and scan pins, and its Q keeps the next flop of its chain.
set flag_q [[$flag findITerm Q] getNet]
set flag_or_gap [new_net a1_gap_held]
set next [new_net a1_gap_next]
connect_pin $set_gate A $flag_q
connect_pin $set_gate B $mismatch
connect_pin $set_gate X $flag_or_gap
connect_pin $clear_mux A0 $flag_or_gap
connect_pin $clear_mux A1 $mismatch
connect_pin $clear_mux S $clear
connect_pin $clear_mux X $next
connect_pin $flag D $next

# Status bit
# The reserved bit runs the length of the die to the register file, too far for the flop's Q,
# so a spare gate beside the flop drives it in place of the tie cell of ingest, whose output is
# left open. A landing on the high side of a tie was boxed in by held wires on met1 and met2
# (runs/a1_routed_on_signed_a0.rst).
#
# On the 55% outline ingest stands at the west end of its strip, and the loads that A0 left on
# the bit (an antenna buffer and a diode) lie north of the north row of macros, which the bit
# passes through the opening east of the first: about 1.6 mm of way. An or2 alone drove 220 fF
# against its 190 fF limit and left 1.745 ns of slew at ss. Two inverters placed on the straight
# line between its ends stood at the two ends of the opening's way and left 179 fF and 1.32 ns
# between them; three or2 gates at equal parts of the way left 112 fF and 0.90 ns on the first
# part, in ingest's crowded strip, and five or2 gates broke the antenna rule on three parts,
# since an or2 input has a quarter of an inverter's gate area. The bit now leaves the flop
# through a spare inverter and is repeated by an odd number of spare inverters along the way
# round the macros, until no segment that a further repeater could split is longer than 350 um
# of way, within the six inverters that the budget of 30 gates leaves to the bit.
connect_pin $reserved_tie LO NULL
connect_pin $status_gate A $flag_q
set status_loads [lmap iterm [net_loads $status] { $iterm getInst }]
set gate_place [inst_centre $status_gate]
set load_place [centre_of $status_loads]
lassign [macro_way $gate_place $load_place] way way_length
puts [format "Status bit: %.0f um of way round the macros from %s to the loads" $way_length [$status_gate getName]]
set driver $status_gate
set k 0
# The segments keep twice the spacing from other wires: the one through the north row's opening
# (about 480 um between the spares at its mouths, where no row holds a spare) carried 112 fF,
# most of it coupling, and left 0.83 ns of slew at ss behind an inverter.
create_ndr -name a1_status -spacing {met2:met4 *2}
foreach repeater [way_repeaters $way inv_2 350.0 5 odd] {
    set segment [new_net a1_gap_status_[incr k]]
    connect_pin $driver Y $segment
    connect_pin $repeater A $segment
    assign_ndr -ndr a1_status -net [$segment getName]
    set driver $repeater
}
connect_pin $driver Y $status

finish_eco 2_gap_flag
