# Useful skew on the routed database: move a clock gate to another net of the tree above the gates
#
# On full-14 the last four setup misses (bank 3's s5_word[28] to [31], -0.109 ns after both repair rounds) were
# launched by a copy of bank 3's s4 gate whose clock came 0.33 ns after the capturing s5 copy's: the leaf buffer of
# the tree above the gates that feeds the s4 copy hangs on a level-4 net carrying 0.306 pF of wire to loads 540 um
# away, and its input slew of 0.344 ns made it 0.22 ns slower than the leaf buffer of the s5 copy. Data repair cannot
# move a clock, and both rounds stopped at about -0.1 ns.
#
# For each clock gate that launches or captures a failing setup path, this step reads on the extracted parasitics the
# worst setup slack of the paths that its registers launch (launch) and capture, the gate's own enable check included
# (capture), and the worst hold slack of both sides at each corner. Moving the gate's clock pin from its net to another
# one shifts its registers' clock by d, the difference of the two drivers' output arrivals (the latest arrival for the
# slow corner, the earliest for the fast one): launch setup slack gains -d, capture setup slack gains d, and the hold
# slack of the side that setup gains loses as much at that corner. The candidates are the nets that already clock
# gates, whose driver lies within the given radius of the gate and which have room under the kit's fanout limit of 8
# (antenna diodes not counted). A move is kept when it raises the worse of the two setup sides by more than the
# margin, leaves the hold side that it shortens at least the hold floor at both corners, and keeps every register clock
# of the clock within the span and insertion limits given at the slow corner. The hold repair that follows takes the
# hold side back to its margin.
#
# Until full-22 a move had to keep the gate's registers between the earliest and the latest register clock. On
# full-22's first round that span (1.997 to 2.480 ns) barred the only later nets within reach of bank 1's s5 copies
# (delaynet_12_clk, +0.439 ns), and the round ended at -0.206 ns on the s5_word endpoints that those copies capture.
# The limits are now those of the clock tree itself, less a margin for the routing of the moved nets.
#
# The step returns the nets on both sides of each move. Their extracted parasitics no longer fit them, and the caller
# gives them placement estimates before the repair that follows; they are then routed again with the other changed
# nets, and the round's closing extraction reads the result. On the
# database of full-14's second repair round (run skew-01) the step moved the s4 copy from the leaf net of
# clkbuf_leaf_26_clk to that of clkbuf_leaf_28_clk, 158 um from it, 0.172 ns earlier at the slow corner (0.106 ns at
# the fast one), and the s5_word endpoints went from -0.116 to 0.086 ns before routing.

# Return the instance that drives a net, or nothing
proc smu_skew_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc smu_skew_is_gate { inst } {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc smu_skew_is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] }]
}

