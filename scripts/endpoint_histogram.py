#!/usr/bin/env python3
"""Tables of the failing endpoints of a layout."""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

SCRIPT = "scripts/endpoint_histogram.py"
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CHECKS = ("setup", "hold")
GROUPS = ("clk", "axi_clk", "inputs", "outputs")

ENDPOINT_COLUMNS = (
    "mode", "corner", "check", "group", "clock", "endpoint", "startpoint", "slack_ps",
    "launch_ps", "capture_ps", "crpr_ps", "cells", "cell_ps", "wire_ps", "wire_um", "span_um",
    "start_x_um", "start_y_um", "end_x_um", "end_y_um", "start_cell", "end_cell",
)
ENDPOINT_NUMBERS = (
    "slack_ps", "crpr_ps", "cells", "cell_ps", "wire_ps", "wire_um", "span_um",
    "start_x_um", "start_y_um", "end_x_um", "end_y_um",
)
ENDPOINT_OPTIONAL = ("launch_ps", "capture_ps")

STAGE_COLUMNS = (
    "mode", "corner", "check", "group", "rank", "endpoint", "slack_ps", "pin", "cell",
    "incr_ps", "arrival_ps", "fanout", "wire_um", "x_um", "y_um", "region",
)
STAGE_NUMBERS = ("rank", "slack_ps", "incr_ps", "arrival_ps", "x_um", "y_um")
STAGE_OPTIONAL = ("fanout", "wire_um")

WHAT_IF_COLUMNS = ("mode", "corner", "step", "check", "group", "endpoint", "slack_ps")
SUMMARY_COLUMNS = (
    "mode", "corner", "step", "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps",
    "hold_failing", "slvt_cells", "slvt_pct", "changes",
)
SUMMARY_NUMBERS = SUMMARY_COLUMNS[3:]
STEPS = ("base", "vt", "registers", "size", "skew")
STEP_NAMES = {
    "base": "release 1.2 as built",
    "vt": "logic of failing paths to SLVT",
    "registers": "their registers to SLVT",
    "size": "one drive larger where it helps",
    "skew": "capture clocks delayed",
}

# Path families, matched in order on the start and the end
FAMILIES = (
    ("LMS step size from the context", r"^u_context/lms_mu", r"^u_fir_\d/g_tap\[\d+\]\.u_tap/(word|triple)"),
    ("LMS error to the taps", r"^u_lms_\d/", r"^u_fir_\d/g_tap\[\d+\]\.u_tap/(word|triple)"),
    ("tap load and premultiple", r"^u_fir_\d/g_tap\[\d+\]\.u_tap/", r"^u_fir_\d/g_tap\[\d+\]\.u_tap/"),
    ("products into the carry-save chain", r"^u_fir_\d/", r"^u_fir_\d/g_pair\[\d+\]\."),
    ("merge adder and reader sum", r"^u_fir_\d/", r"^(u_fir_\d/f_|u_reader_sum/)"),
    ("ADC samples to the gain and offset loops", r"^u_fir_\d/sample_", r"^u_(gain|offset)_loop_\d/"),
    ("gain and offset loops", r"", r"^u_(gain|offset)_loop_\d/"),
    ("timing loop", r"", r"^u_timing_loop/"),
    ("LMS error", r"", r"^u_lms_\d/"),
    ("servo detector", r"", r"^u_servo/"),
    ("context bank reads", r"^u_context/g_bank\[\d+\]", r""),
    ("context engine", r"", r"^u_context/"),
    ("capture buffer", r"", r"^u_capture/"),
)
OTHER = "other"


class ReportError(Exception):
    pass


def log(message):
    print(f"histogram: {message}", file=sys.stderr)


def failing(slack):
    """A slack fails below zero, and so does -0.0, which the report writes for a miss under 0.05 ps."""
    return math.copysign(1.0, slack) < 0


def read_table(path, columns, numbers=(), optional=()):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    if tuple(lines[0].split("\t")) != columns:
        raise ReportError(f"{path}:1: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: {line!r}")
        row = dict(zip(columns, fields))
        for name in numbers + optional:
            if name in optional and row[name] == "-":
                row[name] = None
                continue
            try:
                value = float(row[name])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise ReportError(f"{path}:{number}: {name} is not a finite number: {row[name]!r}")
            row[name] = value
        rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no rows after the header")
    log(f"read {len(rows)} rows from {path}")
    return rows


