# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_FLOW_DIR)/eco_wires.tcl
source $::env(SMU_FLOW_DIR)/floorplan_util.tcl
source $::env(SMU_FLOW_DIR)/clock_route_util.tcl
foreach name {ECO_STEP ECO_DB} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 81 "Set $name"
  }
}
set step $::env(ECO_STEP)
if { $step != "extract" && $step != "repair" } {
  utl::error FLW 82 "ECO_STEP is extract or repair, not $step"
}
load_design $::env(ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Scale the nominal rules' capacitance at each corner as the sign-off extraction does
set capacitance_scale [dict create slow 1.12 fast 0.88]
foreach scene [sta::scenes] {
  if { ![dict exists $capacitance_scale $scene] } {
    utl::error FLW 83 "No capacitance scale for corner $scene"
  }
}

# Read the extracted parasitics, then the committed functional constraints
# The constraints are read after the parasitics, so that the port budgets count from the routed tree's mean clock
# arrival, as sign-off's do. Scan enable is then left free as in the earlier stages, so that the shift paths keep
# their hold repair.
proc eco_read_spefs { stem } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/${stem}_$scene.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SMU_SDC_FILE)
  source $::env(SMU_FLOW_DIR)/scan_free.tcl
}

proc eco_report { label } {
  foreach scene [sta::scenes] {
    set counts {}
    foreach min_max {max min} {
      set ends [find_timing_paths -path_delay $min_max -scenes $scene -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]
      lappend counts [llength $ends]
    }
    puts [format "%s, %s corner: setup %.3f ns (TNS %.2f ns, %d endpoints), hold %.3f ns (TNS %.3f ns, %d endpoints)" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [lindex $counts 0] [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene] \
      [lindex $counts 1]]
  }
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Extract the routed parasitics and write one SPEF per corner
# Extraction orders every wire into long paths, which the router then misreads (see eco_wires.tcl). This step
# therefore runs in a session of its own and never saves the database, so the repair starts from the router's wires.
# Each adjust_rc factor counts from the extracted values, not from the previous adjustment.
if { $step == "extract" } {
  set stem $::env(ECO_SPEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  dict for {scene scale} $capacitance_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/${stem}_$scene.spef
    puts "Wrote ${stem}_$scene.spef, capacitance x $scale"
  }
  eco_read_spefs $stem
  report_parasitic_annotation
  eco_report "Extracted $::env(ECO_DB)"
  exit
}

source $::env(SMU_FLOW_DIR)/padding.tcl
# Estimate every net from placement, then read the extracted parasitics over the estimates
# A net that the repair adds or changes is then timed with a placement estimate of its wire. Without one the timer
# fell back to wire-load models (EST-0027), which have no wire: on full-11 a sg13g2_buf_2 that design repair added
# for an SRAM BIST address net came out of routing at 0.70 ns of slew against the SRAM's 0.595. One round on
# full-11's routed database read 8 slew violations after routing without the estimates (eco-08) and 1 with them
# (eco-09), and hold repair inserted 17 buffers instead of 944.
estimate_parasitics -placement
eco_read_spefs eco_routed
eco_report "Routed"

# Record each net's pins with their masters and places
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [eco_net_pins]

# Halve the TopMetal1 capacity over the SRAMs for the nets routed again
# Over an SRAM the signal nets cross on TopMetal1 between the core grid's straps and reach Metal5 only between the
# macro grid's straps. On full-22 the first round's global route put the changed net68596 into a 25.2 um strap gap
# over bank 1's lock array beside four kept nets, and no detailed routing of that gap cleared the short that followed
# (64 iterations in the second round, 51 in eco-11).
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    { expr { $value / double($units) } }] -layer TopMetal1 -adjustment 0.5
}
global_route -start_incremental

