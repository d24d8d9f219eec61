# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional mode: every scan flop takes its data input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the synchronizers are in the path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {desc_ready free*}]
set_load 15 [get_ports {copy*_valid copy*_data[*] txd*_ready}]
set_load 10 [get_ports {ring_out* scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: descriptor and freed handles, west edge
set_input_delay {*}$core -max 364 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 364 [get_ports {desc_ready free*}]
set_output_delay {*}$core -min 0 [get_ports {desc_ready free*}]

# clk: copy links, east edge
set_output_delay {*}$core -max 500 [get_ports {copy*_valid copy*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {copy*_valid copy*_data[*]}]
set_input_delay {*}$core -max 500 [get_ports copy*_credit]
set_input_delay {*}$core -min 0 [get_ports copy*_credit]

# clk: transmit-done links, east edge
set_input_delay {*}$core -max 455 [get_ports {txd*_valid txd*_handle[*]}]
set_input_delay {*}$core -min 0 [get_ports {txd*_valid txd*_handle[*]}]
set_output_delay {*}$core -max 455 [get_ports txd*_ready]
set_output_delay {*}$core -min 0 [get_ports txd*_ready]

# clk: scan chains of the slices' cores and the top's core, and the test controls
set core_scan_bits {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_scan_inputs [concat [get_ports {scan_en test_mode}] [get_ports [lmap bit $core_scan_bits { format "scan_in\[%d\]" $bit }]]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits { format "scan_out\[%d\]" $bit }]]
set_input_delay {*}$core -max 364 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 364 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# ring_clk: ring, north edge
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ring_clk: scan chains of the ring nodes
set ring_scan_bits {3 7 11 15 19}
set_input_delay {*}$ring -max 4000 [get_ports [lmap bit $ring_scan_bits { format "scan_in\[%d\]" $bit }]]
set_input_delay {*}$ring -min 0 [get_ports [lmap bit $ring_scan_bits { format "scan_in\[%d\]" $bit }]]
set_output_delay {*}$ring -max 4000 [get_ports [lmap bit $ring_scan_bits { format "scan_out\[%d\]" $bit }]]
set_output_delay {*}$ring -min 0 [get_ports [lmap bit $ring_scan_bits { format "scan_out\[%d\]" $bit }]]

# resets
# rst_n and ring_rst_n are asynchronous and enter only their synchronizers,
# so each is bounded from its pin by one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing enters a synchronizer, or is
# data held stable while a synchronized request or acknowledge stands, so
# one core period bounds it.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same bound from clk into ring_clk
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
