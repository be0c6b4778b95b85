#!/usr/bin/env python3
# Recovered power by candidate

import argparse
import json
import re
import sys
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import power_breakdown as breakdown  # noqa: E402

WINDOWS = ["stream", "data", "wedges", "swaps", "whole"]
FIELDS = ("title", "estimate")
PATTERN_KINDS = {"registers": "register", "gates": "clock_gate", "logic": "logic"}
COUNTS = {"register": "registers", "clock_gate": "gates", "clock_tree": "buffers", "logic": "logic", "physical": "other"}
CLASSES = ("clock_pins", "internal", "switching", "leakage")
CLASS_TITLES = {"clock_pins": "clock pins", "internal": "internal", "switching": "switching", "leakage": "leakage"}
CLOCK_TREE = "tree"
BRANCHES = "branches"
REST = "rest"
TOTAL = "total"
SPAN_TOLERANCE_NS = 1e-3


class CandidateError(Exception):
    pass


# Candidate table

def compile_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", "[^/]*"))


def read_groups(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CandidateError(f"cannot read the candidate table {path}: {error}")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise CandidateError(f"{path} line {number}: want row, field and value separated by tabs: '{line}'")
        key, field, value = (field.strip() for field in fields)
        if key in (CLOCK_TREE, BRANCHES, REST, TOTAL):
            raise CandidateError(f"{path} line {number}: row name '{key}' is kept for the report's own rows")
        row = rows.setdefault(key, {"key": key, "title": None, "estimate": None, "patterns": []})
        if field in FIELDS:
            if row[field] is not None:
                raise CandidateError(f"{path} line {number}: row {key} has a second {field}")
            row[field] = value
        elif field in PATTERN_KINDS:
            row["patterns"].append({"kind": field, "pattern": value, "regex": compile_pattern(value), "line": number})
        else:
            raise CandidateError(f"{path} line {number}: field '{field}' is none of "
                                 f"{', '.join([*FIELDS, *PATTERN_KINDS])}")
    if not rows:
        raise CandidateError(f"{path} defines no rows")
    for row in rows.values():
        if row["title"] is None or not row["patterns"]:
            raise CandidateError(f"{path}: row {row['key']} needs a title and at least one pattern")
    return list(rows.values())


# Instance power of one window, classed as the breakdown classes it

def register_clock_pins(netlist, saif, timer, liberty, kinds):
    nets = saif.scope(breakdown.DUT_SCOPE)
    activity, _ = breakdown.pin_activity(netlist, nets)
    models = {}
    found = {}
    for name, kind in kinds.items():
        if kind != "register":
            continue
        master = netlist.masters[name]
        if master not in models:
            if master not in liberty:
                raise CandidateError(f"no Liberty cell {master} for register {name}")
            models[master] = breakdown.ClockPinModel(liberty[master])
        model = models[master]
        if name not in timer["clock_pins"]:
            raise CandidateError(f"no clock pin slew for register {name}")
        record = activity.get((name, model.pin))
        if record is None:
            raise CandidateError(f"no activity at the clock pin of {name}")
        _, rise_slew, fall_slew = timer["clock_pins"][name]
        duties = {pin: saif.duty(activity[(name, pin)]) for pin in netlist.instances[name] if (name, pin) in activity}
        energy = model.energy(rise_slew, fall_slew, lambda when: breakdown.when_probability(when, duties))

        # Take the timer's own density where it set the SAIF aside, as the breakdown does
        density = saif.density(record)
        used = timer["used"].get(f"{name}/{model.pin}")
        if used is not None and abs(used[0] - density) > breakdown.DEVIATION * max(used[0], density):
            density = used[0]
        found[name] = energy * breakdown.LIBERTY_ENERGY_J * density
    return found


# Tree cells that a clock gate drives, directly or through other tree cells
def gated_tree_cells(netlist, connectivity, clock):
    found = set()
    stack = [netlist.instances[gate]["GCLK"] for gate in clock["gates"]]
    while stack:
        net = stack.pop()
        for name, _ in connectivity.loads.get(net, []):
            if name in clock["tree"] and name not in found:
                found.add(name)
                stack.append(netlist.instances[name]["Y"])
    return found


def instance_power(netlist, saif, timer, liberty):
    connectivity = breakdown.Connectivity(netlist)
    clock = breakdown.trace_clock(netlist, connectivity)
    branches = gated_tree_cells(netlist, connectivity, clock)
    kinds = {name: breakdown.kind_of(master) for name, master in netlist.masters.items()}
    for name in clock["tree"]:
        kinds[name] = "clock_tree"
    units = breakdown.assign_units(netlist, connectivity, {name: "clock tree" for name in clock["tree"]})
    clock_pins = register_clock_pins(netlist, saif, timer, liberty, kinds)

    missing = [name for name in netlist.instances if name not in timer["rows"]]
    if missing:
        raise CandidateError(f"{len(missing)} netlist instances have no power row, such as {missing[:3]}")
    instances = {}
    for name, (internal, switching, leakage) in timer["rows"].items():
        kind = kinds.get(name)
        if kind is None:
            raise CandidateError(f"power row {name} names no netlist instance")
        if kind == "macro":
            continue
        pins = min(clock_pins.get(name, 0.0), internal)
        instances[name] = {"kind": kind, "unit": units.get(name), "clock_pins": pins, "gated": name in branches,
                           "internal": max(internal - pins, 0.0) if kind == "register" else internal,
                           "switching": switching, "leakage": leakage}
    return instances


# Rows

def match_key(name, entry, kind):
    if kind == "register":
        return name.split("$", 1)[0]
    if kind == "logic":
        return entry["unit"] or ""
    return name


def assign_rows(rows, instances, label):
    owner = {}
    counts = {}
    for row in rows:
        for pattern in row["patterns"]:
            kind = PATTERN_KINDS[pattern["kind"]]
            matched = [name for name, entry in instances.items()
                       if entry["kind"] == kind and pattern["regex"].fullmatch(match_key(name, entry, kind))]
            counts[(row["key"], pattern["line"])] = len(matched)
            for name in matched:
                if name in owner and owner[name] != row["key"]:
                    raise CandidateError(f"revision {label}: {name} falls in row {owner[name]} and in row {row['key']} "
                                         f"(pattern '{pattern['pattern']}')")
                owner[name] = row["key"]
    for name, entry in instances.items():
        if name not in owner:
            if entry["kind"] == "clock_tree" and entry["gated"]:
                owner[name] = BRANCHES
            elif entry["kind"] in ("clock_tree", "clock_gate"):
                owner[name] = CLOCK_TREE
            else:
                owner[name] = REST
    return owner, counts


def check_matches(rows, counts):
    for row in rows:
        for pattern in row["patterns"]:
            found = {label: counts[label][(row["key"], pattern["line"])] for label in counts}
            if not any(found.values()):
                raise CandidateError(f"row {row['key']}: {pattern['kind']} pattern '{pattern['pattern']}' "
                                     f"(line {pattern['line']}) matches no instance in either revision")


def empty():
    return {key: 0.0 for key in CLASSES}


def sum_rows(instances, owner):
    totals = {}
    cells = {}
    for name, entry in instances.items():
        key = owner[name]
        table = totals.setdefault(key, empty())
        for part in CLASSES:
            table[part] += entry[part]
        count = cells.setdefault(key, {part: 0 for part in COUNTS.values()})
        count[COUNTS.get(entry["kind"], "other")] += 1
    totals[TOTAL] = empty()
    cells[TOTAL] = {part: sum(count[part] for count in list(cells.values())) for part in COUNTS.values()}
    for key, table in list(totals.items()):
        if key == TOTAL:
            continue
        for part in CLASSES:
            totals[TOTAL][part] += table[part]
    return totals, cells


def total_of(table):
    return sum(table.values())


# One revision in every window

def read_revision(label, netlist_path, power_dir, top, windows, options):
    print(f"revision {label}: reading {netlist_path}", flush=True)
    try:
        netlist = breakdown.read_netlist(netlist_path, top)
    except breakdown.PowerError as error:
        raise CandidateError(f"revision {label}: {error}")
    spans = read_spans(power_dir, label)
    liberty = None
    results = {}
    for window in windows:
        folder = Path(power_dir) / window
        if not folder.is_dir():
            raise CandidateError(f"revision {label}: no {window} window in {power_dir}; run the power breakdown first")
        if window not in spans:
            raise CandidateError(f"revision {label}: {Path(power_dir) / 'windows.json'} has no {window} window")
        print(f"revision {label}, {window}: reading {folder}", flush=True)
        try:
            timer = breakdown.read_window_timer(folder)
            if liberty is None:
                masters = {master for master in netlist.masters.values() if breakdown.kind_of(master) == "register"}
                liberty = {}
                for path in timer["settings"]["liberty"]:
                    liberty.update(breakdown.read_liberty_cells(path, masters))
            saif = breakdown.read_saif(folder / "activity_nets.saif")
            instances = instance_power(netlist, saif, timer, liberty)
            check = breakdown.breakdown(netlist, saif, timer, liberty, options)
        except breakdown.PowerError as error:
            raise CandidateError(f"revision {label}, {window}: {error}")
        results[window] = {"instances": instances, "check": check, "spans_ns": spans[window],
                           "database": timer["settings"]["database"][0]}

    # Flag a layout written after its power rows
    database = Path(results[windows[0]]["database"])
    rows = Path(power_dir) / windows[0] / "instances.rpt"
    if database.is_file() and database.stat().st_mtime > rows.stat().st_mtime:
        print(f"note: revision {label}'s {database} is newer than its power rows {rows}", flush=True)
    return results


def read_spans(power_dir, label):
    path = Path(power_dir) / "windows.json"
    try:
        facts = json.loads(path.read_text())
        return {window["name"]: window["spans_ns"] for window in facts["windows"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CandidateError(f"revision {label}: cannot read the windows of {path}: {error}")


# Hold the rows to the breakdown's own figures of the same window
def check_breakdown(label, window, totals, check):
    total = total_of(totals[TOTAL])
    pins = totals[TOTAL]["clock_pins"]
    expected_pins = check["parts"].get("register clock pins", {}).get("internal_w", 0.0)
    for what, ours, theirs in (("standard cells", total, check["cell_total_w"]),
                               ("register clock pins", pins, expected_pins)):
        if abs(ours - theirs) > 1e-9 + 1e-6 * abs(theirs):
            raise CandidateError(f"revision {label}, {window}: the rows give {ours * 1e3:.6f} mW of {what}, "
                                 f"the power breakdown {theirs * 1e3:.6f} mW")
    print(f"ok   revision {label}, {window}: rows add up to the breakdown's {total * 1e3:.3f} mW of standard cells, "
          f"{pins * 1e3:.3f} mW of it register clock pins", flush=True)


def check_spans(before, after, window):
    first, second = before[window]["spans_ns"], after[window]["spans_ns"]
    if len(first) != len(second) or any(abs(a - b) > SPAN_TOLERANCE_NS
                                        for span, other in zip(first, second) for a, b in zip(span, other)):
        raise CandidateError(f"the {window} window differs between the revisions: {first} against {second}")


# Tables

def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def row_labels(rows):
    labels = [(row["key"], row["title"], row["estimate"] or "") for row in rows]
    labels.append((CLOCK_TREE, "clock tree ahead of the gates, with the other gates", ""))
    labels.append((BRANCHES, "clock tree behind the gates", ""))
    labels.append((REST, "everything else", ""))
    labels.append((TOTAL, "standard cells", ""))
    return labels


def milliwatts(value):
    return f"{round(value * 1e3, 3) or 0.0:.3f}"


def format_report(rows, windows, summary, cells):
    labels = row_labels(rows)
    text = []

    # Instances of each row
    header = ["row", "registers B / C", "gates B / C", "buffers B / C", "logic B / C", "patterns"]
    lines = []
    for key, _, _ in labels:
        before, after = cells["B"].get(key, {}), cells["C"].get(key, {})
        patterns = next((len(row["patterns"]) for row in rows if row["key"] == key), "")
        lines.append([key] + [f"{before.get(part, 0)} / {after.get(part, 0)}" for part in ("registers", "gates", "buffers", "logic")]
                     + [patterns])
    text += ["Instances of each row", "", simple_table(header, lines), ""]

    # Saving by window
    header = ["row", "candidate"] + [f"{window}" for window in windows] + ["r28 estimate, stream"]
    lines = [[key, title] + [milliwatts(summary[window][key]["saved"]) for window in windows] + [estimate]
             for key, title, estimate in labels]
    text += ["Power saved, revision B less revision C, mW", "", simple_table(header, lines), ""]

    # Each window by class
    for window in windows:
        header = ["row", "B", "C", "saved"] + [f"saved, {CLASS_TITLES[part]}" for part in CLASSES]
        lines = []
        for key, _, _ in labels:
            entry = summary[window][key]
            lines.append([key, milliwatts(entry["B"]), milliwatts(entry["C"]), milliwatts(entry["saved"])]
                         + [milliwatts(entry["saved_classes"][part]) for part in CLASSES])
        text += [f"The {window} window, mW", "", simple_table(header, lines), ""]
    return "\n".join(text) + "\n"


NOTES = """\
Logic rows hold every combinational cell that the power breakdown gives the
unit (by the loads a cell drives, else by its drivers), so they are the
unit's totals and carry the effect of every change that touches the unit's
logic, not the candidate's alone. Combinational cells have generated names,
so they are matched between the revisions by unit only. Registers are
matched by name without the cell suffix, since synthesis keeps every
register. A gate row holds the gate cell and its output net, and the clock
tree rows hold the buffers, inverters and their clock nets of each layout,
which differ because each revision has its own clock tree. Tree cells
that a gate drives, directly or through other tree cells, are counted
behind the gates, whatever row the gate is in. Register rows
hold the clock pins, the rest of the flops' internal power and the
switching of their outputs. The respin's flops are spare cells in
revision B and named registers in revision C, and both fall in the last
row.
"""


def compare(rows, before, after, windows):
    summary = {}
    cells = {}
    counts = {}
    owners = {}
    for label, results in (("B", before), ("C", after)):
        owner, found = assign_rows(rows, results[windows[0]]["instances"], label)
        owners[label] = owner
        counts[label] = found
    check_matches(rows, counts)
    for window in windows:
        check_spans(before, after, window)
        tables = {}
        for label, results in (("B", before), ("C", after)):
            totals, cells[label] = sum_rows(results[window]["instances"], owners[label])
            check_breakdown(label, window, totals, results[window]["check"])
            tables[label] = totals
        keys = [key for key, _, _ in row_labels(rows)]
        summary[window] = {}
        for key in keys:
            first, second = tables["B"].get(key, empty()), tables["C"].get(key, empty())
            summary[window][key] = {"B": total_of(first), "C": total_of(second),
                                    "B_classes": first, "C_classes": second,
                                    "saved": total_of(first) - total_of(second),
                                    "saved_classes": {part: first[part] - second[part] for part in CLASSES}}
        parts = sum(summary[window][key]["saved"] for key in keys if key != TOTAL)
        if abs(parts - summary[window][TOTAL]["saved"]) > 1e-9:
            raise CandidateError(f"the {window} window's rows save {parts * 1e3:.6f} mW, the total "
                                 f"{summary[window][TOTAL]['saved'] * 1e3:.6f} mW")
        print(f"window {window}: revision B {summary[window][TOTAL]['B'] * 1e3:.3f} mW, revision C "
              f"{summary[window][TOTAL]['C'] * 1e3:.3f} mW of standard cells, "
              f"{summary[window][TOTAL]['saved'] * 1e3:.3f} mW saved", flush=True)
    return summary, cells


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Compare two layouts' power by window and candidate.")
    parser.add_argument("--groups", default=str(ROOT / "scripts" / "candidate_groups.tsv"), help="candidate table")
    parser.add_argument("--before-netlist", required=True, help="revision B's final netlist")
    parser.add_argument("--before-power", required=True, help="revision B's power folder")
    parser.add_argument("--after-netlist", required=True, help="revision C's final netlist")
    parser.add_argument("--after-power", required=True, help="revision C's power folder")
    parser.add_argument("--top", default="rcfe", help="top module")
    parser.add_argument("--windows", default=",".join(WINDOWS), help=f"windows to compare ({','.join(WINDOWS)})")
    parser.add_argument("--out", required=True, help="report path, written as .rst and .json")
    return parser.parse_args(argv)


def main(argv=None):
    options = parse_arguments(argv)
    windows = [window.strip() for window in options.windows.split(",") if window.strip()]
    check_options = argparse.Namespace(idle_share=0.05, minimum_bits=4)
    try:
        if not windows:
            raise CandidateError("no windows to compare")
        rows = read_groups(options.groups)
        print(f"read {len(rows)} rows and {sum(len(row['patterns']) for row in rows)} patterns from {options.groups}",
              flush=True)
        before = read_revision("B", options.before_netlist, options.before_power, options.top, windows, check_options)
        after = read_revision("C", options.after_netlist, options.after_power, options.top, windows, check_options)
        summary, cells = compare(rows, before, after, windows)
    except CandidateError as error:
        print(f"FAIL {error}", flush=True)
        return 1

    # Write the tables and the figures behind them
    text = format_report(rows, windows, summary, cells) + "\n" + NOTES
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".rst").write_text(text)
    figures = {"groups": str(options.groups), "windows": windows,
               "layouts": {"B": before[windows[0]]["database"], "C": after[windows[0]]["database"]},
               "rows": [{"key": key, "title": title, "estimate": estimate} for key, title, estimate in row_labels(rows)],
               "cells": cells,
               "watts": summary}
    out.with_suffix(".json").write_text(json.dumps(figures, indent=2) + "\n")
    print(text, flush=True)
    print(f"report: {out.with_suffix('.rst')} and {out.with_suffix('.json')}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
