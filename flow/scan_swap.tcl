# Scan flops in place of the plain ones
source flow/common.tcl
load_stage 2_1_floorplan

set scan_enable [[[block] findBTerm scan_en] getNet]

# Each flop becomes its scan twin under the same name and nets, with SCE on scan_en.
# The chains join SCD by location after global placement.
set swapped 0
set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set twin [scan_twin $master $name]
    if {$twin eq ""} {
        if {[string match sky130_fd_sc_hd__df* $master]} {
            lappend plain $name
        }
        continue
    }
    set twin [[ord::get_db] findMaster $twin]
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
