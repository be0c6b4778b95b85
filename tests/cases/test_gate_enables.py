# Clock gate enables of revision C

import os
import re
import shlex
import subprocess
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
CASES = Path(__file__).resolve().parent
RTL_LIST = ROOT / "revc" / "rtl" / "files.f"
BENCH_SOURCE = ROOT / "build" / "revb" / "src"
VECTORS = BENCH_SOURCE / "tests" / "cases" / "vectors"
TABLE = CASES / "gate_stretches.tsv"
MONITOR = CASES / "gate_enable_tb.sv"
TOP = "rcfe_gate_tb"
MODELS = [
    ROOT / "rtl" / "models" / "fakeregfile_64x64.sv",
    ROOT / "rtl" / "models" / "fakeram7_256x32.sv",
    ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv",
]
BENCH_FILES = ["tb/rcfe_tb_pkg.sv", "tb/rcfe_tb_axi.sv", "tb/rcfe_tb.sv"]
RUNS = ["+test=workload +axi_phase=0", "+test=capture +axi_phase=0"]
# Gate pulses put the first qualified pair after a load 15 edges after the swap began
MODEL_RUN = "+test=gate_pulses +axi_phase=1 +gate_models_only"
LINE_DEPTH = 15
SIM_TIMEOUT_S = 900

GATE_RE = re.compile(r"^gate (\S+) stretch (\S+) checked (\d+) clocks, opened (\d+), violations (\d+)(.*)$", re.M)
EXACT_RE = re.compile(r"^, model (tap|triple), exact (\d+) clocks, (\d+) data updates, mismatches (\d+)"
                      r"(?:, moves (\d+), missed (\d+))?$")
LINES_RE = re.compile(r"^, model lines, captures (\d+), first after a load (\d+), least edges from a swap (-?\d+), "
                      r"mismatches (\d+)$")

# Mutants that hold one gate open: file, original text, replacement, gate
HELD_OPEN = {
    "timing_run_gate": ("rcfe_timing_loop.sv", ".enable      (run_clock_enable | rst),",
                        ".enable      (1'b1),", "u_timing_loop.u_run_gate"),
    "tap_gate_5": ("rcfe_fir.sv", ".enable      (rst | restore_strobe | lms_update & (|lms_delta[3*tap +: 3])),",
                   ".enable      ((tap == 5) | rst | restore_strobe | lms_update & (|lms_delta[3*tap +: 3])),",
                   "u_fir_0.g_tap[5].u_tap_gate"),
    "settings_gate": ("rcfe_context.sv", ".enable      (rst || settings_load),",
                      ".enable      (1'b1),", "u_context.u_settings_gate"),
    "request_gate": ("rcfe_axi.sv", ".enable      (accept_write || accept_read),",
                     ".enable      (1'b1),", "u_axi.u_request_gate"),
}

# A mutant that holds the bank read data gate closed
STUCK_CLOSED = ("rcfe_context.sv", ".enable      (bank_read_ready),", ".enable      (1'b0),", "u_context.u_rdata_gate")

# Step carry of tap 11 of reader 1 stuck at 1 in its group's collection
CARRY_STUCK = ("rcfe_fir.sv", [
    ("  // Collect the coefficient moves of each group\n",
     "  // Collect the coefficient moves of each group\n  bit stuck_reader;\n"
     "  initial stuck_reader = $sformatf(\"%m\").substr($sformatf(\"%m\").len() - 7, $sformatf(\"%m\").len() - 1)"
     " == \"u_fir_1\";\n"),
    ("group_carry[(tap / 2) / GROUP_PAIRS] |= step_carry[tap];",
     "group_carry[(tap / 2) / GROUP_PAIRS] |= step_carry[tap] | (tap == 11) & stuck_reader;"),
], "u_fir_1.g_group[2].u_triple_gate")

# Zero test of the products inverted, so zero taps switch as in revision B
ZERO_LIVE = ("rcfe_fir_product.sv", "assign live = (coefficient != 10'd0) | (triple != 12'd0);",
             "assign live = (coefficient == 10'd0) | (triple != 12'd0);")
ZERO_RE = re.compile(r"^zero taps: checked (\d+) tap clocks, mismatches (\d+)$", re.M)

