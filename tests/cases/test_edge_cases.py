# Reset, capture and zone clear edge cases on every configuration

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "edge_cases_tb.sv"
TOP = "rcfe_edge_tb"
MODELS = [
    ROOT / "rtl" / "models" / "fakeregfile_64x64.sv",
    ROOT / "rtl" / "models" / "fakeram7_256x32.sv",
    ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv",
]
OUT = ROOT / "build" / "edge_cases"
SIM_TIMEOUT_S = 300

# Revision B's list comes from make revb-src, and the 1.5 GHz grade runs the same RTL
CONFIGURATIONS = {
    "A": Path("rtl") / "files.f",
    "B": Path("build") / "revb" / "src" / "rtl" / "files.f",
    "C": Path("revc") / "rtl" / "files.f",
}

CASES = [
    "reset_clears_taps",
    "power_up_phase",
    "rearm_clears_done",
    "window_held_in_reset",
    "write_before_port_reset",
    "write_through_both_resets",
    "capture_read_next_capture",
    "capture_arm_back_to_back",
    "capture_arm_main_reset",
    "zone_clear_main_reset",
]

file_lists = {}


def rtl_root():
    override = os.environ.get("RCFE_EDGE_RTL_ROOT", "").strip()
    return Path(override).resolve() if override else ROOT


def simulator_command(file_list, case):
    template = os.environ.get("SIM", "").strip()
    if not template:
        pytest.fail("SIM is not set; the Makefile sets it from tools/tools.mk")
    if "{files}" not in template or "{top}" not in template:
        pytest.fail(f"SIM must hold {{files}} and {{top}}: '{template}'")
    command = [word.format(files=file_list, top=TOP, seed=1) for word in shlex.split(template)]
    return command + [f"+case={case}"]


# List a configuration's RTL, its entries counted from the folder above the list's own
def rtl_files(rtl_list):
    if not rtl_list.is_file():
        hint = " (make revb-src writes it)" if "revb" in rtl_list.parts else ""
        pytest.fail(f"no RTL file list {rtl_list}{hint}")
    base = rtl_list.parent.parent
    entries = []
    for line in rtl_list.read_text().splitlines():
        entry = re.sub(r"(//|#).*", "", line).strip()
        if not entry:
            continue
        if entry.startswith(("-", "+")):
            entries.append(entry)
            continue
        path = (base / entry).resolve()
        if not path.is_file():
            pytest.fail(f"{rtl_list} names a missing file {path}")
        entries.append(str(path))
    return entries


def file_list(configuration):
    if configuration in file_lists:
        return file_lists[configuration]
    root = rtl_root()
    folder = OUT / ("main" if root == ROOT else root.name) / configuration
    folder.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in MODELS + [BENCH] if not path.is_file()]
    if missing:
        pytest.fail(f"missing bench files: {', '.join(missing)}")
    entries = rtl_files(root / CONFIGURATIONS[configuration]) + [str(path) for path in MODELS + [BENCH]]
    path = folder / "files.f"
    path.write_text("\n".join(entries) + "\n")
    print(f"edge cases: revision {configuration} from {root / CONFIGURATIONS[configuration]}", flush=True)
    file_lists[configuration] = path
    return path


# Name the first reason a run failed
def failure_reason(returncode, lines):
    failed = [line for line in lines if line.startswith("FAIL")]
    if failed:
        return failed[0]
    if not lines:
        return f"no output, exit {returncode}"
    if lines[-1] not in ("CASE PASS", "CASE FAIL"):
        return f"exit {returncode}, last line '{lines[-1]}'"
    return f"exit {returncode}, {lines[-1]}"


@pytest.mark.parametrize("configuration", sorted(CONFIGURATIONS))
@pytest.mark.parametrize("case", CASES)
def test_edge_case(case, configuration):
    files = file_list(configuration)
    command = simulator_command(files, case)
    log = files.parent / f"{case}.log"
    print(f"\nedge case {case} on revision {configuration}: running", flush=True)

    started = time.time()
    try:
        completed = subprocess.run(command, cwd=files.parent, capture_output=True, text=True,
                                   timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"edge case {case} on revision {configuration}: FAIL, time-out", flush=True)
        pytest.fail(f"{case}: the simulator ran past {SIM_TIMEOUT_S} s")
    except OSError as error:
        pytest.fail(f"{case}: cannot start the simulator: {error}")
    log.write_text(completed.stdout + completed.stderr)

    lines = [line.rstrip() for line in completed.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("ok ", "FAIL", "info")):
            print(f"  {line}", flush=True)
    passed = completed.returncode == 0 and bool(lines) and lines[-1] == "CASE PASS"
    verdict = "PASS" if passed else f"FAIL, {failure_reason(completed.returncode, lines)}"
    print(f"edge case {case} on revision {configuration}: {verdict} ({time.time() - started:.1f} s, log {log})",
          flush=True)
    assert passed, f"{case} on revision {configuration}: {verdict}"