# The clock trunks that the trunk step routed and fixed (none when SMU_CLOCK_PREROUTE is 0)
set fixed_trunks [clock_route_fixed_nets]
puts "Fixed clock trunks: [llength $fixed_trunks]"
set placed_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Useful skew for the clock gates of the failing setup paths, before the data repair (see flow/eco_skew.tcl)
# Gates within 200 um, a gain of more than 20 ps on the worse setup side, and no hold violation on the side that the
# move shortens, which the hold repair below then takes to its margin. Register clocks stay within a span of 0.55 ns
# and an insertion of 2.65 ns, 0.05 ns inside the specification's skew and insertion limits for the change that
# routing the moved nets brings. A hold floor of 20 ps refused the delay of bank 1's s5 copy on full-22's first round
# (run skew-02), which left 18 ps of hold at the fast corner.
source $::env(SMU_FLOW_DIR)/eco_skew.tcl
set skew_nets [smu_skew_clock_gates clk 200 0.02 0.0 0.55 2.65]

# Buffers that a weak gate reaches over a long wire on a failing path, pulled next to the gate (see flow/eco_pull.tcl)
source $::env(SMU_FLOW_DIR)/eco_pull.tcl
lappend skew_nets {*}[smu_pull_buffers 50 0.02]

# The moves edit the netlist outside the resizer, which leaves the parasitics estimator's state inconsistent: on
# full-16 the design repair after the second round's move stopped with EST-0104, and the stage kept its first round's
# database. Estimating every net again clears that state; the extracted parasitics are then read again over the
# estimates (the timer warns, STA-1651, of each moved pin that its old net's SPEF still names), and the nets of the
# moves take placement estimates. On full-16's second round (run skewfix-01) the repair then ran to its end.
# The trials that the step takes back edit the netlist too: on full-24's third round it tried five delay cells and a
# longer one, kept none, and the design repair stopped with EST-0104. This therefore runs after every skew step.
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_routed_$scene.spef
}
foreach net $skew_nets {
  est::estimate_parasitic_net $net
}
eco_report "After useful skew"

# Keep the clock network as the trunk step routed it
# On trunk-06 the repair changed six trunk nets, which were then routed again with the signal nets and left Metal4
# and Metal5. The trunk nets and the buffers and inverters on them are left alone by the repair from here on. Clock
# gates stay free, so that setup and hold repair may still size them, and the SRAMs, which never change, stay free so
# that their input nets can still be buffered. A trunk whose pins the skew step above, a resized gate or the
# legalization below changes loses its wire with the other changed nets and is routed again by the trunk step's own
# method before the stage's detailed routing (end of this step).
set held_cells [dict create]
foreach net $fixed_trunks {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [smu_skew_is_gate $inst] || [$inst isDoNotTouch] } {
      continue
    }
    dict set held_cells [$inst getName] $inst
  }
}
dict for { name inst } $held_cells {
  $inst setDoNotTouch 1
}
foreach inst $::smu_skew_delay_cells {
  dict set held_cells [$inst getName] $inst
}
puts "Clock network held: [llength $fixed_trunks] trunk nets, [dict size $held_cells] buffers and inverters on them"

# Design repair without the antenna diodes' fanout
# The detailed router's antenna repair adds diodes as loads. The timer counts them toward the fanout limit of 8, and
# sign-off does not. On full-11 (run rel1) the first round found 9 fanout violations, each on a net whose loads
# without their diodes were 8 or fewer, and split each with a sg13g2_buf_1 that, once routed, drove up to 0.31 pF at
# a 1.96 ns slew: setup went from -0.211 to -0.542 ns and slew violations from 6 to 24. Such nets are kept out of
# design repair (do-not-touch for its length only, so that setup and hold repair may still size their drivers);
# a net that is over the limit without its diodes too stays in and is repaired.
proc eco_diode_fanout_nets { limit } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      if { [[[$iterm getInst] getMaster] getType] == "CORE_ANTENNACELL" } {
        incr diodes
      }
    }
    if { $loads > $limit && $loads - $diodes <= $limit } {
      lappend nets $net
    }
  }
  return $nets
}

