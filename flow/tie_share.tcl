# Shared tie cells

# Return a tie cell's output net, or NULL when the tie keeps a net of its own
proc smu_tie_net { inst } {
  if { [$inst isDoNotTouch] } {
    return "NULL"
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return "NULL"
    }
  }
  return $net
}

# Let one tie cell drive up to max_fanout pins within a square of the core
# The floorplan's tie repair gives every constant pin a cell of its own, one for each flop without reset, while the
# kit's fanout limit is eight. Ties on macro pins and ports keep their own cells. Of each group, the tie nearest the
# middle of the loads drives them all.
proc smu_share_ties { max_fanout square_um } {
  set block [ord::get_db_block]
  set square [expr { round($square_um * [$block getDbUnitsPerMicron]) }]
  foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    # Sort the ties into squares by location
    set squares [dict create]
    set before 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != $master_name } {
        continue
      }
      incr before
      set net [smu_tie_net $inst]
      if { $net == "NULL" } {
        continue
      }
      lassign [$inst getLocation] x y
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      dict lappend squares [list [expr { $x / $square }] [expr { $y / $square }]] [list $x $inst $net $loads]
    }

    # Group the ties of each square from west to east
    set removed 0
    dict for {key items} $squares {
      set groups {}
      set group {}
      set fanout 0
      foreach item [lsort -integer -index 0 $items] {
        set item_fanout [llength [lindex $item 3]]
        if { [llength $group] > 0 && $fanout + $item_fanout > $max_fanout } {
          lappend groups $group
          set group {}
          set fanout 0
        }
        lappend group $item
        incr fanout $item_fanout
      }
      lappend groups $group

      foreach group $groups {
        if { [llength $group] < 2 } {
          continue
        }

        # Keep the tie nearest the middle of the loads
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach item $group {
          foreach iterm [lindex $item 3] {
            lassign [$iterm getAvgXY] found load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            incr loads
          }
        }
        set middle_x [expr { $sum_x / max($loads, 1) }]
        set middle_y [expr { $sum_y / max($loads, 1) }]
        set keeper ""
        set best 0
        foreach item $group {
          lassign [[lindex $item 1] getLocation] x y
          set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
          if { $keeper == "" || $distance < $best } {
            set keeper $item
            set best $distance
          }
        }

        # Move the other ties' loads to it and remove those ties
        set keeper_net [lindex $keeper 2]
        foreach item $group {
          if { [lindex $item 1] == [lindex $keeper 1] } {
            continue
          }
          foreach iterm [lindex $item 3] {
            $iterm disconnect
            $iterm connect $keeper_net
          }
          odb::dbInst_destroy [lindex $item 1]
          odb::dbNet_destroy [lindex $item 2]
          incr removed
        }
      }
    }
    puts [format "Tie cells %s: %d before, %d after sharing (fanout up to %d within %.0f um squares)" \
      $master_name $before [expr { $before - $removed }] $max_fanout $square_um]
  }
}
