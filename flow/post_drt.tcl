# After detailed routing: the clock trunks held as obstructions get their wires back (see flow/pre_drt.tcl)
if { ![info exists ::smu_held_trunks] } {
  utl::error FLW 98 "No held clock trunks: PRE_DETAIL_ROUTE_TCL did not run flow/pre_drt.tcl"
}
clock_route_release_obstructions $::smu_held_trunks
unset ::smu_held_trunks
