# Layout with one spare flop's SCE on the complement of scan_en, which the spare check must refuse
# openroad -exit tests/spares/invert_enable.tcl, with INVERT_DEF, INVERT_FLOP and INVERT_OUT
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {INVERT_DEF INVERT_FLOP INVERT_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(INVERT_DEF)
set block [ord::get_db_block]

set flop [$block findInst $::env(INVERT_FLOP)]
if {$flop eq "NULL"} {
    error "no flop $::env(INVERT_FLOP)"
}

# The SCE pin moves behind a new inverter beside the flop, so one inverter more lies between it
# and scan_en. The tree is built of buffers alone, so there is no inverter above to take.
set enable [$flop findITerm SCE]
set net [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] bad_input_inverter]
set inverted [odb::dbNet_create $block bad_input_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$enable disconnect
$enable connect $inverted
lassign [$flop getLocation] x y
$inverter setLocation $x [expr {$y + [[$flop getMaster] getHeight]}]
$inverter setPlacementStatus PLACED
puts "SCE of [$flop getName] now on [$inverted getName], behind inverter [$inverter getName] on [$net getName]"

write_def $::env(INVERT_OUT)
