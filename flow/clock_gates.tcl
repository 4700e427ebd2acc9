# Clock gates at their registers

# Split sinks, each a list {x y iterm}, into regions no wider and no taller than span
# Each cut runs across the longer side where it least weighs the two halves' extents by their sink counts, so that
# it falls in the gaps between groups of registers and does not peel off one register at a time.
proc smu_gate_regions { sinks span } {
  set x_min [lindex $sinks 0 0]
  set x_max $x_min
  set y_min [lindex $sinks 0 1]
  set y_max $y_min
  foreach sink $sinks {
    lassign $sink x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  if { $x_max - $x_min <= $span && $y_max - $y_min <= $span } {
    return [list $sinks]
  }
  set axis [expr { $x_max - $x_min >= $y_max - $y_min ? 0 : 1 }]
  set sinks [lsort -integer -index $axis $sinks]
  set count [llength $sinks]

  # Extent of each leading and each trailing run of sinks
  foreach order {lead trail} {
    set run [expr { $order == "lead" ? $sinks : [lreverse $sinks] }]
    set extents {}
    lassign [lindex $run 0] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach sink $run {
      lassign $sink x y
      set x_min [expr { min($x_min, $x) }]
      set x_max [expr { max($x_max, $x) }]
      set y_min [expr { min($y_min, $y) }]
      set y_max [expr { max($y_max, $y) }]
      lappend extents [expr { $x_max - $x_min + $y_max - $y_min }]
    }
    set $order [expr { $order == "lead" ? $extents : [lreverse $extents] }]
  }

  # Cut where the weighted extents are least
  set best_cut 1
  set best_cost ""
  for { set cut 1 } { $cut < $count } { incr cut } {
    set lead_extent [lindex $lead [expr { $cut - 1 }]]
    set cost [expr { $cut * double($lead_extent) + ($count - $cut) * double([lindex $trail $cut]) }]
    if { $best_cost == "" || $cost < $best_cost } {
      set best_cost $cost
      set best_cut $cut
    }
  }
  return [concat [smu_gate_regions [lrange $sinks 0 [expr { $best_cut - 1 }]] $span] \
    [smu_gate_regions [lrange $sinks $best_cut end] $span]]
}

# Return the width plus the height of the box around sinks
proc smu_sink_extent { sinks } {
  lassign [lindex $sinks 0] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach sink $sinks {
    lassign $sink x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  return [list [expr { $x_max - $x_min }] [expr { $y_max - $y_min }]]
}

# Merge each region of fewer than least sinks into the region whose centre is nearest
# A small region keeps a copy of its own where the merge would leave a region wider or taller than span: in run
# full-11 an unbounded merge gave one copy of bank 3's s4 gate a leaf 522 um tall and 266 ps of slew at its far pins.
proc smu_merge_small_regions { regions least span } {
  set kept {}
  while { [llength $regions] > 1 } {
    set centres {}
    set smallest 0
    set index 0
    foreach region $regions {
      set x 0
      set y 0
      foreach sink $region {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      lappend centres [list [expr { $x / [llength $region] }] [expr { $y / [llength $region] }]]
      if { [llength $region] < [llength [lindex $regions $smallest]] } {
        set smallest $index
      }
      incr index
    }
    if { [llength [lindex $regions $smallest]] >= $least } {
      break
    }
    lassign [lindex $centres $smallest] x y
    set nearest ""
    set nearest_distance ""
    for { set index 0 } { $index < [llength $regions] } { incr index } {
      if { $index == $smallest } {
        continue
      }
      lassign [lindex $centres $index] other_x other_y
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $nearest_distance == "" || $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set merged [concat [lindex $regions $nearest] [lindex $regions $smallest]]
    lassign [smu_sink_extent $merged] width height
    if { $width <= $span && $height <= $span } {
      lset regions $nearest $merged
    } else {
      lappend kept [lindex $regions $smallest]
    }
    set regions [lreplace $regions $smallest $smallest]
  }
  return [concat $regions $kept]
}

# Return the number of input pins on a net
proc smu_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Return the net at the top of the buffer tree that a net belongs to
proc smu_buffer_tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the nets of a buffer tree, from its top net down through buffers
proc smu_buffer_tree_nets { root } {
  set nets {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Return, for each register pin on a clock gate's output, its gate's master, CLK net and the buffer trees of its
# GATE and SCE nets
proc smu_gated_clock_map { } {
  set map [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      continue
    }
    set inputs [list [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName]]
    foreach pin {GATE SCE} {
      lappend inputs [[smu_buffer_tree_root [[$inst findITerm $pin] getNet]] getName]
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        dict set map [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $inputs
      }
    }
  }
  return $map
}

# Return the net of a buffer tree nearest to a point that has room for one more load
proc smu_nearest_tree_net { nets x y limit } {
  set best ""
  set best_distance ""
  foreach net $nets {
    if { [smu_net_loads $net] >= $limit } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Make room in a buffer tree near a point: the tree net with the most loads, the one nearest the point among equals,
# hands the half of its loads nearest the point (at least one) to a new buffer beside them
# Whatever the net, the tree gains room for limit - 1 loads. Returns the new buffer, or nothing when the tree has no
# load.
proc smu_add_tree_room { nets x y limit } {
  set block [ord::get_db_block]
  set best ""
  set best_key ""
  foreach net $nets {
    set count [smu_net_loads $net]
    if { $count == 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set key [list [expr { -$count }] [expr { abs($pin_x - $x) + abs($pin_y - $y) }]]
      if { $best_key == "" || [lindex $key 0] < [lindex $best_key 0] ||
           ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
        set best $net
        set best_key $key
      }
    }
  }
  if { $best == "" } {
    return ""
  }
  set loads {}
  set driver ""
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend loads [list [expr { abs($pin_x - $x) + abs($pin_y - $y) }] $pin_x $pin_y $iterm]
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set loads [lrange [lsort -integer -index 0 $loads] 0 [expr { max(1, [llength $loads] / 2) - 1 }]]
  if { $driver != "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    set master [$driver getMaster]
  } else {
    set master [[$block getDb] findMaster sg13g2_buf_4]
  }
  set buffer_x 0
  set buffer_y 0
  foreach load $loads {
    incr buffer_x [lindex $load 1]
    incr buffer_y [lindex $load 2]
  }
  set buffer_x [expr { $buffer_x / [llength $loads] }]
  set buffer_y [expr { $buffer_y / [llength $loads] }]
  if { ![info exists ::smu_room_count] } {
    set ::smu_room_count 0
  }
  set buffer [odb::dbInst_create $block $master "enable_room_$::smu_room_count"]
  set net [odb::dbNet_create $block "enable_room_net_$::smu_room_count"]
  incr ::smu_room_count
  $net setSigType [$best getSigType]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Place each clock gate at the centre of its registers, with a copy for each further region they cover
# A copy has the gate's master and CLK net and drives the registers of one region. Its GATE and SCE pins go on the
# nearest net with room in the buffer tree of the gate's own, so that they carry the same signals: scan_en reaches the
# gates through a tree of buffers whose leaf nets are often full. The gate keeps the region nearest to where placement
# put it. Where an enable tree has too little room for the copies, its fullest net hands half of its loads to a new
# buffer, so that no enable goes over the fanout limit. Run full-13 widened the regions instead: bank 3's s4 gate took
# regions up to 391 um, and one leaf of its copy reached a register 280 um from the other five, with 215 ps of slew at
# the typical corner against sign-off's 150 ps. On full-13's placement the room takes 9 buffers and no gate is widened;
# regions are widened now only when a tree has no load. A region of fewer than least registers joins the region
# nearest to it instead of taking a copy, since each copy stretches the enable wires: in run full-07 the first copy of a
# port's store gate ended 0.71 ns short of setup at its GATE pin after the tree.
proc smu_place_clock_gates { span limit least } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before [smu_gated_clock_map]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }

  set moved 0
  set copies 0
  set widened 0
  set room_buffers 0
  set trees [dict create]
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }

    # Find the regions and merge regions of fewer than least registers into their nearest neighbours
    set gate_span [expr { $span * $dbu }]
    set regions [smu_merge_small_regions [smu_gate_regions $sinks $gate_span] $least $gate_span]

    # Count the room for more loads in the trees of the enables, and make room where a tree has too little
    lassign [$gate getLocation] gate_x gate_y
    set room ""
    foreach pin {GATE SCE} {
      set root [smu_buffer_tree_root [[$gate findITerm $pin] getNet]]
      while { 1 } {
        if { ![dict exists $trees [$root getName]] } {
          dict set trees [$root getName] [smu_buffer_tree_nets $root]
        }
        set nets($pin) [dict get $trees [$root getName]]
        set spare 0
        foreach net $nets($pin) {
          incr spare [expr { max(0, $limit - [smu_net_loads $net]) }]
        }
        if { $spare >= [llength $regions] - 1 || [smu_add_tree_room $nets($pin) $gate_x $gate_y $limit] == "" } {
          break
        }
        dict unset trees [$root getName]
        incr room_buffers
      }
      set room [expr { $room == "" ? $spare : min($room, $spare) }]
    }

    # Widen the regions where the enables still have too little room
    if { [llength $regions] - 1 > $room } {
      incr widened
    }
    while { [llength $regions] - 1 > $room } {
      set gate_span [expr { $gate_span * 1.25 }]
      set regions [smu_merge_small_regions [smu_gate_regions $sinks $gate_span] $least $gate_span]
    }

    # Find each region's centre and the one nearest the gate
    lassign [$gate getLocation] gate_x gate_y
    set centres {}
    set nearest 0
    set nearest_distance ""
    foreach region $regions {
      set x 0
      set y 0
      foreach sink $region {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      set x [expr { $x / [llength $region] }]
      set y [expr { $y / [llength $region] }]
      set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
      if { $nearest_distance == "" || $distance < $nearest_distance } {
        set nearest [llength $centres]
        set nearest_distance $distance
      }
      lappend centres [list $x $y]
    }

    # Add a copy for every other region and move its registers over
    set master [$gate getMaster]
    set number 0
    foreach region $regions centre $centres {
      lassign $centre x y
      if { $number == $nearest } {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_copy$number"]
        set net [odb::dbNet_create $block "[$output getName]_copy$number"]
        $net setSigType CLOCK
        [$inst findITerm CLK] connect [[$gate findITerm CLK] getNet]
        foreach pin {GATE SCE} {
          [$inst findITerm $pin] connect [smu_nearest_tree_net $nets($pin) $x $y $limit]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $region {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }

      # Centre the cell on its registers
      $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $inst setPlacementStatus PLACED
      incr number
    }
    incr moved
    if { [llength $regions] > 1 } {
      puts [format "Clock gate %s: %d registers in %d regions, cut at %.0f um" [$gate getName] [llength $sinks] \
        [llength $regions] [expr { $gate_span / $dbu }]]
    }
  }

  # Check that every register still has a gate with the same master, clock and enables
  set after [smu_gated_clock_map]
  if { [dict size $after] != [dict size $before] } {
    utl::error FLW 40 "Clock gates drive [dict size $after] register pins after the split, against [dict size $before]"
  }
  dict for {pin inputs} $before {
    if { ![dict exists $after $pin] || [dict get $after $pin] != $inputs } {
      utl::error FLW 41 "Register pin $pin has lost its clock gate's inputs ($inputs)"
    }
  }
  puts [format "Clock gates: %d moved to their registers, %d copies added, %d buffers added for room in their \
    enables, %d with wider regions for their enables" $moved $copies $room_buffers $widened]
  return $copies
}

# Report the fanout of the clock gates' GATE and SCE nets and the slew at those pins
proc smu_report_gate_enables { limit max_slew } {
  set nets [dict create]
  set worst_slew 0
  set slow_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin {GATE SCE} {
      set net [[$inst findITerm $pin] getNet]
      dict set nets [$net getName] $net
      set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
      set worst_slew [expr { max($worst_slew, $slew) }]
      if { $slew > $max_slew } {
        incr slow_pins
      }
    }
  }
  set worst 0
  set over 0
  set longest 0
  set longest_name ""
  dict for {name net} $nets {
    set loads [smu_net_loads $net]
    set worst [expr { max($worst, $loads) }]
    if { $loads > $limit } {
      puts "Clock gate enable net $name has $loads loads"
      incr over
    }

    # Measure the half perimeter of the net's pins
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $length > $longest } {
      set longest $length
      set longest_name $name
    }
  }
  puts [format "Clock gate enables: %d nets, at most %d loads, %d over %d; slew at most %.3f ns, %d pins over %.1f ns" \
    [dict size $nets] $worst $over $limit $worst_slew $slow_pins $max_slew]
  puts [format "Clock gate enables: longest net %s, %.0f um across its pins" $longest_name \
    [expr { $longest / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  return [expr { $over + $slow_pins }]
}
