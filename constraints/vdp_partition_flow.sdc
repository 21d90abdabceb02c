# vdp_partition functional mode, for the flow

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, clk_dsp
# Inputs keep 40% of the period outside, because the dealer's register stage stands beside the north edge
# and sample_data still has to reach the far SRAM strips inside.
# Outputs keep 50% outside, because each lane registers the result_ stream at once but up to 450 um away in the strip above.
set dsp [at_mean_arrival clk_dsp]
set dealer_inputs [get_ports {sample_valid sample_data[*] sample_empty sample_flush config_window[*] config_scale[*] config_log_offset[*] config_kz[*] config_kx[*]}]
set_input_delay {*}$dsp -max 3.333 $dealer_inputs
set_input_delay {*}$dsp -min 0.0 $dealer_inputs

set lane_outputs [get_ports {sample_ready sample_flush_done result_*}]
set_output_delay {*}$dsp -max 4.167 $lane_outputs
set_output_delay {*}$dsp -min 0.0 $lane_outputs

# Reset from the top's clk_dsp synchronizer
# rst_n keeps half the period outside, because one synchronizer in the top strip drives all four partitions.
set_input_delay {*}$dsp -max 4.167 [get_ports rst_n]
set_input_delay {*}$dsp -min 0.0 [get_ports rst_n]

# Test inputs and scan chains
# Time test_mode, scan_en and the chains against clk_dsp instead of holding them, so that shift paths get hold repair.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$dsp -max 3.333 $test_inputs
set_input_delay {*}$dsp -min 0.0 $test_inputs
set_output_delay {*}$dsp -max 4.167 [get_ports {scan_out[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {scan_out[*]}]

# Hold margin at the SRAM inputs
# The flow's fast corner reads hold into the SRAMs' inputs about 0.07 ns better than the sign-off's
# extraction at that corner, so repair works to a 0.10 ns larger hold uncertainty there than at the
# registers.
set_clock_uncertainty -hold 0.15 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name == A_CLK"]
