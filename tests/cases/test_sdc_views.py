"""Tests of the hand-off SDC views and their timer check."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TRANSLATOR = ROOT / "scripts" / "sdc_views.py"
CHECK = ROOT / "scripts" / "check_views.py"
CONSTRAINTS = [ROOT / "constraints" / "rcfe_func.sdc", ROOT / "constraints" / "rcfe_shift.sdc"]
ARRIVALS = {"func": {"clk": 270.0, "axi_clk": 280.0}, "shift": {"clk": 271.0}}


def run(script, *args):
    completed = subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr, flush=True)
    return completed


def write_reports(folder, arrivals=ARRIVALS):
    folder.mkdir(parents=True, exist_ok=True)
    for mode, clocks in arrivals.items():
        for step, corner in enumerate(("slow", "typical", "fast")):
            rows = [f"mode {mode}", f"corner {corner}"]
            for clock, time in clocks.items():
                rows += [f"{clock}_ps {time - 50 * step:.1f}", f"{clock}_source_ps {0.0 if clock == 'clk' else 200.0:.1f}"]
            (folder / f"clock_arrival_{mode}_{corner}.rpt").write_text("\n".join(rows) + "\n")
    return folder


def write_views(tmp_path):
    reports = write_reports(tmp_path / "reports")
    views = tmp_path / "views"
    completed = run(TRANSLATOR, "--constraints", *CONSTRAINTS, "--reports", reports, "--output", views)
    assert completed.returncode == 0
    (views / "rcfe.v").write_text("module rcfe; endmodule\n")
    (views / "rcfe.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    return views


def original_commands(path):
    """Commands of a constraint file that a view must repeat, counted line by line."""
    count = 0
    for row in path.read_text().splitlines():
        row = row.strip()
        if not row or row.startswith("#") or row == "}" or re.match(r"^(source|set|if)\s", row):
            continue
        count += 1
    return count


def test_views_are_plain_and_complete(tmp_path):
    views = write_views(tmp_path)
    for source in CONSTRAINTS:
        view = (views / source.name).read_text()
        lines = view.splitlines()
        assert lines[0] == source.read_text().splitlines()[0]
        assert "scripts/sdc_views.py" in view
        assert not re.search(r"\$|\{\*\}|^\s*(source|set|if)\s", view, re.M)
        commands = [row for row in lines if row and not row.startswith("#")]
        assert len(commands) == original_commands(source)
        assert "set_propagated_clock [all_clocks]" in commands
    func = (views / "rcfe_func.sdc").read_text()
    assert "set_input_delay -clock clk -max 300 [get_ports {adc_rd0_even[*] adc_rd0_odd[*] adc_rd1_even[*] adc_rd1_odd[*]}]" in func
    assert re.search(r"^#\s+axi_clk\s+registers\s+280\.0\s+230\.0\s+180\.0$", func, re.M)
    assert re.search(r"^#\s+axi_clk\s+pin u_clk_div/u_gate/u_icg/GCLK\s+200\.0\s+200\.0\s+200\.0$", func, re.M)
    assert "set_max_delay -ignore_clock_latency -from [get_ports rst_n] 740" in func


@pytest.mark.parametrize("line, reason", [
    ("set margin 20\nset_input_delay -clock clk -max $margin [get_ports adc_rd0_even[0]]", "assignment"),
    ("foreach port [all_inputs] { set_input_delay -clock clk 0 $port }", "no SDC command"),
    ("source /tmp/other.tcl", "only the clock arrival helper"),
    ("set_input_delay {*}$unknown -max 1 [get_ports clk_axi_phase]", "not a clock arrival"),
    ("set_input_delay -clock clk -max [expr {300 + 20}] [get_ports clk_axi_phase]", "expr is no SDC object query"),
    ("set_load 4 [all_outputs", "unbalanced brackets"),
])
def test_translator_refuses_a_line_it_cannot_translate(tmp_path, line, reason):
    source = tmp_path / "rcfe_func.sdc"
    source.write_text(CONSTRAINTS[0].read_text() + "\n# Added\n" + line + "\n")
    reports = write_reports(tmp_path / "reports")
    completed = run(TRANSLATOR, "--constraints", source, "--reports", reports, "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "FAIL" in completed.stderr and reason in completed.stderr


def test_translator_refuses_missing_arrivals(tmp_path):
    reports = write_reports(tmp_path / "reports", {"func": {"clk": 270.0}})
    completed = run(TRANSLATOR, "--constraints", CONSTRAINTS[0], "--reports", reports, "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "no arrival of axi_clk" in completed.stderr


@pytest.mark.parametrize("bad, reason", [
    ("source /opt/elsewhere/sdc.tcl", "sources"),
    ("set_input_delay {*}$outside -max 300 [get_ports clk_axi_phase]", "{*}"),
    ("set_input_delay -clock clk -max $budget [get_ports clk_axi_phase]", "Tcl variable"),
])
def test_check_refuses_a_view_that_needs_tcl(tmp_path, bad, reason):
    views = write_views(tmp_path)
    view = views / "rcfe_func.sdc"
    view.write_text(view.read_text() + bad + "\n")
    completed = run(CHECK, "--views", views, "--out", tmp_path / "check", "--timer", "false")
    assert completed.returncode != 0
    assert reason in completed.stdout and "no plain SDC" in completed.stdout
    assert not (tmp_path / "check").exists()


def test_check_fails_on_a_timer_error(tmp_path):
    views = write_views(tmp_path)
    timer = tmp_path / "timer"
    timer.write_text("#!/bin/sh\necho 'check: liberty 0'\necho 'Error: cannot read liberty'\nexit 1\n")
    timer.chmod(0o755)
    completed = run(CHECK, "--views", views, "--out", tmp_path / "check", "--timer", timer,
                    "--modes", "shift", "--corners", "fast", "--jobs", "1")
    assert completed.returncode != 0
    assert "timer error" in completed.stdout and "cannot read liberty" in completed.stdout


def test_check_fails_on_a_missing_file(tmp_path):
    views = write_views(tmp_path)
    (views / "rcfe.spef").unlink()
    completed = run(CHECK, "--views", views, "--out", tmp_path / "check", "--timer", "false")
    assert completed.returncode != 0
    assert "missing" in completed.stdout and "rcfe.spef" in completed.stdout
