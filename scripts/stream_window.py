#!/usr/bin/env python3
# Power windows of the workload stream

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
TAPS = 18
START_RE = re.compile(r"^info cycle (\d+): eq_valid first high after the run write, stream starts", re.M)
GRADE_PERIOD_RE = re.compile(r"^set grade_clk_period (\d+(?:\.\d+)?)\s*$", re.M)
# The bench rounds each half period to the simulator's precision
PRECISION_PS = 1.0
# Bounds in the configurations are written to the picosecond
BOUND_TOLERANCE_NS = 0.0015


class WindowError(Exception):
    pass


# Stream positions that the vector generator places

def workload_lines(model_dir=ROOT / "model", taps=TAPS):
    sys.path.insert(0, str(model_dir))
    try:
        import gen_vectors
    finally:
        sys.path.pop(0)
    return gen_vectors.workload(taps).lines


def gate_runs(levels):
    runs = []
    start = None
    for line, level in enumerate([*levels, 0]):
        if level and start is None:
            start = line
        elif not level and start is not None:
            runs.append((start, line))
            start = None
    return runs


def stream_segments(lines):
    """Data sectors, wedges and the swaps between them, as (kind, first line, end line)."""
    data = gate_runs([line.read_gate for line in lines])
    wedges = gate_runs([line.servo_gate for line in lines])
    if not data:
        raise WindowError("the workload has no data sector")
    first, end = data[0][0], data[-1][1]
    segments = [("data", *run) for run in data] + [("wedge", *run) for run in wedges]
    for _, start, stop in segments:
        if start < first or stop > end:
            raise WindowError(f"a gated run at lines {start} to {stop} lies outside the data sectors")
    segments.sort(key=lambda segment: segment[1])

    # Lines between two gated runs are a swap
    joined = []
    position = first
    for kind, start, stop in segments:
        if start < position:
            raise WindowError(f"gated runs overlap at line {start}")
        if start > position:
            joined.append(("swap", position, start))
        joined.append((kind, start, stop))
        position = stop
    return joined


# Bench timing

def bench_period_ns(period_ns):
    """The clock period that the bench makes of +period_ns, after rounding each half."""
    high = math.floor(period_ns * 500.0 + 0.5) / 1000.0
    low = period_ns - high
    rounded = sum(round(half * 1000.0 / PRECISION_PS) * PRECISION_PS for half in (high, low))
    return rounded / 1000.0


def stream_start_cycle(log_text):
    """The falling edge at which the bench drives stream line 0."""
    found = START_RE.findall(log_text)
    if len(found) != 1:
        raise WindowError(f"the workload log reports the stream start {len(found)} times, not once")
    return int(found[0])


def grade_period_ns(grade_sdc):
    found = GRADE_PERIOD_RE.findall(Path(grade_sdc).read_text())
    if len(found) != 1:
        raise WindowError(f"{grade_sdc} sets grade_clk_period {len(found)} times, not once")
    return round(float(found[0]) / 1000.0, 4)


def windows(segments, start_cycle, period_ns):
    """Each window as a list of (from_ns, to_ns), with line L driven at edge start_cycle + L."""
    def span(first, end):
        return (round((start_cycle + first) * period_ns, 6), round((start_cycle + end) * period_ns, 6))

    result = {"stream": [span(segments[0][1], segments[-1][2])]}
    for kind in ("data", "wedge", "swap"):
        result[kind] = [span(start, stop) for name, start, stop in segments if name == kind]
    return result


# Configured bounds

def configured_window(toml_path):
    with open(toml_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise WindowError(f"{toml_path} sets no power window")
    return float(power["from_ns"]), float(power["to_ns"])


def check_bounds(configured, expected, segments, start_cycle, period_ns):
    """Problems with a configured window, empty when it is the stream's."""
    problems = []
    first_ns = (start_cycle + segments[0][1]) * period_ns
    end_ns = (start_cycle + segments[-1][2]) * period_ns
    for name, value, wanted in zip(("from_ns", "to_ns"), configured, expected):
        if abs(value - wanted) > BOUND_TOLERANCE_NS:
            line = value / period_ns - start_cycle
            where = "inside" if first_ns <= value <= end_ns else "outside"
            problems.append(f"{name} = {value} ns is stream line {line:.2f}, {where} the stream, "
                            f"where the stream's bound is {wanted} ns")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print and check the power windows of the workload stream.")
    parser.add_argument("--log", required=True, help="log of the workload run, for the stream's start")
    parser.add_argument("--period-ns", type=float, help="clock period given to the bench")
    parser.add_argument("--grade", help="grade constraint file, in place of --period-ns")
    parser.add_argument("--config", help="sign-off settings whose [power] window is checked")
    args = parser.parse_args(argv)
    try:
        if args.period_ns is None and args.grade is None:
            raise WindowError("give --period-ns or --grade")
        period = bench_period_ns(args.period_ns if args.period_ns is not None else grade_period_ns(args.grade))
        start = stream_start_cycle(Path(args.log).read_text())
        segments = stream_segments(workload_lines())
        found = windows(segments, start, period)
        print(f"stream window: start edge {start}, clock {period:.4f} ns, lines {segments[0][1]} to {segments[-1][2]}")
        for kind, spans in found.items():
            for first, last in spans:
                print(f"window {kind} {first:.3f} {last:.3f}")
        if args.config:
            problems = check_bounds(configured_window(args.config), found["stream"][0], segments, start, period)
            for problem in problems:
                print(f"FAIL {args.config}: {problem}")
            if problems:
                return 1
            print(f"ok   {args.config}: the power window is the stream's")
    except (WindowError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
