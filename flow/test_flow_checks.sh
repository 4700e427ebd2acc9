#!/bin/bash
# Flow check self-test
# Feeds the ci-flow checks a broken constraint file and a broken globally placed database, and requires each to fail.
set -u
cd "$(dirname "$0")/.."
flow_home=${FLOW_HOME:-/opt/orfs/flow}
variant=${FLOW_VARIANT:-base}
work=$PWD/build/flow
results=$work/results/ihp-sg13g2/smu/$variant
logs=$work/logs/ihp-sg13g2/smu/$variant
test_variant=${variant}_check
test_results=$work/results/ihp-sg13g2/smu/$test_variant
test_logs=$work/logs/ihp-sg13g2/smu/$test_variant
floorplan_dir=$PWD/build/floorplan/$variant
orfs="make --no-print-directory -C $flow_home DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$work FLOW_VARIANT=$test_variant"
status=0

for file in 1_2_yosys.v 2_floorplan.sdc 3_3_place_gp.odb; do
  if [ ! -f "$results/$file" ]; then
    echo "FAIL $results/$file is missing: run make ci-flow first"
    exit 1
  fi
done
rm -rf "$test_results" "$test_logs"
mkdir -p "$test_results" "$test_logs"

# Write constraints that name a missing port and leave the wakeup outputs without a delay
echo "Writing the broken constraints"
grep -v 'wakeup_outputs$' constraints/smu_func.sdc > "$test_results/1_2_yosys.sdc"
echo 'set_false_path -from [get_ports no_such_port]' >> "$test_results/1_2_yosys.sdc"
grep -v 'wak_' "$results/2_floorplan.sdc" > "$test_results/broken.sdc"
cp "$results/1_2_yosys.v" "$test_results/"

# Read them as the flow does
echo "Reading them in the synthesis stage"
$orfs do-1_synth > "$test_logs/make_1_synth.log" 2>&1

# Break the placed database: overlap two SRAMs, unplace one, drop the array supply of all of them, cut a scan chain
# and take one flop off the scan enable
echo "Writing the broken database"
cat > "$test_results/break.tcl" <<'TCL'
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getOrigin] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setOrigin [expr {$x + 1000}] [expr {$y + 1000}]
foreach rule [$block getGlobalConnects] {
  if {[string match *VDDARRAY* [$rule getPinPattern]]} { odb::dbGlobalConnect_destroy $rule }
}
foreach inst $macros {
  [$inst findITerm VDDARRAY!] disconnect
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
[[lindex $flops 100] findITerm SCD] disconnect
[[lindex $flops 200] findITerm SCE] disconnect
write_db $::env(RESULTS_DIR)/broken.odb
TCL
cp "$results/3_3_place_gp.odb" "$test_results/"
$orfs run RUN_SCRIPT="$test_results/break.tcl" RUN_LOG_NAME_STEM=break > /dev/null 2>&1
$orfs run RUN_SCRIPT=$PWD/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
  CHECK_DB=broken.odb CHECK_SDC=broken.sdc > /dev/null 2>&1
echo "Running the floorplan check on the broken database"
FLOORPLAN_DIR=$floorplan_dir REPORTS_DIR=$test_logs ODB_FILE=$test_results/broken.odb \
  openroad -no_init -exit flow/check_floorplan.tcl > "$test_logs/check_floorplan_placed.log" 2>&1

# Require every kind of failure
echo "Running the log checks on the broken run"
for stage in 1_2_yosys 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp; do
  cp "$logs/$stage.log" "$test_logs/"
done
python3 flow/check_flow.py "$test_logs" "$test_logs/check_placed.log" \
  --floorplan-log "$test_logs/check_floorplan_placed.log" > "$test_logs/check_flow.out" 2>&1
if [ $? -eq 0 ]; then
  echo "FAIL the checks passed a broken run"
  status=1
fi
for expect in "constraint matches nothing" "FAIL check_setup" "macro .* overlap" "not fixed" "supply pin .* unconnected" \
  "check_floorplan_placed.log: FAIL macro_position_orientation_misses" "check_floorplan_placed.log: FAIL scan_chains" \
  "check_floorplan_placed.log: FAIL scan_flops_unchained" "check_floorplan_placed.log: FAIL scan_enable_misses"; do
  if grep -q "$expect" "$test_logs/check_flow.out"; then
    echo "ok: caught '$expect'"
  else
    echo "FAIL missed '$expect'"
    status=1
  fi
done

# Require a clean pass on the real run
echo "Running the log checks on the real run"
if python3 flow/check_flow.py "$logs" "$logs/check_placed.log" \
  --floorplan-log "$logs/check_floorplan_start.log" "$logs/check_floorplan_placed.log" \
  > "$test_logs/check_flow_real.out" 2>&1; then
  echo "ok: the real run passes"
else
  echo "FAIL the real run fails its checks, see $test_logs/check_flow_real.out"
  status=1
fi
exit $status
