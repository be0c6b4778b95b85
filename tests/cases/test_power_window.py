# Power window cases

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import stream_window as window  # noqa: E402

# A bad copy of the sign-off settings can be checked in place of the project's
SETTINGS = Path(os.environ.get("POWER_WINDOW_SETTINGS", ROOT / "signoff"))
REVB_SOURCE = ROOT / "build" / "revb" / "src"

# Configurations: the settings that give the window, grade constraints,
# whether they run the patched bench, and their own file list
# Revision C's window is set both by the grade settings and by its limits,
# and each must be the stream's.
CONFIGURATIONS = {
    "rcfe": (["grade_rcfe.toml"], "grade_rcfe.sdc", False, None),
    "rcfe-revb": (["grade_rcfe.toml"], "grade_rcfe.sdc", True, None),
    "rcfe-fast": (["grade_rcfe_fast.toml"], "grade_rcfe_fast.sdc", True, None),
    "rcfe-revc": (["grade_rcfe.toml", "rcfe_revc.limits.toml"], "grade_rcfe.sdc", True, "revc/rtl/files.f"),
}


@pytest.fixture(scope="module")
def segments():
    return window.stream_segments(window.workload_lines())


@pytest.fixture(scope="module")
def revb_source():
    print("power window: patched sources of revision B", flush=True)
    completed = subprocess.run(["make", "--no-print-directory", "revb-src"], cwd=ROOT,
                               capture_output=True, text=True, timeout=600)
    print(completed.stdout[-2000:], completed.stderr[-2000:], flush=True)
    assert completed.returncode == 0, "make revb-src failed"
    return REVB_SOURCE


def workload_log(tmp_path, period_ns, source, file_list=None):
    """Run the workload in the simulator at one clock period and return its log."""
    command = ["make", "--no-print-directory", "sim", f"BUILD={tmp_path}",
               f"SIM_PLUSARGS=+period_ns={period_ns}"]
    if source:
        relative = source.relative_to(ROOT)
        command += [f"FILE_LIST={file_list or f'{relative}/rtl/files.f'}", f"BENCH_ROOT={relative}/",
                    f"SIM_PLUSARGS=+vectors={relative}/tests/cases/vectors +period_ns={period_ns}"]
    print("power window: running", " ".join(command), flush=True)
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    text = completed.stdout + completed.stderr
    assert completed.returncode == 0, text[-3000:]
    assert completed.stdout.splitlines()[-1].strip() == "BENCH PASS", text[-3000:]
    assert f"clk period {period_ns:.4f} ns" in text
    return text


# Generator's stream

def test_stream_segments(segments):
    kinds = [kind for kind, _, _ in segments]
    assert kinds.count("data") == 3
    assert kinds.count("wedge") == 2
    assert kinds.count("swap") == 4
    assert segments[0] == ("data", 16, 1000)
    assert segments[-1] == ("data", 3120, 3930)
    for (_, _, end), (_, start, _) in zip(segments, segments[1:]):
        assert end == start


def test_segments_match_vector_file(segments):
    """The committed stimulus holds the same gates as the generator."""
    text = (ROOT / "tests/cases/vectors/workload_in.hex").read_text()
    words = [int(line.split()[0], 16) for line in text.splitlines() if line.strip() and not line.startswith("//")]
    read_gate = [word >> 28 & 1 for word in words]
    servo_gate = [word >> 29 & 1 for word in words]
    assert window.gate_runs(read_gate) == [(start, end) for kind, start, end in segments if kind == "data"]
    assert window.gate_runs(servo_gate) == [(start, end) for kind, start, end in segments if kind == "wedge"]


def test_segments_refuse_overlap():
    with pytest.raises(window.WindowError):
        window.stream_segments([window_line(1, 1)] * 4)


def window_line(servo, read):
    class Line:
        servo_gate = servo
        read_gate = read
    return Line()


# Bench clock

def test_bench_period():
    assert window.bench_period_ns(0.7405) == pytest.approx(0.741)
    assert window.bench_period_ns(0.6665) == pytest.approx(0.666)
    assert window.bench_period_ns(1.0) == pytest.approx(1.0)


def test_start_cycle_parse():
    text = "info cycle 32897: eq_valid first high after the run write, stream starts (R = 32896)\n"
    assert window.stream_start_cycle(text) == 32897
    with pytest.raises(window.WindowError):
        window.stream_start_cycle("BENCH PASS\n")


# Configured windows against the bench

@pytest.mark.parametrize("name", sorted(CONFIGURATIONS))
def test_configured_window(name, segments, tmp_path, request):
    settings, grade, patched, file_list = CONFIGURATIONS[name]
    source = request.getfixturevalue("revb_source") if patched else None
    period = window.grade_period_ns(ROOT / "constraints" / grade)
    start = window.stream_start_cycle(workload_log(tmp_path, period, source, file_list))
    clock = window.bench_period_ns(period)
    expected = window.windows(segments, start, clock)["stream"][0]
    for file_name in settings:
        configured = window.configured_window(SETTINGS / file_name)
        print(f"power window: {name} {file_name} start edge {start}, clock {clock} ns, configured {configured}, "
              f"stream {expected}", flush=True)
        assert window.check_bounds(configured, expected, segments, start, clock) == [], file_name


@pytest.mark.parametrize("settings", ["grade_rcfe.toml", "grade_rcfe_fast.toml"])
def test_moved_bound_fails(settings, segments):
    period = window.bench_period_ns(window.grade_period_ns(ROOT / "constraints" / settings.replace(".toml", ".sdc")))
    expected = window.windows(segments, 32897, period)["stream"][0]
    first, last = expected

    # One clock before the first data sector and one after the last
    problems = window.check_bounds((first - period, last), expected, segments, 32897, period)
    assert len(problems) == 1 and "outside the stream" in problems[0]
    problems = window.check_bounds((first, last + period), expected, segments, 32897, period)
    assert len(problems) == 1 and "outside the stream" in problems[0]

    # One clock inside is wrong too
    problems = window.check_bounds((first + period, last), expected, segments, 32897, period)
    assert len(problems) == 1 and "inside the stream" in problems[0]


def test_command_fails_on_moved_bound(tmp_path):
    log = tmp_path / "workload.log"
    log.write_text("info cycle 32897: eq_valid first high after the run write, stream starts (R = 32896)\n")
    settings = tmp_path / "grade.toml"
    shutil.copy(ROOT / "signoff" / "grade_rcfe.toml", settings)
    arguments = ["--log", str(log), "--period-ns", "0.7405", "--config", str(settings)]
    assert window.main(arguments) == 0
    text = settings.read_text().replace("from_ns = 24388.533", "from_ns = 24387.792")
    settings.write_text(text)
    assert window.main(arguments) == 1
