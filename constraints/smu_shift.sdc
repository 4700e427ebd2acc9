# SMU scan shift mode

# Clocks
# The tester drives clk and ring_clk from one source with the same edges while shifting. The two ports keep clocks of
# their own, with one period and waveform and no exception between them, so that each tree's insertion delay counts
# and every path between them, chain 3's step through its lockup latch too, is timed for setup and hold.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name ring_clk -period 40.0 -waveform {0.0 20.0} [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable high, so that every clock gate is open and the scan flops shift
set_case_analysis 1 [get_ports scan_en]
# Hold scan mode high, so that the reset synchronisers pass their reset straight through
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Name the signal ports, not every port: once the grid exists the supply ports are ports too, and a load on them
# stops OpenSTA.
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {req_valid req_opcode req_thread req_index req_operand rsp_ready wak_ready
  bist_en bist_sel bist_port bist_men bist_wen bist_ren bist_addr bist_din bist_bm
  scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data rsp_status rsp_thread wak_valid wak_index wak_thread
  bist_active bist_dout scan_out}]
set_input_delay {*}$core_clock -max 18.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 18.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ring
# Chain 3 starts on the ring_clk flops (flow/scan_stitch.tcl), so its scan input belongs to ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_out_ready scan_in[3]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Bound both resets to one core period. They assert asynchronously, and in scan mode they reach the registers
# without a synchroniser, so the tester releases them well away from a clock edge.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop the resets' hold and removal checks. The tester holds both resets inactive while it shifts, and it asserts or
# releases them only while both clocks are stopped, so no clock edge follows a reset edge closely.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Functional data between the clocks
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]

# Drop hold from ring_clk to the D pins of the clk flops. With scan_en high every flop takes SCD, so these paths
# capture nothing in shift, and the clk tree's later insertion (about 1.7 ns at the slow corner) would fail them.
# Their setup stays timed, and the scan data pins keep their hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $clk_data_pins
