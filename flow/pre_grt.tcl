# Before global routing: the placement padding, and half the TopMetal1 capacity over the SRAMs
source [file join [file dirname [info script]] padding.tcl]

# Over an SRAM the signal nets cross on TopMetal1 between the core grid's straps, and reach the macro's pins on its
# edges through the macro grid's Metal5 straps and the macro's Metal4 supply pins, which the global router counts
# only as lost tracks. On full-23's first detailed routing 202 of the 206 markers after its 15th iteration lay over bank
# 1's lock array between x = 1800 and 2000 um, where nets cross it to and from its pins on the lower edge: Metal4
# shorts with VDD and VSS at the macro's edges and on its supply pins, and TopMetal1 shorts and spacing markers. The
# 17th iteration rose to 571. The repair stage's incremental global routing halves the same capacity
# (flow/eco_repair.tcl), where full-22's repair left a TopMetal1 short over the same array.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    { expr { $value / double($units) } }] -layer TopMetal1 -adjustment 0.5
}
puts "Global routing: TopMetal1 capacity halved over [llength [sram_instances]] SRAMs"
