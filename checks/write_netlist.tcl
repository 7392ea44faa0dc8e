# Verilog netlist of a layout DEF, for simulation and equivalence
# openroad -exit checks/write_netlist.tcl, with NETLIST_DEF and NETLIST_OUT
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set layout $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)
foreach input [concat [list $layout $tech_lef $cell_lef] $sram_lefs] {
    if {![file exists $input]} {
        puts "FAIL: missing input $input"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $layout

# Physical-only cells (taps, fill, decap) have no logic and stay out of the netlist.
file mkdir [file dirname $netlist]
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $netlist
puts "netlist: $netlist from $layout"
