#!/usr/bin/env python3
"""Put back the base wiring of nets that a metal-only change did not touch."""

import argparse
import re
import sys


def read_nets(path):
    """Return the DEF's lines and the span and text of each regular net."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"eco_splice: {path} has no NETS section")
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"eco_splice: {path} line {index + 1} is not a net: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = (first, index + 1)
        index += 1
    return lines, nets


def connections(lines, span):
    """The net's connection list, without its wiring."""
    text = "".join(lines[span[0]:span[1]])
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    parser = argparse.ArgumentParser(description="Restore the base wiring of untouched nets in a changed DEF")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change was routed")
    parser.add_argument("--nets", required=True, help="file of net names to restore, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    base_lines, base_nets = read_nets(args.base)
    changed_lines, changed_nets = read_nets(args.changed)
    print(f"eco_splice: {len(wanted)} nets to restore")

    # Replace each net's text, last first so that spans stay valid
    replacements = []
    for name in wanted:
        if name not in base_nets or name not in changed_nets:
            sys.exit(f"eco_splice: net {name} is missing from one of the DEFs")
        if sorted(connections(base_lines, base_nets[name])) != sorted(connections(changed_lines, changed_nets[name])):
            sys.exit(f"eco_splice: net {name} has other pins after the change, so its base wiring can't stand")
        replacements.append((changed_nets[name], base_lines[slice(*base_nets[name])]))
        print(f"eco_splice: {name} restored")
    for (first, last), text in sorted(replacements, reverse=True):
        changed_lines[first:last] = text

    with open(args.output, "w") as handle:
        handle.writelines(changed_lines)
    print(f"eco_splice: wrote {args.output}")


if __name__ == "__main__":
    main()
