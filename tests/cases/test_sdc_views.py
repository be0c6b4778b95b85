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
GRADE = ROOT / "constraints" / "grade_rcfe.sdc"
FAST_GRADE = ROOT / "constraints" / "grade_rcfe_fast.sdc"
CORNERS = ("slow", "typical", "fast")
CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
ARRIVALS = {"func": {"clk": 270.0, "axi_clk": 280.0}, "shift": {"clk": 271.0}}

# Late less early at the reference register, and at a generated clock's source pin
REFERENCE_SPREAD = 40.0
SOURCE_SPREAD = 16.0


def run(script, *args):
    completed = subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr, flush=True)
    return completed


def report_rows(mode, corner, step, clocks):
    rows = [f"mode {mode}", f"corner {corner}", f"liberty cells_{CODES[corner]}.lib", "liberty macro.lib"]
    for clock, time in clocks.items():
        mean = time - 50 * step
        source = 0.0 if clock == "clk" else 200.0
        spread = 0.0 if clock == "clk" else SOURCE_SPREAD
        rows += [
            f"{clock}_ps {mean:.1f}",
            f"{clock}_source_ps {source:.1f}",
            f"{clock}_source_early_ps {source - spread / 2:.1f}",
            f"{clock}_source_late_ps {source + spread / 2:.1f}",
            f"{clock}_reference_early_ps {mean - REFERENCE_SPREAD / 2:.1f}",
            f"{clock}_reference_late_ps {mean + REFERENCE_SPREAD / 2:.1f}",
            f"{clock}_reference_pin u_{clock}/held$_DFF_P_/CLK",
        ]
    return rows


def write_reports(folder, arrivals=ARRIVALS):
    folder.mkdir(parents=True, exist_ok=True)
    for mode, clocks in arrivals.items():
        for step, corner in enumerate(CORNERS):
            rows = report_rows(mode, corner, step, clocks)
            (folder / f"clock_arrival_{mode}_{corner}.rpt").write_text("\n".join(rows) + "\n")
    return folder


def write_views(tmp_path, grade=GRADE):
    reports = write_reports(tmp_path / "reports")
    views = tmp_path / "views"
    completed = run(TRANSLATOR, "--grade", grade, "--constraints", *CONSTRAINTS, "--reports", reports, "--output", views)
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
        clocks = len(ARRIVALS[source.stem.split("_")[1]])
        for corner in CORNERS:
            view = (views / f"{source.stem}_{corner}.sdc").read_text()
            lines = view.splitlines()
            assert lines[0] == source.read_text().splitlines()[0]
            assert "scripts/sdc_views.py" in view
            commands = [row for row in lines if row and not row.startswith("#")]
            assert not re.search(r"\$|\{\*\}|^\s*(source|set|if)\s", "\n".join(commands), re.M)

            # Two reference clocks a clock, each with its two uncertainties and two latencies
            assert len(commands) == original_commands(source) + clocks * 2 * 5
            assert "set_propagated_clock [all_clocks]" in commands
    func = (views / "rcfe_func_slow.sdc").read_text()
    assert "set_input_delay -clock clk_inputs -max 300 [get_ports {adc_rd0_even[*] adc_rd0_odd[*] adc_rd1_even[*] adc_rd1_odd[*]}]" in func
    assert "set_max_delay -ignore_clock_latency -from [get_ports rst_n] 740" in func
    assert "set_input_delay -clock clk_inputs 0 [get_ports rst_n]" in func


