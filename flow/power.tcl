# Power grid: met1 rails, met4 straps between the SRAMs, met5 supply straps across the die
source flow/common.tcl
load_stage 2_3_pins

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# Core grid
# The met5 straps are the block's supply pins, where the chip grid lands.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -pitch $supply_pitch -offset $supply_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# SRAMs
# The met5 straps cross each SRAM and drop onto the vertical met4 sides of its ring.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers [list $strap_layer $supply_layer]

pdngen
save_stage 2_4_power
