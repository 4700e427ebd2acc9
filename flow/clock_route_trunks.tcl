# Clock trunks routed on their own

source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] clock_route_util.tcl]
set prefix $::env(RESULTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)
read_db ${prefix}_access.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the trunk nets and the wires that an earlier pass saved
set saved [dict create]
if { [file exists ${prefix}_wires.txt] } {
  set stream [open ${prefix}_wires.txt]
  while { [gets $stream line] >= 0 } {
    dict set saved {*}$line
  }
  close $stream
}
set pass $::env(SMU_CLOCK_ROUTE_PASS)
set pending {}
set stream [open ${prefix}_nets.txt]
while { [gets $stream name] >= 0 } {
  if { ![dict exists $saved $name] } {
    lappend pending [$block findNet $name]
  }
}
close $stream
puts "Clock route pass $pass: [llength $pending] trunk nets to route, [dict size $saved] routed before"
if { [llength $pending] == 0 } {
  exit
}

# Write the saved wires back, then hold every net with a wire as a special net, for the router to go around
# After global routing only the trunks of earlier passes have wires; in the repair on the routed database every other
# net has one too. Held as special nets, their wires are fixed shapes to the router (see clock_route_hold_special),
# which then routes the pending trunks alone. This process saves no database.
dict for { name ops } $saved {
  clock_route_write_wire [$block findNet $name] $ops
}
set wired {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    lappend wired $net
  }
}
clock_route_hold_special $wired

# Drop the other nets' guides, so that the router takes up the pending trunks alone
set pending_set [dict create]
foreach net $pending {
  dict set pending_set $net 1
}
set dropped 0
foreach net [$block getNets] {
  if { ![dict exists $pending_set $net] } {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
}
puts "Clock route pass $pass: $dropped guides of other nets dropped"

# Copy each trunk guide below Metal4 onto Metal4 and Metal5, and move each guide above Metal5 onto them
# The global router leaves a few trunks on Metal1 to Metal3 alone, such as those along the SRAM clock pins, and the
# copies let the router lift them. It also puts a few on TopMetal1, which the router here may not use (DRT-0155 on
# full-16's clknet_8_210__leaf_clk_regs, run trunk-01).
# A guide on TopMetal1 that crosses an SRAM is replaced by a detour around the SRAM instead: the SRAMs block Metal1
# to Metal4 and carry their grid's Metal5 stripes, so no Metal4 or Metal5 wire crosses one in the direction of the
# stripes' pitch. The global router routes in two dimensions first and assigns layers after, so the clock layer range
# alone did not keep clknet_8_210__leaf_clk_regs of full-16 from crossing bank 1's lock array on TopMetal1; moved in
# place onto Metal4 and Metal5, its guide gave Metal4 shorts with the SRAM's supply pins (trunk-01, pass 2).
set top [[$tech findLayer Metal5] getRoutingLevel]
set detours 0
foreach net $pending {
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    set around {}
    if { $level > $top } {
      set around [clock_route_detour $box]
    }
    if { $around != {} } {
      foreach piece $around {
        lassign $piece name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      incr detours
    } elseif { $level < 4 || $level > $top } {
      foreach name {Metal4 Metal5} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
      }
    }
    if { $level > $top } {
      odb::dbGuide_destroy $guide
    }
  }
}
puts "Clock route pass $pass: $detours guides across an SRAM replaced by a detour around it"

# Route the trunks up to Metal5, with Metal2 and Metal3 open only beside their own pins
# A net that the first pass leaves with violations, or with wire in another net's window, is routed again in a second
# pass around the first pass's wires, where only the remaining nets' windows are open.
set_routing_layers -signal Metal2-Metal5
# In the third pass only windows of one net are cut apart, and the router gets 20 iterations. The second pass
# left three short clock-gate outputs (full-16's routes, trunk-01 and trunk-03) with their wires against keep-outs
# within 1.4 um of the gates' GCLK pins; a third pass with cut windows, and 27 nearby trunks routed again with them,
# left the same three (trunk-03, part 1), and one with uncut windows routed them to 0 violations (part 2).
# Windows of one net stay cut: where two of them overlap, the uncut third pass linked the two pins straight across on
# Metal3, beyond the reach of either (g_port[7].port.g_store[2].store_clk on full-22's database), and the stray check
# below dropped the wire. With them cut, the third pass there saved both trunks that full-22 had lost to that check.
set windows [clock_route_windows $pending [expr { $pass < 3 ? "all" : "own" }]]
set keepouts [clock_route_keepouts $windows]
puts "Clock route pass $pass: [llength $keepouts] keep-out rectangles on Metal2 and Metal3"
set trunk_names [dict create]
set stream [open ${prefix}_nets.txt]
while { [gets $stream name] >= 0 } {
  dict set trunk_names $name 1
}
close $stream
set guards [clock_route_pin_guards $windows $trunk_names]
puts "Clock route pass $pass: [llength $guards] keep-outs over other nets' pins"
set drc_report $::env(REPORTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_drc_$pass.rpt
detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter [expr { $pass == 3 ? 20 : 10 }] -verbose 1

# Save the wires of the trunks with no violation, no antenna ratio over its limit and no stray wire
# A trunk left out of both passes is routed with the signal nets, and the layer check reports it.
set antenna_report $::env(REPORTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_antennas_$pass.log
check_antennas -report_file $antenna_report
set failing [dict merge [clock_route_reported_nets $drc_report {net:(\S+)}] \
  [clock_route_reported_nets $antenna_report {^Net: (\S+)}]]
set count 0
set stream [open ${prefix}_wires.txt a]
set strays 0
set distance [um_to_dbu 1.5]
foreach net $pending {
  if { [$net getWire] == "NULL" || [dict exists $failing [string map {\\ ""} [$net getName]]] } {
    continue
  }
  set ops [clock_route_wire_ops $net]
  if { [clock_route_strays $net $ops $distance] } {
    incr strays
    continue
  }
  puts $stream [list [$net getName] $ops]
  incr count
}
close $stream
puts "Clock route pass $pass: $count trunk wires saved, $strays dropped for stray wire,\
  [expr { [llength $pending] - $count }] left out"