# Sign lines that no longer run through the swap
LINES_LATE = ("rcfe_lms.sv", [
    (".enable      (swap_busy | lms_enable & run_clock_enable),", ".enable      (lms_enable & run_clock_enable),"),
], "u_lms_?.u_line_gate")


def output_folder(tmp_path, name):
    base = os.environ.get("RCFE_GATE_OUT")
    folder = (Path(base).resolve() / name) if base else tmp_path / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def simulator_command(files, plusargs):
    template = os.environ.get("SIM", "").strip()
    if not template:
        pytest.fail("SIM is not set; the Makefile sets it from tools/tools.mk")
    command = [word.format(files=files, top=TOP, seed=1) for word in shlex.split(template)]
    return command + shlex.split(plusargs) + [f"+vectors={VECTORS}"]


# List the RTL, with mutated copies in place
def rtl_files(overrides):
    entries = []
    base = RTL_LIST.parent.parent
    for line in RTL_LIST.read_text().splitlines():
        entry = re.sub(r"(//|#).*", "", line).strip()
        if not entry:
            continue
        path = (base / entry).resolve()
        entries.append(str(overrides.get(path.name, path)))
    return entries


def write_file_list(folder, overrides):
    if not BENCH_SOURCE.is_dir():
        pytest.fail(f"no patched bench at {BENCH_SOURCE}; run make revb-src")
    lines = [f"+incdir+{BENCH_SOURCE}", *rtl_files(overrides), *map(str, MODELS)]
    lines += [str(BENCH_SOURCE / name) for name in BENCH_FILES] + [str(MONITOR)]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def run_bench(folder, overrides, plusargs):
    name = re.search(r"\+test=(\w+)", plusargs).group(1)
    command = simulator_command(write_file_list(folder, overrides), plusargs)
    print(f"sim: {name} in {folder}", flush=True)
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{name}: the simulator ran past {SIM_TIMEOUT_S} s")
    log = folder / f"{name}.log"
    log.write_text(completed.stdout + completed.stderr)
    lines = completed.stdout.strip().splitlines()
    passed = completed.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    gates = {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(5)),
                              model_fields(match.group(6)))
             for match in GATE_RE.finditer(completed.stdout)}
    print(f"sim: {name} {'passed' if passed else 'failed'}, exit {completed.returncode}, {len(gates)} gates, log {log}",
          flush=True)
    return passed, gates, completed.stdout + completed.stderr


# Read the model results that follow a gate's counts
def model_fields(tail):
    tail = tail.strip()
    if not tail:
        return {}
    match = EXACT_RE.match(tail)
    if match:
        fields = {"model": match.group(1), "exact": int(match.group(2)), "updates": int(match.group(3)),
                  "mismatches": int(match.group(4))}
        if match.group(5) is not None:
            fields.update(moves=int(match.group(5)), missed=int(match.group(6)))
        return fields
    match = LINES_RE.match(tail)
    if match:
        return {"model": "lines", "captures": int(match.group(1)), "first": int(match.group(2)),
                "least": int(match.group(3)), "mismatches": int(match.group(4))}
    return {"model": "unreadable", "text": tail}


def mutate(folder, file_name, original, replacement):
    return mutate_all(folder, file_name, [(original, replacement)])


def mutate_all(folder, file_name, edits):
    source = ROOT / "revc" / "rtl" / file_name
    text = source.read_text()
    for original, replacement in edits:
        assert text.count(original) == 1, f"{file_name}: the text to change is not where the case expects it"
        text = text.replace(original, replacement)
        print(f"mutant: {file_name}: {' '.join(original.split())} -> {' '.join(replacement.split())}", flush=True)
    mutant = folder / file_name
    mutant.write_text(text)
    return {file_name: mutant}


def read_table():
    rows = []
    for line in TABLE.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pattern, count, stretch, run, model = line.split("\t")
        rows.append((pattern, gate_pattern(pattern), int(count), stretch, run, model))
    return rows


def gate_pattern(pattern):
    expression = re.escape(pattern).replace(r"\*", r"\d+").replace(r"\?", r"\d")
    return re.compile(expression + "$")


