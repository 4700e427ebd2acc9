# Write the saved clock wires into gcd's global-routed database as the trunk step does, with the net's wire type
# given by NET_TYPE, then run the flow's antenna calls and detailed routing, and compare the wires afterwards
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl
read_db $::env(RES)/5_1_grt.odb
read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set block [ord::get_db_block]
set saved [dict create]
set stream [open wires.txt]
while { [gets $stream line] >= 0 } { dict set saved {*}$line }
close $stream
dict for { name ops } $saved {
  set net [$block findNet $name]
  clock_route_write_wire $net $ops
  $net setWireType $::env(NET_TYPE)
  puts "written $name net type [$net getWireType]"
}
set nets_with_wire 0
foreach net [$block getNets] { if { [$net getWire] != "NULL" } { incr nets_with_wire } }
puts "before check: $nets_with_wire nets with wire"
if { [catch { check_antennas } err] } { puts "check_antennas (grt) failed: $err" } else { puts "check_antennas (grt) ran" }
set nets_with_wire 0
foreach net [$block getNets] { if { [$net getWire] != "NULL" } { incr nets_with_wire } }
puts "after check: $nets_with_wire nets with wire"
set_routing_layers -signal Metal2-Metal5
detailed_route -droute_end_iter 10 -verbose 1 -output_drc drc_$::env(NET_TYPE).rpt
set routed 0
foreach net [$block getNets] { if { [$net getWire] != "NULL" } { incr routed } }
puts "after detailed routing: $routed nets with wire"
if { [catch { repair_antennas } err] } { puts "repair_antennas (drt) failed: $err" } else { puts "repair_antennas (drt) ran" }
if { [catch { check_antennas } err] } { puts "check_antennas (drt) failed: $err" } else { puts "check_antennas (drt) ran" }
set same 0
set differ 0
dict for { name ops } $saved {
  set net [$block findNet $name]
  if { [clock_route_shape_ops [clock_route_wire_ops $net]] == [clock_route_shape_ops $ops] } { incr same } else { incr differ; puts "differs: $name" }
  puts "$name net type after routing [$net getWireType]"
}
puts "RESULT NET_TYPE=$::env(NET_TYPE): $same clock wires kept, $differ changed"