def read_endpoints(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.tsv"
            table = read_table(path, ENDPOINT_COLUMNS, ENDPOINT_NUMBERS, ENDPOINT_OPTIONAL)
            for row in table:
                if (row["mode"], row["corner"]) != (mode, corner):
                    raise ReportError(f"{path}: holds a row of {row['mode']} {row['corner']}")
                if row["check"] not in CHECKS:
                    raise ReportError(f"{path}: no check {row['check']!r}")
            found = {row["check"] for row in table}
            if found != set(CHECKS):
                raise ReportError(f"{path}: only {', '.join(sorted(found))} rows")
            wanted = ("clk", "axi_clk") if mode == "func" else ("clk",)
            for check in CHECKS:
                groups = {row["group"] for row in table if row["check"] == check}
                missing = [group for group in wanted if group not in groups]
                if missing:
                    raise ReportError(f"{path}: no {check} endpoint of {', '.join(missing)}")
            rows.extend(table)
    return rows


def read_stages(folder):
    path = Path(folder) / "func_slow.stages.tsv"
    rows = read_table(path, STAGE_COLUMNS, STAGE_NUMBERS, STAGE_OPTIONAL)
    rows = [row for row in rows if row["check"] == "setup" and row["group"] == "clk"]
    if not rows:
        raise ReportError(f"{path}: no setup stages of clk")
    return rows


def read_what_if(folder):
    summaries = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.summary.tsv"
            table = read_table(path, SUMMARY_COLUMNS, SUMMARY_NUMBERS)
            steps = tuple(row["step"] for row in table if row["step"] != "ideal")
            if steps != STEPS:
                raise ReportError(f"{path}: steps {' '.join(steps)}, expected {' '.join(STEPS)}")
            summaries.extend(table)
    path = Path(folder) / "func_slow.endpoints.tsv"
    endpoints = read_table(path, WHAT_IF_COLUMNS, ("slack_ps",))
    return summaries, endpoints


def family_of(start, end):
    for name, start_pattern, end_pattern in FAMILIES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return OTHER


def unit_of(name):
    head = name.split("/")[0]
    return head if head.startswith("u_") else "ports"


def fir_part(name):
    """Name the tap, pair or group of a FIR register, or None outside the FIR."""
    match = re.match(r"^(u_fir_\d)/(.*)$", name)
    if not match:
        return None
    unit, rest = match.groups()
    for kind, pattern in (("tap", r"^g_tap\[(\d+)\]"), ("pair", r"^g_pair\[(\d+)\]"),
                          ("group", r"^(?:g_group|group_\w+?)\[(\d+)\]")):
        part = re.match(pattern, rest)
        if part:
            return unit, kind, int(part.group(1))
    return unit, "common", -1


def net_clock(row):
    if row["launch_ps"] is None or row["capture_ps"] is None:
        return None
    return row["launch_ps"] - row["capture_ps"] - row["crpr_ps"]


def clock_decides(row):
    """The clock decides an endpoint that would pass if launch and capture arrived together."""
    clock = net_clock(row)
    return clock is not None and clock >= -row["slack_ps"]


def vt_of(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro" if cell.startswith("fake") else "-"


def signed(value):
    return f"{value:+.1f}"


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(title, header, rows):
    rows = [[str(item) for item in row] for row in rows]
    widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title} ({SCRIPT})", "", rule]
    lines.append("   " + " ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + " ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def overview(rows, label):
    header = ["mode", "corner", "check"] + [f"``{group}``" for group in GROUPS]
    body = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                line = [mode, corner, check]
                for group in GROUPS:
                    picked = [row["slack_ps"] for row in rows
                              if (row["mode"], row["corner"], row["check"], row["group"]) == (mode, corner, check, group)]
                    if not picked:
                        line.append("n/a")
                        continue
                    count = sum(failing(slack) for slack in picked)
                    line.append(f"{count} of {len(picked)}, {signed(min(picked))}")
                body.append(line)
    other = sorted({row["group"] for row in rows} - set(GROUPS))
    if other:
        raise ReportError(f"groups outside {', '.join(GROUPS)}: {', '.join(other)}")
    return table(f"Failing endpoints of every group and worst slack in ps, {label}", header, body)


def histogram(rows, width, label):
    failed = [row for row in rows if failing(row["slack_ps"])]
    if not failed:
        return f"No endpoint fails in any mode, corner, check or group at {label}.\n"

    def key_of(row):
        return row["mode"], row["corner"], row["check"], row["group"]

    def bin_of(slack):
        return math.floor(slack / width) if slack < 0 else -1

    keys = sorted({key_of(row) for row in failed})
    counts = {}
    for row in failed:
        index = (key_of(row), bin_of(row["slack_ps"]))
        counts[index] = counts.get(index, 0) + 1
    low = min(bin_of(row["slack_ps"]) for row in failed)
    header = ["slack, ps"] + [" ".join(key) for key in keys] + ["all"]
    body = []
    for index in range(low, 0):
        line = [f"{index * width:.0f} to {(index + 1) * width:.0f}"]
        line += [counts.get((key, index), 0) for key in keys]
        line.append(sum(counts.get((key, index), 0) for key in keys))
        body.append(line)
    totals = [sum(1 for row in failed if key_of(row) == key) for key in keys]
    if sum(totals) != sum(line[-1] for line in body):
        raise ReportError("the bins do not add up to the failing endpoints")
    body.append(["all"] + totals + [len(failed)])
    return table(f"Failing endpoints by slack in bins of {width:g} ps, {label}", header, body)


def by_unit(rows, label):
    failed = [row for row in rows if failing(row["slack_ps"])]
    if not failed:
        return ""
    units = {}
    for row in failed:
        units.setdefault(unit_of(row["endpoint"]), []).append(row["slack_ps"])
    body = []
    for unit, slacks in sorted(units.items(), key=lambda item: (-len(item[1]), item[0])):
        body.append([f"``{unit}``", len(slacks), signed(min(slacks)), f"{sum(slacks):.1f}",
                     f"{100.0 * len(slacks) / len(failed):.1f}"])
    body.append(["all", len(failed), signed(min(row["slack_ps"] for row in failed)),
                 f"{sum(row['slack_ps'] for row in failed):.1f}", "100.0"])
    return table(f"Failing endpoints by unit, {label}",
                 ["unit", "failing", "worst, ps", "total, ps", "share, %"], body)


def by_fir_part(rows, label):
    failed = [row for row in rows if failing(row["slack_ps"])]
    parts = {}
    for row in failed:
        found = fir_part(row["endpoint"])
        if found:
            unit, kind, index = found
            parts.setdefault((kind, index), {}).setdefault(unit, []).append(row["slack_ps"])
    if not parts:
        return ""
    order = {"tap": 0, "pair": 1, "group": 2, "common": 3}
    units = ("u_fir_0", "u_fir_1")
    body = []
    for (kind, index), found in sorted(parts.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        if kind == "pair":
            name = f"pair {index} (taps {2 * index}, {2 * index + 1})"
        elif kind == "group":
            name = f"group {index} (taps {4 * index} to {4 * index + 3})"
        elif kind == "tap":
            name = f"tap {index}"
        else:
            name = "shared registers"
        line = [name]
        for unit in units:
            slacks = found.get(unit, [])
            line.append(f"{len(slacks)}, {signed(min(slacks))}" if slacks else "0")
        body.append(line)
    return table(f"Failing FIR endpoints by tap, count and worst slack in ps, {label}",
                 ["part", "``u_fir_0`` (reader 0)", "``u_fir_1`` (reader 1)"], body)


def by_family(rows, label):
    failed = [row for row in rows if failing(row["slack_ps"])]
    if not failed:
        return ""
    families = {}
    for row in failed:
        families.setdefault(family_of(row["startpoint"], row["endpoint"]), []).append(row)
    names = [name for name, _, _ in FAMILIES] + [OTHER]
    body = []
    for name in names:
        found = families.get(name)
        if not found:
            continue
        body.append([
            name, len(found), signed(min(row["slack_ps"] for row in found)),
            cell(median(row["cells"] for row in found), 0),
            cell(median(row["cell_ps"] for row in found)),
            cell(median(row["wire_ps"] for row in found)),
            cell(median(row["wire_um"] for row in found), 0),
            cell(median(row["start_x_um"] for row in found), 0),
            cell(median(row["end_x_um"] for row in found), 0),
            cell(median(net_clock(row) for row in found)),
            sum(1 for row in found if clock_decides(row)),
        ])
    body.append(["all", len(failed), signed(min(row["slack_ps"] for row in failed)),
                 cell(median(row["cells"] for row in failed), 0),
                 cell(median(row["cell_ps"] for row in failed)),
                 cell(median(row["wire_ps"] for row in failed)),
                 cell(median(row["wire_um"] for row in failed), 0), "-", "-",
                 cell(median(net_clock(row) for row in failed)),
                 sum(1 for row in failed if clock_decides(row))])
    header = ["path family", "failing", "worst, ps", "cells", "in cells, ps", "in wires, ps",
              "wire, um", "start x, um", "end x, um", "clock, ps", "clock decides"]
    return table(f"Failing endpoints by path family, medians of their worst paths, {label}", header, body)


def compare(rows, other_rows, label, other_label):
    def worst(table_rows):
        result = {}
        for row in table_rows:
            key = (row["mode"], row["corner"], row["check"], row["group"])
            slack, count, total = result.get(key, (math.inf, 0, 0))
            result[key] = (min(slack, row["slack_ps"]), count + failing(row["slack_ps"]), total + 1)
        return result
    ours = worst(rows)
    theirs = worst(other_rows)
    if set(ours) != set(theirs):
        raise ReportError("the two endpoint reports have different groups")
    body = []
    same = 0
    for key in sorted(ours, key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]), CHECKS.index(key[2]), key[3])):
        if ours[key][:2] == theirs[key][:2]:
            same += 1
            continue
        body.append([" ".join(key[:3]), f"``{key[3]}``", signed(theirs[key][0]), signed(ours[key][0]),
                     signed(ours[key][0] - theirs[key][0]), theirs[key][1], ours[key][1]])
    text = table(f"Worst slack in ps and failing endpoints, {other_label} against {label}",
                 ["mode, corner, check", "group", f"worst, {other_label}", f"worst, {label}", "diff",
                  f"failing, {other_label}", f"failing, {label}"], body) if body else ""
    return text + f"\n{same} of {len(ours)} groups have the same worst slack and failing count in both.\n"


