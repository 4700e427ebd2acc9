#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

import cell_models

CHECK = "x_check"
HERE = pathlib.Path(__file__).resolve().parent


def judge(name, output):
    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(f"  {name}: {line[7:]}", flush=True)
    done = re.search(r"^XCHECK done (\d+) checks (\d+) unknown", output, re.M)
    if not done:
        raise cell_models.CannotRun(f"{name} ended without its summary line")
    if int(done.group(1)) == 0:
        raise cell_models.CannotRun(f"{name} checked nothing")
    return int(done.group(2))


# Elaborate the RTL into plain Verilog with Yosys
# Icarus 13 cannot compile the bank's unpacked array localparam ("sorry: unpacked array parameters are not supported
# yet"), so the RTL is simulated as Yosys elaborates it: processes become multiplexers and registers, which propagate
# an unknown select at least as far as the RTL's if statements do. The cells and macros stay black boxes there.
def elaborate(rtl, work, timeout):
    flow = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    libraries = [flow / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [cell_models.PDK / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in cell_models.MACROS]
    for library in libraries:
        if not library.exists():
            raise cell_models.CannotRun(f"no Liberty at {library}")
    work.mkdir(parents=True, exist_ok=True)
    output = work / "smu_elaborated.v"
    script = (f"read_liberty -lib {' '.join(str(library) for library in libraries)}; "
              f"read_slang {' '.join(rtl)} --top smu; hierarchy -top smu; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {output}")
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", script],
                              capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise cell_models.CannotRun("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise cell_models.CannotRun(f"yosys timed out after {timeout:.0f} s")
    if done.returncode != 0 or not output.exists():
        raise cell_models.CannotRun(f"yosys failed: {(done.stderr or done.stdout)[-300:]}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design.json with the RTL file list")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--netlist", action="append", default=[], help="a synthesized or final netlist to check too")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    bench = HERE / "x_check_tb.sv"
    unknown = 0
    try:
        for netlist in args.netlist:
            if not pathlib.Path(netlist).exists():
                raise cell_models.CannotRun(f"no netlist at {netlist}")

        # Simulate the RTL
        rtl = args.rtl
        if rtl is None:
            try:
                rtl = json.load(open(args.design))["files"]
            except (OSError, ValueError, KeyError) as error:
                raise cell_models.CannotRun(f"cannot read the RTL list from {args.design}: {error}")
        print(f"{CHECK}: RTL, {len(rtl)} files, elaborated by Yosys", flush=True)
        elaborated = elaborate(rtl, work, args.timeout)
        output = cell_models.simulate("x_check_rtl", [bench, elaborated] + cell_models.model_files(work, False), work,
                                      args.timeout, top="x_check_tb")
        unknown += judge("RTL", output)

        # Simulate each netlist with delayed register outputs
        for netlist in args.netlist:
            name = pathlib.Path(netlist).stem
            print(f"{CHECK}: netlist {netlist}", flush=True)
            output = cell_models.simulate(f"x_check_{name}", [bench, netlist] + cell_models.model_files(work, True),
                                          work, args.timeout, top="x_check_tb")
            unknown += judge(name, output)
    except cell_models.CannotRun as error:
        print(f"ERROR {CHECK}: {error}")
        sys.exit(1)
    print(f"x_check_unknown {unknown}")
    if unknown:
        print(f"FAIL {CHECK}: {unknown} control outputs unknown after reset")
        sys.exit(1)
    print(f"PASS {CHECK}: every control output is known after reset")


if __name__ == "__main__":
    main()
