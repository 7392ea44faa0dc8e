# Scan chains, stitched by location
source flow/common.tcl
load_stage 3_2_spares

set db [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# Scan flops by clock domain
set domains [dict create clk_core {} s_axi_aclk {}]
foreach inst [[block] getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "[$inst getName]: clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# Chain order
# A chain covers one column of the die: down its west half from the north and back up its east
# half, so that both of its ends lie near the north edge, where its ports are.
proc chain_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $flops $half end]]
    return [lmap flop [concat $down $up] { lindex $flop 0 }]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chain 0
for {set index 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_bus_chain} {
        dict set chains $chain [list s_axi_aclk [chain_order [dict get $domains s_axi_aclk]]]
        continue
    }
    set core_index [expr {$chain < $scan_bus_chain ? $chain : $chain - 1}]
    set last [expr {($core_index + 1) * $count / $core_chains}]
    dict set chains $chain [list clk_core [chain_order [lrange $core_flops $index [expr {$last - 1}]]]]
    set index $last
}

# Port buffer beside a pin
proc port_buffer {name input output bterm} {
    global db port_buffer
    set buffer [odb::dbInst_create [block] [$db findMaster $port_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 20 * [[block] getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitching
# scan_in feeds the first SCD through a port buffer; the last Q drives scan_out through another,
# which takes the place of the tie cell that held the output low.
file mkdir $run_dir/reports
set listing [open $run_dir/reports/scan_chains.txt w]
dict for {chain entry} $chains {
    lassign $entry clock flops
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]

    set head [odb::dbNet_create [block] scan_head_$chain]
    port_buffer scan_in_buffer_$chain [$scan_in getNet] $head $scan_in
    set previous $head
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] scan_q_[[block] makeNewNetName]]
            [$flop findITerm Q] connect $previous
        }
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {[[$driver getMaster] getName] ne [lindex $tie_cells 0] || [llength [[[$driver findITerm [lindex $tie_cells 3]] getNet] getITerms]] > 1} {
                error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell of its own"
            }
            odb::dbInst_destroy $driver
        }
    }
    port_buffer scan_out_buffer_$chain $previous $out_net $scan_out

    puts $listing "chain $chain $clock [llength $flops]"
    foreach flop $flops {
        puts $listing "  [$flop getName]"
    }
    puts "Scan: chain $chain on $clock, [llength $flops] flops"
}
close $listing

# Spare flop loops
# Each spare flop's D-to-Q loop is held as it is, so that revision A1 can cut it in met1. The
# chain takes the flop's Q through a buffer of its own, whose output net the hold repair of the
# shift path may still pad; a dont_touch net refuses new connections, so this comes after the
# stitch.
set scan_buffer [$db findMaster $spare_scan_buffer]
set held 0
foreach inst [[block] getInsts] {
    if {[spare_kind $inst] ne "flop"} {
        continue
    }
    set loop [[$inst findITerm Q] getNet]
    if {$loop ne [[$inst findITerm D] getNet]} {
        error "[$inst getName]: D is not looped to Q"
    }
    set loads {}
    foreach iterm [$loop getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        set name [$inst getName]
        set buffer [odb::dbInst_create [block] $scan_buffer scan_buffer_$name]
        set chain_net [odb::dbNet_create [block] scan_net_$name]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $chain_net
        }
        [$buffer findITerm A] connect $loop
        [$buffer findITerm X] connect $chain_net
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    $loop setDoNotTouch 1
    incr held
}
puts "Scan: $held spare flop loops held"

save_stage 3_3_scan_chains
