# Before the clock tree

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_fixes.tcl]
smu_detach_sram_clocks
