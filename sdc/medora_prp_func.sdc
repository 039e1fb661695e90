# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]

create_clock -name clk_rx -period 1204.7 [get_ports clk_rx]
set_clock_uncertainty -setup 36 [get_clocks clk_rx]

create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]

set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_rx clk_ring}]

# MODE
# The root muxes select the functional clocks, every clock gate follows its enable and every flop takes its
# functional input. The interface specification holds these test inputs low, and the scan outputs then stay low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# clk_scan reaches only the unselected inputs of the root muxes in this mode.
set_case_analysis 0 [get_ports clk_scan]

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

# DSP, SOUTH
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 542 [get_ports {cap_data[*] cap_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cap_data[*] cap_valid}]

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 356 [get_ports {cap_req cap_lane[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cap_req cap_lane[*]}]

# LANE ADAPTATION CONTROLLER, EAST
set_input_delay {*}$outside -max 356 [get_ports tap_ready]
set_input_delay {*}$outside -min 0 [get_ports tap_ready]
set_output_delay {*}$outside -max 356 [get_ports {tap_assign[*] tap_lane[*] tap_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tap_assign[*] tap_lane[*] tap_valid}]

# REGISTER RING, NORTH
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$outside -max 2000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# RESETS
# Each reset pin is asserted asynchronously and enters the two-flop synchronizer of its own domain. The wire to
# the first stage is bounded by one period of that domain and has no hold requirement.
# Core reset, bounded by one clk_core period
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Rx reset, bounded by one clk_rx period
set_max_delay -ignore_clock_latency 1204.7 -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# Ring reset, bounded by one clk_ring period
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# Capture arm, a level from the core into a two-flop synchronizer of the rx domain.
set_max_delay -ignore_clock_latency 1204.7 -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Armed, done, fail and rx out of reset, levels from the rx domain into two-flop synchronizers of the core.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Bridge request with its held address and write data, from the ring into the core. The request level is
# synchronized and the held words are read only after it.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Bridge acknowledge and core out of reset with the held read data, from the core into the ring. The levels
# are synchronized and the read data is taken only after the acknowledge.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
