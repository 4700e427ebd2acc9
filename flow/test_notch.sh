#!/bin/bash
# Notch finder self-test
# Feeds flow/notch_find.py the Metal2 shapes of net50563 around (687.84, 721.31) um, as the routed database of run
# full-25 holds them (wires, via pads and the router's patches, copied from a dump of that database), where the kit's
# rule M2.b reads a notch of 0.2099 um. The finder must find that one notch and give the patch that squares off the
# Via2 pad, find none once the patch is added, give no patch where other metal stands within the spacing, and fail on
# a line it cannot read and on a missing file.
set -u
cd "$(dirname "$0")/.."
python=${NOTCH_PYTHON:-${PYTHON_EXE:-python3}}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

cat > "$work/notch.txt" <<'SHAPES'
L Metal2 210
S Metal2 net50563 687740 721040 687940 721260
S Metal2 net50563 687735 721040 687940 721240
S Metal2 net50563 687735 721040 687935 721530
S Metal2 net50563 686780 721330 687935 721530
S Metal2 net50563 686780 721330 686980 723760
S Metal2 net50563 687740 721015 687940 721305
S Metal2 net50563 687735 720995 687945 721285
S Metal2 net50563 687740 720570 687940 721140
S Metal2 net54239 687260 720200 687460 720820
S Metal2 net54239 687255 720575 687465 720865
S Metal2 net50565 688700 719780 688900 720400
SHAPES

expect() {
  local name=$1 want_rc=$2 pattern=$3 rc
  "$python" flow/notch_find.py "$work/$name.txt" "$work/$name.out" > "$work/$name.log" 2>&1
  rc=$?
  if [ "$rc" -ne "$want_rc" ]; then
    echo "FAIL $name: exit code $rc, expected $want_rc"; cat "$work/$name.log"; status=1; return
  fi
  if [ -n "$pattern" ] && ! grep -qx "$pattern" "$work/$name.out"; then
    echo "FAIL $name: no line '$pattern' in its output"; cat "$work/$name.out" 2>/dev/null; status=1; return
  fi
  echo "ok $name: exit code $rc${pattern:+, '$pattern'}"
}

# The notch, and its patch
expect notch 0 "PATCH net50563 Metal2 687735 720995 687945 721305"
grep -qx "NOTCHES 1 0" "$work/notch.out" || { echo "FAIL notch: not one notch with a patch"; status=1; }

# With the patch added, no notch
cp "$work/notch.txt" "$work/patched.txt"
echo "S Metal2 net50563 687735 720995 687945 721305" >> "$work/patched.txt"
expect patched 0 "NOTCHES 0 0"

# Other metal within the spacing of the patch: no patch, and the notch is listed
cp "$work/notch.txt" "$work/blocked.txt"
echo "O Metal2 - 688100 721200 688300 721400" >> "$work/blocked.txt"
expect blocked 1 "NOTCHES 1 1"

# A line that cannot be read, and a missing file
cp "$work/notch.txt" "$work/broken.txt"
echo "S Metal2 net50563 687735 720995" >> "$work/broken.txt"
expect broken 2 ""
expect missing 2 ""

[ $status -eq 0 ] && echo "PASS test_notch" || echo "FAIL test_notch"
exit $status
