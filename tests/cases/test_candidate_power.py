# Cases for the power by candidate

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "candidate_power.py"


def load_cases():
    spec = importlib.util.spec_from_file_location("power_cases", Path(__file__).with_name("test_power_breakdown.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# The power breakdown's tiny design serves as both revisions
tiny = load_cases()

GROUPS = """\
# two rows of the tiny design
a\ttitle\tgated register
a\testimate\t0.01
a\tregisters\tu_a/r[*]
a\tgates\tu_a/u_gate/*
b\ttitle\tidle group and its logic
b\tregisters\tu_b/s[*]
b\tlogic\tu_b
"""


def write_revisions(tmp_path, gate_internal_w=None):
    before = tiny.write_case(tmp_path / "before")
    after = tiny.write_case(tmp_path / "after")

    # Let revision C's gate draw less in every window
    if gate_internal_w is not None:
        for window in tiny.WINDOW_FACTS["windows"]:
            scale = 2.0 if window["name"] == "whole" else 1.0
            rows = dict(tiny.ROWS)
            rows["u_a/u_gate/u_icg"] = (gate_internal_w, *tiny.ROWS["u_a/u_gate/u_icg"][1:])
            text = tiny.rows_text({name: tuple(scale * value for value in row) for name, row in rows.items()})
            (tiny.window_folder(after, window["name"]) / "instances.rpt").write_text(text)
    return before, after


def run(tmp_path, before, after, groups=GROUPS, windows="stream,whole"):
    table = tmp_path / "groups.tsv"
    table.write_text(groups)
    command = [sys.executable, str(SCRIPT), "--groups", str(table), "--top", "tiny",
               "--before-netlist", str(before / "final.v"), "--before-power", str(before / "power"),
               "--after-netlist", str(after / "final.v"), "--after-power", str(after / "power"),
               "--windows", windows, "--out", str(tmp_path / "candidates")]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    return completed


def test_rows_add_up_and_show_the_saving(tmp_path):
    before, after = write_revisions(tmp_path, gate_internal_w=0.4e-06)
    completed = run(tmp_path, before, after)
    assert completed.returncode == 0
    figures = json.loads((tmp_path / "candidates.json").read_text())
    stream = figures["watts"]["stream"]
    assert stream["a"]["saved"] == pytest.approx(0.6e-06)
    assert stream["a"]["saved_classes"]["internal"] == pytest.approx(0.6e-06)
    assert stream["b"]["saved"] == pytest.approx(0.0, abs=1e-15)
    assert figures["watts"]["whole"]["a"]["saved"] == pytest.approx(1.2e-06)
    assert stream["total"]["saved"] == pytest.approx(0.6e-06)
    assert figures["cells"]["C"]["a"] == {"registers": 1, "gates": 1, "buffers": 0, "logic": 0, "other": 0}
    assert figures["cells"]["C"]["tree"]["buffers"] == 1
    assert "rows add up to the breakdown's" in completed.stdout
    assert (tmp_path / "candidates.rst").read_text().startswith("Instances of each row")


def test_clock_pins_are_split_from_the_register_rows(tmp_path):
    before, after = write_revisions(tmp_path)
    completed = run(tmp_path, before, after)
    assert completed.returncode == 0
    figures = json.loads((tmp_path / "candidates.json").read_text())
    idle = figures["watts"]["stream"]["b"]["B_classes"]
    assert idle["clock_pins"] == pytest.approx(4 * tiny.QUIET_W)
    assert idle["internal"] == pytest.approx(0.0, abs=1e-15)
    assert idle["leakage"] == pytest.approx(5e-09)
    assert figures["watts"]["stream"]["total"]["saved"] == pytest.approx(0.0, abs=1e-15)


@pytest.mark.parametrize("line, message", [
    ("c\ttitle\tmissing\nc\tregisters\tu_c/r[*]\n", "matches no instance in either revision"),
    ("c\ttitle\tmissing gate\nc\tgates\tu_b/u_gate/*\n", "matches no instance in either revision"),
    ("c\ttitle\tmissing unit\nc\tlogic\tu_c\n", "matches no instance in either revision"),
    ("c\ttitle\ttwice\nc\tregisters\tu_b/s[0]\n", "falls in row b and in row c"),
    ("c\ttitle\tspelled wrong\nc\tregister\tu_b/s[0]\n", "field 'register' is none of"),
    ("c\tregisters\tu_b/s[0]\n", "row c needs a title"),
    ("tree\ttitle\tclock\ntree\tgates\tu_a/u_gate/*\n", "kept for the report's own rows"),
    ("a\ttitle\tagain\n", "row a has a second title"),
])
def test_bad_table_fails(tmp_path, line, message):
    before, after = write_revisions(tmp_path)
    completed = run(tmp_path, before, after, groups=GROUPS + line)
    assert completed.returncode == 1
    assert "FAIL" in completed.stdout and message in completed.stdout
    assert not (tmp_path / "candidates.rst").exists()


def test_missing_window_fails(tmp_path):
    before, after = write_revisions(tmp_path)
    completed = run(tmp_path, before, after, windows="stream,data")
    assert completed.returncode == 1
    assert "no data window" in completed.stdout


def test_moved_window_fails(tmp_path):
    before, after = write_revisions(tmp_path)
    facts = dict(tiny.WINDOW_FACTS)
    facts["windows"] = [{"name": "whole", "spans_ns": [[0.0, 2.0]]}, {"name": "stream", "spans_ns": [[0.0, 1.1]]}]
    (after / "power" / "windows.json").write_text(json.dumps(facts))
    completed = run(tmp_path, before, after)
    assert completed.returncode == 1
    assert "the stream window differs between the revisions" in completed.stdout


def test_missing_power_row_fails(tmp_path):
    before, after = write_revisions(tmp_path)
    rows = {name: row for name, row in tiny.ROWS.items() if name != "_9_"}
    (tiny.window_folder(after, "stream") / "instances.rpt").write_text(tiny.rows_text(rows))
    completed = run(tmp_path, before, after)
    assert completed.returncode == 1
    assert "have no power row" in completed.stdout
