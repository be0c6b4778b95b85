#!/usr/bin/env python3
# Filter toggles by consumer state

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DUT = "rcfe_tb_macros.bench.dut"
STREAM_NS = (24388.533, 27288.807)

# Consumers of each signal: the enable under which its value is taken
SIGNALS = [
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.(sum|adapted_word)$", "tap", "word adder"),
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.(adapted_triple|triple_up|triple_down|coefficient_moved)$", "tap", "triple adder"),
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.step$", "tap", "step"),
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.(word|triple)$", "always", "tap registers"),
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.(staged_word|staged_triple)$", "load", "staged"),
    (r"u_fir_\d\.g_tap\[\d+\]\.u_tap\.(even|odd)_(low|mid|high)$", "always", "products"),
    (r"u_fir_\d\.g_pair\[\d+\]\.u_(even|odd)\.(sum|carry)$", "always", "chain inputs"),
    (r"u_fir_\d\.(select_even|select_odd)$", "always", "selects"),
    (r"u_fir_\d\.(f_even|f_odd)$", "always", "merged"),
    (r"u_lms_\d\.delta_next$", "qualified", "gradient"),
    (r"u_lms_\d\.(error_even|error_odd)$", "qualified_next", "error registers"),
    (r"u_lms_\d\.(positive_even|positive_odd)$", "always", "sign delay"),
    (r"u_lms_\d\.lms_delta$", "tap", "delta registers"),
]

CONTROLS = {
    "tap": "u_fir_{unit}.tap_enable",
    "load": "u_fir_{unit}.restore_strobe",
    "qualified": "u_lms_{unit}.qualified",
    "lms_enable": "u_lms_{unit}.lms_enable",
    "lms_qualify": "u_lms_{unit}.lms_qualify",
    "restore": "u_lms_{unit}.restore_strobe",
    "load_before": "u_lms_{unit}.load_before",
    "update_allow": "u_lms_{unit}.update_allow",
    "mu": "u_fir_{unit}.lms_mu",
}


def say(text):
    print(text, flush=True)


def read_header(stream):
    scopes = []
    names = defaultdict(list)
    widths = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            widths[words[3]] = int(words[2])
            names[".".join(scopes + [words[4]])].append(words[3])
        elif words[0] == "$enddefinitions":
            return names, widths
    raise SystemExit("FAIL the VCD has no end of definitions")


def as_int(text):
    text = text.lower()
    if "x" in text or "z" in text:
        return 0
    return int(text, 2) if text else 0


# Sample every wanted signal in each clk cycle of the window
def sample_cycles(path, wanted, clock_id, window_ps):
    values = {code: 0 for code in wanted}
    cycles = []
    clock = 0
    time = 0
    pending = []
    with open(path) as stream:
        names, _ = read_header(stream)
        for line in stream:
            if line[0] == "#":
                rising = False
                for code, value in pending:
                    if code == clock_id:
                        rising = value == 1 and clock == 0
                        clock = value
                if rising and window_ps[0] <= time < window_ps[1]:
                    cycles.append(dict(values))
                for code, value in pending:
                    if code in values:
                        values[code] = value
                pending = []
                time = int(line[1:])
                if time > window_ps[1] + 1000:
                    break
                continue
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in values or code == clock_id:
                    pending.append((code, 0 if line[0] != "1" else 1))
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in values:
                    pending.append((code, as_int(value)))
    return cycles