def test_one_view_per_corner_with_its_liberty(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    (views / "rcfe_func.sdc").write_text("# a view of the earlier form\n")
    reports = write_reports(tmp_path / "reports")
    completed = run(TRANSLATOR, "--grade", GRADE, "--constraints", *CONSTRAINTS, "--reports", reports, "--output", views)
    assert completed.returncode == 0
    assert sorted(path.name for path in views.glob("*.sdc")) == sorted(
        f"rcfe_{mode}_{corner}.sdc" for mode in ARRIVALS for corner in CORNERS)
    assert "removed" in completed.stdout
    for mode in ARRIVALS:
        for corner in CORNERS:
            view = (views / f"rcfe_{mode}_{corner}.sdc").read_text()
            assert re.findall(r"^# corner (\w+)$", view, re.M) == [corner]
            assert re.findall(r"^# liberty (\S+)$", view, re.M) == [f"cells_{CODES[corner]}.lib", "macro.lib"]


def test_reference_clocks_are_plain_virtual_clocks(tmp_path):
    views = write_views(tmp_path)
    slow = (views / "rcfe_func_slow.sdc").read_text()
    fast = (views / "rcfe_func_fast.sdc").read_text()

    # Virtual, with the real clock's period, waveform and uncertainty
    assert "create_clock -name clk_inputs -period 740.5\n" in slow
    assert "create_clock -name clk_outputs -period 740.5\n" in slow
    assert "create_clock -name axi_clk_inputs -period 1481 -waveform {0 370.25}\n" in slow
    assert "set_clock_uncertainty -setup 22 [get_clocks axi_clk_outputs]" in slow
    assert "set_clock_uncertainty -hold 8 [get_clocks clk_inputs]" in slow

    # Inputs early and late with the register, outputs the other way round
    assert "set_clock_latency -source -early 250.0 [get_clocks clk_inputs]" in slow
    assert "set_clock_latency -source -late 290.0 [get_clocks clk_inputs]" in slow
    assert "set_clock_latency -source -early 290.0 [get_clocks clk_outputs]" in slow
    assert "set_clock_latency -source -late 250.0 [get_clocks clk_outputs]" in slow
    assert "set_clock_latency -source -early 190.0 [get_clocks clk_outputs]" in fast

    # A generated clock's inputs get back the spread at its source pin
    assert "set_clock_latency -source -early 276.0 [get_clocks axi_clk_inputs]" in slow
    assert "set_clock_latency -source -late 284.0 [get_clocks axi_clk_inputs]" in slow
    assert "set_clock_latency -source -early 300.0 [get_clocks axi_clk_outputs]" in slow

    # Every budget against a reference clock
    for row in slow.splitlines():
        if row.startswith(("set_input_delay", "set_output_delay")):
            assert re.match(r"set_(input_delay -clock \w+_inputs|output_delay -clock \w+_outputs) ", row), row
    assert re.search(r"^#\s+axi_clk_outputs\s+axi_clk\s+300\.0\s+260\.0$", slow, re.M)
    assert re.search(r"^#\s+axi_clk\s+pin u_clk_div/u_gate/u_icg/GCLK\s+192\.0\s+208\.0\s+200\.0$", slow, re.M)


@pytest.mark.parametrize("line, reason", [
    ("set margin 20\nset_input_delay -clock clk -max $margin [get_ports adc_rd0_even[0]]", "assignment"),
    ("foreach port [all_inputs] { set_input_delay -clock clk 0 $port }", "no SDC command"),
    ("source /tmp/other.tcl", "only the clock arrival helper"),
    ("set_input_delay {*}$unknown -max 1 [get_ports clk_axi_phase]", "not a clock arrival"),
    ("set_max_delay {*}$clk_outside 100 -from [get_ports clk_axi_phase]", "not in an input or output delay"),
    ("set_input_delay -clock clk -max [expr {300 + 20}] [get_ports clk_axi_phase]", "expr is no SDC object query"),
    ("set_load 4 [all_outputs", "unbalanced brackets"),
])
def test_translator_refuses_a_line_it_cannot_translate(tmp_path, line, reason):
    source = tmp_path / "rcfe_func.sdc"
    source.write_text(CONSTRAINTS[0].read_text() + "\n# Added\n" + line + "\n")
    reports = write_reports(tmp_path / "reports")
    completed = run(TRANSLATOR, "--grade", GRADE, "--constraints", source, "--reports", reports, "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "FAIL" in completed.stderr and reason in completed.stderr


def test_translator_refuses_missing_arrivals(tmp_path):
    reports = write_reports(tmp_path / "reports", {"func": {"clk": 270.0}})
    completed = run(TRANSLATOR, "--grade", GRADE, "--constraints", CONSTRAINTS[0], "--reports", reports, "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "no arrival of axi_clk" in completed.stderr


def test_translator_refuses_a_report_without_the_reference_register(tmp_path):
    reports = write_reports(tmp_path / "reports")
    report = reports / "clock_arrival_func_typical.rpt"
    report.write_text("".join(row + "\n" for row in report.read_text().splitlines() if "reference" not in row))
    completed = run(TRANSLATOR, "--grade", GRADE, "--constraints", CONSTRAINTS[0], "--reports", reports, "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "older than the views" in completed.stderr


@pytest.mark.parametrize("bad, reason", [
    ("source /opt/elsewhere/sdc.tcl", "sources"),
    ("set_input_delay {*}$outside -max 300 [get_ports clk_axi_phase]", "{*}"),
    ("set_input_delay -clock clk -max $budget [get_ports clk_axi_phase]", "Tcl variable"),
])
def test_check_refuses_a_view_that_needs_tcl(tmp_path, bad, reason):
    views = write_views(tmp_path)
    view = views / "rcfe_func_typical.sdc"
    view.write_text(view.read_text() + bad + "\n")
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", "false")
    assert completed.returncode != 0
    assert reason in completed.stdout and "no plain SDC" in completed.stdout
    assert not (tmp_path / "check").exists()


@pytest.mark.parametrize("change, reason", [
    (("# corner slow\n", "# corner fast\n"), "names the corner fast"),
    (("create_clock -name clk_outputs", "create_clock -name clk_spare -period 740.5\ncreate_clock -name clk_outputs"),
     "doesn't tie to a clock: clk_spare"),
])
def test_check_refuses_a_view_of_another_corner_or_an_unknown_clock(tmp_path, change, reason):
    views = write_views(tmp_path)
    view = views / "rcfe_func_slow.sdc"
    view.write_text(view.read_text().replace(*change))
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", "false")
    assert completed.returncode != 0
    assert reason in completed.stdout


def test_check_fails_on_a_timer_error(tmp_path):
    views = write_views(tmp_path)
    timer = tmp_path / "timer"
    timer.write_text("#!/bin/sh\necho 'check: liberty 0'\necho 'Error: cannot read liberty'\nexit 1\n")
    timer.chmod(0o755)
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", timer,
                    "--modes", "shift", "--corners", "fast", "--jobs", "1")
    assert completed.returncode != 0
    assert "timer error" in completed.stdout and "cannot read liberty" in completed.stdout


def test_check_fails_on_a_missing_file(tmp_path):
    views = write_views(tmp_path)
    (views / "rcfe.spef").unlink()
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", "false")
    assert completed.returncode != 0
    assert "missing" in completed.stdout and "rcfe.spef" in completed.stdout


# A stand-in timer for the comparison. It times a port path from the latency
# that the constraints give its reference: the own constraints count from the
# register at 300 ps, a view from its reference clock, and a view of the
# earlier form from the clock's edge at the port. Like OpenSTA, it reaches no
# register behind a clock gate whose test pin it sees held at 1.
FAKE_TIMER = r'''\
import re
import sys

script = open(sys.argv[-1]).read()
sdc = open(re.findall(r"read_sdc [{](.+?)[}]", script)[-1]).read()
own = "at_mean_arrival" in sdc
held = "set_case_analysis 1 [get_ports scan_en]" in sdc and not re.search(r"^set_case_analysis 0 \[get_pins .*\bSE\b", sdc, re.M)
print("check: liberty 0")
for library in re.findall(r"^# liberty (\S+)$", sdc, re.M):
    print("library|" + library)
print("check: timing 0")
late = re.search(r"-source -late ([0-9.]+) \[get_clocks clk_inputs\]", sdc)
latency = 300.0 if own else float(late.group(1)) if late else 0.0
port = "clk" if own or not late else "clk_inputs"
output = "clk" if own or not late else "clk_outputs"
rows = [
    ("internal", "max", "clk", "clk", 0, 25.0),
    ("input", "max", port, "clk", 0, 450.0 - latency),
    ("output", "max", "clk", output, 0, latency - 150.0),
    ("input", "max", port, "clk", 1, 700.0 - latency),
    ("internal", "min", "clk", "clk", 0, 12.0),
    ("input", "min", port, "clk", 0, latency - 250.0),
]
for kind, delay, launch, capture, bound, slack in rows:
    print(f"result|{kind}|{delay}|{launch}|{capture}|{bound}|{slack}|start|end")
print("check: registers 0")
gated = ["u_fir_0/g_tap[4].u_tap/word[17]$_DFF_P_/CLK", "u_servo/restart$_DFF_P_/CLK"] if held else []
for pin in gated:
    print(f"untimed|register|{pin}")
print(f"registers|register|5521|{len(gated)}")
if held:
    print("untimed|macro|u_capture/g_buffer[0].u_ram/u_macro/clk")
print(f"registers|macro|20|{int(held)}")
print("check: done 0")
'''


def fake_timer(tmp_path):
    timer = tmp_path / "timer"
    timer.write_text(f"#!{sys.executable}\n" + FAKE_TIMER)
    timer.chmod(0o755)
    return timer


def test_check_passes_when_the_reference_clocks_agree(tmp_path):
    views = write_views(tmp_path)
    for corner in CORNERS:
        view = views / f"rcfe_shift_{corner}.sdc"
        view.write_text(re.sub(r"-late [0-9.]+ \[get_clocks clk_inputs\]", "-late 301.5 [get_clocks clk_inputs]", view.read_text()))
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", fake_timer(tmp_path),
                    "--modes", "shift", "--jobs", "2")
    assert completed.returncode == 0
    assert "PASS" in completed.stdout
    assert re.search(r"shift\s+slow\s+setup\s+clk>clk\s+input\s+148\.5\s+150\.0\s+-1\.5\s+ok", completed.stdout)
    for source in ("view", "own"):
        assert re.search(rf"shift\s+fast\s+{source} constraints: 0 of 5521 registers untimed, 0 of 20 macros untimed",
                         completed.stdout)


def release_shift_constraints(folder):
    """The shift mode's own constraints as in release 1.2, with the gates' test pins left to scan_en."""
    text = CONSTRAINTS[1].read_text()
    release = re.sub(r"\n# Clock gates' test pins held low\n(#.*\n)*set_case_analysis 0 \[get_pins .*\n", "", text)
    assert release != text and "lib_pin_name == SE" not in release
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rcfe_shift.sdc").write_text(release)
    return folder / "rcfe_shift.sdc"


@pytest.mark.parametrize("own_release", [False, True])
def test_check_fails_on_registers_that_no_clock_reaches(tmp_path, own_release):
    source = release_shift_constraints(tmp_path / "constraints")
    reports = write_reports(tmp_path / "reports")
    views = tmp_path / "views"
    completed = run(TRANSLATOR, "--grade", GRADE, "--constraints", source, "--reports", reports, "--output", views)
    assert completed.returncode == 0
    (views / "rcfe.v").write_text("module rcfe; endmodule\n")
    (views / "rcfe.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    own = ["--constraints", source.parent] if own_release else []
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", fake_timer(tmp_path),
                    "--modes", "shift", "--corners", "slow", "--jobs", "1", *own)
    assert completed.returncode != 0
    counts = "2 of 5521 registers untimed, 1 of 20 macros untimed"
    assert f"check: shift slow: {counts} with the view, the first u_fir_0/g_tap[4].u_tap/word[17]$_DFF_P_/CLK" in completed.stdout
    assert (f"check: shift slow: {counts} with the own constraints" in completed.stdout) == own_release
    assert re.search(r"shift\s+slow\s+setup\s+clk>clk\s+internal\s+25\.0\s+25\.0\s+\+0\.0\s+ok", completed.stdout)


def test_check_fails_without_a_register_count(tmp_path):
    views = write_views(tmp_path)
    timer = fake_timer(tmp_path)
    text = timer.read_text()
    timer.write_text(text[:text.index('print("check: registers 0")')] + 'print("check: done 0")\n')
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", timer,
                    "--modes", "shift", "--corners", "fast", "--jobs", "1")
    assert completed.returncode != 0
    assert "timer error" in completed.stdout and "no count of the registers and macros" in completed.stdout


def test_check_fails_beyond_the_tolerance(tmp_path):
    views = write_views(tmp_path)
    view = views / "rcfe_shift_typical.sdc"
    view.write_text(re.sub(r"-late [0-9.]+ \[get_clocks clk_inputs\]", "-late 305.5 [get_clocks clk_inputs]", view.read_text()))
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--out", tmp_path / "check", "--timer", fake_timer(tmp_path),
                    "--modes", "shift", "--corners", "typical", "--jobs", "1")
    assert completed.returncode != 0
    assert "shift typical setup input clk>clk: view 144.5, own 150.0 ps" in completed.stdout
    assert re.search(r"shift\s+typical\s+setup\s+clk>clk\s+input\s+144\.5\s+150\.0\s+-5\.5\s+FAIL, over 5 ps", completed.stdout)


