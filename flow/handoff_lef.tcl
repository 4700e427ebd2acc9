# SMU abstract LEF
source [file join [file dirname [info script]] floorplan_util.tcl]
floorplan_load

foreach name {HANDOFF_DB HANDOFF_LEF} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 60 "Set $name"
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Write the pins with the abstract writer
# Its obstructions are one rectangle per layer, which would close the reserved tracks, so only its pins are kept.
set pins_lef $::env(HANDOFF_LEF).pins
write_abstract_lef -bloat_occupied_layers $pins_lef
set stream [open $pins_lef]
set abstract [read $stream]
close $stream
file delete $pins_lef
set obs_start [string first "\n  OBS\n" $abstract]
if { $obs_start < 0 } {
  utl::error FLW 61 "The abstract writer wrote no OBS section"
}
set pins_text [string range $abstract 0 $obs_start]

# Return boxes that cover the die outside the open boxes
# The die is cut into slabs across the open boxes' long side; neighbouring slabs with equal cover are merged.
proc cover_outside { die opens vertical } {
  if { $vertical } {
    set order {0 1 2 3}
  } else {
    set order {1 0 3 2}
  }
  lassign [lmap i $order { lindex $die $i }] a_low b_low a_high b_high
  set swapped {}
  set edges [list $a_low $a_high]
  foreach box $opens {
    lassign [lmap i $order { lindex $box $i }] a0 b0 a1 b1
    set a0 [expr { max($a0, $a_low) }]
    set a1 [expr { min($a1, $a_high) }]
    set b0 [expr { max($b0, $b_low) }]
    set b1 [expr { min($b1, $b_high) }]
    if { $a0 >= $a1 || $b0 >= $b1 } {
      continue
    }
    lappend swapped [list $a0 $b0 $a1 $b1]
    lappend edges $a0 $a1
  }
  set swapped [lsort -integer -index 0 $swapped]
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set run_start $a_low
  set run_cover {}
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set low [lindex $edges $i]
    set high [lindex $edges [expr { $i + 1 }]]
    set spans {}
    foreach box $swapped {
      lassign $box a0 b0 a1 b1
      if { $a0 > $low } {
        break
      }
      if { $a1 >= $high } {
        lappend spans [list $b0 $b1]
      }
    }
    set cover {}
    set reach $b_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span b0 b1
      if { $b0 > $reach } {
        lappend cover [list $reach $b0]
      }
      set reach [expr { max($reach, $b1) }]
    }
    if { $reach < $b_high } {
      lappend cover [list $reach $b_high]
    }
    if { $i > 0 && $cover != $run_cover } {
      foreach span $run_cover {
        lappend boxes [list $run_start [lindex $span 0] $low [lindex $span 1]]
      }
      set run_start $low
    }
    set run_cover $cover
  }
  foreach span $run_cover {
    lappend boxes [list $run_start [lindex $span 0] $a_high [lindex $span 1]]
  }
  return [lmap box $boxes { lmap i $order { lindex $box $i } }]
}

# Open the signal pins on Metal2 and the supply straps on TopMetal1
# A pin is kept clear by the layer's spacing on its three inner sides, so that a router can reach it.
set opens [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      dict lappend opens [$layer getName] [list [expr { [$box xMin] - $gap }] [expr { [$box yMin] - $gap }] \
        [expr { [$box xMax] + $gap }] [expr { [$box yMax] + $gap }]]
    }
  }
}

# Open the reserved Metal5 tracks across the whole block
set m5_half [reserved_clearance Metal5]
set m5_reserved [reserved_tracks Metal5]
foreach y $m5_reserved {
  dict lappend opens Metal5 [list [$die xMin] [expr { $y - $m5_half }] [$die xMax] [expr { $y + $m5_half }]]
}

# Open the reserved Metal4 tracks outside the SRAMs
# A track whose wire would overlap an SRAM is closed over that SRAM's height, as the floorplan's blockages are.
set m4_half [reserved_clearance Metal4]
set m4_wire_half [expr { [[$tech findLayer Metal4] getWidth] / 2 }]
set m4_reserved [reserved_tracks Metal4]
set srams [sram_instances]
foreach x $m4_reserved {
  set spans [list [list [$die yMin] [$die yMax]]]
  foreach inst $srams {
    set box [$inst getBBox]
    if { $x + $m4_wire_half <= [$box xMin] || $x - $m4_wire_half >= [$box xMax] } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span low high
      if { $low < [$box yMin] } {
        lappend cut [list $low [expr { min($high, [$box yMin]) }]]
      }
      if { $high > [$box yMax] } {
        lappend cut [list [expr { max($low, [$box yMax]) }] $high]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    dict lappend opens Metal4 [list [expr { $x - $m4_half }] [lindex $span 0] [expr { $x + $m4_half }] [lindex $span 1]]
  }
}

# Cover each routing layer outside its open areas
# Metal4 and Metal5 carry the layer's minimum width as their design-rule width. Otherwise a reader takes the strips
# between the tracks as wide metal, asks the wide spacing of a wire on the track and loses the track.
set um [expr { double($dbu) }]
set obs_text "  OBS\n"
set counts {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $name]
  set open_boxes [expr { [dict exists $opens $name] ? [dict get $opens $name] : {} }]
  set boxes [cover_outside $die_box $open_boxes [expr { [$layer getDirection] != "HORIZONTAL" }]]
  if { $name in {Metal4 Metal5} } {
    append obs_text [format "    LAYER %s DESIGNRULEWIDTH %.3f ;\n" $name [expr { [$layer getWidth] / $um }]]
  } else {
    append obs_text "    LAYER $name ;\n"
  }
  foreach box $boxes {
    append obs_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box { expr { $value / $um } }]]
  }
  lappend counts "$name [llength $boxes]"
}
append obs_text "  END\nEND smu\n\nEND LIBRARY\n"
puts "Obstruction rectangles: [join $counts {, }]"

# State the reserved tracks ahead of the macro
set m4_pitch [expr { [lindex $m4_reserved 1] - [lindex $m4_reserved 0] }]
set m5_pitch [expr { [lindex $m5_reserved 1] - [lindex $m5_reserved 0] }]
set note [format "# Reserved Metal4 tracks at x = %.3f + n * %.3f um, %d tracks to x = %.3f um, open outside the SRAMs\n" \
  [expr { [lindex $m4_reserved 0] / $um }] [expr { $m4_pitch / $um }] [llength $m4_reserved] [expr { [lindex $m4_reserved end] / $um }]]
append note [format "# Reserved Metal5 tracks at y = %.3f + n * %.3f um, %d tracks to y = %.3f um, open across the block\n" \
  [expr { [lindex $m5_reserved 0] / $um }] [expr { $m5_pitch / $um }] [llength $m5_reserved] [expr { [lindex $m5_reserved end] / $um }]]
append note [format "# Each reserved track is clear for %.3f um on Metal4 and %.3f um on Metal5 either side of its centre\n" \
  [expr { $m4_half / $um }] [expr { $m5_half / $um }]]
puts -nonewline $note

# Write the abstract
set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream $note$pins_text$obs_text
close $stream
puts "Wrote $::env(HANDOFF_LEF), [file size $::env(HANDOFF_LEF)] bytes"
