#!/usr/bin/env python3
# Filter switching by datapath part

import argparse
import json
import re
import sys
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import power_breakdown as pb  # noqa: E402

FILTER_UNITS = ("u_fir_0", "u_lms_0", "u_fir_1", "u_lms_1")
FILTERS = {"u_fir_0": "filter 0", "u_lms_0": "filter 0", "u_fir_1": "filter 1", "u_lms_1": "filter 1"}
SCAN_PINS = {"SI", "SE"}
ADDER_RE = re.compile(r"^(XOR|XNOR|FA|HA|MAJ)")

REGISTER_CLASSES = [
    (r"^u_fir_\d/sample_(even|odd)", "adc"),
    (r"^u_fir_\d/select_(even|odd)", "select"),
    (r"^u_fir_\d/group_(even|odd|odd_previous)\[(\d)\]", "broadcast"),
    (r"^u_fir_\d/g_tap\[(\d+)\]\.u_tap/word", "word"),
    (r"^u_fir_\d/g_tap\[(\d+)\]\.u_tap/triple", "triple"),
    (r"^u_fir_\d/g_tap\[(\d+)\]\.u_tap/staged_word", "staged"),
    (r"^u_fir_\d/g_pair\[(\d+)\]\.(even|odd)_(sum|carry)_held", "chain"),
    (r"^u_fir_\d/f_(even|odd)", "merged"),
    (r"^u_lms_\d/positive_(even|odd)", "sign"),
    (r"^u_lms_\d/error_(even|odd)", "error"),
    (r"^u_lms_\d/lms_delta", "delta"),
    (r"^u_lms_\d/(qualified|request|load_before)", "qualify"),
    (r"^u_context/lms_mu", "mu"),
]

# Part names in report order
PARTS = [
    ("adc", "ADC port registers and recode"),
    ("select", "select registers, outputs"),
    ("broadcast", "broadcast copies, outputs and fan-out"),
    ("product", "product multiplexers, AND-OR cells"),
    ("product_add", "product multiplexers, adder cells"),
    ("coefficient", "tap word and triple fan-out to the products"),
    ("tree", "carry-save trees"),
    ("chain", "chain registers, outputs"),
    ("merge", "merge adders (stage 5)"),
    ("merged", "merge output registers, outputs"),
    ("word_add", "tap adders: word + step, saturation"),
    ("triple_add", "tap adders: triple +-3 and select"),
    ("step", "step decode (lms_mu, delta)"),
    ("load", "load path: staged word, premultiple, mux"),
    ("tap_out", "tap word and triple outputs, other loads"),
    ("gradient", "LMS gradient and sign delay"),
    ("error", "LMS error-sign inputs"),
    ("delta", "LMS delta registers, outputs and fan-out"),
    ("control", "gate enables and LMS qualify"),
    ("scan", "scan path"),
    ("other", "other"),
]


def register_class(name):
    for pattern, label in REGISTER_CLASSES:
        match = re.match(pattern, name)
        if match:
            return label, match
    return None, None


def register_label(name):
    label, match = register_class(name)
    if label is None:
        return None
    if label in ("word", "triple", "staged"):
        return f"{label}:{match.group(1)}"
    if label == "broadcast":
        return f"broadcast:{match.group(2)}"
    if label == "chain":
        return f"chain:{match.group(1)}"
    return label if label == "mu" else f"{label}"


def load_design(netlist_path, rows_path):
    say(f"reading {netlist_path}")
    netlist = pb.read_netlist(netlist_path, "rcfe")
    say(f"reading {rows_path}")
    rows = pb.parse_power_rows(Path(rows_path).read_text())
    return netlist, rows


def say(text):
    print(text, flush=True)


def classify(netlist, rows):
    connectivity = pb.Connectivity(netlist)
    clock = pb.trace_clock(netlist, connectivity)
    fixed = {name: "clock tree" for name in clock["tree"]}
    units = pb.assign_units(netlist, connectivity, fixed)
    kinds = {name: pb.kind_of(master) for name, master in netlist.masters.items()}
    for name in clock["tree"]:
        kinds[name] = "clock_tree"

    def outputs(name):
        return [net for pin, net in netlist.instances[name].items() if pb.is_output(netlist.masters[name], pin)]

    def inputs(name):
        return [(pin, net) for pin, net in netlist.instances[name].items() if not pb.is_output(netlist.masters[name], pin)]

    # Trace the combinational cones to registers, gates and ports
    sys.setrecursionlimit(100000)

    @lru_cache(maxsize=None)
    def endpoints(name):
        found = set()
        for net in outputs(name):
            for load, pin in connectivity.loads.get(net, []):
                kind = kinds[load]
                if kind == "register":
                    found.add("scan" if pin in SCAN_PINS else (register_label(load) or "register:" + units[load]))
                elif kind == "clock_gate":
                    found.add("gate")
                elif kind == "macro":
                    found.add("macro")
                elif kind == "logic":
                    found |= endpoints(load)
            if net in netlist.ports or net.split("[")[0] in netlist.ports:
                found.add("port")
        return frozenset(found)

    @lru_cache(maxsize=None)
    def sources(name):
        found = set()
        for pin, net in inputs(name):
            driver = connectivity.drivers.get(net)
            if driver is None:
                continue
            cell = driver[0]
            kind = kinds[cell]
            if kind == "register":
                found.add(register_label(cell) or "register:" + units[cell])
            elif kind == "logic":
                found |= sources(cell)
        return frozenset(found)

    parts = {}
    for name, (internal, switching, leakage) in rows.items():
        unit = units.get(name)
        kind = kinds.get(name)
        if unit not in FILTER_UNITS or kind not in ("logic", "register"):
            continue
        if kind == "register":
            label = register_class(name)[0]
            part = {"adc": "adc", "select": "select", "broadcast": "broadcast", "word": "tap_out",
                    "triple": "tap_out", "staged": "load", "chain": "chain", "merged": "merged",
                    "sign": "gradient", "error": "gradient", "delta": "delta", "qualify": "control"}.get(label, "other")
            power = switching
        else:
            part = logic_part(endpoints(name), sources(name))
            if part == "product" and ADDER_RE.match(netlist.masters[name]):
                part = "product_add"
            power = internal + switching
        parts[name] = (FILTERS[unit], part, power, internal if kind == "logic" else 0.0, switching)
    return parts, endpoints, sources, units


