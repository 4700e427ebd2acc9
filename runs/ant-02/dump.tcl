# Run ant-02 (see result.txt): save the routed clock nets of the flow's gcd design
# Save the wires of gcd's routed clock nets (no port) as clock_route_wire_ops steps
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl
read_db $::env(RES)/5_2_route.odb
set out [open wires.txt w]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" && [llength [$net getBTerms]] == 0 } {
    puts $out [list [$net getName] [clock_route_wire_ops $net]]
    puts "saved [$net getName] type [$net getWireType]"
  }
}
close $out
