# SRAM clocks and clock fanout around the tree

# Clock pins of the SRAM macros
proc smu_sram_clock_iterms { } {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [lsearch -exact {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} [[$iterm getMTerm] getName]] >= 0 } {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Take the SRAM clock pins off the clock net before the tree is built
# The tree builder puts macro pins on a tree of their own with the clock gates, in clusters up to 1.4 mm wide, and
# full-04 clocked the SRAMs about 0.6 ns after the flops: hold into their address pins then failed by 0.63 ns and
# insertion reached 3.2 ns. The pins are hung on the register tree after it is built.
proc smu_detach_sram_clocks { } {
  set ::smu_sram_clocks {}
  foreach iterm [smu_sram_clock_iterms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::smu_sram_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "SRAM clock pins taken off the tree: [llength $::smu_sram_clocks]"
}

# Tell whether a clock net is reached from its root through buffers only, so that no clock gate lies on the way
proc smu_ungated_clock_net { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# Nets of the register tree that may feed an SRAM clock buffer
# These are the input nets of the leaf buffers and the branch nets one level above them. A buffer that drives clock
# gates is no leaf: with the gates at their registers the macro tree ends among the flops, and an SRAM hung on it was
# clocked 0.2 ns ahead of the earliest flop.
proc smu_sram_feed_nets { } {
  set feeds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if { $output == "NULL" || $input == "NULL" || [$output getSigType] != "CLOCK" } {
      continue
    }
    set flops 0
    foreach iterm [$output getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [[$iterm getMTerm] getName] == "CLK" && ![string match sg13g2_*lgcp* $master] } {
        incr flops
      }
    }
    if { $flops == 0 } {
      continue
    }
    dict set feeds [$input getName] $input

    # Add the branch net above, when a buffer drives the leaf buffer's input
    set driver [smu_net_driver $input]
    if { $driver != "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      set branch [[$driver findITerm A] getNet]
      if { $branch != "NULL" } {
        dict set feeds [$branch getName] $branch
      }
    }
  }
  return [dict values $feeds]
}

# Return the instance that drives a net, or nothing
proc smu_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each SRAM's clock pins on a buffer of its own beside them, fed from the feed net whose driver is nearest
# The SRAM is then clocked one buffer below a level of the register tree, a little ahead of the flops beside it. The
# distance counts from the feed net's driver, not from its loads: full-07 hung bank 1's waiter array 641 um from the
# driver of a leaf buffer's input net, and the buffer's input slew reached 517 ps.
proc smu_hang_sram_clocks { clock_net_name } {
  set block [ord::get_db_block]
  set by_inst [dict create]
  foreach record $::smu_sram_clocks {
    lassign $record inst_name pin_name net_name
    if { $net_name == $clock_net_name } {
      dict lappend by_inst $inst_name $pin_name
    }
  }
  set feeds [smu_sram_feed_nets]
  set count 0
  dict for {inst_name pin_names} $by_inst {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set x 0
    set y 0
    foreach pin_name $pin_names {
      set pin_box [[$inst findITerm $pin_name] getBBox]
      incr x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      incr y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    }
    set x [expr { $x / [llength $pin_names] }]
    set y [expr { $y / [llength $pin_names] }]

    # Place the buffer outside the macro's halo, on the side of its pins
    set halo [expr { 45 * [$block getDbUnitsPerMicron] }]
    if { $y < ([$box yMin] + [$box yMax]) / 2 } {
      set buffer_y [expr { [$box yMin] - $halo }]
    } else {
      set buffer_y [expr { [$box yMax] + $halo }]
    }

    # Pick the feed net with room whose driver is nearest
    set best ""
    set best_distance 0
    foreach feed $feeds {
      if { [llength [$feed getITerms]] > 8 || ![smu_ungated_clock_net $feed] } {
        continue
      }
      set driver [smu_net_driver $feed]
      if { $driver == "" } {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $buffer_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $feed
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "no net of the register tree can take the clock of $inst_name"
    }
    set input $best
    set driver [smu_net_driver $input]

    # Add the buffer and its net
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_sram_$count"]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    puts [format "SRAM %s: %d clock pins on %s, fed from %s (%.0f um from %s)" $inst_name [llength $pin_names] \
      [$buffer getName] [$input getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] [$driver getName]]
    incr count
  }
  return $count
}

# Split clock nets over the kit's fanout limit of 8
# The tree builder gave the ring clock's root buffer 16 loads. Each eight loads, in order of x, get a buffer of the
# driver's master at their centre.
proc smu_split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
      }
    }
    if { $driver == "" || [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $groups - 1) / $groups }]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set group [lrange $loads $first [expr { $first + $size - 1 }]]
      set pins {}
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        incr x $load_x
        incr y $load_y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set dbu [$block getDbUnitsPerMicron]
      set x [expr { double($x) / [llength $group] / $dbu }]
      set y [expr { double($y) / [llength $group] / $dbu }]
      insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins -location [list $x $y] \
        -buffer_name "clkbuf_split_$count" -net_name "clknet_split_$count"

      # Mark the new net as a clock, found from the buffer's load pins since insert_buffer numbers its name
      set iterm [lindex $group 0 2]
      [$iterm getNet] setSigType CLOCK
      incr count
    }
    puts "Clock net [$net getName]: [llength $loads] loads split over $groups buffers"
  }
  return $count
}