# Faults of one gate against its model, in one run
def model_faults(name, model, fields, run, adapting):
    if model == "-":
        return [f"{name}: model {fields['model']} in the {run} run, none expected"] if fields else []
    if fields.get("model") != model:
        return [f"{name}: model {fields.get('model', 'missing')} in the {run} run, expected {model}"]
    faults = []
    if fields["mismatches"]:
        faults.append(f"{name}: {fields['mismatches']} clocks off the {model} model in the {run} run")
    if model in ("tap", "triple"):
        if fields["exact"] == 0 or adapting and fields["updates"] == 0:
            faults.append(f"{name}: {fields['exact']} clocks and {fields['updates']} updates checked in the {run} run")
    if model == "triple":
        if fields["missed"]:
            faults.append(f"{name}: closed on {fields['missed']} moves of its group in the {run} run")
        if adapting and fields["moves"] == 0:
            faults.append(f"{name}: no move of its group in the {run} run")
    if model == "lines" and (fields["captures"] == 0 or fields["first"] == 0):
        faults.append(f"{name}: {fields['captures']} captures, {fields['first']} after a load in the {run} run")
    return faults


def model_summary(fields):
    if fields.get("model") in ("tap", "triple"):
        summary = f", exact on {fields['exact']} ({fields['updates']} updates), {fields['mismatches']} off"
        if "moves" in fields:
            summary += f", {fields['moves']} moves, {fields['missed']} missed"
        return summary
    if fields.get("model") == "lines":
        return (f", {fields['captures']} captures, {fields['first']} first after a load at {fields['least']} edges"
                f" or more, {fields['mismatches']} off")
    return ""


# Monitor messages first, then the bench's failures
def failure_lines(text):
    monitor = ("open in its", "never opened", ", model ", "ungated copy", "closed while")
    lines = text.splitlines()
    return ([line for line in lines if line.startswith("ERROR") and any(mark in line for mark in monitor)]
            + [line for line in lines if "FAIL" in line])


def test_gates_closed_in_their_stretches(tmp_path):
    folder = output_folder(tmp_path, "revc")
    results = {}
    zero = {}
    for plusargs in RUNS + [MODEL_RUN]:
        passed, gates, text = run_bench(folder, {}, plusargs)
        name = re.search(r"\+test=(\w+)", plusargs).group(1)
        for line in failure_lines(text)[:20]:
            print(line, flush=True)
        assert passed, f"{name}: the run failed on revision C's RTL"
        results[name] = gates
        counts = ZERO_RE.findall(text)
        zero[name] = (int(counts[-1][0]), int(counts[-1][1])) if counts else None
    model_run = re.search(r"\+test=(\w+)", MODEL_RUN).group(1)

    # Match every gate of the table
    faults = []
    matched = set()
    least = {}
    for pattern, expression, count, stretch, run, model in read_table():
        names = sorted(name for name in results["workload"] if expression.match(name))
        matched.update(names)
        if len(names) != count:
            faults.append(f"{pattern}: {len(names)} instances, expected {count}")
        for name in names:
            seen_stretch, checked, _, _, fields = results["workload"][name]
            opened = results[run][name][2]
            print(f"gate {name:36s} {stretch:8s} {checked:6d} clocks closed, opened {opened} times in the {run} run"
                  f"{model_summary(fields)}", flush=True)
            if seen_stretch != stretch:
                faults.append(f"{name}: stretch {seen_stretch}, expected {stretch}")
            if checked == 0:
                faults.append(f"{name}: no clock checked")
            if opened == 0:
                faults.append(f"{name}: never opened in the {run} run")
            faults += model_faults(name, model, fields, "workload", adapting=True)
            if name not in results[model_run]:
                faults.append(f"{name}: not reported in the {model_run} run")
                continue
            faults += model_faults(name, model, results[model_run][name][4], model_run, adapting=False)
            for run_name in ("workload", model_run):
                run_fields = results[run_name][name][4]
                if run_fields.get("model") == "lines" and run_fields["least"] >= 0:
                    least[run_name] = min(least.get(run_name, run_fields["least"]), run_fields["least"])
    unlisted = sorted(name for name, result in results["workload"].items() if result[0] != "none" and name not in matched)
    faults += [f"{name}: checked but not in the table" for name in unlisted]

    # Zero taps must be seen and must give a zero digit's products
    print("zero taps: " + ", ".join(f"{run} {counts}" for run, counts in zero.items()), flush=True)
    if zero.get("workload") is None or zero["workload"][0] == 0:
        faults.append("no zero tap checked in the workload run")
    faults += [f"{run}: {counts[1]} tap clocks of zero taps with live products" for run, counts in zero.items()
               if counts is None or counts[1]]

    # The lines must be seen filling just in time once
    print("lines: least edges from a swap's first edge to the first capture after a load: "
          + ", ".join(f"{run} {edges}" for run, edges in least.items()), flush=True)
    if not least or min(least.values()) > LINE_DEPTH:
        faults.append(f"no first capture after a load within {LINE_DEPTH} edges of a swap's first edge")

    for fault in faults:
        print(f"FAIL {fault}", flush=True)
    print(f"gate enables: {'FAIL' if faults else 'PASS'}, {len(matched)} gates", flush=True)
    assert not faults


