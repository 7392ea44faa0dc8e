# Trial of a clock tree on global routes, without the data repairs between
# FLOW_RUN_DIR=DIR [CLOCK_CLONES=1] [CLOCK_WIRE="R C"] [CLOCK_RULES=1] [CLOCK_ROUTES=1] [CLOCK_CLUSTER="size um"] [CTS_TRIAL=options] laypnr -exit flow/clock_trial.tcl
source flow/common.tcl
load_stage 3_4_place

source flow/clock_trial_ranges.tcl

# The trunk designed from the floorplan, as the clock tree stage takes it with clock_trunk set
if {$clock_trunk} {
    source flow/clock_trunk.tcl
} else {
    # Gates: copies by location, or each gate at the centre of its loads
    if {[info exists ::env(CLOCK_CLONES)] && $::env(CLOCK_CLONES)} {
        source flow/clock_clones.tcl
    } else {
        foreach gate $clock_gates {
            set inst [[block] findInst $gate]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [inst_centre [$iterm getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            $inst setLocation [database_units [expr {$sum_x / $count}]] [database_units [expr {$sum_y / $count}]]
        }
    }
    set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
    detailed_placement

    # Clock wire values for the tree builder
    # CLOCK_WIRE scales the clock layers' resistance and capacitance while the tree is built
    if {[info exists ::env(CLOCK_WIRE)]} {
        lassign $::env(CLOCK_WIRE) resistance_scale capacitance_scale
        foreach {layer resistance capacitance} {met3 1.567e-04 2.14962E-04 met4 1.567e-04 1.48128E-04} {
            set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_scale}] -capacitance [expr {$capacitance * $capacitance_scale}]
        }
        set_wire_rc -clock -layers {met3 met4}
    }
    # CLOCK_RULES has the estimates foretell extraction by the kit's maximum rules while the tree is built
    if {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES)} {
        set_extraction_rules_file $slow_rc_rules
    }
    estimate_parasitics -placement
    if {[info exists ::env(CLOCK_CLUSTER)]} {
        lassign $::env(CLOCK_CLUSTER) clock_cluster_size clock_cluster_diameter
    }
    set cts_options {}
    runner_hook cts_options
    if {[info exists ::env(CTS_TRIAL)]} {
        lappend cts_options {*}$::env(CTS_TRIAL)
    }
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options
    if {[info exists ::env(CLOCK_SPARES)] && $::env(CLOCK_SPARES)} {
        source flow/clock_spares.tcl
    }
}
# CLOCK_ROUTES routes the clock nets first, near their shortest length
if {[info exists ::env(CLOCK_ROUTES)] && $::env(CLOCK_ROUTES)} {
    source flow/clock_routes.tcl
}
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters [lindex $tie_cells 0] -left 1 -right 1
detailed_placement
estimate_parasitics -placement
clock_ranges placed

# Global routes
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
clock_ranges global
write_db $run_dir/trial_global.odb
