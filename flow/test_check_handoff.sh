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
if [ ! -s "$views/smu.lef" ]; then
  echo "FAIL no LEF abstract in $views: run make handoff first"
  exit 1
fi

# Link the real views into a work folder
work=$views/logs/bad_lef
rm -rf "$work"
mkdir -p "$work"
for view in "$views"/*; do
  if [ -f "$view" ] && [ "$(basename "$view")" != smu.lef ]; then
    ln -s "$(realpath "$view")" "$work/"
  fi
done

# Break the LEF three ways: an obstruction on a reserved Metal4 track outside the SRAMs, one on a reserved Metal5
# track, and a missing Metal4 strip. The track positions come from the LEF's own note, which the check does not read.
m4=$(sed -n 's/^# Reserved Metal4 tracks at x = \([0-9.]*\) .*/\1/p' "$views/smu.lef")
m5=$(sed -n 's/^# Reserved Metal5 tracks at y = \([0-9.]*\) .*/\1/p' "$views/smu.lef")
if [ -z "$m4" ] || [ -z "$m5" ]; then
  echo "FAIL the LEF in $views states no reserved tracks"
  exit 1
fi
status=0
for case in metal4 metal5 strip; do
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
    metal4) what="a Metal4 obstruction over the reserved track at x = $m4 um"
      expect="Metal4 obstruction .* covers the reserved track" ;;
    metal5) what="a Metal5 obstruction over the reserved track at y = $m5 um"
      expect="Metal5 obstruction .* covers the reserved track" ;;
    strip) what="the second Metal4 obstruction strip left out"
      expect="Metal4 has no obstruction" ;;
  esac
  echo "Checking a LEF with $what"
  python3 flow/check_handoff.py --dir "$work" --floorplan-dir "$floorplan" --tech-lef "$tech_lef" $sram_args \
    > "$work/check_$case.log" 2>&1
  result=$?
  grep -m 1 "miss:" "$work/check_$case.log"
  tail -n 1 "$work/check_$case.log"
  if [ $result -ne 0 ] && grep -q "^FAIL check_handoff" "$work/check_$case.log" \
      && grep -q "$expect" "$work/check_$case.log"; then
    echo "failed as expected"
  else
    echo "did not fail on $what (exit $result)"
    status=1
  fi
done
find "$work" -type l -delete
exit $status