def test_check_fails_on_a_view_of_the_earlier_form(tmp_path):
    views = write_views(tmp_path)

    # Budgets against the real clock, one view for every corner
    view = (views / "rcfe_shift_slow.sdc").read_text()
    view = re.sub(r"\n# Port reference clocks\n(.+\n)+", "\n", view)
    view = re.sub(r"^# (corner|liberty) .*\n", "", view, flags=re.M)
    view = re.sub(r"^#\s+clk_(inputs|outputs)\s.*\n", "", view, flags=re.M)
    view = view.replace("-clock clk_inputs", "-clock clk").replace("-clock clk_outputs", "-clock clk")
    assert "clk_inputs" not in view
    (views / "rcfe_shift.sdc").write_text(view)
    completed = run(CHECK, "--grade", GRADE, "--views", views, "--view-name", "rcfe_{mode}.sdc", "--out", tmp_path / "check",
                    "--timer", fake_timer(tmp_path), "--modes", "shift", "--corners", "slow", "--jobs", "1")
    assert completed.returncode != 0
    assert "taken for every corner" in completed.stdout
    assert "shift slow setup input clk>clk: view 450.0, own 150.0 ps" in completed.stdout
    assert "shift slow setup output clk>clk: view -150.0, own 150.0 ps" in completed.stdout
    assert "shift slow hold input clk>clk: view -250.0, own 50.0 ps" in completed.stdout
    assert re.search(r"shift\s+slow\s+setup\s+clk>clk\s+internal\s+25\.0\s+25\.0\s+\+0\.0\s+ok", completed.stdout)


