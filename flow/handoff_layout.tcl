# Hand-off abstract and netlists of a routed revision
source flow/settings.tcl
set_thread_count $threads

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
# Shapes within 20 um of the edge stay as drawn, so that the chip's wires reach the pins
# through the core inset; the rest of each busy layer is closed. The met5 straps are the
# supply pins and stay whole.
write_abstract_lef -edge_detail 20 $out_dir/$design.lef

# Netlists with and without supply pins
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pg.v