# Return the centre of a net's load pins, or nothing when it has none
proc smu_load_centre { net } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }] $count]
}

# Return the median of a list of integers
proc smu_median { values } {
  set values [lsort -integer $values]
  set middle [expr { [llength $values] / 2 }]
  if { [llength $values] % 2 } {
    return [lindex $values $middle]
  }
  return [expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2 }]
}

# Move a point out of any macro it falls on, to the nearest edge
proc smu_off_macros { x y } {
  set margin [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set moves [list \
      [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $margin }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $margin }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $margin }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Move clock buffers that sit far from their loads to the median of their driver and loads
# The tree builder put all eight level-8 buffers under one level-5 buffer of full-07's register tree within 125 um of
# each other, in the channel between bank 3's arrays, while the leaves of one of them lay 450 to 600 um away around
# bank 1's lock array. Without obstruction awareness the buffers landed in the same place. The median keeps the input
# wire in the sum, and a point on a macro goes to the macro's nearest edge. Deeper buffers move first, so that a
# buffer above sees where its loads went.
proc smu_move_clock_buffers { max_distance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $max_distance * $dbu }]

  # Order the tree's buffers by depth
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if { $output == "NULL" || $input == "NULL" || [$output getSigType] != "CLOCK" } {
      continue
    }
    set depth 0
    set net $input
    while { $depth < 60 && [llength [$net getBTerms]] == 0 } {
      set driver [smu_net_driver $net]
      if { $driver == "" || [$driver findITerm A] == "NULL" || [[$driver findITerm A] getNet] == "NULL" } {
        break
      }
      set net [[$driver findITerm A] getNet]
      incr depth
    }
    lappend buffers [list $depth $inst]
  }

  set count 0
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set output [[$inst findITerm X] getNet]
    set centre [smu_load_centre $output]
    if { [llength $centre] == 0 || [lindex $centre 2] < 2 } {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $centre centre_x centre_y
    if { abs($centre_x - $x) + abs($centre_y - $y) <= $limit } {
      continue
    }

    # Keep the buffers that a clock gate or a port drives
    # A move there stretches the output wire of the gate, a size-1 cell: with a limit of 100 um the first buffer under a
    # copy of bank 2's s2 gate went 230 um from it, and that bank's registers became the latest.
    set driver [smu_net_driver [[$inst findITerm A] getNet]]
    if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }

    # Take the median of the driver and load pins
    lassign [$driver getLocation] driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    lassign [smu_off_macros [smu_median $xs] [smu_median $ys]] new_x new_y
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    puts [format "Clock buffer %s: moved %.0f um toward its %d loads" [$inst getName] \
      [expr { (abs($new_x - $x) + abs($new_y - $y)) / double($dbu) }] [lindex $centre 2]]
    incr count
  }
  puts "Clock buffers moved: $count"
  return $count
}

