# Layouts with the scan_en tree one level deeper and with one branch weakened, which the scan
# enable check must refuse
# openroad -exit tests/scan/deepen_enable.tcl, with DEEPEN_DEF, DEEPEN_OUT and WEAKEN_OUT
source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach name {DEEPEN_DEF DEEPEN_OUT WEAKEN_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(DEEPEN_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Path from the port to the deepest scan enable pin, as its repeaters
set deepest {}
set queue [list [list [[$block findBTerm scan_en] getNet] {}]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {[llength $path] > [llength $deepest]} {
                set deepest $path
            }
        } elseif {[regexp {__(clk)?(buf|inv|bufbuf)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend queue [list [output_net $inst] [concat $path [list $inst]]]
        }
    }
}
if {[llength $deepest] < 3} {
    error "no scan enable pin three repeaters down the tree"
}
set leaf [lindex $deepest end]
puts "deepest branch: [join [lmap inst $deepest { $inst getName }] { -> }]"

# Weaker: the leaf, node and section above the deepest pin become buf_1.
set weak [$db findMaster sky130_fd_sc_hd__buf_1]
set masters {}
foreach inst [lrange $deepest end-2 end] {
    lappend masters [$inst getMaster]
    $inst swapMaster $weak
}
write_def $::env(WEAKEN_OUT)
foreach inst [lrange $deepest end-2 end] master $masters {
    $inst swapMaster $master
}

# Deeper: a buffer more ahead of the leaf
set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_12] bad_input_buffer]
set net [odb::dbNet_create $block bad_input_net]
set input [$leaf findITerm A]
[$buffer findITerm A] connect [$input getNet]
[$buffer findITerm X] connect $net
$input disconnect
$input connect $net
lassign [$leaf getLocation] x y
$buffer setLocation $x [expr {$y + [[$leaf getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
puts "[$buffer getName] ahead of [$leaf getName]"
write_def $::env(DEEPEN_OUT)
