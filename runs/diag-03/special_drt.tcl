# Run diag-03: trunk-05's detailed-routed database routed again with the fixed trunks held as special nets (flow/pre_drt.tcl and
# flow/post_drt.tcl of this commit), 8 threads; stopped by hand after 15 iterations, since the count had settled
# diag-03: trunk-05's routed database, trunks held as special nets, detailed routing again, trunks given back
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(SMU_FLOW_DIR)/pre_drt.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/special_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
source $::env(SMU_FLOW_DIR)/post_drt.tcl
check_antennas -report_file $::env(REPORTS_DIR)/special_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route_special.odb
