#!/bin/bash
# Floorplan check self-test
# Cuts the rail via stacks of the spine's short rail segments in a placed database: the Via1 and TopVia1 of each
# stack stay, only its Via3 goes. The floorplan check must count those segments as unconnected and check_power_grid
# must fail on both nets. The untouched database must pass both. Then adds cells worth five points of utilization
# to the floorplan database, which must fail the starting utilization that the untouched one passes, and stretches its
# die to 1701 um high (1.587:1), which must fail the die's aspect.
set -u
cd "$(dirname "$0")/.."
variant=${FLOW_VARIANT:-base}
results=$PWD/build/flow/results/ihp-sg13g2/smu/$variant
database=${ODB_FILE:-$results/3_place.odb}
floorplan_database=${FLOORPLAN_ODB:-$results/2_floorplan.odb}
export FLOORPLAN_DIR=${FLOORPLAN_DIR:-$PWD/build/floorplan/$variant}
work=$PWD/build/check_floorplan_test/$variant
status=0

for file in "$database" "$floorplan_database" "$FLOORPLAN_DIR/floorplan_data.tcl"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing: run the placement first"
    exit 1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "FAIL openroad is not on the path"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Break the stacks of rail segments shorter than 100 um
echo "Writing the broken database"
cat > "$work/break.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set limit [expr { 100 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
set segments 0
set removed 0
foreach net_name {VDD VSS} {
  set rails {}
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        if { [$box getTechVia] != "NULL" && [[$box getTechVia] getName] == "Via3_XX" } {
          lappend cuts $box
        }
      } elseif { [$box getWireShapeType] == "FOLLOWPIN" && [$box xMax] - [$box xMin] < $limit } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  incr segments [llength $rails]
  foreach box $cuts {
    lassign [$box getViaXY] x y
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "Short rail segments: $segments, Via3 cuts removed: $removed"
if { $segments == 0 || $removed == 0 } {
  puts "FAIL nothing to break"
  exit 1
}
write_db $::env(BROKEN_DB)
TCL
SOURCE_DB=$database BROKEN_DB=$work/broken.odb openroad -no_init -exit "$work/break.tcl" > "$work/break.log" 2>&1
grep -E "Short rail|FAIL" "$work/break.log"
if [ ! -f "$work/broken.odb" ]; then
  echo "FAIL the broken database was not written, see $work/break.log"
  exit 1
fi

# Check the broken database
echo "Checking the broken database"
mkdir -p "$work/broken"
REPORTS_DIR=$work/broken ODB_FILE=$work/broken.odb openroad -no_init -exit flow/check_floorplan.tcl \
  > "$work/broken.log" 2>&1
broken_status=$?
grep -E "(PASS|FAIL) (unconnected_rails|power_grid)" "$work/broken.log"
if [ $broken_status -eq 0 ]; then
  echo "FAIL the check passed the broken database"
  status=1
fi
for expect in "FAIL unconnected_rails +[1-9]" "FAIL power_grid_VDD .*PSM-0069" "FAIL power_grid_VSS .*PSM-0069"; do
  if grep -Eq "$expect" "$work/broken.log"; then
    echo "ok: caught '$expect'"
  else
    echo "FAIL missed '$expect'"
    status=1
  fi
done

# Check the untouched database
echo "Checking the untouched database"
mkdir -p "$work/clean"
REPORTS_DIR=$work/clean ODB_FILE=$database openroad -no_init -exit flow/check_floorplan.tcl > "$work/clean.log" 2>&1
grep -E "(PASS|FAIL) (rail_segments|unconnected_rails|rail_via_stacks|power_grid)" "$work/clean.log"
for expect in "PASS unconnected_rails +0" "PASS power_grid_VDD" "PASS power_grid_VSS"; do
  if grep -Eq "$expect" "$work/clean.log"; then
    echo "ok: '$expect'"
  else
    echo "FAIL expected '$expect'"
    status=1
  fi
done

# Overfill the floorplan database
echo "Writing the overfilled floorplan database"
cat > "$work/overfill.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set core [$block getCoreArea]
set count [expr { int(0.05 * [$core dx] * double([$core dy]) / ([$master getWidth] * double([$master getHeight]))) }]
for { set i 0 } { $i < $count } { incr i } {
  odb::dbInst_create $block $master overfill_$i
}
puts "Added $count [$master getName] cells"
write_db $::env(BROKEN_DB)
TCL
SOURCE_DB=$floorplan_database BROKEN_DB=$work/overfilled.odb openroad -no_init -exit "$work/overfill.tcl" \
  > "$work/overfill.log" 2>&1
grep -E "Added|FAIL" "$work/overfill.log"
if [ ! -f "$work/overfilled.odb" ]; then
  echo "FAIL the overfilled database was not written, see $work/overfill.log"
  exit 1
fi

# Check the overfilled and the untouched floorplan database
for pair in "overfilled $work/overfilled.odb" "start $floorplan_database"; do
  read -r kind source_database <<< "$pair"
  echo "Checking the $kind floorplan database"
  mkdir -p "$work/$kind"
  REPORTS_DIR=$work/$kind ODB_FILE=$source_database openroad -no_init -exit flow/check_floorplan.tcl \
    > "$work/$kind.log" 2>&1
  grep -E "(PASS|FAIL) starting_utilization|^Floorplan check" "$work/$kind.log"
done
if grep -Eq "FAIL starting_utilization" "$work/overfilled.log"; then
  echo "ok: caught the overfilled floorplan"
else
  echo "FAIL missed the overfilled floorplan"
  status=1
fi
if grep -Eq "PASS starting_utilization" "$work/start.log" && grep -q "^Floorplan check passed" "$work/start.log"; then
  echo "ok: the untouched floorplan passes"
else
  echo "FAIL the untouched floorplan fails, see $work/start.log"
  status=1
fi

# Stretch the die to 1701 um high, 1.587:1, around the same core
echo "Writing the stretched floorplan database"
cat > "$work/stretch.tcl" <<'TCL'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stretched [odb::Rect]
odb::Rect_init $stretched [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMin] + 1701 * $dbu }]
$block setDieArea $stretched
puts "Die set to [expr { [$die dx] / double($dbu) }] x 1701 um"
write_db $::env(BROKEN_DB)
TCL
SOURCE_DB=$floorplan_database BROKEN_DB=$work/stretched.odb openroad -no_init -exit "$work/stretch.tcl" \
  > "$work/stretch.log" 2>&1
grep -E "Die set|FAIL" "$work/stretch.log"
if [ ! -f "$work/stretched.odb" ]; then
  echo "FAIL the stretched database was not written, see $work/stretch.log"
  exit 1
fi
echo "Checking the stretched floorplan database"
mkdir -p "$work/stretched"
REPORTS_DIR=$work/stretched ODB_FILE=$work/stretched.odb openroad -no_init -exit flow/check_floorplan.tcl \
  > "$work/stretched.log" 2>&1
grep -E "(PASS|FAIL) die_aspect" "$work/stretched.log"
if grep -Eq "FAIL die_aspect +1\.587" "$work/stretched.log" && grep -Eq "PASS die_aspect +1\.6000" "$work/start.log"; then
  echo "ok: caught the stretched die, and the untouched one passes"
else
  echo "FAIL missed the stretched die, or the untouched die fails its aspect"
  status=1
fi
exit $status