# Keep what a repair command did when the resizer cannot follow a global route
# A later round's repair reads the global routes back from the previous round's database, and some of them no longer
# reach every pin of their net. The resizer builds a net's tree from its global route whenever the parasitics source is
# global or detailed routing, and stops with RSZ-0074 when that route misses a pin: on full-21 the second round's setup
# repair stopped on net67415 (1 of 2 pins reached), and on full-24 on _113079_ (1 of 4 pins), after pin swaps had
# already taken setup from -0.078 to 0.029 ns; both times the stage kept the first round's database. A repair command
# that stops with RSZ-0074 now keeps the changes it made up to then, and the stage goes on with its next step. On
# full-24 no way of running the command again served. Holding the net, or the net and its driver, do-not-touch did not
# keep the resizer off it (second round, attempts a and b). Routing the net again globally, by disconnecting and
# connecting one of its load pins and ending and starting the incremental routing, cleared _113079_ but not net67543
# (attempts c and d), and in the third round the session then broke its heap (malloc: unaligned tcache chunk) while
# writing the database. Steiner trees, with the parasitics source set to placement, let the setup repair take its
# estimate from 0.007 to -0.154 ns, and the routed extraction read -0.152 ns (attempt e). Any other error stops the
# stage.
proc eco_repair_keep { label body } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if { !$failed } {
    return
  }
  if { $message != "RSZ-0074" } {
    return -code error $message
  }
  puts "$label: stopped by RSZ-0074, a global route that misses a pin; its changes so far are kept"
}

proc eco_repair_design { } {
  set held [eco_diode_fanout_nets 8]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Design repair: [llength $held] nets over the fanout limit only through antenna diodes are left out"
  eco_repair_keep "Design repair" { repair_design -slew_margin 20 -cap_margin 20 -verbose }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
# Setup repair sizes, swaps, clones and removes buffers but inserts none, since buffering strings chains of small
# buffers. It works to a margin of 0.5 ns, since the nets it changes are timed without wire until they are routed.
# Hold repair keeps its own margin for the same reason: on full-07 the fast corner's hold, repaired to 0.030 ns
# without wire, came out at -0.051 ns once routed.
# Design repair keeps 20% of slew and capacitance in hand for the same reason: on full-06 (run eco-03) three nets
# that it had left just inside their limit came out of routing at up to 343 fF against 300.
#
# A later round repairs setup only if its routed extraction reads a setup violation. On full-21 the second round,
# called for one SRAM pin's slew with setup at 0.074 ns, stopped in setup repair with RSZ-0074 on a net of the first
# round's design repair (net67415, whose global route reached 1 of its 2 pins), and the stage kept the first
# round's database with the slew violation in it.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack -max -scene $scene }]]
set setup_when [expr { [info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : "always" }]
if { $setup_when != "always" && $setup_when != "violated" } {
  utl::error FLW 110 "ECO_SETUP_REPAIR is always or violated, not $setup_when"
}
set setup_repair [expr { $setup_when == "always" || $setup_worst < 0.0 }]
eco_repair_design
if { $setup_repair } {
  eco_repair_keep "Setup repair" {
    repair_timing -setup -setup_margin 0.5 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone" -verbose
  }
} else {
  puts [format "Setup repair left out: setup reads %.3f ns at worst" $setup_worst]
}
eco_repair_keep "Hold repair" { repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose }
# Hold repair inserts delay cells, whose weak output can miss the slew limit at a far pin: on eco-05, 16 SRAM BIST
# pins were driven by sg13g2_dlygate4sd3_1, and two of them stayed over their slew limit after the repair. Design
# repair therefore runs once more after it; a buffer that it adds lengthens a hold path and cannot shorten one.
eco_repair_design

# Buffer the load pins that the routed wire puts over their slew limit
# Placement left some long-wire buffers on the far side of an SRAM row from the pins they drive. On full-12,
# g_bank[0].bank.lock_array's BIST_BM[22] pins read 0.704 ns through 0.29 pF of such wire against the SRAM's
# 0.595 ns, and both design repair calls left the net as it was. A buffer next to the loads takes the long wire on
# its own input, whose limit is 2.5 ns.
proc eco_slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name] } {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

proc eco_load_buffers { } {
  set by_net [dict create]
  set nets [dict create]
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [get_property $pin direction] != "input" } {
      puts "Load buffers: $name is not an instance input, left to design repair"
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend by_net [get_full_name $net] $pin
    dict set nets [get_full_name $net] $net
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net pins} $by_net {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set x [expr { $x / [llength $pins] / $units }]
    set y [expr { $y / [llength $pins] / $units }]
    set net_args {}
    if { [llength $pins] > 1 } {
      set net_args [list -net [dict get $nets $net]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 {*}$net_args -load_pins $pins -location [list $x $y] \
      -buffer_name eco_load -net_name eco_load_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    puts [format "Load buffers: %s at (%.1f, %.1f) um drives %s" [get_full_name [get_cells -of_objects $driver]] \
      $x $y [join [lmap pin $pins {get_full_name $pin}] " "]]
  }
  puts "Load buffers: [dict size $by_net] inserted"
}
eco_load_buffers

# Buffer the macro outputs that the routed wire puts over their capacitance limit
# Design repair plans its buffers on a placement estimate, which runs straight across an SRAM. On full-22 two SRAM
# data outputs whose single load lay around the macro's corner read up to 66.76 fF against 64 after routing, and both
# rounds' design repair left them over. A buffer next to the pin takes the long wire on its own output.
proc eco_driver_buffers { } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set done [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name] || [dict exists $done $name] } {
      continue
    }
    dict set done $name 1
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || [get_property $pin direction] != "output" ||
         ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      puts "Driver buffers: $name is not a macro output, left to design repair"
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_driver -net_name eco_driver_net
    puts [format "Driver buffers: %s at (%.1f, %.1f) um, %d loads" $name $x $y [llength $loads]]
  }
  puts "Driver buffers: [dict size $done] capacitance violators read"
}
eco_driver_buffers

