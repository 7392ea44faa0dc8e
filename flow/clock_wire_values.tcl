# Wire values of the routed clock nets, against the tree builder's placement estimate
# openroad -exit flow/clock_wire_values.tcl, with WIRE_DEF (a routed DEF) and WIRE_OUT (a folder)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set layout $::env(WIRE_DEF)
set out $::env(WIRE_OUT)
file mkdir $out

# Views at the slow corner
# The SRAMs' kit views serve here, as in the clock check.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef [file join $sram_dir lef $macro.lef]
}
read_liberty $slow_lib
foreach macro $sram_macros {
    read_liberty [file join $sram_dir lib ${macro}_TT_1p8V_25C.lib]
}
read_def $layout
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

# Placement estimate and extraction with the kit's maximum rules, each as SPEF, with the clock nets'
# names; flow/clock_wire_values.py compares them
set names [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        puts $names [$net getName]
    }
}
close $names
estimate_parasitics -placement -spef_file $out/clock.estimate.spef
# An extraction that the folder already holds is read again rather than made anew.
if {![file exists $out/clock.slow.spef]} {
    extract_parasitics -ext_model_file $slow_rc_rules
    write_spef $out/clock.slow.spef
}
