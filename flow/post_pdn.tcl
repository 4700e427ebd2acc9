# Rail via stacks and reserved tracks
source [file join [file dirname [info script]] floorplan_util.tcl]
floorplan_load

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [dict get $::floorplan_grid top_layer]]

# Find the kit's single-cut vias of the stack
set stack_vias {}
foreach name {Via1_XX Via2_XX Via3_XX} {
  lappend stack_vias [$tech findVia $name]
}
set upper_via [$tech findVia Via4_XX]
set top_via [$tech findVia TopVia1EWNS]

# Measure the stack's pads from the vias
# Two cuts side by side at one cut pitch; the pads of each level are joined by one rectangle.
set cut_offset [expr { [[$tech findLayer Metal2] getPitch] / 2 }]
set pad_half_width 0
set pad_half_height 0
foreach box [$upper_via getBoxes] {
  if { [[$box getTechLayer] getType] == "ROUTING" } {
    set pad_half_width [expr { max($pad_half_width, [$box xMax]) }]
    set pad_half_height [expr { max($pad_half_height, [$box yMax]) }]
  }
}
set top_pad_half 0
set top_metal_half 0
foreach box [$top_via getBoxes] {
  if { [[$box getTechLayer] getName] == "Metal5" } {
    set top_pad_half [$box yMax]
  } elseif { [$box getTechLayer] == $top_layer } {
    set top_metal_half [$box yMax]
  }
}
set stack_half_width [expr { $cut_offset + $pad_half_width }]

# Find the clear Metal5 positions
# A Metal5 pad centred there leaves a full wire width and spacing free on every reserved track.
set m5_reserved [reserved_tracks Metal5]
set m4_reserved [reserved_tracks Metal4]
set m5_keep [expr { [reserved_clearance Metal5] + max($top_pad_half, $pad_half_height) }]
set m4_keep [expr { [reserved_clearance Metal4] + $stack_half_width }]
set m5_grid [$block findTrackGrid [$tech findLayer Metal5]]
set clear_positions {}
set reserved_index 0
foreach y [$m5_grid getGridY] {
  while { $reserved_index < [llength $m5_reserved] - 1 && [lindex $m5_reserved [expr { $reserved_index + 1 }]] <= $y } {
    incr reserved_index
  }
  set below [lindex $m5_reserved $reserved_index]
  set above [lindex $m5_reserved [expr { min($reserved_index + 1, [llength $m5_reserved] - 1) }]]
  if { abs($y - $below) >= $m5_keep && abs($above - $y) >= $m5_keep } {
    lappend clear_positions $y
  }
}

# Return the clear Metal5 position nearest to a rail
proc nearest_clear { positions y } {
  set low 0
  set high [expr { [llength $positions] - 1 }]
  while { $high - $low > 1 } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $positions $middle] < $y } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set a [lindex $positions $low]
  set b [lindex $positions $high]
  return [expr { abs($a - $y) <= abs($b - $y) ? $a : $b }]
}

# Return the clear Metal5 position nearest to a rail whose TopVia1 pad stays inside the strap
# A pad that overhangs the strap's end leaves TopMetal1 narrower than TM1.a allows: full-05 had 46 such ends on the
# core's bottom rail.
proc landing_in_strap { positions y low high } {
  set landing [nearest_clear $positions $y]
  if { $landing >= $low && $landing <= $high } {
    return $landing
  }
  set best ""
  foreach position $positions {
    if { $position >= $low && $position <= $high && ($best == "" || abs($position - $y) < abs($best - $y)) } {
      set best $position
    }
  }
  if { $best == "" } {
    utl::error FLW 32 "no clear Metal5 position inside the TopMetal1 strap near y = [expr { $y / 1000.0 }] um"
  }
  return $best
}

# Return whether a Metal4 column leaves the reserved Metal4 tracks free
proc column_clear { reserved x keep } {
  foreach track $reserved {
    if { abs($track - $x) < $keep } {
      return 0
    }
  }
  return 1
}