# Legalize only the cells that the repair added or changed, away from the fixed trunks' wires below Metal4
# Every other cell is locked for the legalization, so that no clock cell and no routed neighbour moves. Placement
# blockages over the trunks' Metal1 to Metal3 shapes, 0.5 um wider, keep the new and resized cells from landing under
# a trunk's pin access, where the signal routing could reach their pins only through the trunk.
set locked {}
dict for { name entry } $placed_before {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  if { [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] == $entry } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages {}
set bloat [um_to_dbu 0.5]
foreach net $fixed_trunks {
  foreach box [clock_route_wire_boxes $net {Metal1 Metal2 Metal3}] {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create [ord::get_db_block] [expr { $x0 - $bloat }] [expr { $y0 - $bloat }] \
      [expr { $x1 + $bloat }] [expr { $y1 + $bloat }]]
  }
}
puts "Legalization: [llength $locked] cells locked, [llength $blockages] placement blockages over trunk pin access"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
eco_report "Repaired, changed nets without wire"

# Take the wires off every net whose pins changed or moved
set after [eco_net_pins]
set changed {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { [dict exists $before $name] && [dict get $before $name] == [dict get $after $name] } {
    continue
  }
  lappend changed $name
}
puts "Nets whose pins changed or moved: [llength $changed]"
eco_wires_destroy $changed

# Take the wires off the nets that the router would misread
set flagged [eco_wires_find $::env(REPORTS_DIR)/eco_wires_repair.txt]
eco_wires_destroy [dict keys $flagged]

# Take the wires off the trunks that the signal routing routed, so that the trunk step below tries them again
# The trunk step after global routing can leave a trunk whose pin access is boxed in by its neighbours' fixed wires
# (7 of full-22's 1,490), and the signal routing then gives it Metal1 to Metal3 wire. Cells that the repair moves or
# adds can open the way.
set fixed_names [dict create]
foreach net $fixed_trunks {
  dict set fixed_names [$net getName] 1
}
set unfixed {}
foreach net [clock_route_trunk_nets] {
  if { ![dict exists $fixed_names [$net getName]] && [$net getWire] != "NULL" } {
    lappend unfixed [$net getName]
  }
}
puts "Trunks routed by the signal routing: [llength $unfixed]"
eco_wires_destroy $unfixed

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the trunks that lost their wire by the trunk step's method, before the stage's detailed routing
foreach net $fixed_trunks {
  $net setDoNotTouch 0
}
dict for { name inst } $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $::smu_skew_delay_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
set unwired 0
foreach net $fixed_trunks {
  if { [$net getWire] == "NULL" } {
    incr unwired
  }
}
puts "Fixed clock trunks whose wire the repair took off: $unwired"
if { $unwired + [llength $unfixed] > 0 } {
  if { ![info exists ::env(ECO_STEM)] } {
    utl::error FLW 87 "Set ECO_STEM"
  }
  set ::env(SMU_CLOCK_ROUTE_STEM) $::env(ECO_STEM)_clock_route
  source $::env(SMU_FLOW_DIR)/clock_route.tcl
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
