# Synthesis of akikiki_cmd: gatesyn tools/synth.tcl NETLIST RTL_FILES..
source flow/settings.tcl
set netlist [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $threads

# Libraries
# The slow corner's cells first, since the first library sets the units, then the SRAMs' typical views.
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set_dont_use $dont_use
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Design
read_rtl -top $design {*}$rtl_files

# Registers
# Every register of the RTL keeps its name and stays, also where it is constant or equal to another,
# so that the register-level checks and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n s_axi_aresetn}
set_tie_cells -per_port

# Constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Nets and cells kept for revision A1
foreach net $a1_nets {
    set_dont_touch [get_nets $net]
}
foreach cell $a1_cells {
    set_dont_touch [get_cells $cell]
}

# The design at inner stages, beside the netlist, guides the equivalence proof.
set stages [file rootname $netlist]_stages
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist $netlist