# Buffer a clock port's net beside the port, inside the core
# The constraints drive every input from a buf_4, and full-07's clock port on the top edge reached the two tree roots
# over 1.2 mm of wire: 380 ps of slew at the typical corner at the root of the gates' tree.
# The buffer stands 15 um inside the core, two global-routing cells of 7.2 um, so that the port's cell row and the
# buffer's are apart. With the die's edge 5.4 um above the core, full-22's buffer 5 um inside shared the port's row,
# the router joined the two cells' Metal3 guides, and clk left its Metal2 pin by 10.8 um of Metal3 along the edge.
proc smu_buffer_clock_port { port_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set margin [expr { 15 * $dbu }]
  set x [expr { max([$core xMin] + $margin, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $margin)) }]
  set y [expr { max([$core yMin] + $margin, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $margin)) }]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set first [lindex [$net getITerms] 0]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -buffer_name "clkbuf_port_$port_name" -net_name "clknet_port_$port_name"

  # Mark the new net as a clock, found from a load pin since insert_buffer numbers its name
  [$first getNet] setSigType CLOCK
  puts "Clock port $port_name: [llength $pins] loads on a buffer beside the port"
}

# Worst setup slack of the paths that an SRAM launches and of the paths that it captures, over every corner
# Returns {launch capture}; a side with no path counts as 1e9.
proc smu_sram_setup_slacks { inst_name } {
  set inst [sta::find_instance $inst_name]
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    if { [string match *_CLK [get_property $pin name]] } {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  set slacks {}
  foreach {option pins} [list -from $clocks -to $inputs] {
    set path [lindex [find_timing_paths $option $pins -path_delay max -group_path_count 1] 0]
    if { $path == "" } {
      lappend slacks 1e9
    } else {
      lappend slacks [get_property $path slack]
    }
  }
  return $slacks
}

# Earliest clock arrival at the slow corner over the register clock pins of a clock, in ns
proc smu_earliest_register_clock { clock_name } {
  set earliest 1e9
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival < $earliest } {
      set earliest $arrival
    }
  }
  return $earliest
}

# Clock arrival at the slow corner at an SRAM's clock pins, the latest of them, in ns
proc smu_sram_clock_arrival { inst_name } {
  set latest 0
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    if { [string match *_CLK [get_property $pin name]] && [get_property $pin direction] == "input" } {
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
  }
  return $latest
}

