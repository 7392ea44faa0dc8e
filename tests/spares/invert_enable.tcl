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

# The SCE pin moves to the input of the nearest inverter before it, so one inverter less
# lies between it and scan_en.
set enable [$flop findITerm SCE]
set net [$enable getNet]
while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)} [[$driver getMaster] getName]]} {
        error "no inverter between [$flop getName]/SCE and scan_en"
    }
    set net [[$driver findITerm A] getNet]
    if {[string match *inv* [[$driver getMaster] getName]]} {
        break
    }
}
$enable disconnect
$enable connect $net
puts "SCE of [$flop getName] now on [$net getName], the input of inverter [$driver getName]"

write_def $::env(INVERT_OUT)
