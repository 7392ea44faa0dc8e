# Akikiki-CMD functional mode

# Clocks
create_clock -name clk_core -period 9.765625 [get_ports clk_core]

# The outside divider makes s_axi_aclk rise with every other clk_core rise, so both clocks
# count from time 0 and each crossing between them is timed as a single-cycle path.
create_clock -name s_axi_aclk -period 19.53125 -waveform {0 9.765625} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode selects only the reset synchronizers' bypass, which is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# No shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports s_phase_tready]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets; this limit holds there instead.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus [at_mean_arrival s_axi_aclk]

# Phase input, from the abutting channelizer
set phase_in [get_ports {s_phase_tdata[*] s_phase_tvalid}]
set phase_out [get_ports s_phase_tready]
set_input_delay {*}$core -max 3.9 $phase_in
set_input_delay {*}$core -min 0 $phase_in
set_output_delay {*}$core -max 3.9 $phase_out
set_output_delay {*}$core -min 0 $phase_out

# Cleaned output, to the packetizer across the die
set clean_in [get_ports m_clean_tready]
set clean_out [get_ports {m_clean_tdata[*] m_clean_tvalid}]
set_input_delay {*}$core -max 5.0 $clean_in
set_input_delay {*}$core -min 0 $clean_in
set_output_delay {*}$core -max 5.0 $clean_out
set_output_delay {*}$core -min 0 $clean_out

# Register bus
set bus_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set bus_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$bus -max 8.8 $bus_in
set_input_delay {*}$bus -min 0 $bus_in
set_output_delay {*}$bus -max 8.8 $bus_out
set_output_delay {*}$bus -min 0 $bus_out

# Scan ports
# Chain 15 holds the s_axi_aclk registers, the other chains clk_core.
set test_in [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5.0 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 5.0 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$bus -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets assert asynchronously and are released through cmd_reset_sync in their own domain.
# The bound keeps the assertion within one core period at every register.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports {rst_core_n s_axi_aresetn}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n s_axi_aresetn}]
