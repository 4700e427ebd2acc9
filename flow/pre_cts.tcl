# Before the clock tree

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_fixes.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
smu_detach_sram_clocks

# Move the clock gates to their registers, with a copy for each region of up to 200 um, and merge regions of fewer
# than eight registers, one leaf of the tree, into their neighbours
# Placement left the gates of banks 2 and 3 450 um and more from registers spread over up to 1 mm, and run full-06's
# tree reached them through subtrees of four levels. Regions of 200 um keep each gate's subtree at two levels; at
# 150 um the 335 copies made the tree above the gates a level deeper.
smu_place_clock_gates 200 8 8

# Repair slew and capacitance, then report the enables
# An enable that reaches eight copies across a bank rose to 3.7 ns of slew, over the Liberty limit of 2.5 ns. The
# repair also takes the eight nets that placement had left over the Liberty limits.
estimate_parasitics -placement
repair_design_helper
smu_report_gate_enables 8 2.5

# Legalize the moved gates, their copies and the new buffers
detailed_placement
check_placement -verbose
