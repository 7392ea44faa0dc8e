# Clock gate copies by location
# Each clock gate's registers are cut by recursive halving into compact groups of at most
# clock_clone_loads, and each group gets its own exact copy of the gate at its centre, on the
# same clock, enable and test enable. The tree builder then reaches the copies from one tree
# with the ungated loads, and each copy's own tree stays short.

# Groups of about equal size: cut along the wider side at the share of loads that the two
# halves' group counts ask for
proc clone_groups {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set first [expr {$groups / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $groups)}]
    return [concat [clone_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [clone_groups [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

foreach gate $clock_gates {
    set inst [[block] findInst $gate]
    if {$inst eq "NULL"} {
        error "no clock gate $gate"
    }
    set master [$inst getMaster]
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_centre [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set count [expr {int(ceil(double([llength $loads]) / $clock_clone_loads))}]
    set groups [clone_groups $loads $count]

    # The gate keeps the first group; each other group gets a copy with the gate's inputs
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        if {$index == 0} {
            set target $inst
        } else {
            set target [odb::dbInst_create [block] $master ${gate}_copy_$index]
            set net [odb::dbNet_create [block] ${gate}_copy_${index}_clock]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$target findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$target findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $target setLocation [database_units $x] [database_units $y]
        $target setPlacementStatus PLACED
        puts [format "Clock gate %s copy %d: %d loads, centre %.1f %.1f um" $gate $index [llength $group] $x $y]
        incr index
    }
}
