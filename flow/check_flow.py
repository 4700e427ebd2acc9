#!/usr/bin/env python3
"""Flow log checks"""

import argparse
import pathlib
import re
import sys

STAGES = [
    "1_2_yosys",
    "1_synth",
    "2_1_floorplan",
    "2_2_floorplan_macro",
    "2_3_floorplan_tapcell",
    "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io",
    "3_2_place_iop",
    "3_3_place_gp",
]
PATTERNS = [
    ("constraint matches nothing", re.compile(r"WARNING STA-\d+\].*(not found|no valid objects|matches nothing)", re.I)),
    ("constraint matches nothing", re.compile(r"^Warning( \d+)?:.*(not found|no valid objects)", re.I)),
    ("unconstrained endpoint", re.compile(r"unconstrained endpoint", re.I)),
    ("tool error", re.compile(r"\[ERROR [A-Z]+-\d+\]")),
    ("unplaced or illegal macro", re.compile(r"\[(WARNING|ERROR) (MPL|DPL)-\d+\].*(macro|block|overlap|outside)", re.I)),
    ("unconnected supply", re.compile(r"\[(WARNING|ERROR) (PDN|PSM)-\d+\].*(unconnected|not connected|floating)", re.I)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path)
    parser.add_argument("check_log", type=pathlib.Path)
    parser.add_argument("--floorplan-log", type=pathlib.Path, nargs="*", default=[],
                        help="logs of flow/check_floorplan.tcl")
    args = parser.parse_args()
    failures = []

    # Scan the stage logs
    for stage in STAGES:
        log = args.logs / f"{stage}.log"
        print(f"Reading {log}")
        if not log.exists():
            failures.append(f"{log}: missing")
            continue
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            for what, pattern in PATTERNS:
                if pattern.search(line):
                    failures.append(f"{log.name}:{number}: {what}: {line.strip()}")
                    break

    # Read the placed checks
    print(f"Reading {args.check_log}")
    if not args.check_log.exists():
        failures.append(f"{args.check_log}: missing")
    else:
        text = args.check_log.read_text(errors="replace")
        failures += [f"{args.check_log.name}: {line}" for line in text.splitlines() if line.startswith("FAIL ")]
        if not re.search(r"^Checks done, \d+ failed$", text, re.M):
            failures.append(f"{args.check_log.name}: the checks did not finish")

    # Read the floorplan checks
    for log in args.floorplan_log:
        print(f"Reading {log}")
        if not log.exists():
            failures.append(f"{log}: missing")
            continue
        text = log.read_text(errors="replace")
        failures += [f"{log.name}: {line}" for line in text.splitlines() if line.startswith("FAIL ")]
        if not re.search(r"^Floorplan check (passed|FAILED: \d+ misses)$", text, re.M):
            failures.append(f"{log.name}: the floorplan check did not finish")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"flow checks: {len(failures)} failed")
    print("flow checks: all passed")


if __name__ == "__main__":
    main()
