# Run diag-04: trunk-05's routed database, the fixed trunks held as obstructions (flow/pre_drt.tcl and flow/post_drt.tcl of 70ee2ca), two iterations of
# detailed routing at 14 threads, the trunks given back, the antenna check; to see that the router ends and writes its database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(SMU_FLOW_DIR)/pre_drt.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/obs_drc.rpt -droute_end_iter 2 -verbose 1
source $::env(SMU_FLOW_DIR)/post_drt.tcl
check_antennas -report_file $::env(REPORTS_DIR)/obs_antennas.log
puts "design_is_routed: [design_is_routed]"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_obs.odb
