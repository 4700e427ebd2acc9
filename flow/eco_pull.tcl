# Pull a buffer next to the gate that drives it, where the gate reaches it over a long wire on a failing setup path
#
# Placement and the earlier repairs leave some buffers at the far end of a long wire from a gate of the smallest
# size, which the kit offers in no larger size (sg13g2_nand3_1, sg13g2_nand4_1, sg13g2_o21ai_1). On full-24's second
# round the three endpoints left, -0.090 ns on bank 0's s5_word[29] and -0.025 and -0.013 ns on bank 1's s5_word[31]
# and [30], each ran through such a pair: an o21ai_1 driving 41 fF of wire to a sg13g2_buf_8 (0.656 ns of slew at its
# input; 0.314 ns in the gate and 0.326 ns in the buffer), and a nand3_1 driving 32 fF to a sg13g2_buf_4 (0.459 ns;
# 0.418 and 0.273 ns). Data repair sizes, swaps, clones and removes buffers but does not move one, and the later
# rounds' setup repair stopped early on RSZ-0074.
#
# For the worst path of each failing endpoint, a buffer whose input net has it as its only load, and whose driver is a
# standard cell more than the given distance away, is moved onto its driver's place (the stage's legalization then
# places it beside the driver). Both of its nets take placement estimates, and the move is kept when the endpoint's
# setup slack gains more than the margin; otherwise the buffer goes back. The moved buffer's nets are returned, to be
# routed again with the other changed nets.

proc smu_pull_buffers { distance_um margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $distance_um * $dbu }]

  # Collect the candidates first: a path's points are not read again once the design has changed
  set candidates {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "input" || [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if { [dict exists $seen $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
           [$inst isDoNotTouch] || [$inst getPlacementStatus] != "PLACED" } {
        continue
      }
      dict set seen $name 1
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      if { $in_net == "NULL" || $out_net == "NULL" || [$in_net isDoNotTouch] || [$out_net isDoNotTouch] } {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$in_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
          incr loads
        }
      }
      if { $driver == "" || $loads != 1 || [[$driver getMaster] isBlock] || [llength [$in_net getBTerms]] > 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [$driver getLocation] dx dy
      if { abs($x - $dx) + abs($y - $dy) > $limit } {
        lappend candidates [list $inst $driver $endpoint]
      }
    }
  }

  # Move each candidate, time it on placement estimates of its two nets, and keep or take back the move
  set changed {}
  set moved 0
  foreach candidate $candidates {
    lassign $candidate inst driver endpoint
    set name [$inst getName]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set far [expr { abs($x - $dx) + abs($y - $dy) }]
    set timing_nets [list [get_nets -of_objects [get_pins $name/A]] [get_nets -of_objects [get_pins $name/X]]]
    set before [smu_skew_worst -to [get_pins $endpoint] max]
    $inst setLocation $dx $dy
    foreach timing_net $timing_nets {
      est::estimate_parasitic_net $timing_net
    }
    sta::delays_invalid
    set after [smu_skew_worst -to [get_pins $endpoint] max]
    set verdict "kept"
    if { $after <= $before + $margin } {
      $inst setLocation $x $y
      foreach timing_net $timing_nets {
        est::estimate_parasitic_net $timing_net
      }
      sta::delays_invalid
      set verdict "put back"
    } else {
      lappend changed {*}$timing_nets
      incr moved
    }
    puts [format "Pull buffers: %s (%s) %.0f um from its driver %s (%s): endpoint %s %.3f to %.3f ns, %s" $name \
      [[$inst getMaster] getName] [expr { $far / double($dbu) }] [$driver getName] [[$driver getMaster] getName] \
      $endpoint $before $after $verdict]
  }
  puts "Pull buffers: [llength $candidates] candidates, $moved moved"
  return $changed
}
