#!/usr/bin/env python3
"""Compare the clock tree of a build with that of a perturbed placement."""

import argparse
import sys
from pathlib import Path

KEYS = ("levels_min", "levels_max", "buffers", "arrival_mean_ps", "skew_ps")


def read_report(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: not a 'key value' line: {line!r}")
        figures[words[0]] = words[1]
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return {key: float(figures[key]) for key in KEYS}


def compare(base, other, tolerance):
    faults = []
    if base["levels_max"] != other["levels_max"]:
        faults.append(f"levels {base['levels_max']:.0f} against {other['levels_max']:.0f}")
    for key in ("buffers", "arrival_mean_ps"):
        change = (other[key] - base[key]) / base[key]
        if abs(change) > tolerance:
            faults.append(f"{key} {base[key]:g} against {other[key]:g} ({100 * change:+.1f}%)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="clock report of the build")
    parser.add_argument("--other", required=True, help="clock report of the perturbed placement")
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest relative change")
    args = parser.parse_args()

    try:
        base = read_report(args.base)
        other = read_report(args.other)
    except (OSError, ValueError) as error:
        print(f"shape: FAIL {error}")
        return 1
    for key in KEYS:
        print(f"shape: {key:16s} {base[key]:8g} {other[key]:8g}")
    faults = compare(base, other, args.tolerance)
    for fault in faults:
        print(f"shape: {fault}")
    if faults:
        print(f"shape: FAIL {len(faults)} figures differ")
        return 1
    print(f"shape: PASS same levels, buffers and mean arrival within {100 * args.tolerance:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
