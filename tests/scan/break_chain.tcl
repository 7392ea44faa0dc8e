# Netlist of a layout with one scan input rewired, which the scan shift check must refuse
# openroad -exit tests/scan/break_chain.tcl, with BREAK_DEF, BREAK_CHAINS, BREAK_CHAIN, BREAK_POSITION and BREAK_OUT
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {BREAK_DEF BREAK_CHAINS BREAK_CHAIN BREAK_POSITION BREAK_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set chain $::env(BREAK_CHAIN)
set position $::env(BREAK_POSITION)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(BREAK_DEF)
set block [ord::get_db_block]

# Flops of the chain in shift order
set flops {}
set current -1
set channel [open $::env(BREAK_CHAINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
        set current $number
    } elseif {$current == $chain && [regexp {^\s+(\S+)} $line -> name]} {
        lappend flops $name
    }
}
close $channel

# The flop at the position takes the scan output of the flop two places ahead of it,
# so the one between drops out and the chain is one flop shorter.
set victim [$block findInst [lindex $flops $position]]
set source [$block findInst [lindex $flops [expr {$position - 2}]]]
if {$victim eq "NULL" || $source eq "NULL"} {
    error "chain $chain has no flops at $position and [expr {$position - 2}]"
}
set scd [$victim findITerm SCD]
set net [[$source findITerm Q] getNet]
$scd disconnect
$scd connect $net
puts "SCD of [$victim getName] now on [$net getName], the Q of [$source getName]"

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(BREAK_OUT)