def what_if(summaries, endpoints, rows, label):
    def pick(mode, corner, step):
        for row in summaries:
            if (row["mode"], row["corner"], row["step"]) == (mode, corner, step):
                return row
        raise ReportError(f"no what-if summary of {mode} {corner} {step}")
    body = []
    for step in STEPS:
        slow = pick("func", "slow", step)
        hold = [pick(mode, corner, step)["hold_wns_ps"] for mode in MODES for corner in CORNERS]
        setup_other = [pick(mode, corner, step)["setup_wns_ps"] for mode in MODES for corner in CORNERS
                       if (mode, corner) != ("func", "slow")]
        body.append([step, STEP_NAMES[step], signed(slow["setup_wns_ps"]), int(slow["setup_failing"]),
                     f"{slow['setup_tns_ps']:.1f}", signed(min(setup_other)), signed(min(hold)),
                     f"{slow['slvt_pct']:.1f}", int(slow["changes"])])
    text = table(f"What-if timing, each step on top of the ones above, {label}",
                 ["step", "change", "setup WNS, func slow", "failing", "TNS, ps", "setup WNS, other views",
                  "hold WNS, all views", "SLVT, %", "changes"], body)

    starts = {}
    for row in rows:
        if (row["mode"], row["corner"], row["check"]) == ("func", "slow", "setup"):
            starts[(row["group"], row["endpoint"])] = row["startpoint"]
    families = {}
    for row in endpoints:
        if row["check"] != "setup" or row["step"] == "ideal":
            continue
        key = (row["group"], row["endpoint"])
        if key not in starts:
            raise ReportError(f"what-if endpoint {row['endpoint']} of {row['group']} is not in the endpoint report")
        name = family_of(starts[key], row["endpoint"])
        families.setdefault(name, {}).setdefault(row["step"], []).append(row["slack_ps"])
    body = []
    for name in [name for name, _, _ in FAMILIES] + [OTHER]:
        found = families.get(name)
        if not found or not any(failing(slack) for slack in found.get("base", [])):
            continue
        line = [name]
        for step in STEPS:
            slacks = found.get(step)
            if not slacks:
                raise ReportError(f"no what-if slack of {name} after the {step} step")
            count = sum(failing(slack) for slack in slacks)
            line.append(f"{count}, {signed(min(slacks))}")
        body.append(line)
    text += "\n" + table(f"Failing endpoints and worst slack in ps by path family after each step, func slow, {label}",
                         ["path family"] + list(STEPS), body)
    return text


