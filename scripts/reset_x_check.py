#!/usr/bin/env python3
# Control outputs through reset, in four states

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
RTL_LIST = ROOT / "rtl" / "files.f"
MACRO_MODELS = ROOT / "rtl" / "models"
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
# Take the kit's cell files and its empty tap, fill and decap cells. Its
# dff.v is left out because it defines the kit's flops a second time.
CELL_MODEL_FILES = ["asap7sc7p5t_*.v", "empty.v"]
TESTBENCH = ROOT / "tests" / "cases" / "reset_x_tb.sv"
TESTBENCH_TOP = "reset_x_tb"
SIM_TIMEOUT_S = 1800

CONTROL_OUTPUTS = [
    "eq_valid",
    "servo_valid",
    "axi_awready",
    "axi_wready",
    "axi_bvalid",
    "axi_bresp",
    "axi_arready",
    "axi_rvalid",
    "axi_rresp",
]

THRESHOLD_RE = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")


class RunError(Exception):
    pass


def simulator_command(variable, files, top, seed):
    template = os.environ.get(variable, "").strip()
    if not template:
        raise RunError(f"{variable} is not set; the Makefile sets it from tools/tools.mk")
    if "{files}" not in template or "{top}" not in template:
        raise RunError(f"{variable} must hold {{files}} and {{top}}: '{template}'")
    return [word.format(files=files, top=top, seed=seed) for word in shlex.split(template)]


# List the RTL, with overrides in place
def rtl_files(overrides, rtl_list=RTL_LIST):
    replacements = {Path(path).name: Path(path).resolve() for path in overrides}
    entries = []
    base = Path(rtl_list).resolve().parent.parent
    for line in Path(rtl_list).read_text().splitlines():
        entry = re.sub(r"(//|#).*", "", line).strip()
        if not entry:
            continue
        if entry.startswith(("-", "+")):
            entries.append(entry)
            continue
        path = base / entry
        if path.name in replacements:
            path = replacements.pop(path.name)
            print(f"rtl: {entry} replaced by {path}", flush=True)
        if not path.is_file():
            raise RunError(f"missing RTL file {path}")
        entries.append(str(path))
    if replacements:
        raise RunError(f"no RTL file to replace with {', '.join(str(path) for path in replacements.values())}")
    return entries


# Locate the kit's cell models
def cell_model_files():
    if os.environ.get("PLATFORM_DIR"):
        platform = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise RunError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell models are not found")
    cell_models = platform / "verilog" / "stdcell"
    models = []
    for pattern in CELL_MODEL_FILES:
        found = sorted(cell_models.glob(pattern))
        if not found:
            raise RunError(f"no cell models {pattern} in {cell_models}")
        models += [str(path) for path in found]
    return models


# Map LVT and SLVT cells to RVT
def write_rvt_netlist(netlist_path, out):
    # The kit's Verilog models cover the RVT library alone, and every LVT and
    # SLVT cell has an RVT twin of the same function and pins.
    try:
        text = Path(netlist_path).read_text()
    except OSError as error:
        raise RunError(f"cannot read the netlist: {error}")
    mapped, count = THRESHOLD_RE.subn(r"\1_R", text)
    path = out / "netlist_rvt.v"
    path.write_text(mapped)
    print(f"netlist: {count} LVT and SLVT cells mapped to RVT in {path}", flush=True)
    return str(path)


# Run the testbench on one view
def run(label, variable, files, out, seed):
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / f"{label}.f"
    file_list.write_text("".join(f"{entry}\n" for entry in files))
    command = simulator_command(variable, file_list, TESTBENCH_TOP, seed)
    print(f"{label}: running {' '.join(command)}", flush=True)

    started = time.time()
    log_path = out / f"{label}.log"
    try:
        completed = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RunError(f"{label}: the simulator ran past {SIM_TIMEOUT_S} s")
    except OSError as error:
        raise RunError(f"{label}: cannot start the simulator: {error}")
    log_path.write_text(completed.stdout + completed.stderr)
    print(f"{label}: exit {completed.returncode} after {time.time() - started:.0f} s, log {log_path}", flush=True)

    results = {}
    for line in completed.stdout.splitlines():
        match = re.match(r"^OUTPUT (\w+) (PASS|FAIL)\b(.*)$", line.strip())
        if match:
            results[match.group(1)] = (match.group(2), match.group(3).strip())
    if not results:
        tail = "\n".join((completed.stdout + completed.stderr).splitlines()[-20:])
        raise RunError(f"{label}: no results, the simulator exited with {completed.returncode}:\n{tail}")
    if completed.returncode != 0 and all(verdict == "PASS" for verdict, _ in results.values()):
        raise RunError(f"{label}: the simulator exited with {completed.returncode}")
    return results


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Check that the control outputs stay 0 or 1 through reset.")
    parser.add_argument("--out", required=True, help="build folder for the file lists and logs")
    parser.add_argument("--netlist", help="also run this netlist with the kit's cell models")
    parser.add_argument("--override", action="append", default=[], help="RTL file that replaces its namesake")
    parser.add_argument("--rtl-list", default=str(RTL_LIST), help="RTL file list, its paths counted from the folder above its own (rtl/files.f)")
    parser.add_argument("--seed", type=int, default=1, help="simulator seed")
    return parser.parse_args(argv)


def main(argv=None):
    options = parse_arguments(argv)
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    macro_models = [str(path) for path in sorted(MACRO_MODELS.glob("*.sv"))]

    # Build the runs
    try:
        runs = [("rtl", "SIM", [*rtl_files(options.override, options.rtl_list), *macro_models, str(CLOCK_GATE_MODEL), str(TESTBENCH)])]
        if options.netlist:
            netlist = write_rvt_netlist(options.netlist, out)
            runs.append(("netlist", "SIM_NETLIST", [*cell_model_files(), *macro_models, netlist, str(TESTBENCH)]))
    except (RunError, OSError) as error:
        print(f"FAIL {error}", flush=True)
        return 1

    passed = 0
    failed = 0
    for label, variable, files in runs:
        try:
            results = run(label, variable, files, out, options.seed)
        except RunError as error:
            print(f"FAIL {error}", flush=True)
            failed += len(CONTROL_OUTPUTS)
            continue
        for name in CONTROL_OUTPUTS:
            verdict, detail = results.get(name, ("FAIL", "not reported by the testbench"))
            print(f"{label} {name:12s} {verdict} {detail}", flush=True)
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
