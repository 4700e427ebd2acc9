# Fresh routing check of a saved database, in a process of its own (called by flow/eco_route.tcl)
read_db $::env(SMU_FRESH_DB)
source [file join [file dirname [info script]] fresh_drc.tcl]
puts "STAND [smu_fresh_drc $::env(SMU_FRESH_STEM)]"