def stages(rows, label):
    texts = []
    for rank in sorted({int(row["rank"]) for row in rows}):
        points = [row for row in rows if int(row["rank"]) == rank]
        body = []
        vts = {}
        wire_delay = 0.0
        wire_length = 0.0
        for index, point in enumerate(points):
            last = index == len(points) - 1
            if index > 0 and (point["fanout"] is None or last):
                wire_delay += point["incr_ps"]
                wire_length += point["wire_um"] or 0.0
                if not last:
                    continue
            if not last:
                vts[point["pin"].rsplit("/", 1)[0]] = vt_of(point["cell"])
            body.append([
                f"``{point['pin']}``", re.sub(r"_ASAP7_75t_(R|L|SL)$", "", point["cell"]), vt_of(point["cell"]),
                "-" if point["fanout"] is None else int(point["fanout"]),
                f"{wire_delay:.1f}" if index else "-", "-" if last else f"{point['incr_ps']:.1f}",
                f"{wire_length:.1f}" if index else "-",
                f"{point['x_um']:.1f}, {point['y_um']:.1f}", point["region"],
            ])
            wire_delay = 0.0
            wire_length = 0.0
        mix = [f"{list(vts.values()).count(vt)} {vt}" for vt in ("SLVT", "LVT", "RVT", "macro") if vt in vts.values()]
        title = f"{rank}. ``{points[0]['endpoint']}``, slack {signed(points[0]['slack_ps'])} ps, {', '.join(mix)}, {label}"
        texts.append(table(title, ["pin", "cell", "Vt", "fanout", "wire, ps", "cell, ps", "wire, um",
                                   "x, y in um", "region"], body))
    return "\n".join(texts)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="folder of one grade's endpoint reports")
    parser.add_argument("--label", default="1.5 GHz", help="name of that grade in the tables")
    parser.add_argument("--compare", help="folder of another grade's endpoint reports")
    parser.add_argument("--compare-label", default="1.35 GHz", help="name of the other grade")
    parser.add_argument("--what-if", help="folder of the what-if timing of the first grade")
    parser.add_argument("--bin", type=float, default=10.0, help="width of a slack bin in ps")
    parser.add_argument("--output", help="file for the tables; standard output if not given")
    args = parser.parse_args(argv)
    if args.bin <= 0:
        parser.error("--bin must be above 0")

    try:
        rows = read_endpoints(args.endpoints)
        stage_rows = read_stages(args.endpoints)
        parts = [overview(rows, args.label), histogram(rows, args.bin, args.label), by_unit(rows, args.label),
                 by_fir_part(rows, args.label), by_family(rows, args.label)]
        if args.compare:
            parts.append(compare(rows, read_endpoints(args.compare), args.label, args.compare_label))
        if args.what_if:
            summaries, endpoints = read_what_if(args.what_if)
            parts.append(what_if(summaries, endpoints, rows, args.label))
        parts.append(stages(stage_rows, args.label))
    except (OSError, ReportError) as error:
        log(f"FAIL {error}")
        return 1

    text = "\n".join(part for part in parts if part)
    if args.output:
        Path(args.output).write_text(text)
        log(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    failed = sum(failing(row["slack_ps"]) for row in rows)
    log(f"{len(rows)} endpoint rows, {failed} failing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
