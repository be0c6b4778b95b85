# Reset, capture, zone clear and AXI edge cases on every configuration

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
    "read_behind_held_write",
    "write_before_port_reset",
    "write_through_both_resets",
    "register_reset_after_write",
    "cut_context_write",
    "cut_status_write",
    "dropped_writes",
    "dropped_reads",
    "cut_register_read",
    "cut_capture_arm",
    "cut_capture_write",
    "capture_read_next_capture",
    "capture_arm_back_to_back",
    "capture_arm_main_reset",
    "rearm_at_capture_end",
    "zone_clear_main_reset",
]

# STATUS.swap_overrun is a revision B change, and revision A reads bit 7 as 0
REVISIONS_OF_CASE = {
    "cut_status_write": ("B", "C"),
}

RUNS = [(case, configuration) for case in CASES for configuration in sorted(CONFIGURATIONS)
        if configuration in REVISIONS_OF_CASE.get(case, CONFIGURATIONS)]

# Mutants of revision A that a case must fail: file, text as written, text as
# mutated, the case, a word of the failed check, and what the mutant does
MUTANTS = [
    ("rcfe_capture.sv", "end else if (rearm && !rearm_last) begin",
     "end else if (rearm && rearm_last) begin",
     "rearm_at_capture_end", "capture_done", "the late clear of capture_done"),
    ("rcfe_regs.sv", "data_source_write_strobe <= 1'b0;",
     "data_source_write_strobe <= 1'b1;",
     "register_reset_after_write", "DATA_SOURCE", "the DATA_SOURCE write strobe set by the register reset"),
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


def output_folder(name):
    root = rtl_root()
    folder = OUT / ("main" if root == ROOT else root.name) / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def bench_files():
    missing = [str(path) for path in MODELS + [BENCH] if not path.is_file()]
    if missing:
        pytest.fail(f"missing bench files: {', '.join(missing)}")
    return [str(path) for path in MODELS + [BENCH]]


def file_list(configuration):
    if configuration in file_lists:
        return file_lists[configuration]
    root = rtl_root()
    folder = output_folder(configuration)
    entries = rtl_files(root / CONFIGURATIONS[configuration]) + bench_files()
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


# Run one case and print its checks
def run_case(files, case, label, log):
    command = simulator_command(files, case)
    print(f"\nedge case {case} on {label}: running", flush=True)
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=files.parent, capture_output=True, text=True,
                                   timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"edge case {case} on {label}: FAIL, time-out", flush=True)
        pytest.fail(f"{case} on {label}: the simulator ran past {SIM_TIMEOUT_S} s")
    except OSError as error:
        pytest.fail(f"{case} on {label}: cannot start the simulator: {error}")
    log.write_text(completed.stdout + completed.stderr)

    lines = [line.rstrip() for line in completed.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("ok ", "FAIL", "info")):
            print(f"  {line}", flush=True)
    return completed.returncode, lines, time.time() - started


@pytest.mark.parametrize("case,configuration", RUNS, ids=[f"{case}-{configuration}" for case, configuration in RUNS])
def test_edge_case(case, configuration):
    files = file_list(configuration)
    log = files.parent / f"{case}.log"
    label = f"revision {configuration}"
    returncode, lines, seconds = run_case(files, case, label, log)
    passed = returncode == 0 and bool(lines) and lines[-1] == "CASE PASS"
    verdict = "PASS" if passed else f"FAIL, {failure_reason(returncode, lines)}"
    print(f"edge case {case} on {label}: {verdict} ({seconds:.1f} s, log {log})", flush=True)
    assert passed, f"{case} on {label}: {verdict}"


# Each mutant must fail its case, on the check that it names
@pytest.mark.parametrize("mutant", MUTANTS, ids=[mutant[3] for mutant in MUTANTS])
def test_mutant_fails(mutant, tmp_path):
    name, original, replacement, case, word, what = mutant
    rtl_list = rtl_root() / CONFIGURATIONS["A"]
    entries = rtl_files(rtl_list)
    sources = [entry for entry in entries if Path(entry).name == name]
    if len(sources) != 1:
        pytest.fail(f"{rtl_list} names {name} {len(sources)} times, expected once")
    text = Path(sources[0]).read_text()
    if text.count(original) != 1:
        pytest.fail(f"{sources[0]}: '{original}' found {text.count(original)} times, expected once")

    # Mutate a copy and point the file list at it
    mutated = tmp_path / name
    mutated.write_text(text.replace(original, replacement))
    print(f"\nmutant: {name}: {original} -> {replacement}", flush=True)
    files = tmp_path / "files.f"
    files.write_text("\n".join([str(mutated) if entry == sources[0] else entry for entry in entries]
                               + bench_files()) + "\n")

    label = f"revision A with {what}"
    log = output_folder("A_mutant") / f"{case}.log"
    returncode, lines, seconds = run_case(files, case, label, log)
    failed = [line for line in lines if line.startswith("FAIL")]
    caught = bool(lines) and lines[-1] == "CASE FAIL" and any(word in line for line in failed)
    verdict = f"case failed as it should, {failed[0]}" if caught else \
        f"not caught, {failure_reason(returncode, lines)}"
    print(f"edge case {case} on {label}: {verdict} ({seconds:.1f} s, log {log})", flush=True)
    assert caught, f"{case} on {label}: {verdict}"
