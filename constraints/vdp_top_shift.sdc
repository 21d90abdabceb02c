# vdp_top scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test inputs
# Hold test_mode high so that scan_clk drives every domain through its root mux and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high because every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Treat the functional clocks as constant, since the root muxes deselect them while test_mode is high.
set_case_analysis 0 [get_ports {clk_dsp clk_bf clk_apb}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains and functional ports, scan_clk
# Ports keep 40% of the scan period each way, the tester's own budget.
# rst_n is one of them: test_mode bypasses every reset synchronizer, so the tester drives it on
# scan_clk like any scan input, and every reset pin gets recovery and removal against scan_clk.
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] rst_n bf_valid bf_emission bf_gate bf_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] spectrum_ready pm_stop_req}]
set scan_outputs [get_ports {scan_out[*] apb_prdata[*] apb_pready apb_pslverr spectrum_valid spectrum_first spectrum_last spectrum_data[*] pm_stop_ack}]
set_input_delay {*}$scan -max 16.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 16.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs
