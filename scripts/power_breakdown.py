#!/usr/bin/env python3
# Standard-cell power breakdown

import argparse
import gzip
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import stream_window  # noqa: E402
# Take the kit's cell files and its empty tap, fill and decap cells. Its
# dff.v is left out because it defines the kit's flops a second time.
CELL_MODEL_FILES = ["asap7sc7p5t_*.v", "empty.v"]
MACRO_MODELS = ROOT / "rtl" / "models"
BENCH_FILES = ["tb/rcfe_tb_pkg.sv", "tb/rcfe_tb_axi.sv", "tb/rcfe_tb.sv"]
BENCH_TOP = "rcfe_tb"
DUT_SCOPE = ("rcfe_tb", "dut")
WORKLOAD = ["+test=workload", "+axi_phase=0"]
VECTORS = "tests/cases/vectors"
SIM_TIMEOUT_S = 3600
LONG_RUN_S = 900
SIM_JOBS = 3
SAIF_COUNTS = ("T0", "T1", "TX", "TC", "IG")

# Windows of the workload run, in report order
WINDOWS = ["whole", "after-reset", "stream", "data", "wedges", "swaps"]
SEGMENT_WINDOWS = {"data": "data", "wedge": "wedges", "swap": "swaps"}
STREAM_WINDOW = "stream"
RESET_RE = re.compile(r"^ok\s+cycle (\d+): main domain out of reset", re.M)
PERIOD_NOTE_RE = re.compile(r"^info cycle 0: test workload, .*clk period (\d+(?:\.\d+)?) ns", re.M)
CYCLES_RE = re.compile(r"^FIGURE cycles (\d+)\s*$", re.M)

THRESHOLD_RE = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")
VT_RE = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP_RE = re.compile(r"^(ASYNC_)?(DFF|SDF)")
GATE_RE = re.compile(r"^ICG")
BUFFER_RE = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
PHYSICAL_RE = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BIT_RE = re.compile(r"\[\d+\]")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
UNIT_GROUPS = [
    ("filter 0", ("u_fir_0", "u_lms_0")),
    ("filter 1", ("u_fir_1", "u_lms_1")),
    ("timing loop", ("u_timing_loop",)),
    ("gain and offset loops", ("u_gain_loop_0", "u_gain_loop_1", "u_offset_loop_0", "u_offset_loop_1")),
    ("servo detector", ("u_servo",)),
    ("context engine", ("u_context",)),
    ("capture", ("u_capture",)),
    ("register port", ("u_regs", "u_axi")),
    ("clock tree", ("clock tree",)),
]
OTHER_UNITS = "other"
CLASSES = ["clock network", "register clock pins", "register internal", "combinational switching", "leakage"]
# Liberty energy is in fF times V squared, the kit's capacitance and voltage units
LIBERTY_ENERGY_J = 1e-15
CHECK_TOLERANCE = 0.05
DEVIATION = 0.01

TOKEN_RE = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<space>\s+)"
    r"|(?P<symbol>.)",
    re.S,
)


class PowerError(Exception):
    pass


# Netlist

class Netlist:
    def __init__(self):
        self.top = ""
        self.ports = {}
        self.widths = {}
        self.aliases = []
        self.instances = {}
        self.masters = {}

    def bits(self, name):
        if name in self.widths:
            first, last = self.widths[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, direction) for name, direction in self.ports.items() for bit in self.bits(name)]


def tokenize(text):
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value


class VerilogParser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        value = self.peek()
        if value is None:
            raise PowerError("netlist ends early")
        if expected is not None and value != expected:
            raise PowerError(f"netlist has '{value}' where '{expected}' belongs")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def constant(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        first = self.constant()
        self.take(":")
        last = self.constant()
        self.take("]")
        return first, last

    def expression(self, netlist):
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if value[0].isdigit():
            return [None]
        if self.peek() == "[":
            self.take("[")
            first = self.constant()
            if self.peek() == ":":
                self.take(":")
                last = self.constant()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return netlist.bits(value)

    def declaration(self, netlist, direction):
        width = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width is not None:
                netlist.widths[name] = width
            if direction != "wire":
                netlist.ports[name] = direction
            if self.take() == ";":
                return

    def instance(self, netlist, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = {pin: net for pin, net in pins.items() if net is not None}
        netlist.masters[name] = master

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.top = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return netlist
            if word in ("input", "output", "inout", "wire"):
                self.declaration(netlist, word)
            elif word == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                netlist.aliases += list(zip(left, right))
            else:
                self.instance(netlist, word)


def parse_netlist_text(text, top):
    parser = VerilogParser(tokenize(text))
    while parser.peek() is not None:
        if parser.peek() != "module":
            parser.take()
            continue
        netlist = parser.module()
        if netlist.top == top:
            return netlist
    raise PowerError(f"no module {top} in the netlist")


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read the netlist {path}: {error}")
    return parse_netlist_text(text, top)


# SAIF

def saif_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character.isspace():
            position += 1
        elif character in "()":
            yield character
            position += 1
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise PowerError("SAIF string never closed")
            yield text[position + 1:end]
            position = end + 1
        else:
            word = []
            while position < length and not text[position].isspace() and text[position] not in "()":
                if text[position] == "\\" and position + 1 < length:
                    position += 1
                word.append(text[position])
                position += 1
            yield "".join(word)


class Saif:
    def __init__(self):
        self.header = {}
        self.duration = 0.0
        self.timescale_s = 0.0
        self.signals = {}

    def scope(self, path):
        return self.signals.get(tuple(path), {})

    def density(self, record):
        return record["TC"] / (self.duration * self.timescale_s)

    def duty(self, record):
        return record["T1"] / self.duration


TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def parse_saif(text):
    saif = Saif()
    stack = []
    path = []
    tokens = saif_tokens(text)
    for token in tokens:
        if token == "(":
            keyword = next(tokens)
            stack.append(keyword)
            if keyword == "INSTANCE":
                name = next(tokens)
                if name == ")":
                    raise PowerError("SAIF instance without a name")
                path.append(name)
            elif keyword in ("NET", "PORT"):
                parse_signals(tokens, saif.signals.setdefault(tuple(path), {}))
                stack.pop()
            elif keyword == "SAIFILE":
                pass
            else:
                values = []
                for value in tokens:
                    if value == ")":
                        break
                    if value == "(":
                        raise PowerError(f"SAIF group {keyword} is not understood here")
                    values.append(value)
                saif.header[keyword] = values
                stack.pop()
        elif token == ")":
            if not stack:
                raise PowerError("SAIF closes more groups than it opens")
            if stack.pop() == "INSTANCE":
                path.pop()
        else:
            raise PowerError(f"SAIF word '{token}' outside a group")
    if stack:
        raise PowerError("SAIF ends inside a group")

    # Take the run length and its unit
    try:
        saif.duration = float(saif.header["DURATION"][0])
        scale = saif.header["TIMESCALE"]
        if len(scale) == 1:
            number, unit = re.match(r"([\d.]+)\s*(\w+)", scale[0]).groups()
        else:
            number, unit = scale[0], scale[1]
        saif.timescale_s = float(number) * TIME_UNITS[unit]
    except (KeyError, IndexError, ValueError, AttributeError) as error:
        raise PowerError(f"SAIF header lacks a readable DURATION or TIMESCALE ({error})")
    if saif.duration <= 0:
        raise PowerError("SAIF duration is zero")
    return saif


def parse_signals(tokens, signals):
    for token in tokens:
        if token == ")":
            return
        if token != "(":
            raise PowerError(f"SAIF signal list has '{token}'")
        name = next(tokens)
        record = {"T0": 0, "T1": 0, "TX": 0, "TC": 0, "IG": 0}
        for value in tokens:
            if value == ")":
                break
            if value != "(":
                raise PowerError(f"SAIF signal {name} has '{value}'")
            key = next(tokens)
            number = next(tokens)
            if next(tokens) != ")":
                raise PowerError(f"SAIF signal {name} has a group of more than one value")
            try:
                record[key] = int(number)
            except ValueError:
                raise PowerError(f"SAIF signal {name} has {key} '{number}'")
        signals[name] = record
    raise PowerError("SAIF signal list never closed")


def read_saif(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read the SAIF {path}: {error}")
    return parse_saif(text)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Window arithmetic on SAIF counts

def window_saif(header, timescale_s, duration, signals):
    if float(duration).is_integer():
        duration = int(duration)
    saif = Saif()
    saif.header = {**header, "DURATION": [str(duration)]}
    saif.timescale_s = timescale_s
    saif.duration = duration
    saif.signals = signals
    return saif


def subtract_saif(earlier, later, label="window"):
    """Counts between the starts of two runs of one simulation: earlier minus later."""
    if earlier.timescale_s != later.timescale_s:
        raise PowerError(f"{label}: the two runs have different time units")
    duration = earlier.duration - later.duration
    if duration <= 0:
        raise PowerError(f"{label}: the later run is {later.duration - earlier.duration:+g} ticks longer than the earlier one")
    if set(earlier.signals) != set(later.signals):
        raise PowerError(f"{label}: the two runs hold different scopes")
    signals = {}
    for path, records in earlier.signals.items():
        others = later.signals[path]
        if set(records) != set(others):
            raise PowerError(f"{label}: the two runs hold different nets under {'/'.join(path)}")
        scope = {}
        for name, record in records.items():
            other = others[name]
            difference = {key: record[key] - other[key] for key in SAIF_COUNTS}
            negative = [key for key in SAIF_COUNTS if difference[key] < 0]
            if negative:
                key = negative[0]
                raise PowerError(f"{label}: {'/'.join((*path, name))} has {key} {record[key]} from the earlier start "
                                 f"and {other[key]} from the later one, so the runs are not the same simulation")
            if difference["T0"] + difference["T1"] + difference["TX"] != duration:
                raise PowerError(f"{label}: the states of {'/'.join((*path, name))} cover "
                                 f"{difference['T0'] + difference['T1'] + difference['TX']} ticks of {duration}")
            scope[name] = difference
        signals[path] = scope
    return window_saif(earlier.header, earlier.timescale_s, duration, signals)


def add_saif(parts, label="window"):
    """One SAIF over several spans, their counts and durations summed."""
    if not parts:
        raise PowerError(f"{label}: no spans to add")
    first = parts[0]
    signals = {path: {name: dict(record) for name, record in records.items()} for path, records in first.signals.items()}
    for part in parts[1:]:
        if part.timescale_s != first.timescale_s or set(part.signals) != set(signals):
            raise PowerError(f"{label}: the spans differ in time unit or scopes")
        for path, records in part.signals.items():
            if set(records) != set(signals[path]):
                raise PowerError(f"{label}: the spans hold different nets under {'/'.join(path)}")
            for name, record in records.items():
                for key in SAIF_COUNTS:
                    signals[path][name][key] += record[key]
    duration = sum(part.duration for part in parts)
    return window_saif(first.header, first.timescale_s, duration, signals)


def format_saif(saif):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {' '.join(saif.header['TIMESCALE'])})", f"(DURATION {saif.header['DURATION'][0]})"]

    # Nest the scopes as a tree of instances
    tree = {}
    for path in saif.signals:
        node = tree
        for level in path:
            node = node.setdefault(level, {})

    def emit(node, path):
        for level in sorted(node):
            lines.append(f"(INSTANCE {saif_name(level)}")
            records = saif.signals.get((*path, level))
            if records:
                lines.append("(NET")
                for name, record in records.items():
                    counts = " ".join(f"({key} {record[key]})" for key in ("T0", "T1", "TX", "TC"))
                    glitches = f" (IG {record['IG']})" if record.get("IG") else ""
                    lines.append(f"({saif_name(name)} {counts}{glitches})")
                lines.append(")")
            emit(node[level], (*path, level))
            lines.append(")")

    emit(tree, ())
    lines.append(")")
    return "\n".join(lines) + "\n"


def net_unknown_share(saif, scope=DUT_SCOPE):
    nets = saif.scope(scope)
    if not nets:
        raise PowerError(f"the SAIF holds no signals under {'/'.join(scope)}")
    return statistics.fmean(record["TX"] / saif.duration for record in nets.values())


# Pin activity

def pin_activity(netlist, nets):
    aliases = {}
    for left, right in netlist.aliases:
        if left and right:
            aliases[left] = right
            aliases[right] = left
    found = {}
    missing = []
    for name, pins in netlist.instances.items():
        for pin, net in pins.items():
            record = nets.get(net) or nets.get(aliases.get(net, ""))
            if record is None:
                missing.append(f"{name}/{pin}")
            else:
                found[(name, pin)] = record
    return found, missing


# Write a SAIF of cell pins and a table of the pins that read_saif can't take
def write_pin_activity(saif, netlist, out):
    nets = saif.scope(DUT_SCOPE)
    if not nets:
        raise PowerError(f"the SAIF holds no signals under {'/'.join(DUT_SCOPE)}")
    activity, missing = pin_activity(netlist, nets)

    by_instance = defaultdict(dict)
    for (name, pin), record in activity.items():
        by_instance[name][pin] = record
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{netlist.top}")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(saif.header['TIMESCALE'])})",
        f"(DURATION {saif.header['DURATION'][0]})",
    ]
    for level in DUT_SCOPE:
        lines.append(f"(INSTANCE {saif_name(level)}")

    def signal(name, record):
        return f"({saif_name(name)} (T0 {record['T0']}) (T1 {record['T1']}) (TX {record['TX']}) (TC {record['TC']}))"

    lines.append("(NET")
    for bit, _ in netlist.port_bits():
        if bit in nets:
            lines.append(signal(bit, nets[bit]))
    lines.append(")")

    # Names with a slash can't be read back through read_saif
    escaped_rows = []
    for name in sorted(by_instance):
        pins = by_instance[name]
        if "/" in name:
            for pin, record in sorted(pins.items()):
                escaped_rows.append(f"{name}/{pin}\t{saif.density(record):.6e}\t{saif.duty(record):.6f}")
            continue
        lines.append(f"(INSTANCE {saif_name(name)}")
        lines.append("(NET")
        lines += [signal(pin, record) for pin, record in sorted(pins.items())]
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(DUT_SCOPE)
    lines.append(")")

    saif_path = out / "activity.saif"
    saif_path.write_text("\n".join(lines) + "\n")
    escaped_path = out / "activity_escaped.tsv"
    escaped_path.write_text("".join(f"{row}\n" for row in escaped_rows))
    print(f"activity: {len(activity)} pins from {len(nets)} nets, {len(activity) - len(escaped_rows)} in {saif_path}, "
          f"{len(escaped_rows)} of instances with '/' in {escaped_path}, {len(missing)} pins without a net record", flush=True)
    return len(activity), len(escaped_rows), missing


# Workload simulation

def simulator_command(variable, required, **fields):
    template = os.environ.get(variable, "").strip()
    if not template:
        raise PowerError(f"{variable} is not set; the Makefile sets it from tools/tools.mk")
    for field in required:
        if "{" + field + "}" not in template:
            raise PowerError(f"{variable} must hold {{{field}}}: '{template}'")
    try:
        return [word.format(**fields) for word in shlex.split(template)]
    except (KeyError, IndexError) as error:
        raise PowerError(f"{variable} names an unknown field {error}: '{template}'")


# Locate the kit's cell models
def cell_model_files():
    if os.environ.get("PLATFORM_DIR"):
        platform = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise PowerError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell models are not found")
    cell_models = platform / "verilog" / "stdcell"
    models = []
    for pattern in CELL_MODEL_FILES:
        found = sorted(cell_models.glob(pattern))
        if not found:
            raise PowerError(f"no cell models {pattern} in {cell_models}")
        models += found
    return models


# Map LVT and SLVT cells to RVT
def write_rvt_netlist(netlist_path, out):
    # The kit's Verilog models cover the RVT library alone, and every LVT and
    # SLVT cell has an RVT twin of the same function and pins.
    text = Path(netlist_path).read_text()
    mapped, count = THRESHOLD_RE.subn(r"\1_R", text)
    path = out / "netlist_rvt.v"
    path.write_text(mapped)
    print(f"netlist: {count} LVT and SLVT cells mapped to RVT in {path}", flush=True)
    return path


def design_period_ns(path):
    try:
        return float(json.loads(Path(path).read_text())["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise PowerError(f"no clock period in {path}: {error}")


def workload_facts(log_text, period_ns):
    try:
        start = stream_window.stream_start_cycle(log_text)
    except stream_window.WindowError as error:
        raise PowerError(str(error))
    notes = PERIOD_NOTE_RE.findall(log_text)
    if len(notes) != 1 or abs(float(notes[0]) - period_ns) > 5e-5:
        raise PowerError(f"the workload log gives the clock period as {notes or 'nothing'}, not {period_ns:.4f} ns")
    resets = RESET_RE.findall(log_text)
    cycles = CYCLES_RE.findall(log_text)
    if len(resets) != 1 or len(cycles) != 1:
        raise PowerError(f"the workload log reports the reset {len(resets)} times and the cycle count "
                         f"{len(cycles)} times, not once each")
    return {"start_cycle": start, "reset_cycle": int(resets[0]), "cycles": int(cycles[0])}


# Print a whole line at once, since the runs report from their own threads
def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def simulate(options, out, file_list, bench_root, start_tick):
    folder = out / "runs" / f"from_{start_tick}"
    folder.mkdir(parents=True, exist_ok=True)
    net_saif = folder / "activity_nets.saif"
    net_saif.unlink(missing_ok=True)
    command = simulator_command("SIM_NETLIST", ("files", "top"), files=file_list, top=BENCH_TOP, seed=options.seed)
    command += simulator_command("SIM_START_STATE", (), seed=options.seed)
    command += simulator_command("SIM_ACTIVITY", ("activity", "scope", "start"), activity=net_saif,
                                 scope=".".join(DUT_SCOPE), start=start_tick)
    command += [*WORKLOAD, f"+period_ns={options.period_ns}", f"+vectors={bench_root / VECTORS}"]
    say("running: " + " ".join(map(str, command)))

    started = time.time()
    try:
        completed = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise PowerError(f"the run from tick {start_tick} went past {SIM_TIMEOUT_S} s")
    except OSError as error:
        raise PowerError(f"cannot start the simulator: {error}")
    elapsed = time.time() - started
    log = completed.stdout + completed.stderr
    (folder / "workload.log").write_text(log)
    lines = completed.stdout.splitlines()
    verdict = next((line.strip() for line in reversed(lines) if line.strip() in ("BENCH PASS", "BENCH FAIL")), None)
    if completed.returncode != 0 or verdict != "BENCH PASS":
        tail = "\n".join(log.splitlines()[-20:])
        raise PowerError(f"the run from tick {start_tick} ended with exit {completed.returncode} and "
                         f"{verdict or 'no verdict'}:\n{tail}")
    if not net_saif.is_file():
        raise PowerError(f"the simulator wrote no activity to {net_saif}")
    say(f"simulation from tick {start_tick}: BENCH PASS after {elapsed:.0f} s, log {folder / 'workload.log'}")
    if elapsed > LONG_RUN_S:
        say(f"note: the run from tick {start_tick} took {elapsed / 60:.1f} minutes")
    return {"start": start_tick, "log": log, "saif": net_saif, "seconds": elapsed}


# Windows of the run, each a list of (from, to) in ns with None for the run's end
def window_spans(facts, period_ns, segments):
    found = stream_window.windows(segments, facts["start_cycle"], period_ns)
    spans = {"whole": [(0.0, None)],
             "after-reset": [(round(facts["reset_cycle"] * period_ns, 6), None)],
             STREAM_WINDOW: found["stream"]}
    for kind, name in SEGMENT_WINDOWS.items():
        spans[name] = found[kind]
    return spans


def check_configured_window(config, stream, segments, start_cycle, period_ns):
    try:
        configured = stream_window.configured_window(config)
        problems = stream_window.check_bounds(configured, stream, segments, start_cycle, period_ns)
    except (stream_window.WindowError, OSError) as error:
        raise PowerError(str(error))
    for problem in problems:
        print(f"FAIL {config}: {problem}", flush=True)
    if problems:
        raise PowerError(f"the stream window of this run, {stream[0]} to {stream[1]} ns, differs from {config}'s by more "
                         f"than {stream_window.BOUND_TOLERANCE_NS * 1e3:g} ps")
    print(f"ok   {config}: the stream window {configured[0]} to {configured[1]} ns is this run's", flush=True)
    return configured


def to_ticks(value_ns, timescale_s):
    if value_ns is None:
        return None
    ticks = round(value_ns * 1e-9 / timescale_s)
    if abs(ticks * timescale_s - value_ns * 1e-9) > 1e-3 * timescale_s:
        raise PowerError(f"{value_ns} ns is not a whole number of simulator ticks")
    return ticks


def window_activity(runs, spans, name):
    parts = []
    for start, end in spans:
        label = f"{name} window from tick {start}" + (f" to {end}" if end is not None else "")
        parts.append(runs[start] if end is None else subtract_saif(runs[start], runs[end], label))
    return parts[0] if len(parts) == 1 else add_saif(parts, name)


def check_runs_alike(results, base):
    for result in results:
        if result["log"] == base["log"]:
            continue
        ours, theirs = result["log"].splitlines(), base["log"].splitlines()
        line = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        raise PowerError(f"the run from tick {result['start']} logs otherwise than the run from 0 at line {line + 1}, "
                         "so the runs are not the same simulation")


def command_activity(options):
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench_root = Path(options.bench_root).resolve()
    options.period_ns = design_period_ns(options.design)
    print(f"clock: {options.period_ns} ns from {options.design}", flush=True)
    print(f"reading {options.netlist}", flush=True)
    netlist = read_netlist(options.netlist, options.top)
    print(f"read {len(netlist.instances)} instances", flush=True)

    # Write the simulation inputs
    file_list = out / "workload.f"
    rvt_netlist = write_rvt_netlist(options.netlist, out)
    files = [*cell_model_files(), *sorted(MACRO_MODELS.glob("*.sv")), rvt_netlist, *(bench_root / name for name in BENCH_FILES)]
    for path in files:
        if not Path(path).is_file():
            raise PowerError(f"missing simulation input {path}")
    # The bench includes its own files from its root
    file_list.write_text(f"+incdir+{bench_root}\n" + "".join(f"{path}\n" for path in files))

    # Run the whole workload once for the stream's position and the clock
    started = time.time()
    base = simulate(options, out, file_list, bench_root, 0)
    facts = workload_facts(base["log"], options.period_ns)
    whole = read_saif(base["saif"])
    clk = whole.scope(DUT_SCOPE).get("clk")
    if clk is None or clk["TC"] != 2 * facts["cycles"]:
        raise PowerError(f"clk toggles {clk and clk['TC']} times in the run of {facts['cycles']} cycles")
    period_ns = round(whole.duration * whole.timescale_s * 1e9 / facts["cycles"], 6)
    bench_ns = stream_window.bench_period_ns(options.period_ns)
    print(f"workload: {facts['cycles']} cycles of {period_ns:.4f} ns in the simulator (the bench's rounding gives "
          f"{bench_ns:.4f} ns), reset acted by cycle {facts['reset_cycle']}, stream from edge {facts['start_cycle']}", flush=True)

    # Place the windows and hold the stream against the configured one
    try:
        segments = stream_window.stream_segments(stream_window.workload_lines(bench_root / "model"))
    except stream_window.WindowError as error:
        raise PowerError(str(error))
    spans = window_spans(facts, period_ns, segments)
    configured = check_configured_window(options.config, spans[STREAM_WINDOW][0], segments, facts["start_cycle"], period_ns)

    # Run once more from every other boundary
    tick_spans = {name: [(to_ticks(first, whole.timescale_s), to_ticks(last, whole.timescale_s)) for first, last in found]
                  for name, found in spans.items()}
    starts = sorted({tick for found in tick_spans.values() for span in found for tick in span if tick} - {0})
    print(f"running from {len(starts)} more boundaries, {options.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(simulate, options, out, file_list, bench_root, tick) for tick in starts]
        failures = []
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except PowerError as error:
                failures.append(str(error))
    if failures:
        raise PowerError(f"{len(failures)} of {len(starts)} runs failed; the first: {failures[0]}")
    check_runs_alike(results, base)
    print(f"ok   {len(results) + 1} runs log alike", flush=True)

    runs = {0: whole}
    for result in results:
        saif = read_saif(result["saif"])
        if saif.duration != whole.duration - result["start"]:
            raise PowerError(f"the run from tick {result['start']} lasts {saif.duration:g} ticks, not "
                             f"{whole.duration - result['start']:g}, so the simulator took the start in another unit")
        runs[result["start"]] = saif

    # Difference the runs into windows
    period_ticks = period_ns * 1e-9 / whole.timescale_s
    summary = []
    for name in WINDOWS:
        saif = window_activity(runs, tick_spans[name], name)
        toggles = saif.scope(DUT_SCOPE)["clk"]["TC"]
        if abs(toggles - 2 * saif.duration / period_ticks) > 1e-6:
            raise PowerError(f"clk toggles {toggles} times in the {name} window of {saif.duration:g} ticks")
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / "activity_nets.saif").write_text(format_saif(saif))
        pins, escaped, missing = write_pin_activity(saif, netlist, folder)
        if missing:
            raise PowerError(f"{len(missing)} pins have no net record in the {name} window, such as {missing[:3]}")
        unknown = net_unknown_share(saif)
        print(f"window {name}: {len(spans[name])} spans, {saif.duration * whole.timescale_s * 1e9:.3f} ns, "
              f"{toggles // 2} cycles, {100 * unknown:.2f}% of net time unknown", flush=True)
        summary.append({"name": name,
                         "spans_ns": [[first, last if last is not None else round(whole.duration * whole.timescale_s * 1e9, 6)]
                                      for first, last in spans[name]],
                         "spans_ticks": [[first, last if last is not None else int(whole.duration)] for first, last in tick_spans[name]],
                         "duration_ns": saif.duration * whole.timescale_s * 1e9,
                         "cycles": toggles // 2,
                         "net_unknown_share": unknown,
                         "pins": pins,
                         "pins_escaped": escaped})

    facts.update({"design_period_ns": options.period_ns, "bench_period_ns": bench_ns, "period_ns": period_ns,
                  "configured_window_ns": list(configured), "config": str(options.config),
                  "tick_s": whole.timescale_s, "runs": len(runs), "seed": options.seed,
                  "simulation_s": [base["seconds"], *(result["seconds"] for result in results)],
                  "elapsed_s": time.time() - started, "windows": summary})
    (out / "windows.json").write_text(json.dumps(facts, indent=2) + "\n")
    (out / "windows.txt").write_text("".join(f"{name}\n" for name in WINDOWS))
    print(f"activity: {len(WINDOWS)} windows from {len(runs)} runs in {facts['elapsed_s']:.0f} s, {out / 'windows.json'}",
          flush=True)
    return 0


# Power rows of the timer

ROW_RE = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")


def parse_power_rows(text):
    rows = {}
    started = False
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("---"):
            started = True
            continue
        if not started:
            continue
        match = ROW_RE.match(line)
        try:
            internal, switching, leakage, total = (float(value) for value in match.groups()[:4])
        except (AttributeError, ValueError):
            raise PowerError(f"power row {number} is not understood: '{stripped}'")
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        if abs(internal + switching + leakage - total) > 1e-3 * max(abs(total), 1e-12) + 1e-11:
            raise PowerError(f"power row {number} of {name} does not add up to its total")
        rows[name] = (internal, switching, leakage)
    if not rows:
        raise PowerError("no power rows found")
    return rows


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read {what} {path}: {error}")


def parse_settings(text):
    settings = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition("\t")
        if not value:
            raise PowerError(f"settings line {number} is not understood: '{line}'")
        settings.setdefault(key, []).append(value)
    return settings


def parse_clock_pins(text):
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            name, pin, rise, fall = fields
            pins[name] = (pin, float(rise), float(fall))
        except ValueError:
            raise PowerError(f"clock pin row {number} is not understood: '{line}'")
    return pins


def parse_activity_used(text):
    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        try:
            name, density, duty, origin = line.split("\t")
            used[name] = (float(density), float(duty), origin)
        except ValueError:
            raise PowerError(f"activity row {number} is not understood: '{line}'")
    return used


# Liberty

LIBERTY_TOKEN_RE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_group(text):
    tokens = [token for token in LIBERTY_TOKEN_RE.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes[token] = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(token, values)))
                else:
                    group.attributes.setdefault(token, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise PowerError(f"Liberty statement '{token}' is not understood")
        raise PowerError("Liberty group never closed")

    try:
        kind = tokens[0]
        position = 1
        values = arguments()
        if tokens[position] != "{":
            raise PowerError(f"Liberty group {kind} has no body")
        position += 1
        return body(Group(kind, values))
    except IndexError:
        raise PowerError("Liberty text ends early")


# Cut the groups of the named cells out of a Liberty file
def read_liberty_cells(path, names):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise PowerError(f"cannot read Liberty {path}: {error}")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        if match.group(1) not in names:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        cells[match.group(1)] = parse_liberty_group(text[match.start():end + 1])
    return cells


def table_values(group):
    values = [float(value) for row in group.attributes.get("values", []) for value in row.replace("\\", " ").replace(",", " ").split()]
    index = group.attributes.get("index_1")
    axis = [float(value) for value in index[0].replace(",", " ").split()] if index else []
    if not values:
        raise PowerError(f"power table {group.kind} has no values")
    return axis, values[:len(axis)] if axis else values[:1]


# Look up a one-axis table, linear between points and beyond them
def interpolate(axis, values, x):
    if len(values) == 1 or not axis:
        return values[0]
    if len(axis) != len(values):
        raise PowerError("power table has a second axis, which the clock pin model does not take")
    upper = 1
    while upper < len(axis) - 1 and x > axis[upper]:
        upper += 1
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class ClockPinModel:
    def __init__(self, cell):
        clock_pins = [pin for pin in cell.find("pin") if pin.attributes.get("clock") == "true"]
        if len(clock_pins) != 1:
            raise PowerError(f"{cell.arguments[0]} has {len(clock_pins)} clock pins")
        self.pin = clock_pins[0].arguments[0]
        self.arcs = []
        for power in clock_pins[0].find("internal_power"):
            tables = {}
            for edge in ("rise_power", "fall_power"):
                found = power.find(edge)
                tables[edge] = table_values(found[0]) if found else ([], [0.0])
            self.arcs.append((power.attributes.get("when"), tables))
        if not self.arcs:
            raise PowerError(f"{cell.arguments[0]} has no internal power on its clock pin")

    # Energy of one clock transition in the library's unit, as the timer weighs it
    def energy(self, rise_slew, fall_slew, probability):
        total = 0.0
        for when, tables in self.arcs:
            weight = probability(when) if when else 1.0
            rise = interpolate(*tables["rise_power"], rise_slew)
            fall = interpolate(*tables["fall_power"], fall_slew)
            total += weight * (rise + fall) / 2.0
        return total


# Probability that a Liberty when expression holds, from independent pin duties
def when_probability(expression, duties):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        nonlocal position
        token = peek()
        if token is None:
            raise PowerError(f"when '{expression}' ends early")
        position += 1
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if peek() != ")":
                raise PowerError(f"when '{expression}' has an open parenthesis")
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token in duties:
            value = duties[token]
        else:
            raise PowerError(f"when '{expression}' names {token}, which has no duty")
        while peek() == "'":
            position += 1
            value = 1.0 - value
        return value

    def product():
        nonlocal position
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                position += 1
            value *= primary()
        return value

    def either():
        nonlocal position
        value = product()
        while peek() in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = product()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    result = either()
    if peek() is not None:
        raise PowerError(f"when '{expression}' has '{peek()}' left over")
    return result


# Classification and clock tracing

def vt_of(master):
    match = VT_RE.search(master)
    return match.group(1) if match else None


def kind_of(master):
    if vt_of(master) is None:
        return "macro"
    if PHYSICAL_RE.match(master):
        return "physical"
    if FLOP_RE.match(master):
        return "register"
    if GATE_RE.match(master):
        return "clock_gate"
    return "logic"


class Connectivity:
    def __init__(self, netlist):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, pins in netlist.instances.items():
            for pin, net in pins.items():
                if is_output(netlist.masters[name], pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(master, pin):
    if kind_of(master) == "macro":
        return pin.split("[")[0].endswith("_out")
    return pin in OUTPUT_PINS


def trace_clock(netlist, connectivity, root="clk"):
    tree = set()
    gates = {}
    sinks = {}
    macro_pins = {}
    others = []
    nets = set()
    stack = [(root, None)]
    while stack:
        net, gate = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in connectivity.loads.get(net, []):
            master = netlist.masters[name]
            kind = kind_of(master)
            outputs = [output for output in ("Y", "GCLK") if output in netlist.instances[name]]
            if kind == "clock_gate" and pin == "CLK":
                gates[name] = gate
                stack.append((netlist.instances[name]["GCLK"], name))
            elif kind == "logic" and pin == "A" and outputs and (BUFFER_RE.match(master) or INVERTER_RE.match(master)):
                tree.add(name)
                stack.append((netlist.instances[name][outputs[0]], gate))
            elif kind == "register" and pin == "CLK":
                sinks[name] = gate
            elif kind == "macro":
                macro_pins[(name, pin)] = gate
            else:
                others.append((name, pin))
    return {"tree": tree, "gates": gates, "sinks": sinks, "macro_pins": macro_pins, "others": others, "nets": nets}


# Units

def named_unit(name):
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return None
    if name.startswith("spare_"):
        return "spares"
    if "/" in name:
        return name.split("/", 1)[0]
    return None


# Give each unnamed cell the unit of the cells it feeds, else of those that feed it
def assign_units(netlist, connectivity, fixed):
    units = dict(fixed)
    for name in netlist.instances:
        if name not in units:
            unit = named_unit(name)
            if unit:
                units[name] = unit
    outputs = {name: [net for pin, net in pins.items() if is_output(netlist.masters[name], pin)]
               for name, pins in netlist.instances.items()}
    inputs = {name: [net for pin, net in pins.items() if not is_output(netlist.masters[name], pin)]
              for name, pins in netlist.instances.items()}
    pending = [name for name in netlist.instances if name not in units and kind_of(netlist.masters[name]) != "physical"]

    for neighbours in ("loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            still = []
            for name in pending:
                votes = Counter()
                if neighbours == "loads":
                    for net in outputs[name]:
                        votes.update(units[load] for load, _ in connectivity.loads.get(net, []) if load in units)
                else:
                    for net in inputs[name]:
                        driver = connectivity.drivers.get(net)
                        if driver and driver[0] in units:
                            votes[units[driver[0]]] += 1
                if votes:
                    units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
                else:
                    still.append(name)
            pending = still
    for name in pending:
        units[name] = "top"
    return units


# Registers and gates

def register_group(name):
    base = name.split("$", 1)[0]
    return BIT_RE.sub("[*]", base)


def idle_candidates(registers, idle_share, minimum_bits):
    groups = defaultdict(list)
    for register in registers:
        groups[register["group"]].append(register)
    candidates = []
    for group, members in groups.items():
        if len(members) < minimum_bits:
            continue
        shares = [member["q_share"] for member in members]
        if max(shares) > idle_share:
            continue
        candidates.append({
            "group": group,
            "unit": members[0]["unit"],
            "bits": len(members),
            "enable_flops": sum(1 for member in members if "$_DFFE" in member["name"] or "$_SDFFE" in member["name"]),
            "mean_q_share": statistics.fmean(shares),
            "max_q_share": max(shares),
            "clock_pin_mw": sum(member["clock_pin_w"] for member in members) * 1e3,
            "power_mw": sum(member["total_w"] for member in members) * 1e3,
        })
    candidates.sort(key=lambda item: -item["clock_pin_mw"])
    return candidates


# Every register group with its output activity and clock-pin power
def register_groups(registers):
    groups = defaultdict(list)
    for register in registers:
        groups[register["group"]].append(register)
    found = []
    for group, members in sorted(groups.items()):
        shares = [member["q_share"] for member in members]
        found.append({
            "group": group,
            "unit": members[0]["unit"],
            "bits": len(members),
            "gated_bits": sum(1 for member in members if member["gate"]),
            "enable_flops": sum(1 for member in members if "$_DFFE" in member["name"] or "$_SDFFE" in member["name"]),
            "mean_q_share": statistics.fmean(shares),
            "max_q_share": max(shares),
            "clock_share": statistics.fmean(member["clock_share"] for member in members),
            "clock_pin_mw": sum(member["clock_pin_w"] for member in members) * 1e3,
            "power_mw": sum(member["total_w"] for member in members) * 1e3,
        })
    return found


def unit_group(unit):
    return next((name for name, members in UNIT_GROUPS if unit in members), OTHER_UNITS)


def power_classes(parts):
    def part(label, key):
        return parts.get(label, {}).get(key, 0.0)

    return {
        "clock network": part("clock tree cells", "internal_w") + part("clock gates", "internal_w")
        + part("clock nets", "switching_w"),
        "register clock pins": part("register clock pins", "internal_w"),
        "register internal": part("registers, other", "internal_w"),
        "combinational switching": part("combinational logic", "internal_w") + part("combinational logic", "switching_w")
        + part("registers, other", "switching_w"),
        "leakage": sum(entry["leakage_w"] for entry in parts.values()),
    }


# Share of a cell's dynamic power that comes from the timer's own activity
def excess_share(deviation):
    if not deviation or deviation[0] <= 0:
        return 0.0
    used, wanted, _ = deviation
    return (used - wanted) / used


# Share of the run at X, over every net and over the register outputs
def unknown_share(saif, nets, netlist, kinds):
    outputs = []
    for name, kind in kinds.items():
        if kind == "register":
            pins = netlist.instances[name]
            net = pins.get("QN") or pins.get("Q")
            if net in nets:
                outputs.append(nets[net]["TX"] / saif.duration)
    every = [record["TX"] / saif.duration for record in nets.values()]
    return {"nets": statistics.fmean(every) if every else 0.0,
            "register_outputs": statistics.fmean(outputs) if outputs else 0.0}


# Breakdown

def breakdown(netlist, saif, timer, liberty, options):
    rows = timer["rows"]
    clock_pins = timer["clock_pins"]
    connectivity = Connectivity(netlist)
    clock = trace_clock(netlist, connectivity)
    nets = saif.scope(DUT_SCOPE)
    if "clk" not in nets:
        raise PowerError("the SAIF has no activity for clk")
    clk_toggles = nets["clk"]["TC"]
    cycles = clk_toggles / 2.0
    if cycles <= 0:
        raise PowerError("clk never toggles in the SAIF")
    activity, _ = pin_activity(netlist, nets)

    # Find the pins where the timer set the SAIF aside
    deviations = {}
    for (name, pin), record in activity.items():
        used = timer["used"].get(f"{name}/{pin}")
        if used is None:
            continue
        wanted = saif.density(record)
        if abs(used[0] - wanted) > DEVIATION * max(used[0], wanted):
            deviations[(name, pin)] = (used[0], wanted, used[2])

    def timer_density(name, pin):
        return deviations[(name, pin)][0] if (name, pin) in deviations else saif.density(activity[(name, pin)])

    missing = [name for name in netlist.instances if name not in rows]
    extra = [name for name in rows if name not in netlist.instances]
    if missing or extra:
        raise PowerError(f"{len(missing)} netlist instances have no power row (such as {missing[:3]}), "
                         f"{len(extra)} rows name no netlist instance (such as {extra[:3]})")

    # Sort every instance into its part
    kinds = {name: kind_of(master) for name, master in netlist.masters.items()}
    for name in clock["tree"]:
        kinds[name] = "clock_tree"
    fixed = {name: "clock tree" for name in clock["tree"]}
    units = assign_units(netlist, connectivity, fixed)

    # Split each register's internal power at its clock pin
    models = {}
    registers = []
    checks = []
    for name, kind in kinds.items():
        if kind != "register":
            continue
        master = netlist.masters[name]
        if master not in models:
            if master not in liberty:
                raise PowerError(f"no Liberty cell {master} for register {name}")
            models[master] = ClockPinModel(liberty[master])
        model = models[master]
        if name not in clock_pins:
            raise PowerError(f"no clock pin slew for register {name}")
        _, rise_slew, fall_slew = clock_pins[name]
        duties = {pin: saif.duty(activity[(name, pin)]) for pin in netlist.instances[name] if (name, pin) in activity}
        clock_record = activity.get((name, model.pin))
        if clock_record is None:
            raise PowerError(f"no activity at the clock pin of {name}")
        energy_fj = model.energy(rise_slew, fall_slew, lambda when: when_probability(when, duties))
        clock_pin_w = energy_fj * LIBERTY_ENERGY_J * timer_density(name, model.pin)
        internal, switching, leakage = rows[name]
        output = next((pin for pin in ("QN", "Q") if pin in netlist.instances[name]), None)
        q_toggles = activity[(name, output)]["TC"] if (name, output) in activity else 0
        quiet = all(activity.get((name, pin), {"TC": 1})["TC"] == 0 for pin in netlist.instances[name] if pin != model.pin)
        if quiet and internal > 0:
            checks.append(clock_pin_w / internal)
        registers.append({
            "name": name,
            "unit": units[name],
            "group": register_group(name),
            "gate": clock["sinks"].get(name),
            "clocked": name in clock["sinks"],
            "clock_pin_w": min(clock_pin_w, internal),
            "rest_internal_w": max(internal - clock_pin_w, 0.0),
            "over": clock_pin_w > internal * 1.001,
            "total_w": internal + switching + leakage,
            "q_share": q_toggles / cycles,
            "clock_share": clock_record["TC"] / clk_toggles,
            "clock_excess_w": clock_pin_w * excess_share(deviations.get((name, model.pin))),
        })
    by_register = {register["name"]: register for register in registers}
    if checks and abs(statistics.median(checks) - 1.0) > CHECK_TOLERANCE:
        raise PowerError(f"the clock-pin model gives {statistics.median(checks):.3f} of the timer's internal power "
                         f"on {len(checks)} registers whose other pins never toggle, not 1")

    # Totals by part
    def add(table, key, internal, switching, leakage, count=1):
        entry = table.setdefault(key, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0})
        entry["cells"] += count
        entry["internal_w"] += internal
        entry["switching_w"] += switching
        entry["leakage_w"] += leakage

    parts = {}
    unit_parts = {}
    vt_power = {}
    macros = {}
    for name, (internal, switching, leakage) in rows.items():
        kind = kinds[name]
        master = netlist.masters[name]
        if kind == "macro":
            add(macros, master, internal, switching, leakage)
            continue
        unit = units.get(name, "fill, decap and tap")
        if kind == "register":
            register = by_register[name]
            add(parts, "register clock pins", register["clock_pin_w"], 0.0, 0.0)
            add(parts, "registers, other", register["rest_internal_w"], switching, leakage)
            add(unit_parts.setdefault(unit, {}), "register clock pins", register["clock_pin_w"], 0.0, 0.0)
            add(unit_parts[unit], "registers, other", register["rest_internal_w"], switching, leakage)
        else:
            label = {"clock_tree": "clock tree cells", "clock_gate": "clock gates",
                     "logic": "combinational logic", "physical": "fill, decap and tap"}[kind]
            if kind in ("clock_tree", "clock_gate"):
                add(parts, label, internal, 0.0, leakage)
                add(parts, "clock nets", 0.0, switching, 0.0, count=0)
            else:
                add(parts, label, internal, switching, leakage)
            add(unit_parts.setdefault(unit, {}), label, internal, switching, leakage)
        add(vt_power, vt_of(master), internal, switching, leakage)

    def total(entry):
        return entry["internal_w"] + entry["switching_w"] + entry["leakage_w"]

    cell_total_w = sum(total(entry) for entry in parts.values())
    clock_network_w = sum(total(parts[label]) for label in ("clock tree cells", "clock gates", "clock nets", "register clock pins") if label in parts)

    # Gates and the registers behind them
    gate_rows = []
    open_share = {}
    for gate in sorted(clock["gates"]):
        pins = netlist.instances[gate]
        record = nets.get(pins.get("GCLK"))
        enable = nets.get(pins.get("ENA"))
        if record is None or enable is None:
            raise PowerError(f"no activity at the enable or the output of clock gate {gate}")
        internal, switching, leakage = rows[gate]
        open_share[gate] = record["TC"] / clk_toggles
        gate_rows.append({
            "gate": gate,
            "unit": units[gate],
            "registers": sum(1 for parent in clock["sinks"].values() if parent == gate),
            "macro_pins": sum(1 for parent in clock["macro_pins"].values() if parent == gate),
            "gates": sum(1 for parent in clock["gates"].values() if parent == gate),
            "open_share": open_share[gate],
            "enable_high_share": saif.duty(enable),
            "power_mw": (internal + switching + leakage) * 1e3,
        })

    # Registers by unit, gated or free-running
    register_units = {}
    for register in registers:
        entry = register_units.setdefault(register["unit"], {"registers": 0, "gated": 0, "free": 0, "unclocked": 0,
                                                             "gated_open_sum": 0.0, "clock_pin_w": 0.0,
                                                             "gated_clock_pin_w": 0.0, "free_clock_pin_w": 0.0})
        entry["registers"] += 1
        entry["clock_pin_w"] += register["clock_pin_w"]
        if not register["clocked"]:
            entry["unclocked"] += 1
        elif register["gate"]:
            entry["gated"] += 1
            entry["gated_open_sum"] += open_share[register["gate"]]
            entry["gated_clock_pin_w"] += register["clock_pin_w"]
        else:
            entry["free"] += 1
            entry["free_clock_pin_w"] += register["clock_pin_w"]

    # Estimate what the set-aside activity adds
    excess_w = sum(register["clock_excess_w"] for register in registers)
    for name in clock["tree"] | set(clock["gates"]):
        internal, switching, _ = rows[name]
        clock_in, clock_out = ("CLK", "GCLK") if name in clock["gates"] else ("A", "Y")
        excess_w += internal * excess_share(deviations.get((name, clock_in)))
        excess_w += switching * excess_share(deviations.get((name, clock_out)))
    deviation_rows = sorted(((f"{name}/{pin}", used, wanted, origin, (name in clock["tree"] or name in clock["gates"]
                                                                       or (name, pin) in clock["macro_pins"]
                                                                       or (kinds[name] == "register" and pin == "CLK")))
                             for (name, pin), (used, wanted, origin) in deviations.items()),
                            key=lambda row: -abs(row[1] - row[2]))
    stray = [row[0] for row in deviation_rows if not row[4]]
    if stray:
        raise PowerError(f"{len(stray)} pins off the clock network are timed at other activity than the SAIF's, such as {stray[:3]}")

    free = [register for register in registers
            if register["clocked"] and not register["gate"] and register["unit"] != "spares" and register["clock_share"] >= 0.99]
    candidates = idle_candidates(free, options.idle_share, options.minimum_bits)

    # Threshold-voltage mix of the counted cells
    counted = [name for name, kind in kinds.items() if kind not in ("macro", "physical")]
    vt_counts = Counter(vt_of(netlist.masters[name]) for name in counted)

    unit_groups = {}
    for unit, entries in unit_parts.items():
        group = unit_groups.setdefault(unit_group(unit), {})
        for label, entry in entries.items():
            add(group, label, entry["internal_w"], entry["switching_w"], entry["leakage_w"], entry["cells"])

    return {
        "settings": timer["settings"],
        "cycles": cycles,
        "classes": power_classes(parts),
        "unit_groups": unit_groups,
        "register_groups": register_groups([register for register in registers if register["unit"] != "spares"]),
        "duration_ns": saif.duration * saif.timescale_s * 1e9,
        "parts": parts,
        "cell_total_w": cell_total_w,
        "clock_network_w": clock_network_w,
        "macros": macros,
        "vt_power": vt_power,
        "vt_counts": vt_counts,
        "counted_cells": len(counted),
        "unit_parts": unit_parts,
        "register_units": register_units,
        "gates": gate_rows,
        "candidates": candidates,
        "registers": len(registers),
        "over": sum(1 for register in registers if register["over"]),
        "checks": checks,
        "clock": {"tree": len(clock["tree"]), "gates": len(clock["gates"]), "sinks": len(clock["sinks"]),
                  "macro_pins": len(clock["macro_pins"]), "nets": len(clock["nets"]), "others": clock["others"]},
        "unknown_share": unknown_share(saif, nets, netlist, kinds),
        "deviations": deviation_rows,
        "excess_w": excess_w,
        "free_registers": len(free),
    }


# Report

def mw(value):
    return f"{value * 1e3:8.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def format_report(result, listed=30):
    settings = result["settings"]
    lines = []
    total_w = result["cell_total_w"]
    parts = result["parts"]

    def total(entry):
        return entry["internal_w"] + entry["switching_w"] + entry["leakage_w"]

    # Header
    lines.append(f"The {result['window']} window in detail")
    lines.append("")
    lines.append(f"corner        {settings['corner'][0]}, {len(settings['liberty'])} Liberty files (RVT, LVT, SLVT and the macros)")
    lines.append(f"layout        {settings['database'][0]}")
    lines.append(f"parasitics    {settings['spef'][0]}")
    lines.append(f"constraints   {settings['sdc'][0]}")
    lines.append(f"activity      {' '.join(WORKLOAD)} on the final netlist, {result['duration_ns']:.3f} ns and "
                 f"{result['cycles']:.0f} clk cycles of it, net SAIF {result['net_saif']}")
    lines.append(f"              spread to the pins in {settings['saif'][0]}, read under {settings['scope'][0]}")
    lines.append(f"annotation    {settings['unannotated_saif'][0]} pins without activity after read_saif, "
                 f"{settings['unannotated'][0]} once the pins of instances with '/' in their names were set one by one")
    unknown = result["unknown_share"]
    lines.append(f"unknown       {100 * unknown['nets']:.2f}% of net time and {100 * unknown['register_outputs']:.2f}% of "
                 "register output time at X")
    lines.append("")

    # Parts
    lines.append("Part                           cells  internal switching  leakage    total   share  (mW)")
    labels = ["clock tree cells", "clock gates", "clock nets", "register clock pins", "registers, other",
              "combinational logic", "fill, decap and tap"]
    for label in labels:
        entry = parts.get(label, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0})
        lines.append(f"  {label:26s} {entry['cells']:7d} {mw(entry['internal_w'])} {mw(entry['switching_w'])} "
                     f"{mw(entry['leakage_w'])} {mw(total(entry))} {share(total(entry), total_w)}")
    internal = sum(entry["internal_w"] for entry in parts.values())
    switching = sum(entry["switching_w"] for entry in parts.values())
    leakage = sum(entry["leakage_w"] for entry in parts.values())
    cells = sum(entry["cells"] for label, entry in parts.items() if label != "register clock pins")
    lines.append(f"  {'standard cells':26s} {cells:7d} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(total_w)}")
    lines.append(f"  {'share':26s} {'':7s}   {share(internal, total_w)}    {share(switching, total_w)}   {share(leakage, total_w)}")
    lines.append("")
    clock = result["clock"]
    lines.append(f"The clock network takes {result['clock_network_w'] * 1e3:.3f} mW ({share(result['clock_network_w'], total_w).strip()}), "
                 f"the first four parts. It holds {clock['tree']} tree cells, {clock['gates']} clock gates and {clock['nets']} clock nets, "
                 f"which end at {clock['sinks']} register and {clock['macro_pins']} macro clock pins.")
    lines.append("Clock nets are the switching power of the tree cells and clock gates that drive them, "
                 "so they hold the wire and the clock pin loads.")
    lines.append("A register's clock-pin part is the internal power that Liberty gives its clock pin, over every when state "
                 "weighed by the duties of D, SE, SI and QN in the SAIF, at the pin's slew. The rest of its internal power "
                 "is that of its output and data pins.")
    if result["checks"]:
        lines.append(f"On {len(result['checks'])} registers whose other pins never toggle, the clock-pin part is "
                     f"{statistics.median(result['checks']):.3f} of the timer's internal power (median).")
    if result["over"]:
        lines.append(f"{result['over']} registers had a clock-pin part above their internal power and were capped at it.")
    if clock["others"]:
        names = ", ".join(f"{name}/{pin}" for name, pin in clock["others"][:5])
        lines.append(f"{len(clock['others'])} clock net loads are neither tree cell, gate nor clock pin: {names}")
    deviations = result["deviations"]
    if deviations:
        lines.append(f"The timer set the SAIF aside on {len(deviations)} clock network pins and used its own activity there, "
                     f"which adds about {result['excess_w'] * 1e3:.3f} mW to the total. The largest differences:")
        for name, used, wanted, origin, _ in deviations[:5]:
            lines.append(f"  {name:50s} {used:.3e} a second ({origin}), SAIF {wanted:.3e}")
    lines.append("")

    # Threshold voltages
    lines.append("Threshold voltage   cells   count share   power mW   power share   leakage mW   leakage share")
    for vt in ("R", "L", "SL"):
        entry = result["vt_power"].get(vt, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0})
        count = result["vt_counts"].get(vt, 0)
        lines.append(f"  {VT_NAMES[vt]:16s} {count:7d}   {share(count, result['counted_cells'])}     "
                     f"{mw(total(entry))}   {share(total(entry), total_w)}       {mw(entry['leakage_w'])}   "
                     f"{share(entry['leakage_w'], leakage)}")
    lines.append(f"Counts are of the {result['counted_cells']} final cells without fill, decap and tap, as the project counts them.")
    lines.append("")

    # Units
    lines.append("Unit                 cells    clock  reg clk pins  regs other    logic    total   share  (mW)")
    unit_totals = sorted(((sum(total(entry) for entry in unit_parts.values()), unit)
                          for unit, unit_parts in result["unit_parts"].items()), reverse=True)
    for value, unit in unit_totals:
        unit_parts = result["unit_parts"][unit]
        count = sum(entry["cells"] for label, entry in unit_parts.items() if label != "register clock pins")

        def part(*names):
            return sum(total(unit_parts[name]) for name in names if name in unit_parts)
        lines.append(f"  {unit:18s} {count:6d} {mw(part('clock gates', 'clock tree cells'))}  {mw(part('register clock pins'))}    "
                     f"{mw(part('registers, other'))} {mw(part('combinational logic', 'fill, decap and tap'))} "
                     f"{mw(value)} {share(value, total_w)}")
    lines.append("A cell whose name carries no unit, from synthesis or repair, takes the unit of most of the cells it feeds, "
                 "else of those that feed it. Clock gates and the gated clock nets count in their unit, the tree cells and "
                 "their nets as the clock tree.")
    lines.append("")

    # Gating by unit
    lines.append("Unit                registers  gated  mean open  free-running  free clk-pin mW")
    for unit in sorted(result["register_units"]):
        entry = result["register_units"][unit]
        mean_open = f"{100 * entry['gated_open_sum'] / entry['gated']:8.1f}%" if entry["gated"] else "        -"
        lines.append(f"  {unit:18s} {entry['registers']:9d} {entry['gated']:6d} {mean_open} {entry['free']:13d}  "
                     f"{entry['free_clock_pin_w'] * 1e3:15.3f}")
    lines.append("")
    lines.append("Clock gate                                       unit          regs  macro pins   open  enable high     mW")
    for gate in result["gates"]:
        lines.append(f"  {gate['gate']:46s} {gate['unit']:12s} {gate['registers']:5d} {gate['macro_pins']:11d} "
                     f"{100 * gate['open_share']:5.1f}%  {100 * gate['enable_high_share']:10.1f}% {gate['power_mw']:6.3f}")
    lines.append("A gate is open in a clk cycle when a clock pulse leaves it. The open share is the toggles of the gate's output "
                 "over those of clk in the SAIF; the enable's time at 1 is given beside it.")
    lines.append("")

    # Candidates
    candidates = result["candidates"]
    lines.append(f"RTL clock gating candidates, {len(candidates)} groups among {result['free_registers']} free-running registers, "
                 f"the {min(listed, len(candidates))} with the most clock-pin power")
    lines.append("  group                                          unit            bits  enable  Q changes mean/max  clk-pin mW")
    for candidate in candidates[:listed]:
        lines.append(f"  {candidate['group']:46s} {candidate['unit']:15s} {candidate['bits']:4d} {candidate['enable_flops']:7d}"
                     f"  {100 * candidate['mean_q_share']:6.2f}% / {100 * candidate['max_q_share']:5.2f}%  {candidate['clock_pin_mw']:8.3f}")
    lines.append(f"A group is a register bus of at least {result['minimum_bits']} free-running bits whose clock pins toggle in "
                 f"every clk cycle and whose outputs each change in at most {100 * result['idle_share']:g}% of them. The SAIF "
                 "can't show whether D equals Q, so the output's changes stand for the enable. Enable counts the bits that "
                 "synthesis mapped as enable flops. The clock-pin power is the most that a gate could save, before its own cost. "
                 "Spare registers are left out.")
    lines.append("")

    macro_w = sum(total(entry) for entry in result["macros"].values())
    lines.append(f"Macros by their Liberty, outside the total: {macro_w * 1e3:.3f} mW")
    return "\n".join(lines) + "\n"


def result_json(result, reference_mw):
    def total(entry):
        return entry["internal_w"] + entry["switching_w"] + entry["leakage_w"]

    def as_mw(entry):
        return {"cells": entry["cells"], "internal_mw": entry["internal_w"] * 1e3, "switching_mw": entry["switching_w"] * 1e3,
                "leakage_mw": entry["leakage_w"] * 1e3, "total_mw": total(entry) * 1e3}

    return {
        "window": result["window"],
        "spans_ns": result["spans_ns"],
        "settings": result["settings"],
        "net_saif": result["net_saif"],
        "cycles": result["cycles"],
        "window_ns": result["duration_ns"],
        "unknown_share": result["unknown_share"],
        "standard_cell_mw": result["cell_total_w"] * 1e3,
        "clock_network_mw": result["clock_network_w"] * 1e3,
        "reference_mw": reference_mw,
        "classes_mw": {label: value * 1e3 for label, value in result["classes"].items()},
        "unit_groups": {group: {label: as_mw(entry) for label, entry in parts.items()}
                        for group, parts in result["unit_groups"].items()},
        "parts": {label: as_mw(entry) for label, entry in result["parts"].items()},
        "threshold_voltage": {VT_NAMES[vt]: {**as_mw(entry), "counted_cells": result["vt_counts"].get(vt, 0)}
                              for vt, entry in result["vt_power"].items() if vt},
        "counted_cells": result["counted_cells"],
        "macros": {master: {**as_mw(entry), "assumed_mw": result["macro_assumed_mw"].get(master)}
                   for master, entry in result["macros"].items()},
        "units": {unit: {label: as_mw(entry) for label, entry in parts.items()} for unit, parts in result["unit_parts"].items()},
        "register_units": {unit: {(key[:-2] + "_mw" if key.endswith("_w") else key): value * 1e3 if key.endswith("_w") else value
                                  for key, value in entry.items()}
                           for unit, entry in result["register_units"].items()},
        "gates": result["gates"],
        "candidates": result["candidates"],
        "register_groups": result["register_groups"],
        "clock_pin_check_median": statistics.median(result["checks"]) if result["checks"] else None,
        "set_aside_pins": len(result["deviations"]),
        "set_aside_excess_mw": result["excess_w"] * 1e3,
    }


def entry_total(entry):
    return entry["internal_w"] + entry["switching_w"] + entry["leakage_w"]


def compare_reference(total_w, excess_w, reference_mw, tolerance_pct):
    """Lines on the agreement with sign-off's figure, and whether it holds."""
    difference = 100.0 * (total_w * 1e3 - reference_mw) / reference_mw
    agrees = abs(difference) <= tolerance_pct
    lines = [f"Standard cells {total_w * 1e3:.3f} mW against sign-off's {reference_mw:.3f} mW: {difference:+.2f}%, "
             f"{'within' if agrees else 'outside'} {tolerance_pct:g}%"]
    if excess_w:
        corrected = 100.0 * ((total_w - excess_w) * 1e3 - reference_mw) / reference_mw
        lines.append(f"With the SAIF's activity on the set-aside clock pins, about {(total_w - excess_w) * 1e3:.3f} mW, "
                     f"{corrected:+.2f}%")
    return lines, agrees


def format_windows(results, facts, reference_mw, tolerance_pct):
    names = [result["window"] for result in results]
    width = max(11, *(len(name) + 1 for name in names))
    stream = next(result for result in results if result["window"] == STREAM_WINDOW)
    settings = stream["settings"]
    lines = ["Standard-cell power of the final layout by window of the workload", ""]
    lines.append(f"corner        {settings['corner'][0]}, {len(settings['liberty'])} Liberty files (RVT, LVT, SLVT and the macros)")
    lines.append(f"layout        {settings['database'][0]}")
    lines.append(f"parasitics    {settings['spef'][0]}")
    lines.append(f"workload      {' '.join(WORKLOAD)} +period_ns={facts['design_period_ns']}, {facts['cycles']} cycles of "
                 f"{facts['period_ns']:.4f} ns in the simulator, seed {facts['seed']}")
    lines.append(f"              reset acted by cycle {facts['reset_cycle']}, stream line 0 at falling edge {facts['start_cycle']}, "
                 f"stream window {facts['configured_window_ns'][0]} to {facts['configured_window_ns'][1]} ns as in {facts['config']}")
    lines.append(f"              windows are differences of {facts['runs']} runs of one simulation, each started at a window boundary")
    lines.append("")

    def row(label, values, form="{:.3f}"):
        return f"  {label:26s}" + "".join(f"{form.format(value):>{width}s}" for value in values)

    lines.append(f"  {'window':26s}" + "".join(f"{name:>{width}s}" for name in names))
    lines.append(row("spans", [len(result["spans_ns"]) for result in results], "{:d}"))
    lines.append(row("from ns", [result["spans_ns"][0][0] for result in results]))
    lines.append(row("to ns", [result["spans_ns"][-1][1] for result in results]))
    lines.append(row("length ns", [result["duration_ns"] for result in results], "{:.1f}"))
    lines.append(row("clk cycles", [int(result["cycles"]) for result in results], "{:d}"))
    lines.append(row("net time at X", [100 * result["unknown_share"]["nets"] for result in results], "{:.2f}%"))
    lines.append(row("register outputs at X", [100 * result["unknown_share"]["register_outputs"] for result in results], "{:.2f}%"))
    lines.append("")

    # Classes and units side by side
    lines.append(f"  {'class (mW)':26s}" + "".join(f"{name:>{width}s}" for name in names))
    for label in CLASSES:
        lines.append(row(label, [result["classes"][label] * 1e3 for result in results]))
    lines.append(row("standard cells", [result["cell_total_w"] * 1e3 for result in results]))
    lines.append("The clock network holds the tree cells, the clock gates and the clock nets. Combinational switching "
                 "holds the internal power of the logic cells and the switching power of every data net, register "
                 "outputs among them.")
    lines.append("")
    lines.append(f"  {'unit (mW)':26s}" + "".join(f"{name:>{width}s}" for name in names))
    for group in [name for name, _ in UNIT_GROUPS] + [OTHER_UNITS]:
        lines.append(row(group, [sum(entry_total(entry) for entry in result["unit_groups"].get(group, {}).values()) * 1e3
                                 for result in results]))
    lines.append("The filters hold their LMS update. Other holds the reader sum and slicer, the clock divider, the reset "
                 "synchronizer and the spare cells.")
    lines.append("")
    units = sorted({unit for result in results for unit in result["unit_parts"]})
    lines.append(f"  {'instance (mW)':26s}" + "".join(f"{name:>{width}s}" for name in names))
    for unit in units:
        lines.append(row(unit, [sum(entry_total(entry) for entry in result["unit_parts"].get(unit, {}).values()) * 1e3
                                for result in results]))
    lines.append("")

    # Macros beside the drop analysis's assumption
    lines.append(f"  {'macros (mW)':26s}" + "".join(f"{name:>{width}s}" for name in names))
    masters = sorted({master for result in results for master in result["macros"]})
    for master in masters:
        count = stream["macros"][master]["cells"]
        lines.append(row(f"{master} x{count}", [entry_total(result["macros"][master]) * 1e3 for result in results]))
        assumed = stream["macro_assumed_mw"].get(master)
        if assumed is not None:
            lines.append(row("  assumed", [assumed] * len(results)))
    lines.append("Macro power is the timer's from the macros' Liberty at each window's activity. The assumed rows are the "
                 "fixed figures of the static drop analysis, per instance times the instances.")
    lines.append("")

    # Agreement with sign-off at the stream window
    agrees = True
    if reference_mw:
        comparison, agrees = compare_reference(stream["cell_total_w"], stream["excess_w"], reference_mw, tolerance_pct)
        lines += [f"At the {STREAM_WINDOW} window: {line}" for line in comparison]
    else:
        lines.append(f"No sign-off figure was given, so the {STREAM_WINDOW} window's "
                     f"{stream['cell_total_w'] * 1e3:.3f} mW is not compared.")
    lines.append("")
    return "\n".join(lines) + "\n", agrees


def read_window_timer(folder):
    settings = parse_settings(read_text(folder / "settings.tsv", "the timer's settings"))
    for key in ("corner", "liberty", "database", "spef", "sdc", "saif", "scope", "unannotated_saif", "unannotated"):
        if key not in settings:
            raise PowerError(f"the timer's settings in {folder} lack {key}")
    rows = parse_power_rows(read_text(folder / "instances.rpt", "the power rows"))
    clock_pins = parse_clock_pins(read_text(folder / "clock_pins.tsv", "the clock pin slews"))
    used = parse_activity_used(read_text(folder / "activity_used.tsv", "the timer's own activity"))
    return {"rows": rows, "clock_pins": clock_pins, "settings": settings, "used": used}


def read_macro_assumption(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    assumed = power.get("macro_mw")
    if not assumed:
        raise PowerError(f"{path} gives no [power] macro_mw")
    return {master: float(value) for master, value in assumed.items()}


def command_report(options):
    power_dir = Path(options.power_dir)
    try:
        facts = json.loads(read_text(power_dir / "windows.json", "the windows"))
    except ValueError as error:
        raise PowerError(f"cannot read {power_dir / 'windows.json'}: {error}")
    windows = facts.get("windows", [])
    if STREAM_WINDOW not in [window["name"] for window in windows]:
        raise PowerError(f"{power_dir / 'windows.json'} has no {STREAM_WINDOW} window")
    per_instance = read_macro_assumption(options.limits)

    print(f"reading {options.netlist}", flush=True)
    netlist = read_netlist(options.netlist, options.top)
    macro_counts = Counter(master for master in netlist.masters.values() if kind_of(master) == "macro")
    missing = sorted(set(macro_counts) - set(per_instance))
    if missing:
        raise PowerError(f"{options.limits} assumes no power for the macros {missing}")

    liberty = None
    results = []
    failures = []
    for window in windows:
        folder = power_dir / window["name"]
        print(f"window {window['name']}: reading {folder}", flush=True)
        timer = read_window_timer(folder)
        if liberty is None:
            masters = {master for master in netlist.masters.values() if kind_of(master) == "register"}
            liberty = {}
            for path in timer["settings"]["liberty"]:
                liberty.update(read_liberty_cells(path, masters))
            print(f"read the clock pin power of {len(liberty)} register cells", flush=True)
        saif = read_saif(folder / "activity_nets.saif")
        result = breakdown(netlist, saif, timer, liberty, options)
        result.update({"window": window["name"], "spans_ns": window["spans_ns"], "net_saif": str(folder / "activity_nets.saif"),
                       "idle_share": options.idle_share, "minimum_bits": options.minimum_bits,
                       "macro_assumed_mw": {master: per_instance[master] * count for master, count in macro_counts.items()}})
        reference = options.reference_mw if window["name"] == STREAM_WINDOW else None
        (folder / "power_breakdown.json").write_text(json.dumps(result_json(result, reference), indent=2) + "\n")
        print(f"window {window['name']}: {result['cell_total_w'] * 1e3:.3f} mW of standard cells, "
              f"{100 * result['unknown_share']['nets']:.2f}% of net time at X, {folder / 'power_breakdown.json'}", flush=True)
        if int(timer["settings"]["unannotated"][0]) > options.unannotated_limit:
            failures.append(f"{timer['settings']['unannotated'][0]} pins have no activity in the {window['name']} window, "
                            f"more than {options.unannotated_limit}")
        results.append(result)

    # Write the windows side by side, then the stream in detail
    stream = next(result for result in results if result["window"] == STREAM_WINDOW)
    text, agrees = format_windows(results, facts, options.reference_mw, options.tolerance)
    text += "\n" + format_report(stream)
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".rpt").write_text(text)
    summary = {
        "window": STREAM_WINDOW,
        "standard_cell_mw": stream["cell_total_w"] * 1e3,
        "reference_mw": options.reference_mw,
        "tolerance_pct": options.tolerance,
        "activity": {key: value for key, value in facts.items() if key != "windows"},
        "windows": {result["window"]: {"json": str(power_dir / result["window"] / "power_breakdown.json"),
                                       "spans_ns": result["spans_ns"],
                                       "window_ns": result["duration_ns"],
                                       "cycles": result["cycles"],
                                       "unknown_share": result["unknown_share"],
                                       "standard_cell_mw": result["cell_total_w"] * 1e3,
                                       "classes_mw": {label: value * 1e3 for label, value in result["classes"].items()},
                                       "unit_groups_mw": {group: sum(entry_total(entry) for entry in parts.values()) * 1e3
                                                          for group, parts in result["unit_groups"].items()},
                                       "macros_mw": {master: entry_total(entry) * 1e3 for master, entry in result["macros"].items()},
                                       "macros_assumed_mw": result["macro_assumed_mw"]}
                    for result in results},
    }
    out.with_suffix(".json").write_text(json.dumps(summary, indent=2) + "\n")
    print(text, flush=True)
    print(f"report: {out.with_suffix('.rpt')} and {out.with_suffix('.json')}", flush=True)
    if options.reference_mw and not agrees:
        failures.append(f"the {STREAM_WINDOW} window's standard cells differ from sign-off's {options.reference_mw} mW "
                        f"by more than {options.tolerance:g}%")
    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    return 1 if failures else 0


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Run the workload for activity and break the standard-cell power of a layout down.")
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity", help="simulate the workload on the netlist and write each window's pin activity")
    activity.add_argument("--netlist", required=True, help="final netlist")
    activity.add_argument("--top", default="rcfe", help="top module")
    activity.add_argument("--out", required=True, help="power folder")
    activity.add_argument("--design", required=True, help="design description whose first clock the bench runs at")
    activity.add_argument("--config", required=True, help="grade's sign-off settings, whose [power] window the stream must match")
    activity.add_argument("--seed", type=int, default=1, help="simulator seed")
    activity.add_argument("--jobs", type=int, default=SIM_JOBS, help=f"runs at a time ({SIM_JOBS})")
    activity.add_argument("--bench-root", default=str(ROOT), help="folder holding tb/, model/ and the vectors, such as a patched copy")

    report = commands.add_parser("report", help="break the timer's power rows of every window down")
    report.add_argument("--netlist", required=True, help="final netlist")
    report.add_argument("--top", default="rcfe", help="top module")
    report.add_argument("--power-dir", required=True, help="power folder with windows.json and a folder a window")
    report.add_argument("--out", required=True, help="report path, written as .rpt and .json")
    report.add_argument("--limits", required=True, help="sign-off limits with the drop analysis's macro power")
    report.add_argument("--reference-mw", type=float, help="sign-off's standard-cell power of the same layout over the stream, mW")
    report.add_argument("--tolerance", type=float, default=2.0, help="agreement with the reference, %% (2)")
    report.add_argument("--idle-share", type=float, default=0.05, help="highest output change share of a candidate register (0.05)")
    report.add_argument("--minimum-bits", type=int, default=4, help="fewest bits of a candidate group (4)")
    report.add_argument("--unannotated-limit", type=int, default=0, help="most pins left without activity (0)")
    return parser.parse_args(argv)


def main(argv=None):
    options = parse_arguments(argv)
    try:
        if options.command == "activity":
            return command_activity(options)
        return command_report(options)
    except PowerError as error:
        print(f"FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
