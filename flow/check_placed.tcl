# Placed database checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Check that every endpoint is constrained and every input has a delay
puts "Checking constraints"
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report "\n"] {
  if {[string match "Warning:*" $line]} {
    fail "check_setup: $line"
  }
}
puts $setup_report

# Check the macros: placed, fixed, inside the core, legal orientation, on the grid, apart
puts "Checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"
if {[llength $macros] == 0} {
  fail "no macros found"
}

# Check that every supply pin is on a supply net
# Apply the grid's global connections first: cells that placement added are connected only by the final report.
puts "Checking supply pins"
global_connect
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "Supply pins checked: $supply_pins"

# Check that the grid reaches every instance
# Before detailed placement the cells sit across the rails, and check_power_grid reports each one as unconnected.
# On such a database, with most cells off the rows, check only the grid and the fixed macros (-floorplanning). A
# legalized database gets the full check, so a few cells left off the rows fail it.
puts "Checking the power grid"
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [lindex [$row getOrigin] 1] 1
}
set placed_cells 0
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    incr placed_cells
    if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
      incr off_row
    }
  }
}
set grid_options {}
if {$off_row > $placed_cells / 2} {
  puts "$off_row cells are off the rows: checking the grid and the fixed macros only"
  set grid_options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
    file delete -force $error_file
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options -error_file $error_file} result]} {
      fail "power grid of [$net getName]: $result"
    } elseif {[file exists $error_file] && [file size $error_file] > 0} {
      fail "power grid of [$net getName] leaves nodes unconnected, see $error_file"
    }
  }
}

puts "Checks done, $failures failed"
