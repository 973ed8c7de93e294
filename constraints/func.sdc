# t2_estimator functional mode

# clk_dsp
create_clock -name clk_dsp -period 9.114 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.27 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off, which selects the synchronized resets and functional data
set_case_analysis 0 [get_ports scan_mode]
# Scan held off, so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 0.010 [get_ports {fft_ready est_*}]
set_load 0.030 [get_ports p1_*]
set_load 0.020 [get_ports {ring_out_* scan_out*}]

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

# FFT stream
set fft_inputs [get_ports -filter "direction == input" fft_*]
set_input_delay {*}$dsp_outside -max 3.6 $fft_inputs
set_input_delay {*}$dsp_outside -min 0.0 $fft_inputs
set_output_delay {*}$dsp_outside -max 3.6 [get_ports fft_ready]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports fft_ready]

# Estimates
set_output_delay {*}$dsp_outside -max 3.6 [get_ports est_*]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports est_*]

# Front-end samples
set_input_delay {*}$dsp_outside -max 4.6 [get_ports smp_*]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports smp_*]

# P1 results
set_output_delay {*}$dsp_outside -max 4.6 [get_ports p1_*]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports p1_*]

# Control ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan ports, each on the clock of its chain
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_outside 0.0 $dsp_scan_in
set_output_delay {*}$dsp_outside 0.0 $dsp_scan_out
set_input_delay {*}$ring_outside 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside 0.0 [get_ports {scan_out[7]}]

# Scan chains carry no functional data, so their inputs are not timed here
set_false_path -from [get_ports scan_in*]
# Scan outputs are not read in functional mode
set_false_path -to [get_ports scan_out*]

# Configuration, table writes and status cross as held data behind a
# two-stage request and acknowledge. Bound the held bits to one clk_dsp
# period so that they settle before the request is seen on the far side.
set_max_delay 9.114 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# Same handshake, status direction
set_max_delay 9.114 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# The handshake, not the clock edges, orders the crossing, so hold does not apply
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# Same handshake, status direction
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]

# Resets assert asynchronously and release through their synchronizers.
# Bound the pins to one clk_dsp period on the way to the synchronizers.
set_max_delay 9.114 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_ring_n}]
# Release timing is owned by the synchronizers, so hold does not apply
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]