# Count toggles whose new value is never taken before it changes again
def wasted_toggles(series, enables):
    total = 0
    wasted = 0
    previous = series[0]
    pending = 0
    for index in range(1, len(series)):
        value = series[index]
        changed = value ^ previous
        if changed:
            count = bin(changed).count("1")
            total += count
            wasted += bin(changed & pending).count("1")
            pending |= changed
        if enables[index]:
            pending = 0
        previous = value
    wasted += bin(pending).count("1")
    return total, wasted


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count filter toggles at the stream by whether their values are used.")
    parser.add_argument("--vcd", required=True, help="RTL dump of the workload run")
    parser.add_argument("--out", required=True, help="JSON of the counts")
    options = parser.parse_args(argv)

    with open(options.vcd) as stream:
        names, widths = read_header(stream)
    clock_id = names[f"{DUT}.clk"][0]

    # Pick the signals and the controls
    chosen = {}
    for full, codes in names.items():
        if not full.startswith(DUT + "."):
            continue
        local = full[len(DUT) + 1:]
        for pattern, consumer, part in SIGNALS:
            if re.search(pattern, local):
                chosen[local] = (codes[0], consumer, part)
    controls = {}
    for unit in (0, 1):
        for key, template in CONTROLS.items():
            local = template.format(unit=unit)
            if f"{DUT}.{local}" not in names:
                raise SystemExit(f"FAIL no {local} in the VCD")
            controls[(unit, key)] = names[f"{DUT}.{local}"][0]
    wanted = {code for code, _, _ in chosen.values()} | set(controls.values())
    say(f"sampling {len(chosen)} signals and {len(controls)} controls in the stream window")
    window_ps = (STREAM_NS[0] * 1000, STREAM_NS[1] * 1000)
    cycles = sample_cycles(options.vcd, wanted, clock_id, window_ps)
    say(f"{len(cycles)} clk cycles in the window")

    # Note each cycle's consumer state
    states = {}
    for unit in (0, 1):
        code = lambda key: controls[(unit, key)]
        states[(unit, "tap")] = [cycle[code("tap")] for cycle in cycles]
        states[(unit, "load")] = [cycle[code("load")] for cycle in cycles]
        states[(unit, "qualified")] = [cycle[code("qualified")] for cycle in cycles]
        states[(unit, "always")] = [1] * len(cycles)
        states[(unit, "qualified_next")] = [
            cycle[code("lms_qualify")] & cycle[code("lms_enable")] & (1 - cycle[code("restore")]) & (1 - cycle[code("load_before")])
            for cycle in cycles]
        states[(unit, "lms_enable")] = [cycle[code("lms_enable")] for cycle in cycles]
        say(f"filter {unit}: tap gate open {100 * sum(states[(unit, 'tap')]) / len(cycles):.1f}%, "
            f"delta gate open {100 * sum(states[(unit, 'qualified')]) / len(cycles):.1f}%, "
            f"lms_enable {100 * sum(states[(unit, 'lms_enable')]) / len(cycles):.1f}%, "
            f"lms_mu values {sorted({cycle[code('mu')] for cycle in cycles})}")

    # Count toggles by part
    table = defaultdict(lambda: [0, 0, 0])
    signals = {}
    for local, (code, consumer, part) in sorted(chosen.items()):
        unit = int(re.match(r"u_(?:fir|lms)_(\d)", local).group(1))
        series = [cycle[code] for cycle in cycles]
        total, wasted = wasted_toggles(series, states[(unit, consumer)])
        entry = table[(unit, part)]
        entry[0] += total
        entry[1] += wasted
        entry[2] += widths.get(code, 1)
        signals[local] = {"toggles": total, "unused": wasted}
    say(f"{'part':18} {'filter':>6} {'bits':>6} {'toggles':>9} {'unused':>9} {'share':>7}")
    for (unit, part), (total, wasted, bits) in sorted(table.items(), key=lambda item: (item[0][1], item[0][0])):
        share = 100 * wasted / total if total else 0.0
        say(f"{part:18} {unit:6d} {bits:6d} {total:9d} {wasted:9d} {share:6.1f}%")

    # Note the coefficients seen in the window
    coefficients = defaultdict(lambda: defaultdict(int))
    for local, (code, _, _) in chosen.items():
        match = re.match(r"u_fir_(\d)\.g_tap\[(\d+)\]\.u_tap\.word$", local)
        if match:
            for cycle in cycles:
                coefficient = cycle[code] >> 11
                coefficient = coefficient - 1024 if coefficient & 512 else coefficient
                coefficients[f"{match.group(1)}:{match.group(2)}"][coefficient] += 1
    Path(options.out).write_text(json.dumps({
        "cycles": len(cycles),
        "parts": {f"{unit}:{part}": value for (unit, part), value in table.items()},
        "signals": signals,
        "coefficients": {key: dict(value) for key, value in coefficients.items()},
    }, indent=1) + "\n")
    say(f"counts: {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
