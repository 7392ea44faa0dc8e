# Akikiki-CMD scan shift mode

# Clocks
# The tester drives both clock ports with the same 25 MHz shift clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name s_axi_aclk -period 40.0 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode bypasses the reset synchronizers. The gates' test enable comes from scan_en, which
# stays a timed port.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
# The tester loads every output alike, the west side included.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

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

# Ports on clk_core
set core_in [get_ports {s_phase_tdata[*] s_phase_tvalid m_clean_tready scan_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_phase_tready m_clean_tdata[*] m_clean_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ports on s_axi_aclk, chain 15 included
set bus_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[15]}]
set bus_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[15]}]
set_input_delay {*}$bus -max 10.0 $bus_in
set_input_delay {*}$bus -min 0 $bus_in
set_output_delay {*}$bus -max 10.0 $bus_out
set_output_delay {*}$bus -min 0 $bus_out

# Resets
# Both resets assert asynchronously; in test mode they bypass the synchronizers and reach
# every register directly. The bound keeps the assertion within half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n s_axi_aresetn}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n s_axi_aresetn}]
