# Floorplan check
# Run as: ODB_FILE=<2_floorplan.odb, or a placed database from 3_3_place_gp.odb on> openroad -no_init -exit flow/check_floorplan.tcl
source [file join [file dirname [info script]] floorplan_util.tcl]
floorplan_load

if { ![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)] } {
  puts "FAIL no database: set ODB_FILE"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0

proc report { name value ok } {
  global misses
  if { $ok } {
    puts [format "PASS %-34s %s" $name $value]
  } else {
    puts [format "FAIL %-34s %s" $name $value]
    incr misses
  }
}

proc near { a b } {
  return [expr { abs($a - $b) <= 1 }]
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap v $::floorplan_die { um_to_dbu $v }] die_x0 die_y0 die_x1 die_y1
lassign [lmap v $::floorplan_core { um_to_dbu $v }] core_x0 core_y0 core_x1 core_y1
set outline_ok [expr { [near [$die xMax] $die_x1] && [near [$die yMax] $die_y1] && [near [$core xMin] $core_x0] \
  && [near [$core yMin] $core_y0] && [near [$core xMax] $core_x1] && [near [$core yMax] $core_y1] }]
set core_w [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set core_h [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
report "die_um" [format "%.2f x %.2f" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]] $outline_ok
report "core_um" [format "%.2f x %.2f" $core_w $core_h] $outline_ok
set die_w [expr { [$die dx] / double($dbu) }]
set die_h [expr { [$die dy] / double($dbu) }]
report "core_aspect" [format "%.3f" [expr { $core_w / $core_h }]] [expr { abs($core_w / $core_h - 1.6) < 0.01 }]
report "die_aspect" [format "%.4f" [expr { $die_w / $die_h }]] [expr { abs($die_w / $die_h - 1.6) < 0.001 }]

# Tell the floorplan database from a placed one
set cell_area 0.0
set macro_area 0.0
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
    if { [$inst isPlaced] } {
      incr placed_cells
    }
  }
}
# The floorplan stage places only the tie cells of the tie fanout repair.
set placed [expr { $placed_cells > [llength $cells] / 2 }]

# Tell a legalized database from a globally placed one
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach inst $cells {
  if { [$inst isPlaced] && ![dict exists $row_bottoms [[$inst getBBox] yMin]] } {
    incr off_row
  }
}
# A database with most cells off the rows is taken as globally placed. On any other placed database every cell must
# sit on a row, so that a legalization miss is not mistaken for global placement.
set legalized [expr { $placed && $off_row <= $placed_cells / 2 }]
set stage [expr { !$placed ? "floorplan" : ($legalized ? "legalized" : "globally placed") }]
puts [format "     %s database: %d of %d cells placed, %d off the rows" $stage $placed_cells [llength $cells] $off_row]
if { $placed } {
  report "cells_unplaced" [expr { [llength $cells] - $placed_cells }] [expr { $placed_cells == [llength $cells] }]
}
if { $legalized } {
  report "cells_off_rows" $off_row [expr { $off_row == 0 }]
}

