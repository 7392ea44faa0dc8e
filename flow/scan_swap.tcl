# Scan flops in place of the plain ones
source flow/common.tcl
load_stage 2_1_floorplan

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

# Each flop becomes its scan twin under the same name and nets, with SCE on scan_en.
# The chains join SCD by location after global placement.
# The reset synchronizers stay plain, so that no chain starts or ends on a synchronizer stage.
set swapped 0
set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend plain $name
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$name: $master has no scan twin"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped, [llength $plain] left plain: [join $plain {, }]"
save_stage 2_2_scan