def kinds_of(labels):
    return {label.split(":")[0] for label in labels}


# Sort a logic cell by the registers it feeds and is fed by
def logic_part(ends, starts):
    end_kinds = kinds_of(ends)
    start_kinds = kinds_of(starts)
    taps = {label.split(":")[1] for label in starts if label.split(":")[0] in ("word", "triple")}
    if not ends or end_kinds <= {"scan"}:
        return "scan"
    end_kinds -= {"scan"}
    if end_kinds <= {"broadcast"} and start_kinds <= {"select"}:
        return "select"
    if end_kinds <= {"adc", "select"} or start_kinds <= {"adc"}:
        return "adc"
    if start_kinds <= {"sign"}:
        return "gradient"
    if "error" in end_kinds:
        return "error"
    if end_kinds <= {"merged"}:
        return "merge"
    if end_kinds <= {"delta"}:
        return "gradient"
    if end_kinds <= {"gate", "qualify"}:
        return "control"
    if end_kinds <= {"chain"}:
        if start_kinds <= {"broadcast"}:
            return "broadcast"
        if start_kinds <= {"word", "triple"} and len(taps) == 1:
            return "coefficient"
        if start_kinds <= {"broadcast", "word", "triple"} and len(taps) <= 1:
            return "product"
        return "tree"
    if end_kinds <= {"word", "triple", "staged"}:
        if start_kinds <= {"staged"} or "staged" in start_kinds and not start_kinds & {"word", "triple"}:
            return "load"
        if start_kinds <= {"mu", "delta"}:
            return "step"
        if end_kinds <= {"triple"}:
            return "triple_add"
        return "word_add"
    if "chain" in end_kinds and start_kinds <= {"word", "triple"}:
        return "coefficient"
    if "chain" in end_kinds and start_kinds <= {"broadcast"}:
        return "broadcast"
    if start_kinds <= {"word", "triple"}:
        return "tap_out"
    return "other"


def summarize(parts):
    table = defaultdict(lambda: {"cells": 0, "mw": 0.0, "internal_mw": 0.0, "switching_mw": 0.0})
    for filter_name, part, power, internal, switching in parts.values():
        entry = table[(filter_name, part)]
        entry["cells"] += 1
        entry["mw"] += power * 1e3
        entry["internal_mw"] += internal * 1e3
        entry["switching_mw"] += switching * 1e3
    return table


def format_table(table, whole_mw):
    lines = [f"{'part':46} {'filter 0':>9} {'filter 1':>9} {'both':>8} {'share':>7} {'cells':>7}"]
    totals = [0.0, 0.0]
    for key, title in PARTS:
        first = table.get(("filter 0", key), {"mw": 0.0, "cells": 0})
        second = table.get(("filter 1", key), {"mw": 0.0, "cells": 0})
        both = first["mw"] + second["mw"]
        if both == 0 and not first["cells"] + second["cells"]:
            continue
        totals[0] += first["mw"]
        totals[1] += second["mw"]
        lines.append(f"{title:46} {first['mw']:9.3f} {second['mw']:9.3f} {both:8.3f} {100 * both / whole_mw:6.1f}% "
                     f"{first['cells'] + second['cells']:7d}")
    both = sum(totals)
    lines.append(f"{'filters':46} {totals[0]:9.3f} {totals[1]:9.3f} {both:8.3f} {100 * both / whole_mw:6.1f}%")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Split the filters' combinational switching into datapath parts.")
    parser.add_argument("--netlist", default="build/rcfe/final.v")
    parser.add_argument("--rows", default="build/rcfe/power/stream/instances.rpt")
    parser.add_argument("--whole-mw", type=float, default=10.495, help="combinational switching of the block, mW")
    parser.add_argument("--out", required=True, help="JSON of the cells and their parts")
    options = parser.parse_args(argv)

    netlist, rows = load_design(options.netlist, options.rows)
    say("tracing the cones")
    parts, _, _, _ = classify(netlist, rows)
    table = summarize(parts)
    print(format_table(table, options.whole_mw), flush=True)
    Path(options.out).write_text(json.dumps({name: list(value) for name, value in parts.items()}) + "\n")
    say(f"cells and parts: {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
