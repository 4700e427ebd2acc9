# SMU parasitics, netlist and timing models
foreach name {HANDOFF_STEP HANDOFF_DB HANDOFF_DIR} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 70 "Set $name"
  }
}
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)

# Scale the nominal rules' capacitance at each corner as the sign-off extraction does
set capacitance_scale [dict create typ 1.0 slow 1.12 fast 0.88]

if { $step == "extract" } {
  read_db $::env(HANDOFF_DB)
  set tech [ord::get_db_tech]

  # Set each cut layer's resistance per cut from the technology LEF
  # The database keeps the flow's estimation values, a tenth of the LEF's on Via1 to Via4, and the rules hold none.
  # The signal nets use only the kit's vias, whose own LEF resistance the extraction takes, so these values reach
  # only vias built in the block.
  set stream [open $::env(HANDOFF_TECH_LEF)]
  set layer ""
  set cuts {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { $layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms] } {
      dict set cuts $layer $ohms
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer ""
    }
  }
  close $stream
  if { [dict size $cuts] == 0 } {
    utl::error FLW 71 "No cut resistance in $::env(HANDOFF_TECH_LEF)"
  }
  dict for {name ohms} $cuts {
    [$tech findLayer $name] setResistance $ohms
  }
  puts "Cut resistance per cut: $cuts"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

  # Write one SPEF per corner
  # Each adjust_rc factor counts from the extracted values, not from the previous adjustment.
  dict for {corner scale} $capacitance_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $out/smu_$corner.spef
    puts "Wrote $out/smu_$corner.spef, capacitance x $scale"
  }

  # Write the netlist with its supply connections
  # Fill cells hold no devices and are left out; the antenna diodes stay, since LVS sees them in the layout.
  write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_FILL_CELLS) $out/smu.v
  puts "Wrote $out/smu.v without [llength $::env(HANDOFF_FILL_CELLS)] fill masters: $::env(HANDOFF_FILL_CELLS)"
  exit
}

if { ![dict exists $capacitance_scale $step] } {
  utl::error FLW 72 "HANDOFF_STEP is extract or one of [dict keys $capacitance_scale], not $step"
}

# Load one corner only
# With several corners in one session the model takes the slow delays for every corner.
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set spef $out/smu_$step.spef
read_spef $spef
report_parasitic_annotation

# Read the functional constraints with the built clock tree, without the input driving cells
# The model writer adds the driving cell's delay to every arc from an input, the clock port's arcs too, which would
# count the chip's own clock driver twice and read hold at the chip's edge about 25 ps better than flat timing.
set ::clock_tree_built 1
set stream [open $::env(HANDOFF_SDC)]
set constraints [read $stream]
close $stream
set model_constraints [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints ""]
if { $model_constraints == $constraints } {
  utl::error FLW 75 "No set_driving_cell to leave out in $::env(HANDOFF_SDC)"
}
set model_sdc [file join $out smu_model_$step.sdc]
set stream [open $model_sdc w]
puts -nonewline $stream $model_constraints
close $stream
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again after the constraints
# The port budgets measure the clock arrival before the loads are final, and the timer keeps the nets' reduced
# models from then on; reading the SPEF again resets them, as the sign-off does.
read_spef $spef

# Report the corner's mean clock arrival at the registers, which the port budgets count from
puts [format "Corner %s: mean arrival of clk %.3f ns and of ring_clk %.3f ns at the registers" $step \
  [mean_clock_arrival clk] [mean_clock_arrival ring_clk]]

# Report the corner's slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns, %d setup and %d hold violations" \
  $step $setup $hold [total_negative_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name smu_$step -cell_name smu $out/smu_$step.lib.new

# Declare the supply ports as supply pins
# The model writer gives them as signal inputs without a timing arc, which a chip-level timer would take for
# unconstrained inputs.
set stream [open $out/smu_$step.lib.new]
set model [read $stream]
close $stream
file delete $out/smu_$step.lib.new
if { ![regexp {nom_voltage\s*:\s*([\d.]+)\s*;} $model -> voltage] } {
  utl::error FLW 73 "The timing model states no nominal voltage"
}
set supplies {}
set supply_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pin_group [format {pin\("%s"\)\s*\{\s*direction\s*:\s*\w+;\s*capacitance\s*:\s*[\d.]+;\s*\}} $name]
  set pg_type [expr { $type == "POWER" ? "primary_power" : "primary_ground" }]
  if { ![regsub $pin_group $model [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" \
          $name $name $pg_type] model] } {
    utl::error FLW 74 "The timing model has no plain pin $name"
  }
  lappend supplies [format "  voltage_map (%s, %s);" $name [expr { $type == "POWER" ? $voltage : "0.0" }]]
  lappend supply_names $name
}
regsub {(nom_voltage\s*:\s*[\d.]+\s*;\n)} $model "\\1[join $supplies "\n"]\n" model

# End the cell's area with the semicolon that the writer leaves out
regsub {(\n\s*area\s*:\s*[\d.]+)[ \t]*\n} $model "\\1;\n" model
set stream [open $out/smu_$step.lib w]
puts -nonewline $stream $model
close $stream

# Read the model back to prove that it parses
read_liberty $out/smu_$step.lib
puts "Wrote $out/smu_$step.lib with supply pins $supply_names"
