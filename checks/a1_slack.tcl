# Setup slack that A0 leaves at the slow corner where revision A1 changes paths
# openroad -exit checks/a1_slack.tcl, with SLACK_DEF and SLACK_SPEF (the slow corner's parasitics)
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc stop {text} {
    puts "FAIL: $text"
    puts "a1 slack: stopped"
    exit 1
}

# The specification's reserve for A1's saturation and tone-gap flag
set reserve 3.0
set phase_bits 16

foreach name {SLACK_DEF SLACK_SPEF} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set layout $::env(SLACK_DEF)
set spef $::env(SLACK_SPEF)
set kit_sram_lefs [lmap macro $sram_macros { file join $sram_dir lef $macro.lef }]
set kit_sram_libs [lmap macro $sram_macros { file join $sram_dir lib ${macro}_TT_1p8V_25C.lib }]
foreach input [concat [list $layout $spef $tech_lef $cell_lef $slow_lib constraints/func.sdc] $kit_sram_lefs $kit_sram_libs] {
    if {![file exists $input]} {
        stop "missing input $input"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $kit_sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_def $layout
# Port budgets count from the tree's mean arrival at the port registers, as in sign-off
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "a1 slack: $layout with $spef at ss_100C_1v60"

proc judge {text slack} {
    global reserve
    if {$slack eq ""} {
        fail "$text: no timed path"
    } elseif {$slack < $reserve} {
        fail [format "%s: setup slack %.3f ns, below the reserve of %.1f ns" $text $slack $reserve]
    } else {
        puts [format "ok: %s: setup slack %.3f ns" $text $slack]
    }
}

proc worst_through {net_name} {
    set nets [get_nets -quiet $net_name]
    if {![llength $nets]} {
        return ""
    }
    set paths [find_timing_paths -through $nets -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Output entries
# The phase bits of both, into which A1's saturating mux2 cells feed
set block [ord::get_db_block]
set worst ""
set found 0
for {set bit 0} {$bit < $phase_bits} {incr bit} {
    foreach inst [$block getInsts] {
        if {[string match "u_project.entry_word\[01\]\\\[$bit\\\]\$*" [string map {\\ ""} [$inst getName]]]} {
            set slack [get_property [get_pins [$inst getName]/D] slack_max]
            incr found
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
}
if {$found != 2 * $phase_bits} {
    fail "$found of the [expr {2 * $phase_bits}] phase bits of the output entries found"
}
judge "output entries, phase bits" $worst

# Select of the saturation, and the two nets that the flag's logic takes beside ingest
judge "through u_project.out_of_range" [worst_through u_project.out_of_range]
judge "through event_mismatch" [worst_through event_mismatch]
judge "through clear_reserved" [worst_through clear_reserved]

if {$failures} {
    puts "a1 slack: $failures failures in $layout"
    exit 1
}
puts "a1 slack: passed, $layout"