# Measure the utilization
# The starting utilization is judged on the floorplan database, after scan replacement and tie repair. Placement
# repair adds buffers and upsizes cells, so the placed figure is only reported.
set core_area [expr { $core_w * $core_h }]
set sized [expr { ($::floorplan_cell_area + $macro_area) / $core_area }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
report "sized_utilization" [format "%.3f (target %.2f)" $sized $::floorplan_utilization] \
  [expr { abs($sized - $::floorplan_utilization) < 0.01 }]
set figures [format "%.3f (cells %.0f um2, %.0f sized, macros %.0f um2, core %.0f um2)" $utilization $cell_area \
  $::floorplan_cell_area $macro_area $core_area]
if { $placed } {
  puts [format "INFO %-34s %s" "placed_utilization" $figures]
} else {
  report "starting_utilization" "$figures, target $::floorplan_utilization +/- 0.015" \
    [expr { abs($utilization - $::floorplan_utilization) <= 0.015 }]
}

# Check the macros
set sites [dict create]
foreach site $::floorplan_macros {
  lassign $site role bank master x y orient
  dict set sites $master $bank [list $role [um_to_dbu $x] [um_to_dbu $y] $orient]
}
set srams [sram_instances]
set macro_misses 0
foreach inst $srams {
  set master [[$inst getMaster] getName]
  set bank [bank_of [$inst getName]]
  if { ![dict exists $sites $master $bank] } {
    incr macro_misses
    continue
  }
  lassign [dict get $sites $master $bank] role x y orient
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  puts [format "     bank %d %-6s %-44s (%.2f, %.2f) %s %s" $bank $role [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient] $status]
  if { ![near [$box xMin] $x] || ![near [$box yMin] $y] || [$inst getOrient] != $orient \
    || ($status != "FIRM" && $status != "LOCKED" && $status != "COVER") } {
    incr macro_misses
  }
}
report "macros_placed" "[llength $srams] of [llength $::floorplan_macros]" \
  [expr { [llength $srams] == [llength $::floorplan_macros] }]
report "macro_position_orientation_misses" $macro_misses [expr { $macro_misses == 0 }]

# Check the halos
set halo [um_to_dbu $::floorplan_halo]
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
set halo_cells 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr halo_cells
      break
    }
  }
}
set halo_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr halo_rows
      break
    }
  }
}
# Global placement also spreads cells over the halos. The halos hold no rows, so legalization moves those cells out.
if { $placed && !$legalized } {
  puts [format "INFO %-34s %s" "cells_in_halos" "$halo_cells before legalization"]
} else {
  report "cells_in_halos" $halo_cells [expr { $halo_cells == 0 }]
}
report "rows_in_halos" $halo_rows [expr { $halo_rows == 0 }]

# Check the pins against the pin order
set expected [dict create S {} N {}]
foreach entry $::floorplan_pins {
  lassign $entry name side layer x y
  dict lappend expected $side [list $name $layer [um_to_dbu $x] [um_to_dbu $y]]
}
set pin_misses 0
set unplaced 0
set found [dict create S {} N {} ? {}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] == [$die yMin] } {
    set side S
  } elseif { [$box yMax] == [$die yMax] } {
    set side N
  } else {
    set side ?
  }
  dict lappend found $side [list [$bterm getName] [[$box getTechLayer] getName] $x]
}
foreach side {S N} {
  set want [lsort -integer -index 2 [dict get $expected $side]]
  set have [lsort -integer -index 2 [dict get $found $side]]
  set order_misses 0
  foreach w $want h $have {
    lassign $w want_name want_layer want_x
    lassign $h have_name have_layer have_x
    if { $want_name != $have_name || $want_layer != $have_layer || ![near $want_x $have_x] } {
      if { $order_misses < 3 && $want_name != {} && $have_name != {} } {
        puts "     $side edge: expected $want_name on $want_layer at [expr { $want_x / double($dbu) }], found $have_name on $have_layer at [expr { $have_x / double($dbu) }]"
      }
      incr order_misses
    }
  }
  set name [expr { $side == "S" ? "south_pin_order_misses" : "north_pin_order_misses" }]
  report $name "$order_misses of [llength $want]" [expr { $order_misses == 0 }]
}
set stray [llength [dict get $found ?]]
report "pins_off_north_south" $stray [expr { $stray == 0 }]
report "pins_unplaced" $unplaced [expr { $unplaced == 0 }]

# Check the routing layer settings
set layer_name {}
foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
  set level [$block $getter]
  set layer [$tech findRoutingLayer $level]
  lappend layer_name [expr { $layer == "NULL" ? "unset" : [$layer getName] }]
}
report "signal_layers" [join [lrange $layer_name 0 1] -] [expr { [lrange $layer_name 0 1] == {Metal2 TopMetal1} }]
report "clock_layers" [join [lrange $layer_name 2 3] -] [expr { [lrange $layer_name 2 3] == {Metal4 Metal5} }]

