import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "clock_shape.py"

BASE = """stage cts
corner slow
levels_min 5
levels_max 6
buffers 313
arrival_mean_ps 242.6
skew_ps 25.0
"""


def run(tmp_path, base, other):
    (tmp_path / "base.rpt").write_text(base)
    (tmp_path / "other.rpt").write_text(other)
    return subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.rpt"),
                           "--other", str(tmp_path / "other.rpt")], capture_output=True, text=True)


def test_same_shape_passes(tmp_path):
    other = BASE.replace("buffers 313", "buffers 330").replace("arrival_mean_ps 242.6", "arrival_mean_ps 250.0")
    other = other.replace("levels_min 5", "levels_min 4")
    result = run(tmp_path, BASE, other)
    assert result.returncode == 0, result.stdout
    assert "shape: PASS" in result.stdout


def test_extra_level_fails(tmp_path):
    result = run(tmp_path, BASE, BASE.replace("levels_max 6", "levels_max 7"))
    assert result.returncode == 1
    assert "levels 6 against 7" in result.stdout


def test_buffer_count_over_tolerance_fails(tmp_path):
    result = run(tmp_path, BASE, BASE.replace("buffers 313", "buffers 350"))
    assert result.returncode == 1
    assert "buffers 313 against 350" in result.stdout


def test_missing_figure_fails(tmp_path):
    result = run(tmp_path, BASE, BASE.replace("skew_ps 25.0\n", ""))
    assert result.returncode == 1
    assert "no skew_ps" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, BASE, BASE + "arrival mean 250\n")
    assert result.returncode == 1
    assert "not a 'key value' line" in result.stdout
