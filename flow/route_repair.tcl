# Repair on the routed wires: clock tree, bus clock latency, timing and limits, then fill
source flow/common.tcl
load_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints
reserve_a1_slack

file mkdir $run_dir/reports
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $run_dir/reports/route_drc.rpt -verbose 1]
set extract_args [list -ext_model_file $slow_rc_rules]

# Clock tree
# The routes of the tree differ from the estimates that it was built and balanced on.
runner_hook routed_clock_tree

# Tap balance on the routed wires
# The taps were balanced on global routes, whose estimates for the trunk's long nets differ from
# their extracted wires by up to half a nanosecond, so a tap far down the trunk can arrive well
# before one that the estimates padded. On the extracted wires, each tap whose earliest clock
# pin lies more than the window below the latest pin gets clock buffers, and none that would
# carry its own latest pin past the latest of all: ahead of the tap within the trunk budget,
# below it within the leaf budget. Two rounds take the buffers' real delays into account.
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics {*}$extract_args -for_timing
    set tap_sinks {}
    foreach inst [[block] getInsts] {
        if {[string match clock_*_tap_* [$inst getName]]} {
            dict set tap_sinks $inst [tree_sinks [output_net $inst]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap {tap sinks} $tap_sinks { latest_arrival $sinks }]]
    set floor [expr {$latest - $clock_skew_limit + $routed_balance_margin}]
    set added 0
    global_route -start_incremental
    dict for {tap sinks} $tap_sinks {
        set earliest [earliest_arrival $sinks]
        set late [latest_arrival $sinks]
        set count [expr {int(ceil(($floor - $earliest) / $clock_balance_step))}]
        while {$count > 0 && $late + $count * $clock_balance_step > $latest} {
            incr count -1
        }
        # Cells go ahead of the tap while its trunk stays within the trunk budget less the
        # routed reserve, and below it while its leaf level stays within the leaf budget less
        # that reserve; a tap that would need more keeps the rest of its skew.
        set trunk [expr {[tap_arrival $tap] - [tap_root_arrival $tap]}]
        set leaf [expr {$late - [tap_arrival $tap]}]
        set above 0
        set below 0
        for {set cell 0} {$cell < $count} {incr cell} {
            if {$trunk + ($above + 1) * $routed_cell_delay <= [dict get $clock_level_budget trunk] - $routed_level_reserve} {
                incr above
            } elseif {$leaf + ($below + 1) * $routed_cell_delay <= [dict get $clock_level_budget leaf] - $routed_level_reserve} {
                incr below
            }
        }
        regexp {^clock_(.+)_tap_[0-9]+$} [$tap getName] -> domain
        lassign [inst_centre $tap] x y
        if {$above + $below > 0} {
            unset_dont_touch [get_cells [$tap getName]]
            unset_dont_touch [get_nets [[[$tap findITerm A] getNet] getName]]
            unset_dont_touch [get_nets [[output_net $tap] getName]]
        }
        for {set cell 0} {$cell < $above} {incr cell} {
            set buffer [insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins [$tap getName]/A] \
                -location [list $x [expr {$y + 5.0 + 3.0 * $cell}]] -buffer_name clock_${domain}_routed \
                -net_name clock_${domain}_routed_net]
            incr added
        }
        for {set cell 0} {$cell < $below} {incr cell} {
            set load_cells [lmap iterm [input_loads [output_net $tap]] { $iterm getInst }]
            set kept [lmap inst $load_cells { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
            foreach inst $kept {
                unset_dont_touch [get_cells [$inst getName]]
            }
            set loads [lmap iterm [input_loads [output_net $tap]] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
            set buffer [insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins $loads] \
                -location [list $x [expr {$y - 5.0 - 3.0 * $cell}]] -buffer_name clock_${domain}_routed \
                -net_name clock_${domain}_routed_net]
            foreach inst $kept {
                set_dont_touch [get_cells [$inst getName]]
            }
            incr added
        }
        if {$above + $below > 0} {
            set_dont_touch [get_cells [$tap getName]]
            puts [format "Routed tap balance %d: %s %.3f to %.3f ns, floor %.3f ns, trunk %.3f ns, leaf %.3f ns, %d cells of %d above and %d below" \
                $round [$tap getName] $earliest $late $floor $trunk $leaf $count $above $below]
        } elseif {$count > 0} {
            puts [format "Routed tap balance %d: %s %.3f to %.3f ns, floor %.3f ns, trunk %.3f ns, leaf %.3f ns, no room for %d cells" \
                $round [$tap getName] $earliest $late $floor $trunk $leaf $count]
        }
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    release_column_strays
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    foreach inst [[block] getInsts] {
        if {[string match clock_*_routed* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    puts [format "Routed tap balance %d: latest pin %.3f ns, floor %.3f ns, %d cells added" $round $latest $floor $added]
    if {!$added} {
        break
    }
}

# Bus clock latency
# The delay cells at the s_axi_aclk root were matched to clk_core's mean latency on placement
# estimates; routing moves clk_core further, so cells are added for the rest of the gap. The
# count is rounded down, since a cell takes more than the step on routed wires (three cells put
# s_axi_aclk 0.29 ns past clk_core's mean on the 55% outline, and its latest pin past 4.0 ns).
extract_parasitics {*}$extract_args -for_timing
set core_latency [mean_clock_arrival clk_core slow]
set bus_latency [mean_clock_arrival s_axi_aclk slow]
set cells [expr {int(($core_latency - $bus_latency) / $clock_delay_step)}]
puts [format "Bus clock: mean latency %.3f ns against %.3f ns, %d delay cells to add" $bus_latency $core_latency [expr {max($cells, 0)}]]
if {$cells > 0} {
    set bus_port [[block] findBTerm s_axi_aclk]
    lassign [bus_clock_chain_place] chain_x chain_y
    global_route -start_incremental
    for {set stage 1} {$stage <= $cells} {incr stage} {
        insert_buffer -buffer_cell $clock_delay_cell -net [[$bus_port getNet] getName] \
            -location [list [expr {$chain_x + 6.0}] [expr {$chain_y - 3.0 * $stage}]] \
            -buffer_name bus_clock_routed_delay -net_name bus_clock_routed_delayed
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    release_column_strays
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_parasitics {*}$extract_args -for_timing
    puts [format "Bus clock: mean latency %.3f ns against %.3f ns" \
        [mean_clock_arrival s_axi_aclk slow] [mean_clock_arrival clk_core slow]]
}

# Timing and limits
# Repair runs in the functional mode; hold on the scan inputs is timed there too. The repair's
# own extraction prices most nets quickly, so slew and load keep a tenth of their limits in hand.
set routed_slew_margin 10
set routed_cap_margin 10
runner_hook routed_repair

# Last slew misses
# The repair's rounds stop where they mend nothing more, and a driver can still leave a load over
# the slew limit at the slow corner: on the layout of the register file's reset-domain mend a
# buf_2 at the end of a chain of repair buffers drove three loads over 290 um at 0.79 ns. Each
# driver of a load within a tenth of the limit takes the next larger cell of its kind, and only
# the resized cells move. Where the driver is already the largest of its kind, a load pin more
# than the split distance away gets a buffer halfway along: with the leaf
# trees clustered by place, a clkinv_16 left a scan input 480 um away at 0.78 ns, its wire's
# resistance alone. Other drivers are listed and left to sign-off.
# The next larger cell is the same function at the next drive strength that the library has and
# the flow may use. The scan flops count as usable: synthesis is kept from them only so that the
# scan swap makes them. Delay cells keep their size, since a larger one is faster and holds less.
set drives {}
foreach lib_cell [get_lib_cells sky130_fd_sc_hd__*] {
    set cell [get_name $lib_cell]
    if {[regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $cell -> function drive] && ![string match *dly* $function] &&
            ([lsearch -glob $dont_use $cell] < 0 || [regexp {^sky130_fd_sc_hd__sdf[rx]tp$} $function])} {
        dict set drives $function $drive 1
    }
}
set larger_cells {}
dict for {function sizes} $drives {
    set sizes [lsort -integer [dict keys $sizes]]
    foreach size [lrange $sizes 0 end-1] next [lrange $sizes 1 end] {
        dict set larger_cells ${function}_$size ${function}_$next
    }
}
set slew_limit 0.75
set slew_aim [expr {0.9 * $slew_limit}]
set slew_split_cell sky130_fd_sc_hd__buf_8
set slew_split_distance 100.0

# Revision A1 takes its saturation select from an and2 spare beside the out-of-range flag's
# driver, which can lie 100 um away. A driver of drive 1 left that net at 0.84 ns of slew at ss
# once the spare's input and wire were added, so A0 gives it a drive of 2.
set a1_select_drivers {}
set a1_select_net [[block] findNet u_project.out_of_range]
if {$a1_select_net eq "NULL"} {
    error "no net u_project.out_of_range for revision A1's select"
}
foreach iterm [$a1_select_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regsub {_1$} $master _2 stronger] && [[ord::get_db] findMaster $stronger] ne "NULL"} {
            dict set a1_select_drivers [$inst getName] $stronger
        }
    }
}

for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics {*}$extract_args -for_timing
    set_max_transition $slew_aim [current_design]
    with_output_to_variable slew_report { report_check_types -max_slew -violators -corner slow }
    set_max_transition $slew_limit [current_design]
    set drivers {}
    foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $slew_report] {
        lassign [split $pin /] inst_name term_name
        set iterm [[[block] findInst $inst_name] findITerm $term_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend drivers [[$driver getInst] getName] $iterm
            }
        }
    }
    set resized {}
    set splits {}
    dict for {name cell} $a1_select_drivers {
        lappend resized [list [[block] findInst $name] $cell]
        puts "Slew: $name drives u_project.out_of_range for revision A1's select, takes $cell"
        dict unset drivers $name
    }
    set a1_select_drivers {}
    dict for {name iterms} $drivers {
        set inst [[block] findInst $name]
        set master [[$inst getMaster] getName]
        set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        if {[dict exists $larger_cells $master] && ![$inst isDoNotTouch]} {
            lappend resized [list $inst [dict get $larger_cells $master]]
            puts "Slew: $name ($master) drives [join $pins] over [format %.3f $slew_aim] ns, takes [dict get $larger_cells $master]"
            continue
        }
        lassign [inst_centre $inst] driver_x driver_y
        foreach iterm $iterms pin $pins {
            lassign [inst_centre [$iterm getInst]] load_x load_y
            set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
            if {[$iterm isInputSignal] && ![$inst isDoNotTouch] && ![[$iterm getNet] isDoNotTouch] && $distance > $slew_split_distance} {
                lappend splits [list $pin $iterm [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
                puts [format "Slew: %s (%s) drives %s over %.3f ns, %.0f um away, which takes a %s halfway" \
                    $name $master $pin $slew_aim $distance $slew_split_cell]
            } else {
                puts "Slew: $name ($master) drives $pin over [format %.3f $slew_aim] ns and is left as it is"
            }
        }
    }
    if {![llength $resized] && ![llength $splits]} {
        break
    }
    global_route -start_incremental
    set statuses {}
    foreach inst [[block] getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach entry $resized {
        lassign $entry inst cell
        replace_cell [$inst getName] $cell
        $inst setPlacementStatus PLACED
        dict set statuses [$inst getName] PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach entry $splits {
        lassign $entry pin iterm x y
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set buffer [insert_buffer -buffer_cell $slew_split_cell -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name slew_split -net_name slew_split_net]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        set buffer_inst [[block] findInst $buffer_name]
        $buffer_inst setPlacementStatus PLACED
        dict set statuses [$buffer_inst getName] PLACED
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    detailed_placement
    foreach inst [[block] getInsts] {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route
