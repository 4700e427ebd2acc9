# Clock trunk routing

source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] clock_route_util.tcl]
set block [ord::get_db_block]
set start [clock seconds]
# The step runs after global routing (stem 5_1_clock_route) and again in the repair on the routed database, for the
# trunks that the repair changed (flow/eco_repair.tcl sets its own stem)
if { ![info exists ::env(SMU_CLOCK_ROUTE_STEM)] } {
  set ::env(SMU_CLOCK_ROUTE_STEM) 5_1_clock_route
}
set prefix $::env(RESULTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)

# Find the trunks without wire: after global routing every trunk, in the repair those whose wire it took off
set trunks {}
foreach net [clock_route_trunk_nets] {
  if { [$net getWire] == "NULL" } {
    lappend trunks $net
  }
}
puts "Clock route: [llength $trunks] trunk nets"

# Route the named trunks in processes of their own, read their wires back with FIXED paths, and return their names
# The router in this session read the design for pin access before global routing, and it does not see obstructions
# added since. Pin access and the trunk routing behind keep-outs therefore each start from a database of their own.
# The FIXED paths make the signal routing go around the trunks.
proc clock_route_run { prefix names } {
  set block [ord::get_db_block]
  set stream [open ${prefix}_nets.txt w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
  write_db ${prefix}_in.odb
  file delete ${prefix}_wires.txt
  foreach { step script } {access access pass_1 trunks pass_2 trunks pass_3 trunks} {
    set log $::env(LOG_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_$step.log
    puts "Clock route: running $step, log in $log"
    set ::env(SMU_CLOCK_ROUTE_PASS) [string range $step end end]
    if { [catch { exec {*}$::env(OPENROAD_CMD) $::env(SMU_FLOW_DIR)/clock_route_$script.tcl >& $log }] } {
      utl::error FLW 94 "Clock route step $step failed, see $log"
    }
  }
  set fixed {}
  set stream [open ${prefix}_wires.txt]
  while { [gets $stream line] >= 0 } {
    lassign $line name ops
    set net [$block findNet $name]
    clock_route_write_wire $net $ops
    if { [clock_route_shape_ops [clock_route_wire_ops $net]] != [clock_route_shape_ops $ops] } {
      utl::error FLW 95 "Wire of $name reads back differently"
    }
    lappend fixed $name
  }
  close $stream
  return $fixed
}
set fixed [dict create]
foreach name [clock_route_run $prefix [lmap net $trunks { $net getName }]] {
  dict set fixed $name 1
}
set left {}
foreach net $trunks {
  if { [$net getWire] == "NULL" } {
    lappend left [$net getName]
  }
}

# Take the wires off the signal nets that a left trunk ran into, and route the left trunks once more
# In the repair every other net has its wire, which the passes hold as fixed shapes. On full-22's repair with useful
# skew (eco-12) clknet_leaf_44_clk was left with shorts against the wire of a signal net in all three passes. The
# signal nets so freed keep their guides, and the stage's detailed routing routes them again.
if { [llength $left] > 0 && $::env(SMU_CLOCK_ROUTE_STEM) != "5_1_clock_route" } {
  source $::env(SMU_FLOW_DIR)/fresh_drc.tcl
  set left_set [dict create]
  foreach name $left {
    dict set left_set $name 1
  }
  set blocking [dict create]
  foreach pass {1 2 3} {
    set report $::env(REPORTS_DIR)/$::env(SMU_CLOCK_ROUTE_STEM)_drc_$pass.rpt
    if { ![file exists $report] } {
      continue
    }
    foreach marker [smu_fresh_read $report] {
      set names [lmap source [lindex $marker 1] { string range $source 4 end }]
      set touches 0
      foreach name $names {
        if { [dict exists $left_set $name] } {
          set touches 1
        }
      }
      if { !$touches } {
        continue
      }
      foreach name $names {
        set net [$block findNet $name]
        if { $net != "NULL" && ![dict exists $left_set $name] && ![dict exists $fixed $name] &&
             ![$net isSpecial] && [$net getWire] != "NULL" && [$net getSigType] != "CLOCK" } {
          dict set blocking $name $net
        }
      }
    }
  }
  puts "Clock route: [llength $left] trunks left, [dict size $blocking] signal nets in their way lose their wires"
  if { [dict size $blocking] > 0 } {
    dict for { name net } $blocking {
      odb::dbWire_destroy [$net getWire]
    }
    foreach name [clock_route_run $prefix $left] {
      dict set fixed $name 1
    }
    set still {}
    foreach name $left {
      if { [[$block findNet $name] getWire] == "NULL" } {
        lappend still $name
      }
    }
    set left $still
  }
}
if { [llength $left] > 0 } {
  utl::warn FLW 93 "Clock route left [llength $left] trunk nets to the signal routing: [lrange $left 0 9]"
}
# Stop if a fixed trunk's Metal2 lies over another net's pin, where the signal routing must reach the pin
set covers [clock_route_pin_covers [lmap name [dict keys $fixed] { $block findNet $name }]]
if { [llength $covers] > 0 } {
  utl::error FLW 99 "[llength $covers] fixed trunk Metal2 shapes over other nets' pins: [lrange $covers 0 4]"
}
file delete ${prefix}_in.odb ${prefix}_access.odb
puts "Clock route: [dict size $fixed] trunk nets routed and fixed, [llength $left] left,\
  in [expr { [clock seconds] - $start }] s"
