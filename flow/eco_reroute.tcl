# Route named nets again on the repaired database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Find the nets
# The names are split on spaces, not read as a Tcl list, which would drop the backslashes of escaped brackets.
if { ![info exists ::env(ECO_REROUTE_NETS)] || [string trim $::env(ECO_REROUTE_NETS)] == "" } {
  utl::error FLW 111 "Set ECO_REROUTE_NETS to the nets to route again"
}
set nets {}
foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    utl::error FLW 112 "Net $name is not in the database or has no wire"
  }
  lappend nets $net
}

# Take their wires off and route them globally around the others
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
  puts "Wire taken off [$net getName]"
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
