#!/bin/bash
# Fresh routing check self-test
# Runs the repair stage's fresh routing check (flow/fresh_drc.tcl) on a routed database, which must pass, and on a
# copy in which one net's wire is copied into a neighbouring net, which must report a short that stands. SHORT_ODB may name a
# database with a short of its own (full-22's 5_2_eco1_route.odb), which must fail too.
set -u
cd "$(dirname "$0")/.."
variant=${FLOW_VARIANT:-base}
results=$PWD/build/flow/results/ihp-sg13g2/smu/$variant
database=${ODB_FILE:-$results/5_2_eco_route.odb}
work=$PWD/build/fresh_drc_test/$variant
threads=${NUM_CORES:-8}
status=0

if [ ! -f "$database" ]; then
  echo "FAIL $database is missing: run the repair stage first"
  exit 1
fi
if ! command -v openroad > /dev/null; then
  echo "FAIL openroad is not on the path"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Check one database, with the wire of a cell's input net copied into its output net when SHORT_PIN is set
cat > "$work/check.tcl" <<'TCL'
read_db $::env(CHECK_DB)
set_thread_count $::env(THREADS)
if { [info exists ::env(SHORT_PIN)] } {
  set block [ord::get_db_block]
  lassign [split $::env(SHORT_PIN) /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set input [[$inst findITerm $pin_name] getNet]
  set output [[$inst findITerm Y] getNet]
  [$output getWire] append [$input getWire]
  puts "Wire of [$input getName] copied into [$output getName]"
}
source $::env(FLOW_DIR)/fresh_drc.tcl
set stand [smu_fresh_drc $::env(STEM)]
puts "STAND $stand"
TCL

# Run the check on one database and compare the markers that stand with what is expected
run_check() {
  local name=$1 source_database=$2 expect=$3
  shift 3
  echo "Checking $name"
  env "$@" CHECK_DB="$source_database" THREADS="$threads" FLOW_DIR="$PWD/flow" STEM="$work/$name" \
    openroad -no_init -exit "$work/check.tcl" > "$work/$name.log" 2>&1
  grep -E "^(Wire of|Fresh check)" "$work/$name.log"
  local stand
  stand=$(sed -n 's/^STAND \([0-9]*\)$/\1/p' "$work/$name.log")
  if [ -z "$stand" ]; then
    echo "FAIL the check did not finish on $name, see $work/$name.log"
    status=1
  elif [ "$expect" = "clean" ] && [ "$stand" -ne 0 ]; then
    echo "FAIL $stand markers stand on $name"
    status=1
  elif [ "$expect" = "short" ] && { [ "$stand" -eq 0 ] || ! grep -q "^Fresh check: Short at" "$work/$name.log"; }; then
    echo "FAIL the check missed the short on $name"
    status=1
  else
    echo "ok: $name is $expect"
  fi
}

# Pick a cell input near the middle of the die
cat > "$work/pick.tcl" <<'TCL'
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if { ![string match sg13g2_nand2_* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
  if { $distance < $best_distance } {
    set best $inst
    set best_distance $distance
  }
}
puts "PIN [$best getName]/A"
TCL
pin=$(CHECK_DB="$database" openroad -no_init -exit "$work/pick.tcl" 2>&1 | sed -n 's/^PIN //p')
if [ -z "$pin" ]; then
  echo "FAIL no cell input found in $database"
  exit 1
fi

run_check routed "$database" clean
run_check shorted "$database" short SHORT_PIN="$pin"
if [ -n "${SHORT_ODB:-}" ]; then
  run_check given "$SHORT_ODB" short
fi
exit $status
