#!/usr/bin/env python3
"""Threshold-voltage share of a layout's cells."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

MASTER = re.compile(r"(?P<base>\w+)_ASAP7_75t_(?P<tag>SL|L|R)")
VT_NAMES = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign")
INSTANCE = re.compile(r"(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)", re.DOTALL)


class ReadError(Exception):
    pass


def def_masters(path):
    masters = []
    declared = None
    statement = ""
    first = 0
    with open(path) as handle:
        lines = enumerate(handle, 1)

        # Find the section
        for number, line in lines:
            match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", line.strip())
            if match:
                declared = int(match.group(1))
                break
        if declared is None:
            raise ReadError(f"{path}: no COMPONENTS section")

        # Read one component a statement
        for number, line in lines:
            text = line.strip()
            if text == "END COMPONENTS":
                break
            if not text:
                continue
            if not statement:
                first = number
            statement = f"{statement} {text}"
            if not text.endswith(";"):
                continue
            words = statement.split()
            if len(words) < 4 or words[0] != "-":
                raise ReadError(f"{path}:{first}: not a component: {statement.strip()!r}")
            masters.append(words[2])
            statement = ""
        else:
            raise ReadError(f"{path}: no END COMPONENTS")

    if statement:
        raise ReadError(f"{path}:{first}: component without its ';': {statement.strip()!r}")
    if len(masters) != declared:
        raise ReadError(f"{path}: COMPONENTS gives {declared}, the section holds {len(masters)}")
    return masters


def verilog_masters(path):
    # Drop comments, keeping the line count
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    # Read one statement at a time
    masters = []
    modules = 0
    line = 1
    for statement in text.split(";"):
        first = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(body)
        if not match:
            raise ReadError(f"{path}:{first}: not an instance or declaration: {body[:80]!r}")
        masters.append(match.group("master"))

    if modules != 1:
        raise ReadError(f"{path}: {modules} modules, a flat netlist has one")
    return masters


def read_masters(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    suffix = Path(path).suffix
    if suffix == ".def":
        return def_masters(path)
    if suffix in (".v", ".vg"):
        return verilog_masters(path)
    raise ReadError(f"{path}: neither DEF (.def) nor Verilog (.v)")


def count(masters, physical):
    left_out = Counter()
    others = Counter()
    by_vt = Counter()
    for master in masters:
        pattern = next((pattern for pattern in physical if fnmatch.fnmatchcase(master, pattern)), None)
        match = MASTER.fullmatch(master)
        if pattern:
            left_out[pattern] += 1
        elif match:
            by_vt[match.group("tag")] += 1
        else:
            others[master] += 1
    return by_vt, left_out, others


def listing(counter):
    return ", ".join(f"{name} {number:,}" for name, number in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF (.def) or flat netlist (.v)")
    parser.add_argument("--leave-out", nargs="*", default=list(PHYSICAL),
                        help="master patterns that are not counted (fill, decap and tap cells)")
    args = parser.parse_args()

    # Read the cells
    print(f"vt_share: reading {args.layout}")
    try:
        masters = read_masters(args.layout)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print(f"vt_share: FAIL {error}")
        return 1
    print(f"vt_share: {len(masters):,} instances")

    # Sort them by threshold voltage
    by_vt, left_out, others = count(masters, args.leave_out)
    print(f"vt_share: left out {sum(left_out.values()):,} ({listing(left_out) or 'none'})")
    print(f"vt_share: left out {sum(others.values()):,} without a threshold voltage ({listing(others) or 'none'})")
    total = sum(by_vt.values())
    if not total:
        print("vt_share: FAIL no standard cells")
        return 1

    # Report the shares
    for tag, name in VT_NAMES:
        print(f"vt_share: {name:5s} {by_vt[tag]:7,} {100.0 * by_vt[tag] / total:5.1f}%")
    print(f"vt_share: {total:,} standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
