# Placement padding
source [file join [file dirname [info script]] floorplan_util.tcl]

# Pad scan flops and cells with five or more signal pins
set padded [padded_masters]
set_placement_padding -masters $padded -left 1 -right 1
puts "Placement padding of one site on [llength $padded] masters"

# Pad the antenna diodes too
# Antenna repair after detailed routing fixes every other cell in place, and both its own diode search and the
# placer it calls then keep clear only the padding of the diode. Unpadded diodes took a padded cell's free site 13
# times in full-06. A diode with a free site on each side never does.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] == "CORE_ANTENNACELL" } {
      lappend diodes [$master getName]
    }
  }
}
if { [llength $diodes] == 0 } {
  utl::error FLW 90 "No antenna diode master to pad"
}
set_placement_padding -masters $diodes -left 1 -right 1
puts "Placement padding of one site on the antenna diodes [join $diodes {, }]"
