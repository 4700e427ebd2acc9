# Detailed routing after the repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_FLOW_DIR)/eco_wires.tcl
load_design 5_2_eco_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]

# Take the wires off the nets that the router would misread
set flagged [eco_wires_find $::env(REPORTS_DIR)/eco_wires_route.txt]
eco_wires_destroy [dict keys $flagged]

# Check that every net without wire has guides
set unrouted 0
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  # The fixed trunks are held as obstructions without wire or guides while the router runs (flow/pre_drt.tcl)
  if { [dict exists $::smu_held_trunks [$net getName]] } {
    continue
  }
  incr unrouted
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
puts "Nets to route: $unrouted, [llength $unguided] of them without guides"
if { [llength $unguided] > 0 } {
  utl::error FLW 84 "Nets without guides: [lrange $unguided 0 9]"
}

proc eco_violations { report } {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Route, then repair antennas and route again, as the flow's detailed routing does
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
puts "Router violations after routing: [eco_violations $drc_report]"
set antenna_rounds 0
while { $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
  puts "Router violations after antenna round $antenna_rounds: [eco_violations $drc_report]"
}

source_step_tcl POST DETAIL_ROUTE

# Check the routed database afresh with the router's checker (flow/fresh_drc.tcl), in a process of its own
# The router of this session still holds the obstructions that flow/pre_drt.tcl put in the trunks' place, where
# flow/post_drt.tcl has since put the trunks' wires back. Checked in this session, full-24's first repair round read
# each trunk wire as a short with its own obstruction (20,000 markers, the first on Metal3 of port 0's store clock
# trunks). A process of its own reads the database as it is written.
set check_db $::env(RESULTS_DIR)/5_2_eco_route_check.odb
write_db $check_db
set stem [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "eco_route" }]
set check_log $::env(LOG_DIR)/${stem}_fresh.log
set ::env(SMU_FRESH_DB) $check_db
set ::env(SMU_FRESH_STEM) $::env(REPORTS_DIR)/5_eco_drc_fresh
puts "Fresh check: log in $check_log"
if { [catch { exec {*}$::env(OPENROAD_CMD) $::env(SMU_FLOW_DIR)/fresh_drc_check.tcl >& $check_log }] } {
  utl::error FLW 116 "Fresh check failed, see $check_log"
}
set stream [open $check_log]
set check_text [read $stream]
close $stream
file delete $check_db
foreach line [split $check_text "\n"] {
  if { [string match "Fresh check:*" $line] } {
    puts $line
  }
}
if { ![regexp -line {^STAND (\d+)$} $check_text -> confirmed] } {
  utl::error FLW 117 "Fresh check gave no count, see $check_log"
}

# Stop unless routing and antennas are clean
set violations [eco_violations $drc_report]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set antenna_nets [check_antennas]
puts "ECO routing: $violations router violations, $confirmed fresh markers, $antenna_nets antenna nets after\
 $antenna_rounds antenna rounds"
if { $violations > 0 || $confirmed > 0 || $antenna_nets > 0 } {
  utl::error FLW 86 "ECO routing left $violations router violations, $confirmed fresh markers and $antenna_nets\
 antenna nets"
}
if { ![design_is_routed] } {
  utl::error FLW 85 "Design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