# Remove the stacks that pdngen built on the rails
# A stack is its vias and the Metal2 to Metal5 patches between them, all outside the SRAMs.
set srams [sram_instances]
set stack_layers [lmap name {Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]
set removed 0
foreach net_name {VDD VSS} {
  set rail_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
      } elseif { [lsearch $stack_layers [$box getTechLayer]] >= 0 } {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        continue
      }
      set inside 0
      foreach inst $srams {
        set bbox [$inst getBBox]
        if { $x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax] } {
          set inside 1
        }
      }
      if { !$inside } {
        lappend rail_vias $box
      }
    }
  }
  foreach box $rail_vias {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "Removed $removed pdngen via and patch shapes on the rails"

# Drop a stack from each rail to each TopMetal1 strap of its net
set stacks 0
set stepped 0
set unconnected 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [$box getWireShapeType] == "FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { [$box getTechLayer] == $top_layer } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    set y [expr { ($rail_y0 + $rail_y1) / 2 }]
    set found 0
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set x [expr { ($strap_x0 + $strap_x1) / 2 }]
      if { $x - $stack_half_width < $rail_x0 || $x + $stack_half_width > $rail_x1 || $y < $strap_y0 || $y > $strap_y1 } {
        continue
      }
      if { ![column_clear $m4_reserved $x $m4_keep] } {
        utl::error FLW 30 "TopMetal1 strap at x = [expr { $x / 1000.0 }] um puts its stacks on a reserved Metal4 track"
      }
      set landing [landing_in_strap $clear_positions $y [expr { $strap_y0 + $top_metal_half }] \
        [expr { $strap_y1 - $top_metal_half }]]

      # Draw Metal1 to Metal4 at the rail
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via [expr { $x - $cut_offset }] $y STRIPE
        odb::dbSBox_create $swire $via [expr { $x + $cut_offset }] $y STRIPE
      }
      foreach layer_name {Metal2 Metal3} {
        odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr { $x - $stack_half_width }] \
          [expr { $y - $pad_half_height }] [expr { $x + $stack_half_width }] [expr { $y + $pad_half_height }] STRIPE
      }

      # Step on Metal4 to the clear Metal5 position
      odb::dbSBox_create $swire [$tech findLayer Metal4] [expr { $x - $stack_half_width }] \
        [expr { min($y, $landing) - $pad_half_height }] [expr { $x + $stack_half_width }] \
        [expr { max($y, $landing) + $pad_half_height }] STRIPE

      # Draw Metal4 to TopMetal1 at the landing
      odb::dbSBox_create $swire $upper_via [expr { $x - $cut_offset }] $landing STRIPE
      odb::dbSBox_create $swire $upper_via [expr { $x + $cut_offset }] $landing STRIPE
      odb::dbSBox_create $swire [$tech findLayer Metal5] [expr { $x - $stack_half_width }] \
        [expr { $landing - $top_pad_half }] [expr { $x + $stack_half_width }] [expr { $landing + $top_pad_half }] STRIPE
      odb::dbSBox_create $swire $top_via $x $landing STRIPE

      incr stacks
      if { $landing != $y } {
        incr stepped
      }
      set found 1
    }
    if { !$found } {
      incr unconnected
    }
  }
}
puts "Rail via stacks: $stacks, of which $stepped step on Metal4 to a clear Metal5 position"
puts "Rails without a via stack: $unconnected"
if { $unconnected > 0 } {
  utl::error FLW 31 "$unconnected Metal1 rails have no via stack to TopMetal1"
}

# Block the reserved tracks for routing
# Each blockage is one wire wide, so the router keeps its spacing from the track as it would from a wire there.
set die [$block getDieArea]
set blockages 0
set layer [$tech findLayer Metal5]
set half [expr { [$layer getWidth] / 2 }]
foreach y $m5_reserved {
  odb::dbObstruction_create $block $layer [$die xMin] [expr { $y - $half }] [$die xMax] [expr { $y + $half }]
  incr blockages
}
set layer [$tech findLayer Metal4]
set half [expr { [$layer getWidth] / 2 }]
foreach x $m4_reserved {
  set spans [list [list [$die yMin] [$die yMax]]]
  foreach inst $srams {
    set box [$inst getBBox]
    if { $x + $half <= [$box xMin] || $x - $half >= [$box xMax] } {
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
    lassign $span low high
    odb::dbObstruction_create $block $layer [expr { $x - $half }] $low [expr { $x + $half }] $high
    incr blockages
  }
}
puts "Reserved tracks: [llength $m4_reserved] on Metal4, [llength $m5_reserved] on Metal5, $blockages routing blockages"
