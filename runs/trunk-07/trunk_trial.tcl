# Run trunk-07: the clock trunk step of this commit (three passes, detours around SRAMs) on a copy of a global-routed database of this design, then the
# antenna check that the flow makes after detailed routing, to see whether the checker now reads the fixed trunks
# Run with the flow's `run` target (RUN_SCRIPT), in a variant folder that holds a copy of 5_1_grt.odb and its SDC.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
proc trial_wired { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] != "NULL" } {
      incr count
    }
  }
  return $count
}
puts "trunk-07: [trial_wired] nets with wire before the trunk step"
source $::env(SMU_FLOW_DIR)/clock_route.tcl
set routed 0
set fixed_paths 0
foreach net $trunks {
  if { [$net getWire] != "NULL" } {
    incr routed
    if { [$net getWireType] != "ROUTED" } {
      puts "trunk-07: [$net getName] has net wire type [$net getWireType]"
    }
  }
}
puts "trunk-07: [trial_wired] nets with wire after the trunk step, $routed of [llength $trunks] trunk nets"
if { [catch { check_antennas -report_file $::env(REPORTS_DIR)/trunk_trial_antennas.log } err] } {
  puts "trunk-07: check_antennas stopped: $err"
} else {
  puts "trunk-07: check_antennas ran to its end"
}
puts "trunk-07: [trial_wired] nets with wire after the antenna check"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_trunks.odb
