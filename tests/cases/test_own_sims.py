# Cases for the scan and reset simulations

import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCAN_SCRIPT = ROOT / "scripts" / "scan_shift.py"
RESET_SCRIPT = ROOT / "scripts" / "reset_x_check.py"
AXI_RTL = ROOT / "rtl" / "rcfe_axi.sv"

FLOP_RE = re.compile(r"^ SDFH\w+ (\\?\S+) +\((.*?)\);", re.M | re.S)
PIN_RE = r"\.{pin}\(([^()]+)\)"


def load_scan_script():
    spec = importlib.util.spec_from_file_location("scan_shift", SCAN_SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def netlist_path():
    path = Path(os.environ.get("RCFE_NETLIST", ROOT / "build" / "rcfe" / "final.v"))
    if not path.is_file():
        pytest.fail(f"no stitched netlist at {path}; build it or set RCFE_NETLIST")
    return path


def run_script(script, *arguments):
    command = [sys.executable, str(script), *map(str, arguments)]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    return completed


# Pick functional flops, not spares or the synchronizer
def scan_flops(text, count):
    chosen = []
    for match in FLOP_RE.finditer(text):
        name = match.group(1)
        if name.startswith("spare_") or "rst_sync" in name:
            continue
        chosen.append(match)
        if len(chosen) == count:
            return chosen
    pytest.fail(f"fewer than {count} scan flops in the netlist")


def replace_pin(text, match, pin, net):
    body = match.group(2)
    changed, count = re.subn(PIN_RE.format(pin=pin), f".{pin}({net})", body)
    assert count == 1, f"{match.group(1)} has no single {pin} pin"
    return text[:match.start(2)] + changed + text[match.end(2):], changed


def pin_net(match, pin):
    found = re.search(PIN_RE.format(pin=pin), match.group(2))
    assert found, f"{match.group(1)} has no {pin} pin"
    return found.group(1)


def test_scan_trace_fails_on_swapped_scan_inputs(tmp_path):
    path = netlist_path()
    text = path.read_text()

    # Pick the tenth flop of chains 0 and 1
    scan_shift = load_scan_script()
    netlist = scan_shift.read_netlist(path, "rcfe")
    chains, faults = scan_shift.check_chains(netlist)
    assert not faults, "the unbroken netlist must trace cleanly"
    names = [netlist.instances[chain["flops"][9]][1] for chain in chains[:2]]
    flops = {match.group(1).lstrip("\\"): match for match in FLOP_RE.finditer(text)}
    first, second = sorted((flops[name] for name in names), key=lambda match: match.start())

    # Swap their SI nets, working from the later one back
    first_net = pin_net(first, "SI")
    second_net = pin_net(second, "SI")
    assert first_net != second_net
    text, _ = replace_pin(text, second, "SI", first_net)
    text, _ = replace_pin(text, first, "SI", second_net)
    broken = tmp_path / "swapped_si.v"
    broken.write_text(text)
    print(f"swapped SI of {first.group(1)} ({first_net}) and {second.group(1)} ({second_net})", flush=True)

    completed = run_script(SCAN_SCRIPT, "--netlist", broken, "--out", tmp_path / "scan", "--trace-only")
    assert completed.returncode != 0
    assert re.search(r"^FAULT chain 0 ends at scan_out\[1\]$", completed.stdout, re.M)
    assert re.search(r"^FAULT chain 1 ends at scan_out\[0\]$", completed.stdout, re.M)
    assert "trace: PASS" not in completed.stdout


def test_scan_shift_fails_on_tied_scan_enable(tmp_path):
    text = netlist_path().read_text()

    # Tie one flop's SE low, which the trace does not look at
    tie = re.search(r"TIELOx1_ASAP7_75t_\w+ \S+ \(\.L\(([^()]+)\)\);", text)
    assert tie, "no TIELO cell to tie the scan enable to"
    (flop,) = scan_flops(text, 1)
    text, _ = replace_pin(text, flop, "SE", tie.group(1))
    broken = tmp_path / "tied_se.v"
    broken.write_text(text)
    print(f"tied SE of {flop.group(1)} to {tie.group(1)}", flush=True)

    completed = run_script(SCAN_SCRIPT, "--netlist", broken, "--out", tmp_path / "scan")
    assert completed.returncode != 0
    assert "trace: PASS" in completed.stdout
    assert re.search(r"^15 passed, 1 failed$", completed.stdout, re.M)


def test_reset_x_passes_on_rtl(tmp_path):
    completed = run_script(RESET_SCRIPT, "--out", tmp_path / "reset_x")
    assert completed.returncode == 0
    assert re.search(r"^9 passed, 0 failed$", completed.stdout, re.M)


def test_reset_x_fails_on_lost_reset(tmp_path):
    text = AXI_RTL.read_text()

    # Drop the reset of the write response's error flag
    reset_line = "      write_error <= 1'b0;\n"
    assert text.count(reset_line) == 1, "the write_error reset is not where the case expects it"
    broken = tmp_path / "rcfe_axi.sv"
    broken.write_text(text.replace(reset_line, ""))

    completed = run_script(RESET_SCRIPT, "--out", tmp_path / "reset_x", "--override", broken)
    assert completed.returncode != 0
    assert re.search(r"^rtl axi_bresp +FAIL X or Z", completed.stdout, re.M)
    assert re.search(r"^8 passed, 1 failed$", completed.stdout, re.M)
