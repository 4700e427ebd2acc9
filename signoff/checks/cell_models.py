"""Kit simulation models for Icarus"""

import os
import pathlib
import re
import subprocess

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELLS = PDK / "sg13g2_stdcell/verilog"
SRAMS = PDK / "sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]


class CannotRun(Exception):
    pass


# Write the cell models without their edge-sensitive ifnone paths, and with a delay on each register output if asked
# Icarus 13 stops on those paths of the xor cells ("sorry"). The timing checks stay, since they drive the flops'
# delayed inputs.
# Icarus loses bits behind a zero-delay clock tree: a flop's Q changes in the same step as the next flop's clock.
def model_files(work, delayed):
    work.mkdir(parents=True, exist_ok=True)
    cells = CELLS / "sg13g2_stdcell.v"
    if not cells.exists():
        raise CannotRun(f"no cell models at {cells}")
    text = cells.read_text()
    text, count = re.subn(r"\bifnone\s+\(\s*(?:posedge|negedge)[^;]*;", "", text)
    if count == 0:
        raise CannotRun(f"no edge-sensitive ifnone paths found to remove in {cells}")
    if delayed:
        text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_\w+)\);", r"buf #(0.05) (\1, \2);", text)
        if count == 0:
            raise CannotRun(f"no register outputs found to delay in {cells}")
    cells = work / ("sg13g2_stdcell_delayed.v" if delayed else "sg13g2_stdcell_untimed.v")
    cells.write_text(text)
    files = [cells, CELLS / "sg13g2_udp.v", SRAMS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [SRAMS / f"{macro}.v" for macro in MACROS]
    for path in files:
        if not path.exists():
            raise CannotRun(f"no model at {path}")
    return [str(path) for path in files]


# Compile and run one simulation, returning its output
def simulate(name, sources, work, timeout, top=None, defines=()):
    binary = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary)] + (["-s", top] if top else [])
    command += [f"-D{define}" for define in defines] + [str(source) for source in sources]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        if built.returncode != 0:
            errors = [line for line in built.stderr.splitlines() if "error" in line.lower()][:5]
            raise CannotRun(f"iverilog failed: {' | '.join(errors) or built.stderr[-300:]}")
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} timed out after {timeout:.0f} s")
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CannotRun(f"vvp exited with {run.returncode}")
    return run.stdout
