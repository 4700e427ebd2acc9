# Scan chains stitched by location after global placement
#
# Eight chains, balanced in length to within one flop. The core is cut into eight vertical strips with equal numbers of
# flops, strip i (counted from the west) being chain i. A chain runs from scan_in[i] down the west half of its strip and
# back up the east half to scan_out[i], through bands of BAND_UM height that it crosses alternately west and east, so
# that each step is short. The ring_clk flops form one segment at the start of chain 3, the strip that holds them on
# this floorplan, followed by a lockup latch (sg13g2_dllrq_1, open while ring_clk is low, reset tied high) ahead of that chain's
# clk flops: the latch holds the last ring_clk flop's output for half a cycle, so that the shift does not depend on the
# skew between the two trees. Neither a chain nor its ring_clk segment ends on a synchroniser's first stage (the flops
# named *.meta), so that no such stage drives scan_out or the lockup latch.
#
# Sourced as POST_GLOBAL_PLACE_TCL, inside a procedure: shared state lives in the namespace smu_scan.

namespace eval smu_scan {
  variable chains 8
  variable band_um 30.0
  variable latch_master sg13g2_dllrq_1
  variable tie_master sg13g2_tiehi
  variable port_buffer_master sg13g2_buf_2
  # The shift constraints time scan_in[3] against ring_clk, so the ring_clk segment always leads chain 3
  variable ring_chain 3
}

