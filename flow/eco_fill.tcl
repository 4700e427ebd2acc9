# Fill after the repair on the routed database and the notch patch (flow/eco_notch.py)

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_notch_route.odb 5_1_grt.sdc
source_step_tcl PRE FILLCELL
set_propagated_clock [all_clocks]

# Fill the free sites and write the database that the flow's final stage reads
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
