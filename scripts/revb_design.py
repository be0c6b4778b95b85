#!/usr/bin/env python3
"""Design description of revision B."""

import argparse
import json
import os
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched sources")
    parser.add_argument("--design", required=True, help="revision A's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched sources, from the project's root")
    parser.add_argument("--config", required=True, help="revision B's sign-off configuration, for its extra benches")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    source = os.path.normpath(args.source)

    # Point every source at the patched copy
    def moved(path):
        target = os.path.join(source, path)
        if not os.path.exists(target):
            sys.exit(f"revb_design: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # Take the runs from the patched run list, reading the patched vectors
    # Runs that an extra bench of the same top takes are left out, because a
    # bench may have twelve runs at most.
    runs_file = os.path.join(source, "tb", "runs.txt")
    with open(runs_file) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    vectors = os.path.join(source, "tests", "cases", "vectors")
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    elsewhere = set()
    for extra in config.get("extra_bench", []):
        if extra["top"] == bench["top"]:
            elsewhere.update(re.sub(r"\s*\+vectors=\S+", "", run) for run in extra["plusargs"])
    # A build with one patch held back lacks some of the extra bench's runs
    for run in sorted(elsewhere - set(runs)):
        print(f"revb_design: {run} of the extra bench is not in {runs_file}")
    own = [run for run in runs if run not in elsewhere]
    if not own or len(own) > 12:
        sys.exit(f"revb_design: {len(own)} runs for the bench, which takes 1 to 12")
    bench["plusargs"] = [f"{run} +vectors={vectors}" for run in own]
    bench["inc"] = bench["inc"] + [source]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revb_design: {len(design['files'])} sources, {len(own)} runs of {len(runs)} in the bench, vectors in {vectors}")


if __name__ == "__main__":
    main()
