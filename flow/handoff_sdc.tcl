# SMU stand-alone constraints
foreach name {HANDOFF_STEP HANDOFF_DB HANDOFF_SPEF HANDOFF_LIBERTY HANDOFF_SDC HANDOFF_OUT HANDOFF_PORT_SLACK} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 80 "Set $name"
  }
}
set step $::env(HANDOFF_STEP)
if { $step ni {write compare} } {
  utl::error FLW 81 "HANDOFF_STEP is write or compare, not $step"
}

# Load the slow corner with its extracted parasitics
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with the built clock tree
# The write step reads the committed file, the compare step the one it wrote.
set ::clock_tree_built 1
if { $step == "write" } {
  read_sdc $::env(HANDOFF_SDC)
} else {
  read_sdc $::env(HANDOFF_OUT)
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Return the worst setup and hold slack of each signal port in ns
proc port_slacks { } {
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [sta::is_clock_src [sta::get_port_pin $port]] } {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if { $setup == "" || $hold == "" } {
      continue
    }
    dict set slacks $name [list $setup $hold]
  }
  return $slacks
}

if { $step == "compare" } {
  # Compare each port's slack with the committed constraints'
  set stream [open $::env(HANDOFF_PORT_SLACK)]
  set committed [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name setup hold
    dict set committed $name [list $setup $hold]
  }
  close $stream
  set slacks [port_slacks]
  set worst {setup 0.0 hold 0.0}
  set optimistic {}
  set worse {setup 0 hold 0}
  dict for {name values} $committed {
    if { ![dict exists $slacks $name] } {
      utl::error FLW 82 "Port $name has no slack under $::env(HANDOFF_OUT)"
    }
    foreach kind {setup hold} committed_slack $values slack [dict get $slacks $name] {
      if { $committed_slack == "INF" || $slack == "INF" } {
        if { $committed_slack != $slack } {
          utl::error FLW 83 "Port $name $kind slack is $slack, against $committed_slack with the committed constraints"
        }
        continue
      }
      set difference [expr { $slack - $committed_slack }]
      if { abs($difference) > abs([dict get $worst $kind]) } {
        dict set worst $kind $difference
      }
      if { $difference > 0.001 } {
        lappend optimistic "$name $kind $slack against $committed_slack"
      }
      if { $difference < -0.05 } {
        dict incr worse $kind
      }
    }
  }
  puts "Compared [dict size $committed] ports with the committed constraints"
  foreach kind {setup hold} {
    puts [format "Compared %s slack: at most %.3f ns apart, %d ports worse by over 0.05 ns" $kind \
      [dict get $worst $kind] [dict get $worse $kind]]
  }
  set stream [open [file rootname $::env(HANDOFF_PORT_SLACK)]_handoff.txt w]
  dict for {name values} $slacks {
    puts $stream "[list $name] $values"
  }
  close $stream
  if { [llength $optimistic] } {
    utl::error FLW 84 "[llength $optimistic] port slacks are better than with the committed constraints,\
      such as [lindex $optimistic 0]"
  }
  exit
}

# Measure each budget clock's arrival at the register that its budgets count from
# Setup counts from the late arrival and hold from the early one. On an input that is how the timer reads a reference
# pin. On an output it takes the early arrival for setup and the late one for hold, and then credits their whole
# difference as common clock path, which comes to the same.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set arrivals [dict create]
foreach line $lines {
  if { ![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
    continue
  }
  lassign [at_mean_arrival $clock] - - - pin
  if { $pin == "" } {
    utl::error FLW 85 "No register reference for $clock"
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  dict set arrivals $variable [dict create clock $clock pin [get_full_name $pin] late $late early $early]
  puts [format "Reference of %s: %s, late %.3f ns, early %.3f ns, mean of the registers %.3f ns" $clock \
    [get_full_name $pin] $late $early [mean_clock_arrival $clock]]
}
if { [dict size $arrivals] == 0 } {
  utl::error FLW 86 "$::env(HANDOFF_SDC) sets no port budget reference"
}

# Record each port's slack under the committed constraints
set stream [open $::env(HANDOFF_PORT_SLACK) w]
dict for {name values} [port_slacks] {
  puts $stream "[list $name] $values"
}
close $stream

# Rewrite the committed constraints with each budget's reference as a number
# An input delay becomes its budget plus the arrival and an output delay its budget less the arrival.
set variant [expr { [info exists ::env(HANDOFF_VARIANT)] ? $::env(HANDOFF_VARIANT) : "unknown" }]
set text ""
set rewritten 0
foreach line $lines {
  if { [regexp {^\s*source\s} $line] } {
    if { ![string match "*/signoff/sdc.tcl*" $line] } {
      utl::error FLW 87 "$::env(HANDOFF_SDC) sources a file other than the port budget helper: $line"
    }
    set described {}
    dict for {variable arrival} $arrivals {
      lappend described [format "%s reaches %s at %.3f ns late and %.3f ns early" [dict get $arrival clock] \
        [dict get $arrival pin] [dict get $arrival late] [dict get $arrival early]]
    }
    append text "# The budgets count from the clock's arrival at the register nearest the mean arrival of\n"
    append text "# its registers, measured at the slow corner on the final layout of variant $variant with\n"
    append text "# its extracted parasitics.\n"
    foreach sentence $described {
      append text "# $sentence.\n"
    }
    append text "# Each input delay below is its budget plus the arrival and each output delay its budget less the\n"
    append text "# arrival, the late one in a -max delay and the early one in a -min delay.\n"
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line] } {
    continue
  }
  if { [regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-\d.]+)\s+(.*)$} $line \
          -> indent command variable side budget rest] } {
    if { ![dict exists $arrivals $variable] } {
      utl::error FLW 88 "\$$variable is no port budget reference: $line"
    }
    set clock [dict get $arrivals $variable clock]
    set late [dict get $arrivals $variable late]
    set early [dict get $arrivals $variable early]
    set arrival [expr { $side == "max" ? $late : $early }]
    if { $command == "set_input_delay" } {
      set delay [expr { $budget + $arrival }]
    } else {
      set delay [expr { $budget - $arrival }]
    }
    set line [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $rest]
    incr rewritten
  }
  foreach variable [dict keys $arrivals] {
    if { [string first "\$$variable" $line] >= 0 } {
      utl::error FLW 89 "Line not rewritten: $line"
    }
  }
  append text $line "\n"
}
if { [string first "at_mean_arrival" $text] >= 0 } {
  utl::error FLW 90 "The rewritten constraints still call at_mean_arrival"
}

# Write the stand-alone constraints
set stream [open $::env(HANDOFF_OUT) w]
puts -nonewline $stream "[string trimright $text "\n"]\n"
close $stream
puts "Wrote $::env(HANDOFF_OUT), $rewritten port delays with the slow corner's clock arrival"
