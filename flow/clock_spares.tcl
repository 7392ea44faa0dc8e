# Spare flops onto the nearest ungated leaf
# The spare flops stand alone on a 200 um grid, so the tree builder gives each a branch of its
# own, often its deepest. Each is moved to the nearest leaf net of the ungated clk_core tree that
# already clocks registers, where that leaf's driver lies within clock_spare_reach, and the cells
# left without loads are removed.

# Leaf nets of the ungated tree: reached from the clock port through buffers and inverters alone
proc ungated_leaves {} {
    set leaves {}
    set queue [list [[[block] findBTerm clk_core] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|bufbuf)[a-z]*_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] eq "CLK" && [spare_kind $inst] eq ""} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The driver's centre of each leaf net
set leaf_points {}
foreach net [ungated_leaves] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [inst_centre [$iterm getInst]] x y
            lappend leaf_points [list $net $x $y]
        }
    }
}

set spare_flops {}
foreach inst [[block] getInsts] {
    if {[spare_kind $inst] eq "flop"} {
        lappend spare_flops $inst
    }
}
set moved 0
foreach inst $spare_flops {
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    lassign [inst_centre $inst] x y
    set best ""
    set distance inf
    foreach point $leaf_points {
        set d [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [lindex $point 0]
        }
    }
    if {$best eq "" || $best eq $old || $distance > $clock_spare_reach} {
        continue
    }
    $clock disconnect
    $clock connect $best
    incr moved

    # Cells of the old branch that now drive nothing
    set net $old
    while {$net ne "NULL" && [llength [lmap i [$net getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getMaster] eq "" || ![regexp {__(clk)?(buf|inv|bufbuf)[a-z]*_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}
puts "Spare flops moved onto the nearest ungated leaf: $moved"
