#!/usr/bin/env python3
"""Design description of a speed grade: another's, with the grade's clock and constraint file."""

import argparse
import json
import math
import re
import sys
from pathlib import Path


def grade_period_ps(path):
    """The main clock's period that a speed grade's constraint file sets, in ps."""
    found = re.findall(r"^set grade_clk_period (\d+(?:\.\d+)?)\s*$", Path(path).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"grade_design: {path} sets grade_clk_period {len(found)} times, not once")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the design description of the function, such as revision B's")
    parser.add_argument("--grade", required=True, help="the speed grade's constraint file, constraints/grade_LEVEL.sdc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = grade_period_ps(args.grade)

    # The main clock: its SDC period, and the grade's target rounded up to the picosecond
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on the clk port, not one")
    clocks[0]["period_ns"] = round(period / 1000, 4)
    clocks[0]["target_ns"] = math.ceil(round(period, 3)) / 1000

    # The grade's constraint file comes first
    sdc = design["flow"]["sdc"]
    grades = [index for index, path in enumerate(sdc) if re.fullmatch(r"constraints/grade_\w+\.sdc", path)]
    if len(grades) != 1:
        sys.exit(f"grade_design: {args.design} lists {len(grades)} speed grade files, not one")
    sdc[grades[0]] = args.grade

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {args.output}: clk {clocks[0]['period_ns']} ns (target {clocks[0]['target_ns']} ns), "
          f"constraints {', '.join(sdc)}")


if __name__ == "__main__":
    main()
