# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# The root muxes select clk_scan for all three domains, so every flop shifts on it. scan_en opens every clock
# gate through its test enable and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the unselected inputs of the root muxes in this mode.
set_case_analysis 0 [get_ports {clk_core clk_rx clk_ring}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro views have a typical corner only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {ring_out_data[*] ring_out_frame}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# TEST, WEST
# The tester drives and samples the chains with 30% of the shift period outside the block.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Every register shifts on clk_scan, so the functional ports are timed against it with the same 30% each side.
set functional_inputs [get_ports {cap_data[*] cap_valid tap_ready ring_in_data[*] ring_in_frame}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

set functional_outputs [get_ports {cap_req cap_lane[*] tap_assign[*] tap_lane[*] tap_valid ring_out_data[*] ring_out_frame}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# RESETS
# Each reset pin is asserted asynchronously and enters a two-flop synchronizer. The wire to the first stage is
# bounded by one shift period, and it has no hold requirement.
set resets [get_ports {rst_core_n rst_rx_n rst_ring_n}]
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets
