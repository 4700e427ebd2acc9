# Clock trunk routing procedures

# Return the clock trunk nets, the clock nets that drive no flop clock pin
# A macro clock pin does not end a trunk here, so the nets to the SRAM clock pins are routed the same way.
proc clock_route_trunk_nets { } {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }

    # Port nets are trunks too
    # They were left to the signal routing after the antenna check stopped on full-09's fixed wire of net clk
    # (ANT-0016), whose cause was the net's FIXED wire type (see clock_route_write_wire), not the port. Left to the
    # signal routing, full-24's ring_clk port net took 25.4 um of Metal3 in the 5.4 um strip above the core: its pin
    # lies 10.6 um left of its buffer's input, and the router ran the jog on Metal3 inside the pin's own
    # global-routing cell.
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin == "" } {
        utl::error FLW 90 "No timing pin for [$iterm getName]"
      }
      if { [get_property $pin is_register_clock] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      lappend trunks $net
    }
  }
  return $trunks
}

# Return the pin windows of the trunk nets as lists of net, window and pin box
# A window reaches 1.49 um beyond its pin plus the spacing that the net keeps to the keep-out around it, so that metal
# inside ends within the 1.5 um that the layer check allows for pin access: 1.7 um for a net of the default rule, and
# 1.91 um for one of the tree's rules, which double the spacing on Metal2 and Metal3 to 0.42 um. With 1.7 um for every
# net, a rule net reached only 1.28 um. Where a pin's own column lies next to a reserved Metal4 track and the nearer
# free track is taken, the next Via3 site lies 1.44 um away: three trunks of full-22 ended there, 0.32 to 0.415 um
# from the keep-out.
# Pairs are cut apart as clock_route_separate says: all of them, or only those of one net.
proc clock_route_windows { nets { pairs all } } {
  set reach [um_to_dbu 1.49]
  set die [[ord::get_db_block] getDieArea]
  set windows {}
  foreach net $nets {
    set bloat [expr { $reach + [clock_route_keepout_spacing $net] }]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list $net [expr { max([$box xMin] - $bloat, [$die xMin]) }] \
        [expr { max([$box yMin] - $bloat, [$die yMin]) }] [expr { min([$box xMax] + $bloat, [$die xMax]) }] \
        [expr { min([$box yMax] + $bloat, [$die yMax]) }] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [clock_route_separate $windows $pairs]
}

# Return the spacing that a net keeps to obstructions on Metal2 and Metal3, that of its non-default rule if wider
proc clock_route_keepout_spacing { net } {
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set spacing 0
  foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    set spacing [expr { max($spacing, [$layer getSpacing]) }]
    if { $rule != "NULL" && [set layer_rule [$rule getLayerRule $layer]] != "NULL" } {
      set spacing [expr { max($spacing, [$layer_rule getSpacing]) }]
    }
  }
  return $spacing
}

# Cut apart the windows that overlap
# Each pair is split along the wider gap between its two pins, leaving a strip of keep-out between them, so that no
# net reaches Metal2 or Metal3 beside another net's pin. Windows of one net are split as well: where two of them met in
# a narrow opening, the router tried Metal2 and Metal3 links through it that it could not clear, and a single wire
# across two windows also lies beyond the reach of either pin.
proc clock_route_separate { windows pairs } {
  set strip [um_to_dbu 0.4]
  set bucket [um_to_dbu 20]
  foreach window $windows {
    lassign $window - x0 y0 x1 y1
    set bucket [expr { max($bucket, $x1 - $x0, $y1 - $y0) }]
  }
  set grid [dict create]
  for { set i 0 } { $i < [llength $windows] } { incr i } {
    lassign [lindex $windows $i] - x0 y0
    dict lappend grid [list [expr { $x0 / $bucket }] [expr { $y0 / $bucket }]] $i
  }
  set cuts 0
  for { set i 0 } { $i < [llength $windows] } { incr i } {
    lassign [lindex $windows $i] - x0 y0
    set bx [expr { $x0 / $bucket }]
    set by [expr { $y0 / $bucket }]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr { $bx + $dx }] [expr { $by + $dy }]]
        if { ![dict exists $grid $key] } {
          continue
        }
        foreach j [dict get $grid $key] {
          if { $j <= $i } {
            continue
          }
          lassign [lindex $windows $i] a ax0 ay0 ax1 ay1 ap0 aq0 ap1 aq1
          lassign [lindex $windows $j] b bx0 by0 bx1 by1 bp0 bq0 bp1 bq1
          if { $pairs == "own" && $a != $b } {
            continue
          }
          if { $ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1 } {
            continue
          }
          set gap_x [expr { max($bp0 - $ap1, $ap0 - $bp1) }]
          set gap_y [expr { max($bq0 - $aq1, $aq0 - $bq1) }]
          if { $gap_x <= 0 && $gap_y <= 0 } {
            if { $a == $b } {
              continue
            }
            utl::error FLW 91 "Pins of [$a getName] and [$b getName] overlap"
          }
          if { $gap_x >= $gap_y } {
            if { $ap1 < $bp0 } {
              set middle [expr { ($ap1 + $bp0) / 2 }]
              set ax1 [expr { min($ax1, $middle - $strip / 2) }]
              set bx0 [expr { max($bx0, $middle + $strip / 2) }]
            } else {
              set middle [expr { ($bp1 + $ap0) / 2 }]
              set bx1 [expr { min($bx1, $middle - $strip / 2) }]
              set ax0 [expr { max($ax0, $middle + $strip / 2) }]
            }
          } else {
            if { $aq1 < $bq0 } {
              set middle [expr { ($aq1 + $bq0) / 2 }]
              set ay1 [expr { min($ay1, $middle - $strip / 2) }]
              set by0 [expr { max($by0, $middle + $strip / 2) }]
            } else {
              set middle [expr { ($bq1 + $aq0) / 2 }]
              set by1 [expr { min($by1, $middle - $strip / 2) }]
              set ay0 [expr { max($ay0, $middle + $strip / 2) }]
            }
          }
          lset windows $i [list $a $ax0 $ay0 $ax1 $ay1 $ap0 $aq0 $ap1 $aq1]
          lset windows $j [list $b $bx0 $by0 $bx1 $by1 $bp0 $bq0 $bp1 $bq1]
          incr cuts
        }
      }
    }
  }
  puts "Clock route: [llength $windows] pin windows, $cuts overlapping pairs cut apart"
  return $windows
}

# Cover Metal2 and Metal3 outside the windows with obstructions and return them
# The die is cut into bands at every window edge, and a span free in several bands in a row becomes one rectangle.
proc clock_route_keepouts { windows } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  set boxes {}
  foreach window $windows {
    set box [lrange $window 1 4]
    lappend boxes $box
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set boxes [lsort -integer -index 1 $boxes]
  set next 0
  set active {}
  set open [dict create]
  set rects {}
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set y0 [lindex $edges $i]
    while { $next < [llength $boxes] && [lindex $boxes $next 1] <= $y0 } {
      lappend active [lindex $boxes $next]
      incr next
    }
    set kept {}
    foreach box $active {
      if { [lindex $box 3] > $y0 } {
        lappend kept $box
      }
    }
    set active $kept
    set x [$die xMin]
    set spans {}
    foreach box [lsort -integer -index 0 $active] {
      lassign $box bx0 - bx1
      if { $bx0 > $x } {
        lappend spans [list $x $bx0]
      }
      set x [expr { max($x, $bx1) }]
    }
    if { $x < [$die xMax] } {
      lappend spans [list $x [$die xMax]]
    }
    set still [dict create]
    foreach span $spans {
      dict set still $span [expr { [dict exists $open $span] ? [dict get $open $span] : $y0 }]
    }
    dict for { span from } $open {
      if { ![dict exists $still $span] } {
        lappend rects [list {*}$span $from $y0]
      }
    }
    set open $still
  }
  dict for { span from } $open {
    lappend rects [list {*}$span $from [$die yMax]]
  }

  set keepouts {}
  foreach name {Metal2 Metal3} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $rects {
      lassign $rect x0 x1 y0 y1
      lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $keepouts
}

# Return a net's wire as a list of steps that name their layers, vias, rules and terminals
# The decoder hands out patch rectangles only through reference arguments, which Tcl cannot pass, so they are read
# from the raw wire, where a rectangle is opcode 14 with its four offsets in that entry and the next three. A path's
# non-default rule comes just after the path.
proc clock_route_wire_ops { net } {
  set wire [$net getWire]
  set patches {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend patches [lmap k {0 1 2 3} { $wire getData [expr { $i + $k }] }]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch -- $op {
      0 { lappend ops [list path {} [[$decoder getLayer] getName]] }
      1 { lappend ops [list junction {} [$decoder getJunctionValue]] }
      2 { lappend ops [list short {} [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
      3 { lappend ops [list vwire {} [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set patches [lassign $patches patch]
        lappend ops [list rect {*}$patch]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lset ops end 1 [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      default { utl::error FLW 92 "Wire of [$net getName] holds opcode $op" }
    }
  }
  $decoder -delete
  return $ops
}

# Write a net's wire from its steps, every path marked FIXED and the net ROUTED
# The encoder numbers the points and vias afresh, so each junction is mapped from the old numbering to the new.
proc clock_route_write_wire { net ops } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  foreach entry $ops {
    set values [lassign $entry kind]
    switch -- $kind {
      path - junction - short - vwire {
        set values [lassign $values rule]
        if { $kind == "path" } {
          set head [list newPath [$tech findLayer [lindex $values 0]] FIXED]
        } elseif { $kind == "junction" } {
          set head [list newPath [dict get $ids [lindex $values 0]] FIXED]
        } else {
          set command [expr { $kind == "short" ? "newPathShort" : "newPathVirtualWire" }]
          set head [list $command [dict get $ids [lindex $values 0]] [$tech findLayer [lindex $values 1]] FIXED]
        }
        if { $rule != "" } {
          lassign $rule rule_name layer_name
          lappend head [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $layer_name]]
        }
        $encoder {*}$head
      }
      point { dict set ids [lindex $values 0] [$encoder addPoint [lindex $values 1] [lindex $values 2]] }
      point_ext { dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 3]] }
      via { dict set ids [lindex $values 0] [$encoder addVia [$block findVia [lindex $values 1]]] }
      tech_via { dict set ids [lindex $values 0] [$encoder addTechVia [$tech findVia [lindex $values 1]]] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
    }
  }
  $encoder end
  $encoder -delete
  # The net's own wire type stays ROUTED; its paths carry FIXED. The detailed router takes a net as fixed when the
  # first path of its wire is FIXED. The antenna checker, and repair_antennas, build a wire from the global routes for
  # every net that is not ROUTED with a wire, and stop with ANT-0016 on a net that already has one: with the net
  # marked FIXED, the first check over the trunks stopped there and left its temporary wires on every other net
  # (full-09, full-12a, run ant-01), and detailed routing then found pins without access (DRT-1231, full-12b). On
  # the flow's gcd for this kit (run ant-02) nine clock nets written this way passed both antenna calls, and detailed
  # routing kept their wires unchanged at 0 violations; written with the net marked FIXED they gave ANT-0016 and
  # DRT-1231 as on this design.
  $net setWireType ROUTED
}

# Drop the junction numbers from a wire's steps, for comparing two encodings of one wire
proc clock_route_shape_ops { ops } {
  return [lmap entry $ops {
    switch -- [lindex $entry 0] {
      junction - short - vwire { lreplace $entry 2 2 }
      point - point_ext - via - tech_via { lreplace $entry 1 1 }
      default { set entry }
    }
  }]
}

# Tell whether a wire below Metal4 strays beyond the pin access distance from every pin of its net
# The windows are holes in one set of keep-outs, so a net can still dip into another net's window. Each wire segment on
# Metal1 to Metal3 must lie within the distance of one of the net's own pins, and TopMetal1 is not used at all.
proc clock_route_strays { net ops distance } {
  set tech [ord::get_db_tech]
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr { [$box xMin] - $distance }] [expr { [$box yMin] - $distance }] \
      [expr { [$box xMax] + $distance }] [expr { [$box yMax] + $distance }]]
  }
  set layer ""
  set last {}
  foreach entry $ops {
    set kind [lindex $entry 0]
    if { $kind == "path" } {
      set layer [$tech findLayer [lindex $entry 2]]
      set last {}
    } elseif { $kind == "via" || $kind == "tech_via" } {
      set owner [expr { $kind == "via" ? [ord::get_db_block] : $tech }]
      set via [$owner findVia [lindex $entry 2]]
      set layer [expr { $layer == [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
    } elseif { $kind == "point" || $kind == "point_ext" } {
      set point [lrange $entry 2 3]
      set level [$layer getRoutingLevel]
      if { $level == 6 } {
        return 1
      }
      if { $last != {} && $level <= 3 } {
        set half [expr { [$layer getWidth] / 2 }]
        lassign $last x0 y0
        lassign $point x1 y1
        set x0 [expr { min($x0, $x1) - $half }]
        set y0 [expr { min($y0, $y1) - $half }]
        set x1 [expr { max([lindex $last 0], $x1) + $half }]
        set y1 [expr { max([lindex $last 1], $y1) + $half }]
        set inside 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if { $x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1 } {
            set inside 1
            break
          }
        }
        if { !$inside } {
          return 1
        }
      }
      set last $point
    }
  }
  return 0
}

# Return the nets named in a router or antenna report
proc clock_route_reported_nets { report pattern } {
  set names [dict create]
  if { [file exists $report] } {
    set stream [open $report]
    foreach { - name } [regexp -all -inline -line $pattern [read $stream]] {
      dict set names [string map {\\ ""} $name] 1
    }
    close $stream
  }
  return $names
}

# Return the guides of a detour around the SRAM that a vertical guide crosses, or nothing
# The detour leaves the crossing guide at its two end cells on Metal5, runs on Metal4 in a column one cell clear of
# the SRAM's nearer side, and comes back on Metal5. A horizontal crossing needs none, since Metal5 runs along the
# SRAM's grid stripes. Nothing is returned if neither side has a column clear of every SRAM inside the die.
proc clock_route_detour { box } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  set cell [expr { $bx1 - $bx0 }]
  if { $by1 - $by0 <= $cell } {
    return {}
  }
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set m [$inst getBBox]
      lappend macros [list [$m xMin] [$m yMin] [$m xMax] [$m yMax]]
    }
  }
  set crossed {}
  foreach m $macros {
    lassign $m mx0 my0 mx1 my1
    if { $mx0 < $bx1 && $bx0 < $mx1 && $my0 < $by1 && $by0 < $my1 } {
      set crossed $m
      break
    }
  }
  if { $crossed == {} } {
    return {}
  }
  lassign $crossed mx0 my0 mx1 my1
  set east [expr { $bx0 + (($mx1 - $bx0 + $cell - 1) / $cell + 1) * $cell }]
  set west [expr { $bx1 - (($bx1 - $mx0 + $cell - 1) / $cell + 1) * $cell - $cell }]
  set sides [lsort -integer -index 0 [list [list [expr { $east - $bx0 }] $east] [list [expr { $bx0 - $west }] $west]]]
  foreach side $sides {
    set cx0 [lindex $side 1]
    set cx1 [expr { $cx0 + $cell }]
    if { $cx0 < [$die xMin] || $cx1 > [$die xMax] } {
      continue
    }
    set clear 1
    foreach m $macros {
      lassign $m mx0 my0 mx1 my1
      if { $mx0 < $cx1 && $cx0 < $mx1 && $my0 < $by1 && $by0 < $my1 } {
        set clear 0
        break
      }
    }
    if { !$clear } {
      continue
    }
    set x0 [expr { min($bx0, $cx0) }]
    set x1 [expr { max($bx1, $cx1) }]
    return [list [list Metal5 $x0 [expr { $by1 - $cell }] $x1 $by1] [list Metal5 $x0 $by0 $x1 [expr { $by0 + $cell }]] \
      [list Metal4 $cx0 $by0 $cx1 $by1]]
  }
  return {}
}

# Cover the other nets' standard-cell pins inside the windows on Metal2 with obstructions, and return them
# The trunks are routed before any signal net, and the router here sees a signal pin only as Metal1, so a trunk could
# run on Metal2 straight over a neighbour's pin, where the signal routing must put its Via1. On trunk-05 four signal
# nets reached their pins so, through a trunk's Metal2 (run diag-01). A keep-out over each such pin, wider than the pin
# by the Metal2 via pad's overhang, leaves the signal routing its access. Metal3 stays open: the signal routing can
# leave its pin on Metal2, and with Metal3 keep-outs too one trunk could not reach its pin (trunk-07,
# g_port[5].port.g_store[5].store_clk). Pins of trunk nets are left open, since their own windows hold them.
proc clock_route_pin_guards { windows trunk_names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bucket [um_to_dbu 10]
  set bloat [um_to_dbu 0.1]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      if { [dict exists $trunk_names [$net getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set key [list [expr { ([$box xMin] + [$box xMax]) / 2 / $bucket }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 / $bucket }]]
      dict lappend grid $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [dict create]
  foreach window $windows {
    lassign $window - wx0 wy0 wx1 wy1
    for { set bx [expr { $wx0 / $bucket - 1 }] } { $bx <= $wx1 / $bucket + 1 } { incr bx } {
      for { set by [expr { $wy0 / $bucket - 1 }] } { $by <= $wy1 / $bucket + 1 } { incr by } {
        if { ![dict exists $grid [list $bx $by]] } {
          continue
        }
        foreach pin [dict get $grid [list $bx $by]] {
          lassign $pin px0 py0 px1 py1
          if { $px0 - $bloat < $wx1 && $wx0 < $px1 + $bloat && $py0 - $bloat < $wy1 && $wy0 < $py1 + $bloat } {
            dict set boxes $pin 1
          }
        }
      }
    }
  }
  set guards {}
  foreach name {Metal2} {
    set layer [$tech findLayer $name]
    foreach pin [dict keys $boxes] {
      lassign $pin px0 py0 px1 py1
      lappend guards [odb::dbObstruction_create $block $layer [expr { $px0 - $bloat }] [expr { $py0 - $bloat }] \
        [expr { $px1 + $bloat }] [expr { $py1 + $bloat }]]
    }
  }
  puts "Clock route: [dict size $boxes] other nets' pins inside the windows kept clear on Metal2"
  return $guards
}

# Return the nets whose wire begins with a FIXED path: the trunks that the trunk step wrote
proc clock_route_fixed_nets { } {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    $decoder begin [$net getWire]
    if { [$decoder next] == $odb::dbWireDecoder_PATH && [$decoder getWireType] == "FIXED" } {
      lappend nets $net
    }
  }
  $decoder -delete
  return $nets
}

# Hold nets with wires as special nets for the trunk step's passes, and return their wires for the way back
# The passes route the pending trunks alone; a special net's wires are fixed shapes to the router, which never rips
# them up or routes them, and reports any conflict with them. The passes take their access points from a process of
# their own (-no_pin_access). The flow's detailed routing, which computes and writes access points, stopped with a
# segmentation fault in dbITerm::setAccessPoint with the trunks held so (full-19), and holds them as obstructions
# instead (clock_route_hold_obstructions). The shapes are copied one for one into special wires.
proc clock_route_hold_special { nets } {
  set held [dict create]
  set decoder [odb::dbWireDecoder]
  set boxes 0
  foreach net $nets {
    set wire [$net getWire]
    dict set held [$net getName] [clock_route_wire_ops $net]
    set swire [odb::dbSWire_create $net ROUTED]
    set patches {}
    for { set i 0 } { $i < [$wire length] } { incr i } {
      if { ([$wire getOpcode $i] & 0x1f) == 14 } {
        lappend patches [lmap k {0 1 2 3} { $wire getData [expr { $i + $k }] }]
      }
    }
    $decoder begin $wire
    set has_point 0
    set layer NULL
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      switch -- $op {
        0 {
          set layer [$decoder getLayer]
          set has_point 0
        }
        1 - 2 - 3 {
          if { $op != 1 } {
            set layer [$decoder getLayer]
          }
          set has_point 1
        }
        4 - 5 {
          if { $op == 4 } {
            set point [$decoder getPoint]
          } else {
            set point [lrange [$decoder getPoint_ext] 0 1]
          }
          if { $has_point } {
            set segment [$wire getSegment [$decoder getJunctionId]]
            odb::dbSBox_create $swire [$segment getTechLayer] [$segment xMin] [$segment yMin] [$segment xMax] \
              [$segment yMax] NONE
            incr boxes
          }
          set has_point 1
        }
        6 - 7 {
          if { $op == 6 } {
            set via [$decoder getVia]
            odb::dbSBox_create $swire $via {*}$point NONE
            set layer [expr { [$layer getName] == [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer] }]
          } else {
            set via [$decoder getTechVia]
            odb::dbSBox_create $swire $via {*}$point NONE
            set layer [expr { [$layer getName] == [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer] }]
          }
          incr boxes
          set has_point 1
        }
        8 {
          set patches [lassign $patches patch]
          lassign $patch dx0 dy0 dx1 dy1
          lassign $point x y
          odb::dbSBox_create $swire $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] [expr { $x + $dx1 }] \
            [expr { $y + $dy1 }] NONE
          incr boxes
        }
        9 - 10 - 11 { }
        default { utl::error FLW 97 "Wire of [$net getName] holds opcode $op" }
      }
    }
    odb::dbWire_destroy $wire
    # The router reads the guides of special nets too, and stops on guides that do not reach their pins
    # (DRT-0218, run diag-03), so the guides are kept aside as well
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    dict set held [$net getName] [list [dict get $held [$net getName]] $guides]
    $net setSpecial
  }
  $decoder -delete
  puts "Clock route: [dict size $held] nets held as special nets for detailed routing ($boxes shapes)"
  return $held
}

# Give the held trunks back their wires as regular nets
proc clock_route_release_special { held } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for { name entry } $held {
    lassign $entry ops guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    clock_route_write_wire $net $ops
    if { [clock_route_shape_ops [clock_route_wire_ops $net]] != [clock_route_shape_ops $ops] } {
      utl::error FLW 96 "Wire of $name reads back differently after detailed routing"
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] \
        $congested
    }
  }
  puts "Clock route: [dict size $held] trunk nets given back their wires"
}

# Return the boxes of a net's wire on the given layers, vias by their own boxes
proc clock_route_wire_boxes { net layer_names } {
  set wire [$net getWire]
  set boxes {}
  if { $wire == "NULL" } {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set has_point 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set shape ""
    switch -- $op {
      0 { set has_point 0 }
      1 - 2 - 3 { set has_point 1 }
      4 - 5 {
        if { $has_point } {
          set shape [$wire getSegment [$decoder getJunctionId]]
        }
        set has_point 1
      }
      6 - 7 {
        set shape [$wire getShape [$decoder getJunctionId]]
        set has_point 1
      }
    }
    if { $shape == "" } {
      continue
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [[$shape getVia] getTechVia]
      }
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if { [lsearch -exact $layer_names $name] >= 0 } {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
  $decoder -delete
  return $boxes
}

# Count the trunks' Metal2 shapes that lie over another net's standard-cell pin
# The pin guards (clock_route_pin_guards) keep them at 0; on trunk-04's trunks, routed without guards, it counted 14.
proc clock_route_pin_covers { trunks } {
  set block [ord::get_db_block]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set bucket [um_to_dbu 10]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [dict exists $trunk_names [$net getName]] } {
        continue
      }
      set box [$iterm getBBox]
      dict lappend grid [list [expr { [$box xMin] / $bucket }] [expr { [$box yMin] / $bucket }]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$iterm getName]]
    }
  }
  set covers {}
  foreach net $trunks {
    foreach box [clock_route_wire_boxes $net {Metal2}] {
      lassign $box x0 y0 x1 y1
      for { set bx [expr { $x0 / $bucket - 1 }] } { $bx <= $x1 / $bucket } { incr bx } {
        for { set by [expr { $y0 / $bucket - 1 }] } { $by <= $y1 / $bucket } { incr by } {
          if { ![dict exists $grid [list $bx $by]] } {
            continue
          }
          foreach pin [dict get $grid [list $bx $by]] {
            lassign $pin px0 py0 px1 py1 name
            if { $px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1 } {
              lappend covers "[$net getName] over $name"
            }
          }
        }
      }
    }
  }
  return $covers
}

