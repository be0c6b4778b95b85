"""Tests of the scripts of the metal-only change."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "scripts" / "revb_design.py"

def run(script, *args):
    completed = subprocess.run([sys.executable, str(script), *map(str, args)], capture_output=True, text=True)
    print(completed.stdout, completed.stderr, flush=True)
    return completed


def patched_copy(tmp_path, runs):
    source = tmp_path / "src"
    for path in json.loads((ROOT / "design.json").read_text())["files"]:
        (source / path).parent.mkdir(parents=True, exist_ok=True)
        (source / path).write_text("")
    for path in ["model/rcfe_model.py", "tb/rcfe_tb_pkg.sv", "tb/rcfe_tb_axi.sv", "tb/rcfe_tb.sv", "tests/cases/vectors/x.hex"]:
        (source / path).parent.mkdir(parents=True, exist_ok=True)
        (source / path).write_text("")
    (source / "tb" / "runs.txt").write_text("".join(f"{run}\n" for run in runs))
    return source


def write_config(tmp_path, source, extra_runs):
    vectors = source / "tests" / "cases" / "vectors"
    plusargs = ", ".join(f'"{run} +vectors={vectors}"' for run in extra_runs)
    config = tmp_path / "config.toml"
    config.write_text(f'[[extra_bench]]\ntop = "rcfe_tb"\nfiles = []\nplusargs = [{plusargs}]\n')
    return config


def test_design_takes_the_runs_left_to_the_bench(tmp_path):
    runs = [f"+test=run{index}" for index in range(14)]
    source = patched_copy(tmp_path, runs)
    config = write_config(tmp_path, source, runs[12:])
    output = tmp_path / "design.json"
    completed = run(DESIGN, "--design", ROOT / "design.json", "--source", source, "--config", config, "--output", output)
    assert completed.returncode == 0
    bench = json.loads(output.read_text())["bench"]
    assert len(bench["plusargs"]) == 12
    assert all("+vectors=" in plusarg for plusarg in bench["plusargs"])
    assert bench["files"][0].startswith(str(source))


def test_design_refuses_more_than_twelve_runs(tmp_path):
    runs = [f"+test=run{index}" for index in range(14)]
    source = patched_copy(tmp_path, runs)
    config = write_config(tmp_path, source, runs[13:])
    completed = run(DESIGN, "--design", ROOT / "design.json", "--source", source, "--config", config, "--output", tmp_path / "design.json")
    assert completed.returncode != 0
    assert "13 runs" in completed.stderr