# Collect every drawn shape of the supply nets
# Each entry is: layer, box, net, and whether it is a via and where.
proc shape_boxes { } {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if { [$layer getType] == "ROUTING" } {
              lappend shapes [list [$layer getName] [expr { $x + [$part xMin] }] [expr { $y + [$part yMin] }] \
                [expr { $x + [$part xMax] }] [expr { $y + [$part yMax] }]]
            }
          }
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      foreach shape [$wire getShapes] {
        if { ![$shape isVia] } {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Count shapes on reserved tracks and on TopMetal2
set m4_reserved [reserved_tracks Metal4]
set m5_reserved [reserved_tracks Metal5]
set m4_clear [reserved_clearance Metal4]
set m5_clear [reserved_clearance Metal5]
set on_m4 0
set on_m5 0
set on_top2 0
set m4_period [expr { [lindex $m4_reserved 1] - [lindex $m4_reserved 0] }]
set m5_period [expr { [lindex $m5_reserved 1] - [lindex $m5_reserved 0] }]
set m4_first [lindex $m4_reserved 0]
set m5_first [lindex $m5_reserved 0]
foreach shape [shape_boxes] {
  lassign $shape layer x0 y0 x1 y1
  if { $layer == "TopMetal2" } {
    incr on_top2
  } elseif { $layer == "Metal5" } {
    set first [expr { int(ceil(double($y0 - $m5_clear - $m5_first) / $m5_period)) }]
    set track [expr { $m5_first + $first * $m5_period }]
    if { $track - $m5_clear < $y1 && $track + $m5_clear > $y0 } {
      incr on_m5
    }
  } elseif { $layer == "Metal4" } {
    set cx [expr { ($x0 + $x1) / 2 }]
    set cy [expr { ($y0 + $y1) / 2 }]
    set inside 0
    foreach inst $srams {
      set box [$inst getBBox]
      if { $cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax] } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    set first [expr { int(ceil(double($x0 - $m4_clear - $m4_first) / $m4_period)) }]
    set track [expr { $m4_first + $first * $m4_period }]
    if { $track - $m4_clear < $x1 && $track + $m4_clear > $x0 } {
      incr on_m4
    }
  }
}
report "shapes_on_reserved_metal4" $on_m4 [expr { $on_m4 == 0 }]
report "shapes_on_reserved_metal5" $on_m5 [expr { $on_m5 == 0 }]
report "shapes_on_topmetal2" $on_top2 [expr { $on_top2 == 0 }]

# Check that the reserved tracks are blocked
set blocked [dict create Metal4 0 Metal5 0]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer != "NULL" } {
    dict incr blocked [$layer getName]
  }
}
report "reserved_track_blockages" "Metal4 [dict get $blocked Metal4], Metal5 [dict get $blocked Metal5]" \
  [expr { [dict get $blocked Metal4] >= [llength $m4_reserved] && [dict get $blocked Metal5] >= [llength $m5_reserved] }]

# Join the touching shapes of a net
# Shapes on one layer that touch are one node, and a via joins the layers it spans.
proc shape_root { id } {
  while { $::shape_parent($id) != $id } {
    set ::shape_parent($id) $::shape_parent($::shape_parent($id))
    set id $::shape_parent($id)
  }
  return $id
}

proc shape_add { id layer x0 y0 x1 y1 } {
  set size $::shape_bucket_size
  for { set bx [expr { $x0 / $size }] } { $bx <= $x1 / $size } { incr bx } {
    for { set by [expr { $y0 / $size }] } { $by <= $y1 / $size } { incr by } {
      set key "$layer $bx $by"
      if { [info exists ::shape_bucket($key)] } {
        foreach entry $::shape_bucket($key) {
          lassign $entry other ox0 oy0 ox1 oy1
          if { $ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1 } {
            set a [shape_root $id]
            set b [shape_root $other]
            if { $a != $b } {
              set ::shape_parent($a) $b
            }
          }
        }
      }
      lappend ::shape_bucket($key) [list $id $x0 $y0 $x1 $y1]
    }
  }
}

