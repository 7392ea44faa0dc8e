# Run-time copies of the SRAM views
source [file join [file dirname [info script]] settings.tcl]
file mkdir $view_dir

# Liberty without the address and mask slew limit
# The kit's 0.04 ns limit stops slew repair at the slow corner; the SDC's limit holds those pins instead.
foreach macro $sram_macros lib $sram_libs {
    set channel [open $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set text [read $channel]
    close $channel
    set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
    if {$removed != [llength $sram_limited_pins]} {
        error "$macro: expected [llength $sram_limited_pins] pin slew limits, found $removed"
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
}

# LEF with gate areas on the inputs
# The kit's LEF has no antenna values, so the router would see no antenna on nets into the macros.
foreach macro $sram_macros lef $sram_lefs {
    set channel [open $sram_dir/lef/$macro.lef]
    set text [read $channel]
    close $channel
    set added [regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $sram_antenna_gate_area ;" text]
    if {$added == 0} {
        error "$macro: no input pins found"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
}
