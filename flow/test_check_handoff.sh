#!/bin/sh
# Bad-input test of the hand-off check
# Run as: flow/test_check_handoff.sh HANDOFF_DIR FLOORPLAN_DIR TECH_LEF SRAM_LEF...

if [ $# -lt 4 ]; then
  echo "usage: $0 HANDOFF_DIR FLOORPLAN_DIR TECH_LEF SRAM_LEF..."
  exit 2
fi
views=$1
floorplan=$2
tech_lef=$3
shift 3
sram_args=""
for lef in "$@"; do
  sram_args="$sram_args --sram-lef $lef"
done
for view in smu.lef pin_order.txt smu.v smu_slow.lib smu_func.sdc smu_shift.sdc; do
  if [ ! -s "$views/$view" ]; then
    echo "FAIL no $view in $views: run make handoff first"
    exit 1
  fi
done
base=$views/logs/bad_views
work=$base/views
rm -rf "$base"
mkdir -p "$base"

# Link the real views into the work folder, all but the one to break
link_views() {
  rm -rf "$work"
  mkdir -p "$work"
  for view in "$views"/*; do
    if [ -f "$view" ] && [ "$(basename "$view")" != "$1" ]; then
      ln -s "$(realpath "$view")" "$work/"
    fi
  done
}

# Run the check on the work folder, which must fail with the expected miss
status=0
expect_failure() {
  name=$1
  what=$2
  expect=$3
  echo "Checking views with $what"
  python3 flow/check_handoff.py --dir "$work" --floorplan-dir "$floorplan" --constraints-dir constraints \
    --tech-lef "$tech_lef" $sram_args > "$base/check_$name.log" 2>&1
  result=$?
  grep -m 1 "$expect" "$base/check_$name.log" || grep -m 1 "miss:" "$base/check_$name.log"
  tail -n 1 "$base/check_$name.log"
  if [ $result -ne 0 ] && grep -q "^FAIL check_handoff" "$base/check_$name.log" \
      && grep -q "$expect" "$base/check_$name.log"; then
    echo "failed as expected"
  else
    echo "did not fail on $what (exit $result)"
    status=1
  fi
}

# Break the LEF's obstructions three ways: one on a reserved Metal4 track outside the SRAMs, one on a reserved
# Metal5 track, and a missing Metal4 strip. The track positions come from the LEF's own note, which the check does
# not read.
m4=$(sed -n 's/^# Reserved Metal4 tracks at x = \([0-9.]*\) .*/\1/p' "$views/smu.lef")
m5=$(sed -n 's/^# Reserved Metal5 tracks at y = \([0-9.]*\) .*/\1/p' "$views/smu.lef")
if [ -z "$m4" ] || [ -z "$m5" ]; then
  echo "FAIL the LEF in $views states no reserved tracks"
  exit 1
fi
for case in metal4 metal5 strip; do
  link_views smu.lef
  awk -v case="$case" -v m4="$m4" -v m5="$m5" '
    /LAYER Metal[45] DESIGNRULEWIDTH/ { layer = $2; count = 0 }
    /^ *RECT/ && layer == "Metal4" && case == "strip" && ++count == 2 { next }
    { print }
    /LAYER Metal4 DESIGNRULEWIDTH/ && case == "metal4" {
      printf "      RECT %.3f 100.000 %.3f 110.000 ;\n", m4 - 0.1, m4 + 0.1
    }
    /LAYER Metal5 DESIGNRULEWIDTH/ && case == "metal5" {
      printf "      RECT 100.000 %.3f 110.000 %.3f ;\n", m5 - 0.1, m5 + 0.1
    }
    /LAYER/ && !/DESIGNRULEWIDTH/ { layer = "" }' "$views/smu.lef" > "$work/smu.lef"
  case $case in
    metal4) expect_failure metal4 "a Metal4 obstruction over the reserved track at x = $m4 um" \
      "Metal4 obstruction .* covers the reserved track" ;;
    metal5) expect_failure metal5 "a Metal5 obstruction over the reserved track at y = $m5 um" \
      "Metal5 obstruction .* covers the reserved track" ;;
    strip) expect_failure strip "the second Metal4 obstruction strip left out" "Metal4 has no obstruction" ;;
  esac
done

# Drop the antenna data of the first input pin
pin=$(awk '$1 ~ /^[a-z]/ { print $1; exit }' "$views/pin_order.txt")
link_views smu.lef
awk -v pin="$pin" '/^  PIN / { name = $2 } !(name == pin && /ANTENNA/)' "$views/smu.lef" > "$work/smu.lef"
expect_failure antenna "no antenna data on pin $pin" "LEF lacks the antenna data"

# Swap the first two pins of the pin order, then move one pin by a track
link_views pin_order.txt
awk '!/^#/ && ++count <= 2 { held[count] = $0; if (count == 2) { print held[2]; print held[1] }; next } { print }' \
  "$views/pin_order.txt" > "$work/pin_order.txt"
expect_failure order "the first two pins of the pin order swapped" "out of edge order"
link_views pin_order.txt
awk -v pin="$pin" '$1 == pin { $4 = sprintf("%.3f", $4 + 0.48) } { print }' "$views/pin_order.txt" \
  > "$work/pin_order.txt"
expect_failure position "pin $pin 0.48 um east of its place in the pin order" "is not at .* on the south edge"

# Narrow a netlist bus, and turn a Liberty pin around
link_views smu.v
sed 's/^ *input \[7:0\] scan_in;/ input [6:0] scan_in;/' "$views/smu.v" > "$work/smu.v"
expect_failure netlist "scan_in[7] left out of the netlist" "smu.v ports and LEF pins differ"
link_views smu_slow.lib
awk '/pin\("bist_en"\)/ { found = 1 } found && /direction/ { sub(/input/, "output"); found = 0 } { print }' \
  "$views/smu_slow.lib" > "$work/smu_slow.lib"
expect_failure liberty "bist_en an output in the slow timing model" "give 1 pins different directions"

# Give the constraints a helper, the committed port budget reference, and an exception without its reason
link_views smu_func.sdc
{ cat "$views/smu_func.sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$work/smu_func.sdc"
expect_failure source "a source command in the func constraints" "smu_func.sdc line .* sources"
link_views smu_shift.sdc
cp constraints/smu_shift.sdc "$work/smu_shift.sdc"
expect_failure arrival "the committed shift constraints in place of the hand-off ones" "calls at_mean_arrival"
link_views smu_func.sdc
awk '{ lines[NR] = $0 }
  END {
    for (i = 1; i <= NR; i++) {
      if (!done && lines[i] ~ /^#/ && lines[i + 1] ~ /^set_false_path/) { done = 1; continue }
      print lines[i]
    }
  }' "$views/smu_func.sdc" > "$work/smu_func.sdc"
expect_failure reason "the comment above the first false path left out" "set_false_path has no reason"

rm -rf "$work"
exit $status
