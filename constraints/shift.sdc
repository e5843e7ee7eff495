# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# stream clock
create_clock -name stream_clk -period 10000 [get_ports stream_clk]
set_clock_uncertainty -setup 75 [get_clocks stream_clk]
set_clock_uncertainty -hold 10 [get_clocks stream_clk]

# Test mode selects the reset bypass of the reset synchronizers. scan_en is
# left free, so that its input budget is timed to every scan enable and clock
# gate test enable, and both shift and capture paths are timed at 100 MHz.
set_case_analysis 1 [get_ports scan_mode]

# The tester keeps both resets released while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports stream_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have one typical view for every corner, so their
# derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set stream_outside [at_mean_arrival stream_clk]

# input stream, west
set_input_delay {*}$stream_outside -max 4000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$stream_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$stream_outside -max 4000 [get_ports in_ready]
set_output_delay {*}$stream_outside -min 0 [get_ports in_ready]

# output stream, east
set_output_delay {*}$stream_outside -max 4000 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$stream_outside -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$stream_outside -max 4000 [get_ports out_ready]
set_input_delay {*}$stream_outside -min 0 [get_ports out_ready]

# flags, west
set_output_delay {*}$core_outside -max 4000 [get_ports {flag_done flag_error}]
set_output_delay {*}$core_outside -min 0 [get_ports {flag_done flag_error}]

# Scan chains 0 to 15 are in the core domain, 16 and 17 in the stream domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set stream_scan_in [get_ports {scan_in[16] scan_in[17]}]
set stream_scan_out [get_ports {scan_out[16] scan_out[17]}]

# test ports
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$stream_outside -max 4000 $stream_scan_in
set_input_delay {*}$stream_outside -min 0 $stream_scan_in
set_output_delay {*}$stream_outside -max 4000 $stream_scan_out
set_output_delay {*}$stream_outside -min 0 $stream_scan_out

# Clock domain crossings end on the first stage of a synchronizer (Gray
# pointers, admission grant, reset views). They keep the functional bound of
# one core period, since the wires are the same in both modes, and hold has
# no meaning across the clocks.
set synchronizer_inputs [get_pins -hierarchical *stage1_q*/D]
set_max_delay -ignore_clock_latency 1000 -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs
