# Hand-off abstract and netlists of a routed revision
source flow/common.tcl

set layout $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $layout
file mkdir $out_dir

# Abstract
# The met5 straps are the supply pins and stay whole.
set abstract_options {}
runner_hook abstract_options
write_abstract_lef {*}$abstract_options $out_dir/$design.lef

# Netlists with and without supply pins
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pg.v