# Return the rails of a net and those that reach none of its pins
# A rail counts as connected only through drawn shapes to a supply pin, as check_power_grid counts it.
proc trace_rails { net } {
  array unset ::shape_parent
  array unset ::shape_bucket
  set ::shape_bucket_size [um_to_dbu 20]
  set id 0
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set ::shape_parent($id) $id
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if { [$layer getType] == "ROUTING" } {
            shape_add $id [$layer getName] [expr { $x + [$part xMin] }] [expr { $y + [$part yMin] }] \
              [expr { $x + [$part xMax] }] [expr { $y + [$part yMax] }]
          }
        }
      } else {
        shape_add $id [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if { [$box getWireShapeType] == "FOLLOWPIN" } {
          lappend rails [list $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      incr id
    }
  }
  set pin_roots [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ::shape_parent($id) $id
        shape_add $id [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend pins $id
        incr id
      }
    }
  }
  if { [info exists pins] } {
    foreach pin $pins {
      dict set pin_roots [shape_root $pin] 1
    }
  }
  set unconnected {}
  foreach rail $rails {
    if { ![dict exists $pin_roots [shape_root [lindex $rail 0]]] } {
      lappend unconnected [lrange $rail 1 end]
    }
  }
  return [list [llength $rails] [dict size $pin_roots] $unconnected]
}

# Count the rails that reach no supply pin
set rails 0
set unconnected 0
set supply_pins_ok 1
foreach net_name {VDD VSS} {
  lassign [trace_rails [$block findNet $net_name]] net_rails pin_groups net_unconnected
  incr rails $net_rails
  incr unconnected [llength $net_unconnected]
  if { $pin_groups == 0 } {
    set supply_pins_ok 0
  }
  puts [format "     %s: %d rail segments, %d not connected" $net_name $net_rails [llength $net_unconnected]]
  foreach rail [lrange $net_unconnected 0 4] {
    puts [format "     %s rail (%.2f, %.2f) - (%.2f, %.2f) reaches no supply pin" $net_name \
      {*}[lmap v $rail { expr { $v / double($dbu) } }]]
  }
}
report "supply_pins" [expr { $supply_pins_ok ? "on VDD and VSS" : "missing" }] $supply_pins_ok
report "rail_segments" "$rails in [llength [$block getRows]] rows" [expr { $rails > 0 }]
report "unconnected_rails" $unconnected [expr { $unconnected == 0 }]

# Count the rail via stacks
# Each stack has one TopVia1 outside the SRAMs; it stepped on Metal4 if no Via1 sits on the rail below it.
set cut_offset [expr { [[$tech findLayer Metal2] getPitch] / 2 }]
set stacks 0
set stepped 0
foreach net_name {VDD VSS} {
  set rail_vias [dict create]
  set top_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getTechVia] == "NULL" } {
        continue
      }
      set via [$box getTechVia]
      lassign [$box getViaXY] x y
      set bottom [[$via getBottomLayer] getName]
      if { $bottom == "Metal1" } {
        dict set rail_vias "$x $y" 1
      } elseif { $bottom == "Metal5" && [[$via getTopLayer] getName] == "TopMetal1" } {
        lappend top_vias [list $x $y]
      }
    }
  }
  foreach point $top_vias {
    lassign $point x y
    set inside 0
    foreach inst $srams {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    incr stacks
    if { ![dict exists $rail_vias "[expr { $x - $cut_offset }] $y"] } {
      incr stepped
    }
  }
}
report "rail_via_stacks" "$stacks, $stepped stepped on Metal4" [expr { $stacks > 0 }]

# Run the grid check of the sign-off
# Apply the global connections first: cells that placement added have no supply net until then. Cells that are not
# legalized sit across the rails, so on the floorplan and the globally placed database only the grid and the fixed
# macros are checked (-floorplanning).
global_connect
if { [info exists ::env(REPORTS_DIR)] } {
  set report_dir $::env(REPORTS_DIR)
} else {
  set report_dir [file dirname [file normalize $::env(ODB_FILE)]]
}
set grid_options [expr { $legalized ? {} : {-floorplanning} }]
set grid_scope [expr { $legalized ? "shapes and instances" : "shapes and macros" }]
foreach net_name {VDD VSS} {
  set error_file [file join $report_dir [expr { $placed ? "floorplan_grid" : "start_grid" }]_$net_name.rpt]
  file delete -force $error_file
  if { [catch { check_power_grid -net $net_name {*}$grid_options -error_file $error_file } result] } {
    report "power_grid_$net_name" "$result, see $error_file" 0
  } elseif { [file exists $error_file] && [file size $error_file] > 0 } {
    report "power_grid_$net_name" "nodes unconnected, see $error_file" 0
  } else {
    report "power_grid_$net_name" "all $grid_scope connected" 1
  }
}

