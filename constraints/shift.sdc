# t2_estimator scan shift mode

# clk_dsp
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.27 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
# Shift, so every flop captures its scan input
set_case_analysis 1 [get_ports scan_en]

# Loads, at least 20 fF on every port in this mode
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports p1_*]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ring_outside [at_mean_arrival clk_ring]

# Ports on clk_dsp, half the shift period
set dsp_inputs [get_ports -filter "direction == input" {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] smp_* fft_*}]
set dsp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] p1_* fft_ready est_*}]
set_input_delay {*}$dsp_outside -max 20.0 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_outside -max 20.0 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_outputs

# Ports on clk_ring, half the shift period
set ring_inputs [get_ports {scan_in[7] ring_in_*}]
set ring_outputs [get_ports {scan_out[7] ring_out_*}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# The two clocks come from separate tester channels, and no chain crosses
# between them. Bound the functional crossings to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# Same crossings, status direction
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# The crossings are handshaken, so hold does not apply
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# Same crossings, status direction
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]

# In scan mode the resets reach every register directly and stay released
# while the chains shift. Bound them to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_ring_n}]
# The tester releases the resets before shifting starts, so hold does not apply
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]