@pytest.mark.parametrize("grade, period, adc", [(GRADE, "740.5", "300"), (FAST_GRADE, "666.5", "270")])
def test_views_take_the_speed_grade(tmp_path, grade, period, adc):
    views = write_views(tmp_path, grade)
    for corner in CORNERS:
        view = (views / f"rcfe_func_{corner}.sdc").read_text()
        assert f"create_clock -name clk -period {period} [get_ports clk]" in view
        assert re.search(rf"set_input_delay -clock clk_inputs -max {adc} \$?\[get_ports \{{adc_rd0_even", view)
        assert "$grade" not in view and grade.name in view


@pytest.mark.parametrize("line, reason", [
    ("set grade_clk_period [expr {700 + 40}]", "sets numbers only"),
    ("set grade_adc_input 300", "set twice"),
    ("create_clock -name clk -period 700 [get_ports clk]", "sets numbers only"),
])
def test_translator_refuses_a_grade_file_that_sets_more_than_numbers(tmp_path, line, reason):
    grade = tmp_path / "grade_rcfe.sdc"
    grade.write_text(GRADE.read_text() + "\n" + line + "\n")
    reports = write_reports(tmp_path / "reports")
    completed = run(TRANSLATOR, "--grade", grade, "--constraints", *CONSTRAINTS, "--reports", reports,
                    "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "FAIL" in completed.stderr and reason in completed.stderr


def test_translator_refuses_a_grade_variable_that_is_not_set(tmp_path):
    grade = tmp_path / "grade_rcfe.sdc"
    grade.write_text(GRADE.read_text().replace("set grade_phy_output 370\n", ""))
    reports = write_reports(tmp_path / "reports")
    completed = run(TRANSLATOR, "--grade", grade, "--constraints", *CONSTRAINTS, "--reports", reports,
                    "--output", tmp_path / "views")
    assert completed.returncode != 0
    assert "grade_phy_output is no port collection" in completed.stderr
