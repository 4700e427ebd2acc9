# Wires the router cannot read back

# Read one wire as the detailed router's reader does and return its non-orthogonal segments
# The reader ends a segment at a turn only when the point after the turn has no extension. A turn into an extended
# point therefore joins two segments into one diagonal, which the router stops on (DRT-1010). The router writes
# short paths that avoid this, but extraction orders each wire into long paths, where such turns are common.
# Each segment is listed as layer, begin and end in the router's order, then 1 if its two points follow each other
# in the wire, which makes it a real diagonal rather than one the reader made.
proc eco_wires_segments { decoder wire } {
  $decoder begin $wire
  set op [$decoder next]
  set layer ""
  set prev_layer ""
  set orthogonal 0
  set next_x -1
  set next_y -1
  set end_x -1
  set end_y -1
  set last {}
  set found {}
  while { $op != $odb::dbWireDecoder_END_DECODE } {
    if { $orthogonal } {
      set has_begin 1
      set begin_x $end_x
      set begin_y $end_y
    } else {
      set layer ""
      set has_begin 0
      set begin_x -1
      set begin_y -1
    }
    set has_end 0
    set orthogonal 0
    set adjacent 0
    set end_x -1
    set end_y -1
    while { 1 } {
      switch -- $op {
        0 - 1 - 2 - 3 {
          set prev_layer [$decoder getLayer]
          set layer [$prev_layer getName]
          set last {}
        }
        4 - 5 {
          if { $op == 4 } {
            lassign [$decoder getPoint] x y
          } else {
            lassign [$decoder getPoint_ext] x y
          }
          if { !$has_begin } {
            set begin_x $x
            set begin_y $y
            set has_begin 1
          } else {
            set adjacent [expr { $last == [list $begin_x $begin_y] }]
            set end_x $x
            set end_y $y
            set has_end 1
          }
          set last [list $x $y]
        }
        6 - 7 {
          if { $op == 6 } {
            set via [$decoder getVia]
          } else {
            set via [$decoder getTechVia]
          }
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
          if { $prev_layer == $top } {
            set layer [$bottom getName]
          } else {
            set layer [$top getName]
          }
          if { !$has_begin } {
            set begin_x $next_x
            set begin_y $next_y
            set has_begin 1
          }
        }
      }
      set op [$decoder next]

      # Look ahead as the reader does, at plain points only
      if { $op == $odb::dbWireDecoder_POINT && $has_end } {
        lassign [$decoder getPoint] x y
        set orthogonal [expr { ($begin_x == $end_x) != ($end_x == $x) }]
      }
      if { $op <= 3 || $op == 6 || $op == 7 || $op == $odb::dbWireDecoder_END_DECODE || $orthogonal } {
        if { $has_end } {
          set next_x $end_x
          set next_y $end_y
        } else {
          set next_x $begin_x
          set next_y $begin_y
        }
        break
      }
    }
    if { $has_end && $begin_x != $end_x && $begin_y != $end_y } {
      if { $begin_x > $end_x || $begin_y > $end_y } {
        lappend found [list $layer $end_x $end_y $begin_x $begin_y $adjacent]
      } else {
        lappend found [list $layer $begin_x $begin_y $end_x $end_y $adjacent]
      }
    }
  }
  return $found
}

# Find the signal nets with non-orthogonal segments, optionally listing them in a file
# Returns a dictionary from net name to its segments.
proc eco_wires_find { { list_file "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  set flagged [dict create]
  set wired 0
  set segments 0
  set real 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    incr wired
    set found [eco_wires_segments $decoder [$net getWire]]
    if { [llength $found] == 0 } {
      continue
    }
    dict set flagged [$net getName] $found
    incr segments [llength $found]
    foreach segment $found {
      incr real [lindex $segment 5]
    }
  }
  odb::delete_dbWireDecoder $decoder
  puts "Wires read back: $wired signal nets, [dict size $flagged] with non-orthogonal segments\
    ($segments segments, $real of them real diagonals)"

  # List each segment in the router's own words
  if { $list_file != "" } {
    set stream [open $list_file w]
    dict for {name found} $flagged {
      foreach segment $found {
        lassign $segment layer x1 y1 x2 y2 adjacent
        set microns {}
        foreach value [list $x1 $y1 $x2 $y2] {
          lappend microns [regsub {\.0$} [expr { double($value) / $dbu }] ""]
        }
        puts $stream [format "%s begin=(%s, %s) end=(%s, %s) layer %s%s" $name {*}$microns $layer \
          [expr { $adjacent ? " real" : "" }]]
      }
    }
    close $stream
    puts "Listed them in $list_file"
  }
  return $flagged
}

# Take the wires off the named nets, so that the router lays them again from their guides
proc eco_wires_destroy { names } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 80 "Net $name not found"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Wires taken off: $destroyed nets"
  return $destroyed
}