# Build a branch of count buffers from a net to an SRAM's clock buffer, the last of them the SRAM's own, the others
# new and spaced on the line from the net's driver to it; returns the new buffers and nets
proc smu_build_sram_branch { buffer from_net count } {
  set block [ord::get_db_block]
  lassign [[smu_net_driver $from_net] getLocation] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  set master [$buffer getMaster]
  set insts {}
  set nets {}
  set input $from_net
  for { set step 1 } { $step < $count } { incr step } {
    set x [expr { $from_x + ($to_x - $from_x) * $step / $count }]
    set y [expr { $from_y + ($to_y - $from_y) * $step / $count }]
    lassign [smu_off_macros $x $y] x y
    set inst [odb::dbInst_create $block $master "[$buffer getName]_branch_$step"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_[string range [$buffer getName] 12 end]_branch_$step"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lappend insts $inst
    lappend nets $net
    set input $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $input
  return [list $insts $nets]
}

# Take a branch out again and hang the SRAM's clock buffer back on its feed
proc smu_remove_sram_branch { buffer feed branch } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  lassign $branch insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Give an SRAM a branch of its own from higher up the register tree, when that gives it more setup slack
# smu_hang_sram_clocks puts each SRAM one buffer below a leaf net of the register tree, so the SRAM is clocked one
# buffer after the flops beside it. In full-13 bank 1's lock array was clocked 0.55 ns after the registers that capture
# its read port B: the level-8 buffer driving the feed took 0.45 ns on 0.28 pF of wire to the SRAM's buffer, and that
# buffer added 0.20 ns. The read, 5.67 ns at the slow corner, then missed setup by 0.074 ns, while the paths into the
# same array had 2.7 ns of slack. The branch above the leaf net has no room under the kit's fanout limit of 8, so the
# new branch starts at the nearest net above with room, k levels above the leaf net, and runs through k buffers (the
# SRAM as deep as the flops), k + 1 (as deep as before, without the leaf buffer's load) or k + 2, the last one the
# SRAM's own. A branch counts only when the SRAM's clock comes no earlier than the earliest register's, since the
# register tree alone took 0.577 of the 0.6 ns of skew in full-13; the shallowest such branch gives the most slack out
# of the SRAM, and a deeper one is tried only while the paths into it bind. The waiter arrays had as little as
# 0.44 ns into their inputs in full-13, so each SRAM is measured both ways on placement parasitics and keeps the best
# branch only when the worse of the two sides gains more than the margin.
proc smu_balance_sram_clocks { clock_name margin } {
  set block [ord::get_db_block]
  set earliest [smu_earliest_register_clock $clock_name]
  puts [format "Earliest register clock of %s at the slow corner: %.3f ns" $clock_name $earliest]
  set moved 0
  foreach buffer [$block getInsts] {
    if { ![string match clkbuf_sram_* [$buffer getName]] || [string match *_branch_* [$buffer getName]] } {
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    set sram ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set sram [[$iterm getInst] getName]
      }
    }
    lassign [smu_sram_setup_slacks $sram] launch capture
    set arrival [smu_sram_clock_arrival $sram]
    set best [expr { min($launch, $capture) }]
    set best_count 0
    set report [format "SRAM %s: launch %.3f, capture %.3f ns, clock %.3f ns on %s" $sram $launch $capture $arrival \
      [$feed getName]]

    # Find the nearest net above the feed with room, up to three levels
    set ancestor ""
    set net $feed
    for { set levels 1 } { $levels <= 3 } { incr levels } {
      set driver [smu_net_driver $net]
      if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      if { $net == "NULL" } {
        break
      }
      if { [llength [$net getITerms]] <= 8 && [smu_ungated_clock_net $net] } {
        set ancestor $net
        break
      }
    }
    if { $ancestor == "" } {
      puts "$report; no net above with room"
      continue
    }

    # Try branches from the shallowest down
    for { set count $levels } { $count <= $levels + 2 } { incr count } {
      set branch [smu_build_sram_branch $buffer $ancestor $count]
      estimate_parasitics -placement
      lassign [smu_sram_setup_slacks $sram] new_launch new_capture
      set new_arrival [smu_sram_clock_arrival $sram]
      set worse [expr { min($new_launch, $new_capture) }]
      append report [format "; %.3f, %.3f ns, clock %.3f ns through %d buffers" $new_launch $new_capture \
        $new_arrival $count]
      smu_remove_sram_branch $buffer $feed $branch
      if { $new_arrival >= $earliest && $worse > $best + $margin } {
        set best $worse
        set best_count $count
      }
      if { $new_arrival >= $earliest && $new_launch <= $new_capture } {
        break
      }
    }
    if { $best_count > 0 } {
      smu_build_sram_branch $buffer $ancestor $best_count
      puts [format "%s; kept %d buffers from %s" $report $best_count [$ancestor getName]]
      incr moved
    } else {
      puts "$report; none kept"
    }
    estimate_parasitics -placement
  }
  puts "SRAMs given a branch of their own: $moved"
  return $moved
}