# Hold the fixed trunks as obstructions while the detailed router runs, and return what they had for the way back
# The router takes a net whose first path is FIXED as fixed and never writes it back, but in its iterations that rip
# up the nets around each violation (NEARDRC, from the 23rd on) it rips up and reroutes fixed nets too. The signal
# nets then settle against a trunk that the database never gets: trunk-05's detailed routing ended at 0 violations
# with four Metal2 shorts and one Metal3 short against trunks in the database, which a fresh read of it by the router
# reports at once (runs diag-01 and diag-02). Held as special nets instead, the trunks were fixed shapes to the router
# (diag-03), but the router stopped with a segmentation fault while writing its access points back (full-19, in
# dbITerm::setAccessPoint). Obstructions are fixed shapes that the router never rips up, and it reports any conflict
# with them. So each trunk's wire and guides are taken off while the router runs, with no guide the router leaves the
# net alone, and an obstruction stands for each of the wire's shapes from Metal2 up, cut layers from Via2 up. Metal1
# and Via1 stay out: they lie on the trunk's own pins, and the router would read an obstruction there as a short with
# the pin.
proc clock_route_hold_obstructions { nets } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set skip {Metal1 Via1}
  set held [dict create]
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    set ops [clock_route_wire_ops $net]
    set patches {}
    for { set i 0 } { $i < [$wire length] } { incr i } {
      if { ([$wire getOpcode $i] & 0x1f) == 14 } {
        lappend patches [lmap k {0 1 2 3} { $wire getData [expr { $i + $k }] }]
      }
    }
    set shapes {}
    $decoder begin $wire
    set has_point 0
    set layer NULL
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      switch -- $op {
        0 {
          set layer [$decoder getLayer]
          set has_point 0
        }
        1 - 2 - 3 {
          if { $op != 1 } {
            set layer [$decoder getLayer]
          }
          set has_point 1
        }
        4 - 5 {
          if { $op == 4 } {
            set point [$decoder getPoint]
          } else {
            set point [lrange [$decoder getPoint_ext] 0 1]
          }
          if { $has_point } {
            set segment [$wire getSegment [$decoder getJunctionId]]
            lappend shapes [list [[$segment getTechLayer] getName] [$segment xMin] [$segment yMin] [$segment xMax] \
              [$segment yMax]]
          }
          set has_point 1
        }
        6 - 7 {
          if { $op == 6 } {
            set via [$decoder getVia]
            set boxes [$via getBoxes]
          } else {
            set via [$decoder getTechVia]
            set boxes [$via getBoxes]
          }
          lassign $point x y
          foreach box $boxes {
            lappend shapes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
          set layer [expr { [$layer getName] == [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer] }]
          set has_point 1
        }
        8 {
          set patches [lassign $patches patch]
          lassign $patch dx0 dy0 dx1 dy1
          lassign $point x y
          lappend shapes [list [$layer getName] [expr { $x + $dx0 }] [expr { $y + $dy0 }] [expr { $x + $dx1 }] \
            [expr { $y + $dy1 }]]
        }
        9 - 10 - 11 { }
        default { utl::error FLW 97 "Wire of [$net getName] holds opcode $op" }
      }
    }
    set obstructions {}
    foreach shape [lsort -unique $shapes] {
      lassign $shape name x0 y0 x1 y1
      if { [lsearch -exact $skip $name] >= 0 } {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
    incr count [llength $obstructions]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    odb::dbWire_destroy $wire
    dict set held [$net getName] [list $ops $guides $obstructions]
  }
  $decoder -delete
  puts "Clock route: [dict size $held] fixed trunk nets held as $count obstructions for detailed routing"
  return $held
}

# Give the trunks held as obstructions back their wires and guides
proc clock_route_release_obstructions { held } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for { name entry } $held {
    lassign $entry ops guides obstructions
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      utl::error FLW 88 "The detailed router routed the held trunk $name"
    }
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    clock_route_write_wire $net $ops
    if { [clock_route_shape_ops [clock_route_wire_ops $net]] != [clock_route_shape_ops $ops] } {
      utl::error FLW 96 "Wire of $name reads back differently after detailed routing"
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] \
        $congested
    }
  }
  puts "Clock route: [dict size $held] trunk nets given back their wires"
}
