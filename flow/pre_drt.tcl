# Before detailed routing: the placement padding, then the fixed clock trunks held as obstructions
# See clock_route_hold_obstructions in clock_route_util.tcl for why the trunks are held so. POST_DETAIL_ROUTE_TCL
# (flow/post_drt.tcl) gives them back their wires before the antenna check and the database is written.
source $::env(SMU_FLOW_DIR)/padding.tcl
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl
set ::smu_held_trunks [clock_route_hold_obstructions [clock_route_fixed_nets]]
