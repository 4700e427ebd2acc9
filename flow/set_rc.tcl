# Layer parasitics for estimates

# Take the platform's layer values, then estimate clock wires as Metal4
# The clock nets route on Metal4 and Metal5; the platform's clock wire (2.5 ohm/um) has four times Metal4's
# resistance, which more than doubled the tree's insertion delay and the buffers it took.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4

# Scale the platform's capacitance at each corner as the sign-off extraction does
# The kit's extraction rules are nominal, and sign-off times their capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, so unscaled estimates read the slow corner faster than the signed-off layout.
set rc_scale [dict create slow 1.12 fast 0.88]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach scene [sta::scenes] {
  if { ![dict exists $rc_scale $scene] } {
    continue
  }
  foreach line $rc_lines {
    if { ![regexp {^set_(layer|wire)_rc\s} $line] } {
      continue
    }
    set at [lsearch -exact $line -capacitance]
    if { $at >= 0 } {
      lset line [expr { $at + 1 }] [expr { [lindex $line [expr { $at + 1 }]] * [dict get $rc_scale $scene] }]
    }
    {*}$line -corner $scene
  }
  set_wire_rc -clock -layer Metal4 -corner $scene
}

# Take the via resistance per cut from the technology LEF
# The platform's values for Via1 to Via4 are a tenth of the LEF's (2 against 20 ohm), which the extraction of the
# routed layout uses, so the estimates read nets with many vias faster than the extracted layout.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }]
}
