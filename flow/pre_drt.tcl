# Before detailed routing: the placement padding, then the fixed clock trunks held as obstructions
# See clock_route_hold_obstructions in clock_route_util.tcl for why the trunks are held so. POST_DETAIL_ROUTE_TCL
# (flow/post_drt.tcl) gives them back their wires before the antenna check and the database is written.
source $::env(SMU_FLOW_DIR)/padding.tcl
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl

# Load the global routes before the trunks' guides are taken off
# The stage's check that global routing has routes (grt::have_routes, in the flow's detail_route.tcl after this hook)
# reads the guides once and keeps them; it fails on a database where some net has none, as the held trunks have
# (full-20 stopped there). Read here, on the database as global routing left it, the check judges those routes. The
# antenna repair after routing then leaves the held trunks alone, since their nets stay marked ROUTED (run ant-03:
# on trunk-05's database with the trunks held, check_antennas and repair_antennas found 0 violations and the trunks
# kept their 5,711 pins).
set ::smu_have_routes [grt::have_routes]
set ::smu_held_trunks [clock_route_hold_obstructions [clock_route_fixed_nets]]
