#!/usr/bin/env python3
"""Design description of revision C."""

import argparse
import json
import os
import sys
from pathlib import Path


def read_file_list(path):
    """Sources of a file list, from the repository root and normalized."""
    base = os.path.dirname(os.path.dirname(os.path.normpath(path)))
    sources = []
    for line in Path(path).read_text().splitlines():
        word = line.split("//")[0].split("#")[0].strip()
        if not word:
            continue
        if word.startswith(("+", "-")):
            sys.exit(f"revc_design: {path} holds the option {word}, which the description can't carry")
        source = os.path.normpath(os.path.join(base, word))
        if not os.path.isfile(source):
            sys.exit(f"revc_design: {source} of {path} is missing")
        sources.append(source)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="revision B's design description, with its bench")
    parser.add_argument("--file-list", required=True, help="revision C's file list, revc/rtl/files.f")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())

    # Take the sources from the file list and keep revision B's bench
    sources = read_file_list(args.file_list)
    if len(sources) != len(set(sources)):
        sys.exit(f"revc_design: {args.file_list} names a source twice")
    print(f"revc_design: {len(sources)} sources from {args.file_list}, "
          f"{sum(source.startswith('revc/') for source in sources)} of them revision C's own")
    design["files"] = sources

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"revc_design: wrote {args.output}")


if __name__ == "__main__":
    main()
