# Run diag-02: a fresh read of trunk-05's detailed-routed database by the detailed router (make -C $FLOW_HOME ... FLOW_VARIANT=<own> NUM_CORES=8 run RUN_SCRIPT=<this file>),
# to see whether the router finds the shorts that sign-off found (diag-01). Stopped by hand during its second iteration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set n 0
foreach net [$block getNets] { if {[llength [$net getGuides]] > 0} { incr n } }
puts "nets with guides: $n"
detailed_route -output_drc $::env(REPORTS_DIR)/recheck_drc.rpt -droute_end_iter 1 -verbose 1