# Check the placement padding
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst $cells {
  if { [$inst isPlaced] } {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
}
set padding_misses 0
set padded_count 0
dict for {y row} $rows {
  set spans {}
  foreach inst $row {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [expr { [lsearch -exact $padded [[$inst getMaster] getName]] >= 0 }]]
  }
  set spans [lsort -integer -index 0 $spans]
  for { set i 0 } { $i < [llength $spans] - 1 } { incr i } {
    lassign [lindex $spans $i] a0 a1 a_padded
    lassign [lindex $spans [expr { $i + 1 }]] b0 b1 b_padded
    incr padded_count $a_padded
    if { ($a_padded || $b_padded) && $b0 - $a1 < $site_width } {
      incr padding_misses
    }
  }
}
report "padded_cells" $padded_count 1
if { $placed && !$legalized } {
  puts [format "INFO %-34s %s" "padding_misses" "$padding_misses before legalization"]
} else {
  report "padding_misses" $padding_misses [expr { $padding_misses == 0 }]
}

# Count the flops without a scan twin
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend scan_flops $inst
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
report "flops_without_scan" "$plain_flops of [expr { $plain_flops + [llength $scan_flops] }]" [expr { $plain_flops == 0 }]

# Return the chain elements that a net feeds through buffers
# Each element is a pair: flop (its SCD pin), latch (a lockup latch's D pin) or port (a scan_out port).
proc scan_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" } {
        lappend loads [list flop $inst]
      } elseif { $pin == "D" && [string match scan_lockup_* [$inst getName]] } {
        lappend loads [list latch $inst]
      } elseif { $pin == "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

# Trace the scan chains
# The chains are stitched after global placement, so the floorplan database has none yet. Each chain runs from
# scan_in[i] through the SCD pins, and through a lockup latch where it changes clock, to scan_out[i].
set chain_target 8
if { $placed } {
  set chained [dict create]
  set lengths {}
  set complete 0
  set lockups 0
  for { set i 0 } { $i < $chain_target } { incr i } {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    set net [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
    set end "no net on scan_in\[$i\]"
    set length 0
    while { $net != "NULL" } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        set end "[llength $loads] scan loads on [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind object
      set name [$object getName]
      if { $kind == "port" } {
        set end $name
        break
      }
      if { [dict exists $chained $name] } {
        set end "a loop at $name"
        break
      }
      dict set chained $name $i
      if { $kind == "latch" } {
        incr lockups
      } else {
        incr length
      }
      set net [[$object findITerm Q] getNet]
      set end "an open Q pin on $name"
    }
    lappend lengths $length
    if { $end == "scan_out\[$i\]" } {
      incr complete
    }
    puts [format "     chain %d: %d flops, to %s" $i $length $end]
  }
  set unchained 0
  foreach inst $scan_flops {
    if { ![dict exists $chained [$inst getName]] } {
      incr unchained
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  report "scan_chains" "$complete of $chain_target from scan_in to scan_out" [expr { $complete == $chain_target }]
  report "scan_chain_lengths" "$shortest to $longest flops" \
    [expr { $complete == $chain_target && $longest - $shortest <= 1 }]
  report "scan_flops_unchained" "$unchained of [llength $scan_flops]" [expr { $unchained == 0 }]
  puts [format "INFO %-34s %s" "scan_lockup_latches" $lockups]

  # Follow scan_en through its buffers to every scan enable pin
  set enable_nets [dict create]
  set bterm [$block findBTerm scan_en]
  set nets [expr { $bterm == "NULL" || [$bterm getNet] == "NULL" ? {} : [list [$bterm getNet]] }]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [[$iterm getMTerm] getName] == "A" && [string match sg13g2_buf_* $master] } {
        set output [[[$iterm getInst] findITerm X] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  set enable_misses 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if { $net == "NULL" || ![dict exists $enable_nets [$net getName]] } {
      incr enable_misses
    }
  }
  report "scan_enable_misses" "$enable_misses of [llength $scan_flops]" [expr { $enable_misses == 0 }]
}

# Report the verdict
if { $misses > 0 } {
  puts "Floorplan check FAILED: $misses misses"
  exit 1
}
puts "Floorplan check passed"
exit 0
