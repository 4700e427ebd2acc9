# Run ant-03: the flow's global-route check and antenna calls with the fixed trunks held as obstructions, on trunk-05's routed database (8 threads)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
puts "have_routes: [grt::have_routes]"
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl
set nets [clock_route_fixed_nets]
set before 0; foreach n $nets { incr before [$n getITermCount] }
set h [clock_route_hold_obstructions $nets]
puts "have_routes after hold: [grt::have_routes]"
puts "check_antennas: [check_antennas]"
puts "repair_antennas: [repair_antennas]"
set after 0; foreach n $nets { incr after [$n getITermCount] }
puts "trunk iterms before $before after $after"