# Name of the clock port behind a flop's clock pin, through clock gates, buffers and inverters
proc smu_scan::clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc smu_scan::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order flops along a serpentine: west half top to bottom, then east half bottom to top
# Each item is {inst x y}. Bands are BAND_UM high; the direction across a band alternates.
proc smu_scan::serpentine { items } {
  variable band_um
  if { [llength $items] == 0 } {
    return {}
  }
  set band [expr { round($band_um * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set by_x [lsort -integer -index 1 $items]
  set half [expr { [llength $by_x] / 2 }]
  set west [lrange $by_x 0 [expr { $half - 1 }]]
  set east [lrange $by_x $half end]
  set order {}
  foreach side [list $west $east] downward {1 0} {
    set bands [dict create]
    foreach item $side {
      dict lappend bands [expr { [lindex $item 2] / $band }] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $downward } {
      set keys [lreverse $keys]
    }
    set eastward [expr { $downward ? 1 : 0 }]
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if { !$eastward } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

proc smu_scan::is_first_stage { inst } {
  return [string match {*.meta$*} [$inst getName]]
}

# Swap a synchroniser's first stage at the end of an order with its neighbour
proc smu_scan::end_off_first_stage { order } {
  set last [expr { [llength $order] - 1 }]
  if { $last > 0 && [is_first_stage [lindex $order $last 0]] } {
    set swap [lindex $order $last]
    lset order $last [lindex $order [expr { $last - 1 }]]
    lset order [expr { $last - 1 }] $swap
  }
  return $order
}

# Connect an instance pin to a net, disconnecting it first
proc smu_scan::connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 40 "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc smu_scan::port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 41 "No port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, removing the tie cell that drove it when nothing else uses the tie
proc smu_scan::drive_port { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 42 "No port $name"
  }
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      set loads 0
      set tie ""
      foreach iterm [$old getITerms] {
        if { [$iterm isOutputSignal] } {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        if { $tie != "" } {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Put a buffer between a scan port and the logic it meets
# Port buffering runs before global placement, when the scan ports still meet nothing, and it passes over scan_mode,
# which the functional constraints hold constant. The buffer sits at the core edge beside the port. It is not marked
# don't-touch: hold repair after the tree then stops on the port's net (RSZ-3009), finding no load it may buffer.
proc smu_scan::buffer_port { block name } {
  variable port_buffer_master
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 46 "No port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 47 "Port $name is not connected"
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set only [[lindex $iterms 0] getInst]
    if { [string match sg13g2_buf_* [[$only getMaster] getName]] } {
      return 0
    }
  }

  set master [[ord::get_db] findMaster $port_buffer_master]
  set base [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $master "${base}_port_buffer"]
  set inner [odb::dbNet_create $block "${base}_port_net"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }

  # Place it inside the core, level with the port
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

proc smu_scan::stitch { } {
  variable chains
  variable ring_chain
  variable latch_master
  variable tie_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Flops by clock domain
  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_sdf* $master] } {
      if { [string match sg13g2_df* $master] } {
        utl::error FLW 43 "Flop [$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { ![dict exists $domains $root] } {
      utl::error FLW 44 "Flop [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend domains $root [list $inst {*}[centre $inst]]
  }
  set clk_flops [dict get $domains clk]
  set ring_flops [dict get $domains ring_clk]
  set total [expr { [llength $clk_flops] + [llength $ring_flops] }]
  puts "Scan stitch: [llength $clk_flops] clk flops, [llength $ring_flops] ring_clk flops, $chains chains"

  # Chain lengths: equal to within one flop
  set lengths {}
  for { set i 0 } { $i < $chains } { incr i } {
    lappend lengths [expr { $total / $chains + ($i < $total % $chains ? 1 : 0) }]
  }

  # Strips of equal flop count from the west; the ring_clk segment goes to the strip holding the most ring_clk flops
  set all_by_x [lsort -integer -index 1 [concat $clk_flops $ring_flops]]
  set votes [lrepeat $chains 0]
  set start 0
  set ring_names [dict create]
  foreach item $ring_flops {
    dict set ring_names [[lindex $item 0] getName] 1
  }
  for { set i 0 } { $i < $chains } { incr i } {
    foreach item [lrange $all_by_x $start [expr { $start + [lindex $lengths $i] - 1 }]] {
      if { [dict exists $ring_names [[lindex $item 0] getName]] } {
        lset votes $i [expr { [lindex $votes $i] + 1 }]
      }
    }
    incr start [lindex $lengths $i]
  }
  set voted 0
  for { set i 1 } { $i < $chains } { incr i } {
    if { [lindex $votes $i] > [lindex $votes $voted] } {
      set voted $i
    }
  }
  puts "Scan stitch: strip $voted holds most ring_clk flops ([lindex $votes $voted] of [llength $ring_flops])"

  # Cut the clk flops into strips; the ring chain takes fewer of them
  set clk_by_x [lsort -integer -index 1 $clk_flops]
  set start 0
  set members {}
  for { set i 0 } { $i < $chains } { incr i } {
    set count [lindex $lengths $i]
    if { $i == $ring_chain } {
      set count [expr { $count - [llength $ring_flops] }]
    }
    lappend members [lrange $clk_by_x $start [expr { $start + $count - 1 }]]
    incr start $count
  }

  # Tie cell for the lockup latch's reset
  set latch_lib [$db findMaster $latch_master]
  set tie_lib [$db findMaster $tie_master]
  if { $latch_lib == "NULL" || $tie_lib == "NULL" } {
    utl::error FLW 45 "Missing $latch_master or $tie_master"
  }

  set scan_enable [port_net $block scan_en]
  set lockups 0
  for { set i 0 } { $i < $chains } { incr i } {
    set order {}
    # Keep a synchroniser's first stage off the lockup latch and off the end of the chain
    if { $i == $ring_chain } {
      set order [end_off_first_stage [serpentine $ring_flops]]
    }
    set ring_count [llength $order]
    lappend order {*}[end_off_first_stage [serpentine [lindex $members $i]]]

    set net [port_net $block "scan_in\[$i\]"]
    set previous_domain ""
    set index 0
    foreach item $order {
      set inst [lindex $item 0]
      set domain [expr { $index < $ring_count ? "ring_clk" : "clk" }]
      if { $previous_domain != "" && $domain != $previous_domain } {
        # Lockup latch clocked like the flop before it, placed beside it
        set previous [lindex $order [expr { $index - 1 }] 0]
        set latch [odb::dbInst_create $block $latch_lib "scan_lockup_$i"]
        set tie [odb::dbInst_create $block $tie_lib "scan_lockup_tie_$i"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$i"]
        set latch_net [odb::dbNet_create $block "scan_lockup_q_$i"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[lrange [lindex $order [expr { $index - 1 }]] 1 2]
          $cell setPlacementStatus PLACED
        }
        set net $latch_net
        incr lockups
      }
      connect $inst SCD $net
      connect $inst SCE $scan_enable
      set output [[$inst findITerm Q] getNet]
      if { $output == "NULL" } {
        set output [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $output
      }
      set net $output
      set previous_domain $domain
      incr index
    }
    drive_port $block "scan_out\[$i\]" $net
    set first [lindex $order 0 0]
    set final [lindex $order end 0]
    puts [format "Chain %d: %d flops (%d ring_clk), from %s to %s" $i [llength $order] $ring_count \
      [$first getName] [$final getName]]
  }
  puts "Scan stitch: $lockups lockup latches, ring_clk segment on chain $ring_chain"

  # Buffer the scan ports
  set buffered 0
  set ports [list scan_mode]
  for { set i 0 } { $i < $chains } { incr i } {
    lappend ports "scan_in\[$i\]" "scan_out\[$i\]"
  }
  foreach port $ports {
    incr buffered [buffer_port $block $port]
  }
  puts "Scan stitch: $buffered of [llength $ports] scan ports buffered"
}

smu_scan::stitch
