# vdp_partition scan shift mode

source /opt/signoff/sdc.tcl

# Clock
# The top's root mux drives scan_clk onto the clk_dsp port in shift.
create_clock -name scan_clk -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test inputs
# Hold test_mode high so that the scan outputs pass the chains.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high because every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains and functional ports, scan_clk
# Ports keep 40% of the scan period each way, as at the top.
# rst_n is among them, because the top's test_mode bypass passes the tester's rst_n, driven on scan_clk.
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] rst_n sample_valid sample_data[*] sample_empty sample_flush config_window[*] config_scale[*] config_log_offset[*] config_kz[*] config_kx[*]}]
set scan_outputs [get_ports {scan_out[*] sample_ready sample_flush_done result_*}]
set_input_delay {*}$scan -max 16.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 16.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs
