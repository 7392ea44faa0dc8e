# Trial revision for the spare map
# Two spare mux2 go in front of bits 0 and 1 of output entry 0 under the out-of-range net, and a spare
# inverter and the spare flop beside ingest take the tone-mismatch net. Only connections change,
# and nothing is routed.
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(TRIAL_DEF)

proc take {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc net {name} {
    set found [[block] findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

# Saturating muxes on two output bits
set select [net u_project.out_of_range]
foreach bit {0 1} {
    set register [take "u_project.entry_word0\\\[$bit\\\]\$_DFFE_PP0P_"]
    set mux [take spare_a1_out_${bit}_mux2_0]
    set data [[$register findITerm D] getNet]
    set muxed [odb::dbNet_create [block] trial_saturated_$bit]
    foreach pin {A0 A1 S} {
        [$mux findITerm $pin] disconnect
    }
    [$mux findITerm A0] connect $data
    [$mux findITerm A1] connect [[$register findITerm Q] getNet]
    [$mux findITerm S] connect $select
    [$register findITerm D] disconnect
    [$register findITerm D] connect $muxed
    [$mux findITerm X] connect $muxed
}

# Sticky flag from the tone-mismatch net
set inverter [take spare_a1_ingest_inv_2_0]
set flop [take spare_a1_ingest_flop]
set flag [odb::dbNet_create [block] trial_mismatch_n]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect [net event_mismatch]
[$inverter findITerm Y] connect $flag
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $flag

file mkdir [file dirname $::env(TRIAL_OUT)]
write_def $::env(TRIAL_OUT)
