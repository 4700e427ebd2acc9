# Timing repair after the clock tree

# Move clock buffers that sit far from their loads, then legalize
# With a limit of 200 um full-07's tree read 2.459 ns of insertion and 0.403 ns of skew on estimates, against 2.618 and
# 0.509 ns unmoved. At 250 um it read 2.534 ns, since buffers then moved away from parents that stayed.
source $::env(SMU_FLOW_DIR)/clock_fixes.tcl
smu_move_clock_buffers 200
detailed_placement
estimate_parasitics -placement

# Buffer the clock ports, then legalize
# This took 40 ps off full-07's insertion on estimates and cut the slew at the root of the gates' tree from 380 to
# 297 ps at the typical corner. The 890 um from the port to that root still carry no buffer.
# The port net is left to the signal routing, and a buffer keeps it short. Without one, full-22's ring_clk port net
# ran 100 um down to its tree's root through a column of reserved Metal4 tracks, strap vias and fixed trunks, and the
# router took it through Metal2 and Metal3. The net behind the buffer is a trunk, which the trunk step routes.
smu_buffer_clock_port clk
smu_buffer_clock_port ring_clk
detailed_placement
estimate_parasitics -placement

# Split clock nets over the fanout limit, then hang the SRAM clock pins on the register tree
# The split goes first: insert_buffer stops on the parasitics' state (EST-0104) once the database has been edited
# directly, as the hanging does.
smu_split_clock_fanout 8
smu_hang_sram_clocks clk

# Read the constraints again with the tree built, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
source $::env(SMU_FLOW_DIR)/scan_free.tcl
source $::env(SMU_FLOW_DIR)/unchain.tcl

# Hold data slew to 1 ns in the flow's repairs
# The Liberty limits allow 2.5 ns on the small gates. In full-05 the worst setup path crossed a nor2_1 at 1.93 ns and a
# nand2_2 at 1.22 ns of output slew, 3.1 ns of its delay, and sign-off measured -1.33 ns. This limit is the flow's
# own; the committed constraints keep the Liberty limits.
set_max_transition 1.0 [current_design]
estimate_parasitics -placement

# Give each SRAM a branch of its own at the registers' depth where that gains setup slack, before the timing repair
# See smu_balance_sram_clocks for full-13's miss that this answers and for the rule. On full-13's clock tree database it
# took six of the eight SRAMs, with 0.28 to 0.34 ns more slack out of each lock array.
smu_balance_sram_clocks clk 0.02

# Repair setup and hold, take out the buffer chains that the repair strings, repair setup once more without buffer
# moves, so that no new chain is strung, then legalize
repair_timing_helper
if { [smu_unchain_buffers] > 0 } {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -sequence "unbuffer,sizeup,swap,clone,split" -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Repair slew, capacitance and fanout once more, since the timing repair resizes and removes buffers, then hold again
# With the 1 ns slew limit the design repair sped up paths that hold repair had just fixed: the first tree of run
# full-06 ended at -0.12 ns of hold without the second hold repair.
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
