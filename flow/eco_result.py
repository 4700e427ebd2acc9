#!/usr/bin/env python3
"""Read the extraction log at the end of a repair round and say whether another round is needed.

Exit 0: setup and hold met at every corner, with no slew or capacitance violation.
Exit 1: something is still violated, so the repair stage runs its second round.
Exit 2: the log cannot be read, or a line the stage writes is missing (never taken as clean).
"""
import re
import sys

CORNERS = ("slow", "fast")
TIMING = re.compile(r"^Extracted \S+, (\w+) corner: setup (-?[\d.]+) ns .*hold (-?[\d.]+) ns")
COUNTS = re.compile(r"^Extracted \S+: (\d+) slew and (\d+) capacitance violations$")


def main(argv):
    if len(argv) != 2:
        print("usage: eco_result.py EXTRACTION_LOG", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"eco_result: {error}", file=sys.stderr)
        return 2
    slacks = {}
    counts = None
    for line in lines:
        match = TIMING.match(line)
        if match:
            slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = COUNTS.match(line)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    missing = [corner for corner in CORNERS if corner not in slacks]
    if missing or counts is None:
        print(f"eco_result: {argv[1]} lacks the timing of {missing or 'no corner'} or the violation counts",
              file=sys.stderr)
        return 2
    misses = [f"{corner} {kind} {value:.3f} ns" for corner, (setup, hold) in sorted(slacks.items())
              for kind, value in (("setup", setup), ("hold", hold)) if value < 0]
    if counts[0] or counts[1]:
        misses.append(f"{counts[0]} slew and {counts[1]} capacitance violations")
    if misses:
        print("eco_result: still violated: " + "; ".join(misses))
        return 1
    print("eco_result: setup, hold, slew and capacitance met at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
