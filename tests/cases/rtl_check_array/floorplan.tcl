# Floorplanned DEF of the small case's netlist, for the sign-off command
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog build/array_order.v
link_design array_order
initialize_floorplan -die_area {0 0 250 250} -core_area {10 10 240 240} -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
write_def build/array_order.def
