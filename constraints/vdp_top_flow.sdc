# vdp_top functional mode, for the flow

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_bf -period 16.667 [get_ports clk_bf]
set_clock_uncertainty -setup 0.5 [get_clocks clk_bf]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bf]

create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

# Scan clock and test mode
# Hold scan_clk low, because the flow times shift on the functional trees that scan_clk shares behind the root muxes.
set_case_analysis 0 [get_ports scan_clk]
# Hold test_mode low, because it is static in every mode and changes only while the clocks are stopped.
# Timed as data, it would select the clocks at the root muxes and bypass every reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Keep every slew within 1.0 ns, tighter than the cells' own limits, because the lanes' read muxes
# left single gates with 2 ns edges, on which timers differ by up to 0.2 ns at the slow corner.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Beamformer port, clk_bf
# The beamformer forwards clk_bf with its data, so the stream is timed against the clock at the pin.
set bf_inputs [get_ports {bf_valid bf_emission bf_gate bf_data[*]}]
set_input_delay -clock clk_bf -max 7.5 $bf_inputs
set_input_delay -clock clk_bf -min 0.0 $bf_inputs

# APB port, clk_apb
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Spectrum port, clk_dsp
set dsp [at_mean_arrival clk_dsp]
set spectrum_outputs [get_ports {spectrum_valid spectrum_first spectrum_last spectrum_data[*]}]
set_input_delay {*}$dsp -max 5.4 [get_ports spectrum_ready]
set_input_delay {*}$dsp -min 0.0 [get_ports spectrum_ready]
set_output_delay {*}$dsp -max 5.4 $spectrum_outputs
set_output_delay {*}$dsp -min 0.0 $spectrum_outputs

# Scan enable and scan chains
# Time scan_en and the chains instead of holding them, so that shift paths get hold repair
# on the trees that scan_clk shares behind the root muxes.
# scan_en takes clk_dsp alone and no outside delay. It is static in func and changes in shift only
# between scan_clk edges 40 ns apart, so a clk_dsp period inside is still tighter than the shift budget.
# Paths into clk_bf and clk_apb fall under the 8.0 ns crossing bounds below.
set bf [at_mean_arrival clk_bf]
set_input_delay {*}$dsp -max 0.0 [get_ports scan_en]
set_input_delay {*}$dsp -min 0.0 [get_ports scan_en]

set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$dsp -max 3.334 $dsp_chains
set_input_delay {*}$dsp -min 0.0 $dsp_chains
set_input_delay {*}$bf -max 6.667 [get_ports {scan_in[20]}]
set_input_delay {*}$bf -min 0.0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[21]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[21]}]

set dsp_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$dsp -max 3.334 $dsp_chain_ends
set_output_delay {*}$dsp -min 0.0 $dsp_chain_ends
set_output_delay {*}$bf -max 6.667 [get_ports {scan_out[20]}]
set_output_delay {*}$bf -min 0.0 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[21]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[21]}]

# Power manager handshake
# Give the asynchronous ports a clk_dsp reference, so that the flow counts their paths as constrained.
# The maximum delays below still set their bound and hold is cut.
set_input_delay -clock clk_dsp 0.0 [get_ports {pm_stop_req rst_n}]
set_output_delay -clock clk_dsp 0.0 [get_ports pm_stop_ack]
# Bound pm_stop_req to its clk_dsp synchronizer, because it comes from the power manager's own clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pm_stop_req]
# Drop the hold check on pm_stop_req, because the synchronizer samples it at any phase.
set_false_path -hold -from [get_ports pm_stop_req]
# Bound pm_stop_ack from its clk_dsp register, because the power manager synchronizes it on its own clock.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports pm_stop_ack]
# Drop the hold check on pm_stop_ack, because the power manager samples it at any phase.
set_false_path -hold -to [get_ports pm_stop_ack]

# Chip reset
# Bound rst_n to the async clear pins of the reset synchronizers, which release it on each domain's own clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the removal check on rst_n, because each synchronizer releases the reset two edges after rst_n rises.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk_bf and clk_dsp
# Bound the gate FIFO words and Gray pointers, the FIFO clear and the restart handshakes to less than either period,
# so that a synchronized pointer never sees two bits in flight.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_bf] -to [get_clocks clk_dsp]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_bf]
# Drop hold between the two clocks, which have no fixed phase, since every receiver is a synchronizer or held data.
set_false_path -hold -from [get_clocks clk_bf] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_bf]

# Crossings between clk_apb and the processing clocks
# Bound the held settings and status copies, their requests and acknowledges, the soft reset terms and the reset flags,
# so that every held word settles before its request is synchronized.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_dsp clk_bf}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_dsp clk_bf}] -to [get_clocks clk_apb]
# Drop hold between clk_apb and the processing clocks for the same reason.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_dsp clk_bf}]
set_false_path -hold -from [get_clocks {clk_dsp clk_bf}] -to [get_clocks clk_apb]
