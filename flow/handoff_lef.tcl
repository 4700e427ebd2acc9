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

# Read the antenna areas of the cells' pins
# The database holds them in a form that its Tcl interface does not return, so they are read from the LEF files.
if { ![info exists ::env(HANDOFF_CELL_LEFS)] } {
  utl::error FLW 62 "Set HANDOFF_CELL_LEFS"
}
set cell_antenna [dict create]
foreach path $::env(HANDOFF_CELL_LEFS) {
  set stream [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> name] } {
      set macro $name
    } elseif { $macro != "" && [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { $pin != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
      set pin ""
    } elseif { $pin != "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind area] } {
      set key [list $macro $pin [string tolower $kind]]
      if { ![dict exists $cell_antenna $key] || [dict get $cell_antenna $key] < $area } {
        dict set cell_antenna $key $area
      }
    }
  }
  close $stream
}
if { [dict size $cell_antenna] == 0 } {
  utl::error FLW 63 "No antenna areas in $::env(HANDOFF_CELL_LEFS)"
}

# Return the rectangles of a net's wire on one layer
# A via contributes its enclosure on that layer, placed at the via's point.
proc wire_rects { net layer } {
  set rects {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $rects
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        if { [$shape getTechLayer] == $layer } {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] == $layer } {
          lappend rects [list [expr { [$point getX] + [$box xMin] }] [expr { [$point getY] + [$box yMin] }] \
            [expr { [$point getX] + [$box xMax] }] [expr { [$point getY] + [$box yMax] }]]
        }
      }
    }
  }
  return $rects
}

# Return the area covered by a list of rectangles
proc union_area { rects } {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set area 0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set low [lindex $xs $i]
    set high [lindex $xs [expr { $i + 1 }]]
    set spans [lsort -integer -index 0 [lmap rect $rects {
      if { [lindex $rect 0] > $low || [lindex $rect 2] < $high } continue
      list [lindex $rect 1] [lindex $rect 3]
    }]]
    set reach ""
    foreach span $spans {
      lassign $span start end
      if { $reach == "" || $start > $reach } {
        set area [expr { $area + ($high - $low) * ($end - $start) }]
        set reach $end
      } elseif { $end > $reach } {
        set area [expr { $area + ($high - $low) * ($end - $reach) }]
        set reach $end
      }
    }
  }
  return $area
}

# Sum the gate and diffusion areas on each signal pin's net, and measure the pin's own metal up to its first cut
# The pin's metal is every shape on the pin's layer that touches the pin without passing a via.
set um2 [expr { double($dbu) * $dbu }]
set pin_antenna [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName]]
    if { ![dict exists $cell_antenna [list {*}$key gate]] && ![dict exists $cell_antenna [list {*}$key diff]] } {
      utl::error FLW 64 "No antenna area for [join $key /] on the net of [$bterm getName]"
    }
    if { [dict exists $cell_antenna [list {*}$key gate]] } {
      set gate [expr { $gate + [dict get $cell_antenna [list {*}$key gate]] }]
    }
    if { [dict exists $cell_antenna [list {*}$key diff]] } {
      set diff [expr { $diff + [dict get $cell_antenna [list {*}$key diff]] }]
    }
  }
  set piece {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend piece [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set others [wire_rects $net $layer]
  set grown 1
  while { $grown } {
    set grown 0
    set rest {}
    foreach rect $others {
      lassign $rect x0 y0 x1 y1
      set touches 0
      foreach held $piece {
        lassign $held held_x0 held_y0 held_x1 held_y1
        if { $x0 <= $held_x1 && $held_x0 <= $x1 && $y0 <= $held_y1 && $held_y0 <= $y1 } {
          set touches 1
          break
        }
      }
      if { $touches } {
        lappend piece $rect
        set grown 1
      } else {
        lappend rest $rect
      }
    }
    set others $rest
  }
  dict set pin_antenna [$bterm getName] [dict create layer [$layer getName] gate $gate diff $diff \
    metal [expr { [union_area $piece] / $um2 }]]
}

# Add the antenna areas to each signal pin
set antenna_text ""
set pin ""
foreach line [split $pins_text "\n"] {
  append antenna_text $line "\n"
  if { [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] } {
    set pin $name
  }
  if { $pin == "" || ![dict exists $pin_antenna $pin] || ![regexp {^\s*USE\s} $line] } {
    continue
  }
  set layer [dict get $pin_antenna $pin layer]
  set gate [dict get $pin_antenna $pin gate]
  set diff [dict get $pin_antenna $pin diff]
  append antenna_text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;\n" [dict get $pin_antenna $pin metal] $layer]
  if { $diff > 0 } {
    append antenna_text [format "    ANTENNADIFFAREA %.4f LAYER %s ;\n" $diff $layer]
  }
  if { $gate > 0 } {
    append antenna_text "    ANTENNAMODEL OXIDE1 ;\n"
    append antenna_text [format "      ANTENNAGATEAREA %.4f LAYER %s ;\n" $gate $layer]
  }
  set pin ""
}
set pins_text "[string trimright $antenna_text "\n"]\n"

# Report the range of each area
set summary {}
foreach kind {gate diff metal} {
  set values [lmap values [dict values $pin_antenna] {
    set value [dict get $values $kind]
    if { $value <= 0 } continue
    set value
  }]
  if { [llength $values] } {
    lappend summary [format "%s on %d pins, %.4f to %.4f um2" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  } else {
    lappend summary "$kind on no pin"
  }
}
puts "Antenna areas of [dict size $pin_antenna] signal pins: [join $summary {; }]"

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
