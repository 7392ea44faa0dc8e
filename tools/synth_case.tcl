# Synthesis of a small case with the block's register settings: gatesyn tools/synth_case.tcl NETLIST TOP SDC RTL_FILES..
source [file join [file dirname [info script]] .. flow settings.tcl]
set netlist [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set_thread_count 2

# Library
read_liberty $slow_lib
set_dont_use $dont_use
read_lef $tech_lef
read_lef $cell_lef

# Design
read_rtl -top $top {*}$rtl_files

# Registers, as for the block
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n}
set_tie_cells -per_port

read_sdc $sdc
synthesize
report_results
write_netlist $netlist