@pytest.mark.parametrize("case", sorted(HELD_OPEN))
def test_gate_held_open_fails(tmp_path, case):
    file_name, original, replacement, gate = HELD_OPEN[case]
    folder = output_folder(tmp_path, f"open_{case}")
    passed, gates, text = run_bench(folder, mutate(folder, file_name, original, replacement), RUNS[0])
    for line in failure_lines(text)[:12]:
        print(line, flush=True)
    violations = gates.get(gate, ("", 0, 0, 0))[3]
    print(f"gate enables on {case}: {'FAIL' if not passed else 'PASS'}, {violations} violations at {gate}", flush=True)
    assert not passed
    assert violations > 0


def test_gate_stuck_closed_fails(tmp_path):
    file_name, original, replacement, gate = STUCK_CLOSED
    folder = output_folder(tmp_path, "closed_rdata_gate")
    passed, gates, text = run_bench(folder, mutate(folder, file_name, original, replacement), RUNS[0])
    for line in failure_lines(text)[:12]:
        print(line, flush=True)
    print(f"gate enables on the closed gate: {'FAIL' if not passed else 'PASS'}", flush=True)
    assert not passed
    assert f"gate {gate} never opened" in text


# Step carry stuck at 1 in one group: every enable stays inside its stretch, only the model sees it
def test_triple_carry_stuck_fails(tmp_path):
    file_name, edits, gate = CARRY_STUCK
    folder = output_folder(tmp_path, "carry_stuck_tap_11")
    passed, gates, text = run_bench(folder, mutate_all(folder, file_name, edits), RUNS[0])
    for line in failure_lines(text)[:12]:
        print(line, flush=True)
    fields = gates.get(gate, ("", 0, 0, 0, {}))[4]
    others = sorted(name for name, result in gates.items() if name != gate and result[4].get("mismatches"))
    print(f"gate enables on the stuck carry: {'FAIL' if not passed else 'PASS'}, {fields.get('mismatches', 0)} clocks "
          f"off the model at {gate}, {sum(result[3] for result in gates.values())} stretch violations, "
          f"other gates off the model: {', '.join(others) or 'none'}", flush=True)
    assert not passed
    assert fields.get("mismatches", 0) > 0
    assert not others


# Lines that start with adaptation instead of the swap miss the first pair after a load
def test_lines_late_fail(tmp_path):
    file_name, edits, gate = LINES_LATE
    folder = output_folder(tmp_path, "lines_late")
    passed, gates, text = run_bench(folder, mutate_all(folder, file_name, edits), MODEL_RUN)
    for line in failure_lines(text)[:12]:
        print(line, flush=True)
    expression = gate_pattern(gate)
    off = {name: result[4].get("mismatches", 0) for name, result in gates.items() if expression.match(name)}
    print(f"gate enables on the late lines: {'FAIL' if not passed else 'PASS'}, captures off the shadow lines: "
          + ", ".join(f"{name} {count}" for name, count in sorted(off.items())), flush=True)
    assert not passed
    assert len(off) == 2 and any(off.values())


# Zero taps whose products switch are caught by the product check alone
def test_zero_taps_live_fail(tmp_path):
    file_name, original, replacement = ZERO_LIVE
    folder = output_folder(tmp_path, "zero_live")
    passed, gates, text = run_bench(folder, mutate(folder, file_name, original, replacement), RUNS[0])
    for line in [line for line in text.splitlines() if "zero tap" in line][:6]:
        print(line, flush=True)
    counts = ZERO_RE.findall(text)
    print(f"gate enables on the inverted zero test: {'FAIL' if not passed else 'PASS'}, zero taps {counts}", flush=True)
    assert not passed
    assert counts and int(counts[-1][1]) > 0