# The clock gate whose tree clocks a register clock pin, found by walking back through buffers; or nothing
proc smu_skew_gate_of_clock_pin { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 30 && $net != "NULL" } { incr depth } {
    set driver [smu_skew_net_driver $net]
    if { $driver == "" } {
      return ""
    }
    if { [smu_skew_is_gate $driver] } {
      return $driver
    }
    if { ![smu_skew_is_buffer $driver] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock pins of the registers under a gate, through its buffer tree
proc smu_skew_gate_registers { gate } {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [smu_skew_is_buffer $inst] } {
        set output [[$inst findITerm [expr { [string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X" }]] \
          getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
        continue
      } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK" } {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Worst slack of the paths from or to a set of pins, at every corner or at one, or 1e9 without a path
proc smu_skew_worst { option pins min_max { scene "" } } {
  set scenes {}
  if { $scene != "" } {
    set scenes [list -scenes $scene]
  }
  set path [lindex [find_timing_paths $option $pins -path_delay $min_max -group_path_count 1 {*}$scenes] 0]
  if { $path == "" } {
    return 1e9
  }
  return [get_property $path slack]
}

# Loads of a net without antenna diodes
proc smu_skew_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  return $loads
}

# Clock arrival at a buffer's output: the latest, at the slow corner (max), or the earliest, at the fast corner (min)
proc smu_skew_output_arrival { inst min_max } {
  set name [expr { [string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X" }]
  return [get_property [get_pins [$inst getName]/$name] arrival_${min_max}_rise]
}

# Register clock arrivals of a clock at the slow corner: {earliest latest}
proc smu_skew_register_span { clock_name } {
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" } {
      continue
    }
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  return [list $earliest $latest]
}

# Delay a clock gate that captures a failing path by a delay cell on its clock pin, and return the new net, the
# shift and the worse setup side, or nothing
# This serves where no net of the tree within reach arrives late enough. On full-22's first round the s5 copies of
# bank 1 had over 1.1 ns of setup slack on the paths that their registers launch and no net later than their own
# within 200 um. Each delay cell is tried in turn, timed with a placement estimate of the new net, and the one that
# gains most within the same limits as a move is kept if it beats the best move. The cell and its net are marked do-not-touch, so that the data
# repair does not take the delay out again, and the caller releases them with the clock network.
proc smu_skew_delay_gate { gate feed launch capture to_beat hold_floor hold_capture reg_span span span_limit insertion_limit } {
  lassign $hold_capture hold_slow hold_fast
  lassign $reg_span reg_early reg_late
  lassign $span earliest latest
  set block [ord::get_db_block]
  set clk_iterm [$gate findITerm CLK]
  set clk_pin [get_pins [$gate getName]/CLK]
  set before_max [get_property $clk_pin arrival_max_rise]
  set before_min [get_property $clk_pin arrival_min_rise]

  # Insert the first delay cell next to the gate
  # The cell is made and connected in the database, as the moves are, and not by the resizer: after a move in the
  # same step the resizer's insert_buffer stopped with EST-0104 (inconsistent parasitics state) on full-24's repair.
  # The stage's legalization places it.
  lassign [$gate getLocation] x y
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set index 0
  while { [$block findInst skew_delay_$index] != "NULL" || [$block findNet skew_delay_net_$index] != "NULL" } {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] skew_delay_$index]
  set net [odb::dbNet_create $block skew_delay_net_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $clk_iterm disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $net
  $clk_iterm connect $net
  $net setSigType CLOCK
  set timing_nets [list [get_nets -of_objects $clk_pin] [get_nets -of_objects [get_pins [$inst getName]/A]]]

  # Time each delay cell
  set best ""
  set best_value $to_beat
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    foreach timing_net $timing_nets {
      est::estimate_parasitic_net $timing_net
    }
    set shift [expr { [get_property $clk_pin arrival_max_rise] - $before_max }]
    set hold_shift [expr { [get_property $clk_pin arrival_min_rise] - $before_min }]
    set value [expr { min($launch - $shift, $capture + $shift) }]
    set span_early [expr { min($earliest, $reg_early + $shift) }]
    set span_late [expr { max($latest, $reg_late + $shift) }]
    set note ""
    if { $span_late - $span_early > $span_limit || $span_late > $insertion_limit } {
      set note [format ", register clocks %.3f to %.3f ns" $span_early $span_late]
    } elseif { $hold_slow - $shift < $hold_floor || $hold_fast - $hold_shift < $hold_floor } {
      set note ", under the hold floor"
    }
    puts [format "  delay %s: clock %+.3f ns (fast corner %+.3f ns), worse setup side %.3f ns%s" $cell $shift \
      $hold_shift $value $note]
    if { $note == "" && $value > $best_value } {
      set best $cell
      set best_value $value
      set best_shift $shift
    }
  }

  # Keep the best cell, or take the delay out again
  if { $best == "" } {
    $clk_iterm disconnect
    $clk_iterm connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return ""
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend ::smu_skew_delay_cells $inst
  return [list $timing_nets $best_shift $best_value]
}

# Give a delay cell that an earlier round put ahead of a clock gate a longer delay, and return its nets, the shift and
# the worse setup side, or nothing
# On full-24 the first round delayed bank 1's s5 copy 6 by sg13g2_dlygate4sd1_1 (skew_delay_0, +0.222 ns). Its
# routed extraction left the s5_word[31] endpoint that the copy captures at -0.078 ns, with 0.899 ns of setup on the
# paths that the copy's registers launch, and the second round's skew step left the gate alone since a delay cell is
# not a buffer. Each longer cell of the same list is tried in turn in place of the present one, timed on the
# extracted wires of the two nets (their pins move by less than a cell's width), and the one that gains most within
# the limits of a move is kept if it gains more than the margin.
proc smu_skew_resize_delay { gate delay launch capture to_beat hold_floor hold_capture reg_span span span_limit \
  insertion_limit } {
  lassign $hold_capture hold_slow hold_fast
  lassign $reg_span reg_early reg_late
  lassign $span earliest latest
  set clk_pin [get_pins [$gate getName]/CLK]
  set before_max [get_property $clk_pin arrival_max_rise]
  set before_min [get_property $clk_pin arrival_min_rise]
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set present [[$delay getMaster] getName]
  set index [lsearch -exact $cells $present]
  if { $index < 0 } {
    return ""
  }
  set best ""
  set best_value $to_beat
  foreach cell [lrange $cells [expr { $index + 1 }] end] {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    set shift [expr { [get_property $clk_pin arrival_max_rise] - $before_max }]
    set hold_shift [expr { [get_property $clk_pin arrival_min_rise] - $before_min }]
    set value [expr { min($launch - $shift, $capture + $shift) }]
    set span_early [expr { min($earliest, $reg_early + $shift) }]
    set span_late [expr { max($latest, $reg_late + $shift) }]
    set note ""
    if { $span_late - $span_early > $span_limit || $span_late > $insertion_limit } {
      set note [format ", register clocks %.3f to %.3f ns" $span_early $span_late]
    } elseif { $hold_slow - $shift < $hold_floor || $hold_fast - $hold_shift < $hold_floor } {
      set note ", under the hold floor"
    }
    puts [format "  longer delay %s: clock %+.3f ns (fast corner %+.3f ns), worse setup side %.3f ns%s" $cell $shift \
      $hold_shift $value $note]
    if { $note == "" && $value > $best_value } {
      set best $cell
      set best_value $value
      set best_shift $shift
    }
  }
  if { $best == "" } {
    $delay swapMaster [[ord::get_db] findMaster $present]
    return ""
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  lappend ::smu_skew_delay_cells $delay
  set nets [list [get_nets -of_objects [get_pins [$delay getName]/A]] [get_nets -of_objects $clk_pin]]
  return [list $nets $best_shift $best_value]
}

proc smu_skew_clock_gates { clock_name radius margin hold_floor span_limit insertion_limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $radius * $dbu }]

  # Gates that launch or capture a failing setup path
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if { $pin == "" || [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set clock ""
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
          set clock $iterm
        }
      }
      if { $clock == "" || [$clock getNet] == "NULL" } {
        continue
      }
      set gate [smu_skew_gate_of_clock_pin $clock]
      if { $gate != "" } {
        dict set gates [$gate getName] $gate
      }
    }
  }
  puts "Useful skew: [dict size $gates] clock gates launch or capture a failing setup path"

  # Candidate nets: nets of the tree above the gates that clock at least one gate
  set feeds [dict create]
  foreach inst [$block getInsts] {
    if { [smu_skew_is_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
      if { $net != "NULL" && [smu_skew_net_driver $net] != "" } {
        dict set feeds [$net getName] $net
      }
    }
  }
  lassign [smu_skew_register_span $clock_name] earliest latest
  puts [format "Useful skew: %d feed nets; register clocks from %.3f to %.3f ns at the slow corner" \
    [dict size $feeds] $earliest $latest]

  set moved 0
  set changed {}
  set ::smu_skew_delay_cells {}
  dict for {name gate} $gates {
    set clk_iterm [$gate findITerm CLK]
    set feed [$clk_iterm getNet]
    set feed_driver [smu_skew_net_driver $feed]
    set fed_by_delay [expr { $feed_driver != "" && [string match skew_delay_* [$feed_driver getName]] &&
      [string match sg13g2_dlygate* [[$feed_driver getMaster] getName]] }]
    if { $feed_driver == "" || (![smu_skew_is_buffer $feed_driver] && !$fed_by_delay) } {
      puts "Useful skew: $name is not fed by a buffer, left"
      continue
    }
    set registers [smu_skew_gate_registers $gate]
    if { [llength $registers] == 0 } {
      puts "Useful skew: $name clocks no register, left"
      continue
    }
    set gate_pins [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set launch [smu_skew_worst -from $registers max]
    set capture [smu_skew_worst -to [concat [get_cells -of_objects $registers] [get_cells $name]] max]
    set hold_launch [smu_skew_worst -from $registers min]
    set hold_capture [smu_skew_worst -to [concat [get_cells -of_objects $registers] [get_cells $name]] min]
    foreach scene {slow fast} {
      set hold_launch_$scene [smu_skew_worst -from $registers min $scene]
      set hold_capture_$scene [smu_skew_worst -to [concat [get_cells -of_objects $registers] [get_cells $name]] min \
        $scene]
    }
    set reg_early 1e9
    set reg_late -1e9
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      set reg_early [expr { min($reg_early, $arrival) }]
      set reg_late [expr { max($reg_late, $arrival) }]
    }
    set base [smu_skew_output_arrival $feed_driver max]
    set base_min [smu_skew_output_arrival $feed_driver min]
    set current [expr { min($launch, $capture) }]
    set report [format "Useful skew: %s on %s (%d registers): setup launch %.3f, capture %.3f ns, hold launch %.3f, \
capture %.3f ns" $name [$feed getName] [llength $registers] $launch $capture $hold_launch $hold_capture]

    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_value [expr { $current + $margin }]
    if { $fed_by_delay } {
      set delay [smu_skew_resize_delay $gate $feed_driver $launch $capture $best_value $hold_floor \
        [list $hold_capture_slow $hold_capture_fast] [list $reg_early $reg_late] [list $earliest $latest] \
        $span_limit $insertion_limit]
      if { $delay == "" } {
        puts "$report; its delay cell [$feed_driver getName] gains no more than $margin ns with a longer one"
        continue
      }
      lassign $delay delay_nets shift value
      set earliest [expr { min($earliest, $reg_early + $shift) }]
      set latest [expr { max($latest, $reg_late + $shift) }]
      lappend changed {*}$delay_nets
      puts [format "%s; delay cell %s now %s, clock %+.3f ns, worse setup side %.3f ns expected" $report \
        [$feed_driver getName] [[$feed_driver getMaster] getName] $shift $value]
      incr moved
      continue
    }
    dict for {candidate_name candidate} $feeds {
      if { $candidate_name == [$feed getName] || [smu_skew_loads $candidate] >= 8 } {
        continue
      }
      set driver [smu_skew_net_driver $candidate]
      if { ![smu_skew_is_buffer $driver] } {
        continue
      }
      lassign [$driver getLocation] x y
      if { abs($x - $gate_x) + abs($y - $gate_y) > $limit } {
        continue
      }
      set shift [expr { [smu_skew_output_arrival $driver max] - $base }]
      set hold_shift [expr { [smu_skew_output_arrival $driver min] - $base_min }]
      set value [expr { min($launch - $shift, $capture + $shift) }]
      set note ""
      set span_early [expr { min($earliest, $reg_early + $shift) }]
      set span_late [expr { max($latest, $reg_late + $shift) }]
      if { $span_late - $span_early > $span_limit || $span_late > $insertion_limit } {
        set note [format ", register clocks %.3f to %.3f ns" $span_early $span_late]
      } elseif { $hold_launch_fast + min($hold_shift, 0) < $hold_floor ||
                 $hold_capture_fast - max($hold_shift, 0) < $hold_floor ||
                 $hold_launch_slow + min($shift, 0) < $hold_floor || $hold_capture_slow - max($shift, 0) < $hold_floor } {
        set note ", under the hold floor"
      }
      puts [format "  candidate %s: %.0f um, clock %+.3f ns (fast corner %+.3f ns), worse setup side %.3f ns%s" \
        $candidate_name [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) }] $shift $hold_shift $value $note]
      if { $note != "" } {
        continue
      }
      if { $value > $best_value } {
        set best $candidate
        set best_value $value
        set best_shift $shift
      }
    }
    if { $capture < $launch && ($best == "" || $best_value < 0.0) } {
      set delay [smu_skew_delay_gate $gate $feed $launch $capture $best_value $hold_floor \
        [list $hold_capture_slow $hold_capture_fast] [list $reg_early $reg_late] [list $earliest $latest] \
        $span_limit $insertion_limit]
      if { $delay != "" } {
        lassign $delay delay_nets shift value
        set earliest [expr { min($earliest, $reg_early + $shift) }]
        set latest [expr { max($latest, $reg_late + $shift) }]
        lappend changed {*}$delay_nets
        puts [format "%s; delayed by %s, clock %+.3f ns, worse setup side %.3f ns expected" $report \
          [[lindex $::smu_skew_delay_cells end] getName] $shift $value]
        incr moved
        continue
      }
    }
    if { $best == "" } {
      puts "$report; no move gains more than $margin ns"
      continue
    }
    set earliest [expr { min($earliest, $reg_early + $best_shift) }]
    set latest [expr { max($latest, $reg_late + $best_shift) }]
    lappend changed [get_nets -of_objects [get_pins [$gate getName]/CLK]]
    $clk_iterm disconnect
    $clk_iterm connect $best
    lappend changed [get_nets -of_objects [get_pins [$gate getName]/CLK]]
    puts [format "%s; moved to %s, clock %+.3f ns, worse setup side %.3f ns expected" $report [$best getName] \
      $best_shift $best_value]
    incr moved
  }
  puts "Useful skew: $moved clock gates moved"
  return $changed
}
