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
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets count from the mean clock arrival at the registers
# Each budget is a fixed share of the core cycle (60% on inputs, 70% on
# outputs, 30% on the core reset, 20% on the slice index), so that a change
# of period moves the top's legs and the slice's paths together.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: descriptor broadcast, west edge
set west_inputs [get_ports {in_desc_valid in_desc_data[*] in_slot in_slot_slice[*]}]
set_input_delay {*}$core -max 545 $west_inputs
# The minimum lets the top's launching registers be clocked up to 30 ps
# before the slice's own: the descriptor stations stand at the top's west
# end, ahead of the slices on the clock tree.
set_input_delay {*}$core -min -30 $west_inputs

# clk: copy link, east edge
# The outputs' minimum lets the top's capture registers be clocked up to
# 30 ps after the slice's own.
set_output_delay {*}$core -max 636 [get_ports {copy_valid copy_data[*]}]
set_output_delay {*}$core -min -30 [get_ports {copy_valid copy_data[*]}]
set_input_delay {*}$core -max 545 [get_ports copy_credit]
set_input_delay {*}$core -min 0 [get_ports copy_credit]

# clk: count report, slot request and walk credit, south edge
set south_outputs [get_ports {count_valid count[*] slot_req walk_credit}]
set_output_delay {*}$core -max 636 $south_outputs
set_output_delay {*}$core -min -30 $south_outputs

# clk: core reset and slice index
set_input_delay {*}$core -max 273 [get_ports core_reset_n]
set_input_delay {*}$core -min 0 [get_ports core_reset_n]
# The slice index is tied at the top, and its paths into the ring node are
# held to the crossing bound, so it takes a small budget.
set_input_delay {*}$core -max 182 [get_ports {slice_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {slice_id[*]}]

# clk: test controls
set_input_delay {*}$core -max 364 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# clk: scan chains 0 to 2
# The top wires these ports straight to its own scan pins. The inputs take
# 70% of the cycle and the outputs 75%, which holds the top pin's own 40% and
# the top's leg. The minimum covers the slice's registers being clocked up
# to 30 ps after the top's at FF.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 636 $core_scan_inputs
set_input_delay {*}$core -min -30 $core_scan_inputs
set_output_delay {*}$core -max 682 $core_scan_outputs
set_output_delay {*}$core -min -30 $core_scan_outputs

# ring_clk: ring, north edge
# The ring enters u_slice0 straight from the top's ring pins, so the inputs
# take the top pin's 4000 ps and 500 ps for its leg, which the slice can
# spare at 10 ns. Scan chain 3 below is wired the same way.
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min -30 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
# As on the copy link, the minimum lets the next ring register be clocked up
# to 30 ps after the slice's own.
set_output_delay {*}$ring -min -30 [get_ports {ring_out_valid ring_out_data[*]}]

# ring_clk: ring reset and scan chain 3
# The ring reset register stands at the north end of channel 1 to 2, so the
# leg to u_slice0 crosses a slice and a half. 350 ps covers it at 10 ns.
set_input_delay {*}$ring -max 350 [get_ports ring_reset_n]
set_input_delay {*}$ring -min 0 [get_ports ring_reset_n]
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min -30 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min -30 [get_ports {scan_out[3]}]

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
