#!/usr/bin/env python3
"""Tables of the new clock gates' timing from the router's sessions."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = (
    ("enable_setup", "ENA setup SS"),
    ("enable_hold", "ENA hold FF"),
    ("input_hold", "hold FF"),
    ("input_setup", "setup in SS"),
    ("output_setup", "setup out SS"),
)


def read_session(path):
    session = {"gates": {}, "removed": [], "sinks": defaultdict(list), "checks": {}, "design": {}, "seconds": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "gate" and len(fields) == 4:
            session["gates"][fields[1]] = (fields[2], fields[3])
        elif kind == "removed" and len(fields) == 2:
            session["removed"].append(fields[1])
        elif kind == "sink" and len(fields) == 5:
            session["sinks"][fields[1]].append((fields[2], fields[3]))
        elif kind == "check" and len(fields) == 6:
            slack = None if fields[3] == "untimed" else float(fields[3])
            session["checks"][(fields[1], fields[2])] = (slack, fields[4], fields[5])
        elif kind == "design" and len(fields) == 3:
            session["design"][fields[1]] = float(fields[2])
        elif kind == "session" and len(fields) == 5:
            session["seconds"] = float(fields[2])
            session["layout"] = fields[3]
            session["reference"] = fields[4]
        else:
            raise ValueError(f"{path}:{number}: unknown record: {line!r}")
    if session["seconds"] is None or not session["design"]:
        raise ValueError(f"{path}: no session or design record, so the session did not finish")
    return session


def group_of(gate):
    name = re.sub(r"\[\d+\]", "[*]", gate)
    return re.sub(r"_\d+(?=[/.]|$)", "_*", name)


def bus_of(pin):
    register = re.sub(r"\$.*$", "", pin.rsplit("/", 1)[0])
    return re.sub(r"\[\d+\]$", "", register)


def slack_text(slack):
    return "untimed" if slack is None else f"{slack:.1f}"


def worst(entries):
    timed = [entry for entry in entries if entry[0] is not None]
    if len(timed) < len(entries) or not timed:
        return None, None
    return min(timed, key=lambda entry: entry[0])


def build_report(slow, fast, new_gates):
    lines = []
    faults = []
    gates = slow["gates"]
    checks = {**slow["checks"], **fast["checks"]}
    sinks = slow["sinks"]

    old = sum(1 for status, _ in gates.values() if status == "old")
    lines += [
        "Clock gates of revision C, functional mode",
        "",
        f"Layout: {slow['layout']} (final database and SPEF)",
        f"Reference gates: {slow['reference']}",
        f"Gates: {len(gates)} in the layout, {len(new_gates)} new, {old} kept, "
        f"{len(slow['removed'])} of the reference removed",
        f"Sessions: SS {slow['seconds']:.1f} s, FF {fast['seconds']:.1f} s",
        f"Whole design: worst setup {slow['design']['setup']:.1f} ps at SS, worst hold {fast['design']['hold']:.1f} ps at FF",
        "Slack in ps. Registers are the flops and macros behind each gate's GCLK through the tree's buffers,",
        "their inputs are D and SI, and setup out covers the paths that start at them.",
        "",
    ]

    # Gate table
    header = f"{'gate':<36} {'regs':>5}" + "".join(f" {label:>13}" for _, label in CHECKS)
    lines += ["Slack of each new gate", "", header, "-" * len(header)]
    for gate in new_gates:
        row = f"{gate:<36} {len(sinks[gate]):>5}"
        for check, label in CHECKS:
            slack = checks[(gate, check)][0]
            row += f" {slack_text(slack):>13}"
            if slack is None:
                faults.append(f"{gate} {label} untimed")
        lines.append(row)
        if not sinks[gate]:
            faults.append(f"{gate} has no register behind it")
        others = [pin for pin, kind in sinks[gate] if kind not in ("register", "macro")]
        if others:
            faults.append(f"{gate} drives {len(others)} sinks that are no register, first {others[0]}")
    lines.append("")

    # Group summary
    groups = defaultdict(list)
    for gate in new_gates:
        groups[group_of(gate)].append(gate)
    header = f"{'group':<36} {'gates':>5} {'regs':>5}" + "".join(f" {label:>13}" for _, label in CHECKS)
    lines += ["Worst slack of each group of like gates", "", header, "-" * len(header)]
    for name, members in [*sorted(groups.items()), ("all new gates", new_gates)]:
        if name == "all new gates":
            lines.append("-" * len(header))
        row = f"{name:<36} {len(members):>5} {sum(len(sinks[gate]) for gate in members):>5}"
        for check, _ in CHECKS:
            row += f" {slack_text(worst([(checks[(gate, check)][0], gate) for gate in members])[0]):>13}"
        lines.append(row)
    lines.append("")

    # Worst of all
    lines += ["Worst path of each check over the new gates", ""]
    violations = 0
    for check, label in CHECKS:
        slack, gate = worst([(checks[(gate, check)][0], gate) for gate in new_gates])
        if slack is None:
            lines.append(f"{label:<13} untimed")
            continue
        _, start, end = checks[(gate, check)]
        lines.append(f"{label:<13} {slack:7.1f}  {gate}: {start} -> {end}")
        violations += sum(1 for other in new_gates if checks[(other, check)][0] < 0)
    lines.append("")

    # Paths of each gate
    lines += ["Worst path of each check, by gate", ""]
    for gate in new_gates:
        lines.append(f"{gate} ({gates[gate][1]}, {len(sinks[gate])} registers)")
        for check, label in CHECKS:
            slack, start, end = checks[(gate, check)]
            lines.append(f"  {label:<13} {slack_text(slack):>7}  {start} -> {end}")
    lines.append("")

    # Registers of each gate
    lines += ["Registers behind each gate, by bus", ""]
    for gate in new_gates:
        buses = Counter(bus_of(pin) for pin, _ in sinks[gate])
        lines.append(f"{gate} ({len(sinks[gate])})")
        lines += [f"  {bus} ({count})" for bus, count in sorted(buses.items())]
    lines.append("")

    if slow["removed"]:
        lines += ["Reference gates not in the layout", ""]
        lines += [f"  {gate}" for gate in sorted(slow["removed"])]
        lines.append("")
    return lines, faults, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the sessions' records")
    parser.add_argument("--output", type=Path, help="report file (gate_report.txt in the folder by default)")
    args = parser.parse_args()

    sessions = {}
    for corner in CORNERS:
        path = args.reports / f"{corner}.tsv"
        if not path.is_file():
            print(f"gates: no {corner} session in {path}")
            return 1
        sessions[corner] = read_session(path)
        print(f"gates: read {path}")
    slow, fast = sessions["slow"], sessions["fast"]

    # Compare the two sessions' gates and sinks
    if slow["gates"] != fast["gates"] or slow["layout"] != fast["layout"]:
        print("gates: the two sessions read different gates or layouts")
        return 1
    new_gates = sorted((gate for gate, (status, _) in slow["gates"].items() if status == "new"),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for gate in new_gates:
        if sorted(slow["sinks"][gate]) != sorted(fast["sinks"][gate]):
            print(f"gates: {gate} drives different sinks in the two sessions")
            return 1

    lines, faults, violations = build_report(slow, fast, new_gates)
    output = args.output or args.reports / "gate_report.txt"
    output.write_text("\n".join(lines))
    print("\n".join(lines[: lines.index("Worst path of each check, by gate")]))
    print(f"gates: report written to {output}")
    for fault in faults:
        print(f"gates: {fault}")
    if faults:
        print(f"gates: FAIL, checks not made: {len(faults)}")
        return 1
    if violations:
        print(f"gates: {violations} checks of new gates have negative slack")
    else:
        print("gates: no check of the new gates has negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
