# Spare map of a routed revision, or the spares it took into use against an earlier map
source flow/common.tcl

set layout $::env(SPARE_DEF)
set out $::env(SPARE_OUT)
set chains_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : ""}]
set reference [expr {[info exists ::env(SPARE_REFERENCE)] ? $::env(SPARE_REFERENCE) : ""}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $layout

proc cell_name {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Input state of a spare: tied (every input on a spare tie cell), looped (a flop's D on its own
# Q), or used, with the nets that are no longer so
proc input_state {inst kind} {
    if {$kind eq "tie"} {
        return [list tied {}]
    }
    if {$kind eq "flop"} {
        set q [[$inst findITerm Q] getNet]
        set d [[$inst findITerm D] getNet]
        if {$d ne "NULL" && $d eq $q} {
            return [list looped {}]
        }
        return [list used [list D:[expr {$d eq "NULL" ? "open" : [$d getName]}]]]
    }
    set changed {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
        if {$source eq "NULL" || [spare_kind [$source getInst]] ne "tie"} {
            lappend changed [[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
    }
    return [list [expr {[llength $changed] ? "used" : "tied"}] $changed]
}

# Clock leaf of a flop and the port at the root of its tree, with any clock gate on the way
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return {open - - -}
    }
    set leaf [driver $net]
    if {$leaf eq "NULL"} {
        set leaf_name port
        set leaf_cell -
    } else {
        set leaf_name [[$leaf getInst] getName]
        set leaf_cell [cell_name [$leaf getInst]]
    }
    set gated no
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list $leaf_name $leaf_cell [$bterm getName] $gated]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set cell [$source getInst]
        if {[string match *dlclkp* [[$cell getMaster] getName]]} {
            set gated yes
        }
        set next NULL
        foreach pin {CLK A A0} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return [list $leaf_name $leaf_cell none $gated]
}

# Every spare cell
set spares {}
foreach inst [[block] getInsts] {
    set kind [spare_kind $inst]
    if {$kind ne ""} {
        dict set spares [$inst getName] [list $inst $kind]
    }
}
if {![dict size $spares]} {
    error "no spare cells in $layout"
}

proc place {inst} {
    lassign [$inst getLocation] x y
    return [format "%9.2f %9.2f %-3s" [microns $x] [microns $y] [$inst getOrient]]
}

file mkdir [file dirname $out]
set channel [open $out w]

if {$reference eq ""} {
    # Scan chain positions from the chain report of the build
    set positions {}
    set chain ""
    set report [open $chains_file]
    foreach line [split [read $report] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            set position 0
        } elseif {[regexp {^\s+(\S+)} $line -> name] && $chain ne ""} {
            incr position
            dict set positions [string map {\\ ""} $name] [list $chain $position $length]
        }
    }
    close $report

    set counts [dict create gate 0 flop 0 tie 0]
    set gate_lines {}
    set flop_lines {}
    dict for {name entry} $spares {
        lassign $entry inst kind
        dict incr counts $kind
        lassign [input_state $inst $kind] state changed
        if {$state eq "used"} {
            error "$name: inputs not tied in a revision without reference ([join $changed {, }])"
        }
        if {$kind ne "flop"} {
            lappend gate_lines [format "%-36s %-4s %-10s %s %s" $name $kind [cell_name $inst] [place $inst] $state]
            continue
        }
        if {![dict exists $positions $name]} {
            error "$name is in no chain of $chains_file"
        }
        set scan_in [[$inst findITerm SCD] getNet]
        if {$scan_in eq "NULL" || [driver $scan_in] eq "NULL"} {
            error "$name: SCD is not driven, though $chains_file lists it"
        }
        lassign [dict get $positions $name] chain position length
        lassign [clock_leaf $inst] leaf leaf_cell root gated
        if {$root ne "clk_core" || $gated ne "no"} {
            error "$name: clock from $root through a gate: $gated"
        }
        lappend flop_lines [format "%-28s %-9s %s %-7s %-26s %-12s %5d %4d/%d" $name [cell_name $inst] [place $inst] $state \
            $leaf $leaf_cell $chain $position $length]
    }

    puts $channel "# Spare map of [[block] getName], written by flow/spare_map.tcl from $layout"
    puts $channel "# [dict get $counts gate] gates, [dict get $counts flop] flops, [dict get $counts tie] ties; places are the cells' origins in um"
    puts $channel "# Gates and ties (inputs tied to the tie cell of their cluster)"
    puts $channel [format "# %-34s %-4s %-10s %9s %9s %-3s %s" instance kind cell x_um y_um ori inputs]
    puts $channel [join [lsort $gate_lines] \n]
    puts $channel "# Flops (D looped to Q, on ungated clk_core), with the clock cell driving CLK and the chain position from $chains_file"
    puts $channel [format "# %-26s %-9s %9s %9s %-3s %-7s %-26s %-12s %5s %s" instance cell x_um y_um ori inputs clock_leaf leaf_cell chain position]
    puts $channel [join [lsort $flop_lines] \n]
    close $channel
    puts "Spare map: [dict get $counts gate] gates, [dict get $counts flop] flops, [dict get $counts tie] ties in $out"
} else {
    # Spares taken into use
    # Against the map of the revision before (SPARE_REFERENCE), a spare is in use once its
    # inputs are no longer tied, and the spares in use are grouped by the logic they join.
    set before {}
    set map [open $reference]
    foreach line [split [read $map] \n] {
        if {[regexp {^(spare\S*)\s} $line -> name]} {
            dict set before $name [expr {[regexp {\s(tied|looped)(\s|$)} $line] ? "spare" : "other"}]
        }
    }
    close $map
    if {![dict size $before]} {
        error "no spare cells in the reference map $reference"
    }
    set missing [lmap name [dict keys $before] { expr {[dict exists $spares $name] ? [continue] : $name} }]
    if {[llength $missing]} {
        error "[llength $missing] spare cells of $reference are gone, such as [lindex $missing 0]"
    }

    set used {}
    dict for {name entry} $spares {
        lassign $entry inst kind
        if {![dict exists $before $name]} {
            error "$name is not in the reference map $reference"
        }
        lassign [input_state $inst $kind] state changed
        if {$state eq "used" && [dict get $before $name] eq "spare"} {
            dict set used $name [list $inst $kind $changed]
        }
    }

    # Changes: used spares joined by their nets, each with the other cells' pins that it reaches
    set group_of {}
    set groups {}
    dict for {name entry} $used {
        set inst [lindex $entry 0]
        set members [list $name]
        set others {}
        # The clock, reset and scan pins of a flop join every change to the tree and the chain,
        # so only data pins count; registers and ports are named first.
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[dict exists $used [$cell getName]]} {
                    lappend members [$cell getName]
                } elseif {[spare_kind $cell] eq ""} {
                    set register [string match sky130_fd_sc_hd__*df* [[$cell getMaster] getName]]
                    lappend others [list [expr {!$register}] [$cell getName]/[[$other getMTerm] getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend others [list 0 [$bterm getName]]
            }
        }
        set joined {}
        foreach member $members {
            if {[dict exists $group_of $member]} {
                lappend joined [dict get $group_of $member]
            }
        }
        set joined [lsort -unique $joined]
        set group [expr {[llength $joined] ? [lindex $joined 0] : [dict size $groups]}]
        set all_members $members
        set all_others $others
        foreach old $joined {
            lassign [dict get $groups $old] old_members old_others
            lappend all_members {*}$old_members
            lappend all_others {*}$old_others
            dict unset groups $old
        }
        set all_members [lsort -unique $all_members]
        dict set groups $group [list $all_members [lsort -unique $all_others]]
        foreach member $all_members {
            dict set group_of $member $group
        }
    }

    puts $channel "# Spares taken into use by [[block] getName] in $layout, against $reference; written by flow/spare_map.tcl"
    puts $channel "# [dict size $used] spare cells in [dict size $groups] changes"
    set number 0
    foreach group [lsort -integer [dict keys $groups]] {
        set entry [dict get $groups $group]
        incr number
        lassign $entry members others
        set cells {}
        foreach member $members {
            dict incr cells [cell_name [lindex [dict get $used $member] 0]]
        }
        set parts {}
        dict for {cell count} $cells {
            lappend parts "$count $cell"
        }
        set others [lmap other [lsort -index 0 -integer [lsort -index 1 $others]] { lindex $other 1 }]
        puts $channel "# change $number: [llength $members] cells ([join $parts {, }]), joining [llength $others] pins such as [join [lrange $others 0 3] {, }]"
        foreach member $members {
            lassign [dict get $used $member] inst kind changed
            puts $channel [format "%-36s %-4s %-10s %s change %d %s" $member $kind [cell_name $inst] [place $inst] $number [join $changed { }]]
        }
    }
    close $channel
    puts "Spare map: [dict size $used] spare cells used in [dict size $groups] changes, in $out"
}
