#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


ROOT = Path(__file__).resolve().parents[1]
# Take the kit's cell files and its empty tap, fill and decap cells. Its
# dff.v is left out because it defines the kit's flops a second time.
CELL_MODEL_FILES = ["asap7sc7p5t_*.v", "empty.v"]
MACRO_MODELS = ROOT / "rtl" / "models"
TESTBENCH = ROOT / "tests" / "cases" / "scan_shift_tb.sv"
TESTBENCH_TOP = "scan_shift_tb"

CHAIN_COUNT = 16
EXTRA_BITS = 64
SIM_TIMEOUT_S = 3600

BUFFER_RE = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
FLOP_RE = re.compile(r"^(ASYNC_)?(DFF|SDF)")
THRESHOLD_RE = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")

TOKEN_RE = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<space>\s+)"
    r"|(?P<symbol>.)",
    re.S,
)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}
        self.loads = {}
        self.port_of = {}

    def root(self, net):
        top = net
        while self.parent.get(top, top) != top:
            top = self.parent[top]
        while net != top:
            self.parent[net], net = top, self.parent[net]
        return top

    def join(self, first, second):
        first_root = self.root(first)
        second_root = self.root(second)
        if first_root != second_root:
            self.parent[second_root] = first_root

    def index_loads(self):
        self.loads = {}
        for index, (_, _, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.root(net), []).append((index, pin))
        self.port_of = {}
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                self.port_of.setdefault(self.root(bit), []).append((bit, direction))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Netlist reader

def tokenize(text):
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def constant(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.constant()
        self.take(":")
        lsb = self.constant()
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "number":
            return [f"const:{value}"]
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

    def assignment(self, netlist):
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for left_bit, right_bit in zip(left, right):
            netlist.join(left_bit, right_bit)

    def instance(self, netlist, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((cell, name, pins))

    def module(self):
        netlist = Netlist()
        self.take("module")
        name = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return name, netlist
            if word in ("input", "output", "inout", "wire"):
                self.declaration(netlist, word)
            elif word == "assign":
                self.assignment(netlist)
            else:
                self.instance(netlist, word)


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    parser = Parser(tokenize(text))
    while parser.peek() is not None:
        if parser.peek() != "module":
            parser.take()
            continue
        name, netlist = parser.module()
        if name == top:
            netlist.index_loads()
            return netlist
    raise NetlistError(f"no module {top} in {path}")


# Chain tracing

def single(nets):
    return nets[0] if len(nets) == 1 else None


# Follow a net through buffers and inverters to scan inputs and scan_out
def reach(netlist, start):
    found = []
    seen = set()
    stack = [(netlist.root(start), 0)]
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in netlist.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, parity))
        for index, pin in netlist.loads.get(net, []):
            cell, _, pins = netlist.instances[index]
            output = single(pins.get("Y", []))
            if pin == "A" and output and BUFFER_RE.match(cell):
                stack.append((netlist.root(output), parity))
            elif pin == "A" and output and INVERTER_RE.match(cell):
                stack.append((netlist.root(output), parity ^ 1))
            elif pin == "SI" and FLOP_RE.match(cell):
                found.append(("flop", index, parity))
    return found


def scan_output(netlist, index):
    pins = netlist.instances[index][2]
    if single(pins.get("QN", [])):
        return single(pins["QN"]), 1
    if single(pins.get("Q", [])):
        return single(pins["Q"]), 0
    return None, 0


def describe(netlist, target):
    kind, value, _ = target
    return value if kind == "port" else netlist.instances[value][1]


# Follow one chain from its scan_in bit
def trace_chain(netlist, chain):
    flops = []
    on_chain = set()
    net = f"scan_in[{chain}]"
    parity = 0
    where = net
    while True:
        targets = reach(netlist, net)
        if not targets:
            return flops, parity, f"breaks after {where}"
        if len(targets) > 1:
            names = ", ".join(describe(netlist, target) for target in targets[:4])
            return flops, parity, f"forks after {where} into {names}"
        kind, target, step = targets[0]
        parity ^= step
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, parity, f"ends at {target}"
            return flops, parity, None
        if target in on_chain:
            return flops, parity, f"loops back to {netlist.instances[target][1]}"
        flops.append(target)
        on_chain.add(target)
        net, step = scan_output(netlist, target)
        where = netlist.instances[target][1]
        if net is None:
            return flops, parity, f"breaks at {where}, which drives no scan output"
        parity ^= step


# Find the flops that sample rst_n
def reset_first_stage(netlist):
    stages = set()
    seen = set()
    stack = [netlist.root("rst_n")]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in netlist.loads.get(net, []):
            cell, _, pins = netlist.instances[index]
            output = single(pins.get("Y", []))
            if pin == "A" and output and (BUFFER_RE.match(cell) or INVERTER_RE.match(cell)):
                stack.append(netlist.root(output))
            elif pin == "D" and FLOP_RE.match(cell):
                stages.add(index)
    return stages


# Trace and judge every chain
def check_chains(netlist):
    faults = []
    chains = []
    for direction, name in (("input", "scan_in"), ("output", "scan_out")):
        width = netlist.widths.get(name)
        count = abs(width[0] - width[1]) + 1 if width else int(name in netlist.ports)
        if netlist.ports.get(name) != direction or count != CHAIN_COUNT:
            faults.append(f"{name} has {count} bits, not {CHAIN_COUNT}")

    # Follow each chain
    first_stages = reset_first_stage(netlist)
    if not first_stages:
        faults.append("no flop samples rst_n, so the reset synchronizer is not found")
    for chain in range(CHAIN_COUNT):
        flops, inverted, fault = trace_chain(netlist, chain)
        chains.append({"flops": flops, "inverted": inverted, "fault": fault})
        polarity = "inverted" if inverted else "true"
        first = netlist.instances[flops[0]][1] if flops else "-"
        last = netlist.instances[flops[-1]][1] if flops else "-"
        print(f"chain {chain:2d}  length {len(flops):5d}  {polarity:8s}  first {first}  last {last}", flush=True)
        if fault:
            faults.append(f"chain {chain} {fault}")
        elif flops and flops[-1] in first_stages:
            faults.append(f"chain {chain} ends on the reset synchronizer's first stage {last}")

    # Count every flop's chains
    membership = {}
    for chain, record in enumerate(chains):
        for index in record["flops"]:
            membership.setdefault(index, []).append(chain)
    all_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if FLOP_RE.match(cell)]
    unchained = [index for index in all_flops if index not in membership]
    doubled = [index for index, owners in membership.items() if len(owners) > 1]
    for label, group in (("on no chain", unchained), ("on two chains", doubled)):
        if group:
            names = ", ".join(netlist.instances[index][1] for index in group[:5])
            faults.append(f"{len(group)} flops {label}, such as {names}")

    complete = [record for record in chains if record["fault"] is None]
    lengths = [len(record["flops"]) for record in complete]
    print(f"{len(all_flops)} flops, {len(complete)} complete chains", flush=True)
    if len(complete) != CHAIN_COUNT:
        faults.append(f"{len(complete)} complete chains, not {CHAIN_COUNT}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    if lengths and min(lengths) == 0:
        faults.append("a chain holds no flop")
    return chains, faults


# Shift simulation

def simulator_command(variable, files, top, seed):
    template = os.environ.get(variable, "").strip()
    if not template:
        raise RuntimeError(f"{variable} is not set; the Makefile sets it from tools/tools.mk")
    if "{files}" not in template or "{top}" not in template:
        raise RuntimeError(f"{variable} must hold {{files}} and {{top}}: '{template}'")
    return [word.format(files=files, top=top, seed=seed) for word in shlex.split(template)]


# Locate the kit's cell models
def cell_model_files():
    if os.environ.get("PLATFORM_DIR"):
        platform = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise RuntimeError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell models are not found")
    cell_models = platform / "verilog" / "stdcell"
    models = []
    for pattern in CELL_MODEL_FILES:
        found = sorted(cell_models.glob(pattern))
        if not found:
            raise RuntimeError(f"no cell models {pattern} in {cell_models}")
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


def write_inputs(out, chains, seed):
    lengths = [len(record["flops"]) for record in chains]
    pattern_length = max(lengths) + EXTRA_BITS
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(pattern_length)]

    # Chain table for the testbench
    lines = [f"{pattern_length:x}  // pattern length"]
    for chain, record in enumerate(chains):
        word = (record["inverted"] << 16) | len(record["flops"])
        lines.append(f"{word:x}  // chain {chain}: inverted {record['inverted']}, length {len(record['flops'])}")
    (out / "scan_chains.hex").write_text("\n".join(lines) + "\n")

    # One scan_in word for each shift cycle
    (out / "scan_pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    print(f"pattern: {pattern_length} bits a chain, seed {seed}", flush=True)


def run_shift(options, chains):
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "scan_shift.f"
    command = simulator_command("SIM_NETLIST", file_list, TESTBENCH_TOP, options.seed)
    write_inputs(out, chains, options.seed)
    netlist = write_rvt_netlist(options.netlist, out)

    files = [*cell_model_files(), *sorted(MACRO_MODELS.glob("*.sv")), netlist, TESTBENCH]
    file_list.write_text("".join(f"{path}\n" for path in files))
    print("running:", " ".join(command), flush=True)

    # Run from the build folder, where the testbench finds its tables
    started = time.time()
    log_path = out / "scan_shift.log"
    try:
        completed = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the simulator ran past {SIM_TIMEOUT_S} s")
    except OSError as error:
        raise RuntimeError(f"cannot start the simulator: {error}")
    log_path.write_text(completed.stdout + completed.stderr)
    print(f"simulation: exit {completed.returncode} after {time.time() - started:.0f} s, log {log_path}", flush=True)

    results = {}
    for line in completed.stdout.splitlines():
        match = re.match(r"^CHAIN (\d+) (PASS|FAIL)\b(.*)$", line.strip())
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip())
    if completed.returncode != 0 and not results:
        tail = "\n".join((completed.stdout + completed.stderr).splitlines()[-20:])
        raise RuntimeError(f"the simulator failed with exit {completed.returncode}:\n{tail}")
    return results, completed.returncode


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "rcfe" / "final.v"), help="stitched netlist")
    parser.add_argument("--top", default="rcfe", help="top module")
    parser.add_argument("--out", required=True, help="build folder for the tables, file list and log")
    parser.add_argument("--seed", type=int, default=1, help="pattern and simulator seed")
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    return parser.parse_args(argv)


def main(argv=None):
    options = parse_arguments(argv)

    # Trace the chains
    print(f"reading {options.netlist}", flush=True)
    started = time.time()
    try:
        netlist = read_netlist(options.netlist, options.top)
    except NetlistError as error:
        print(f"FAIL cannot read the netlist: {error}", flush=True)
        return 1
    print(f"read {len(netlist.instances)} instances in {time.time() - started:.0f} s", flush=True)
    chains, faults = check_chains(netlist)
    for fault in faults:
        print(f"FAULT {fault}", flush=True)
    if faults:
        print(f"FAIL trace: {len(faults)} faults, no simulation run", flush=True)
        return 1
    print("trace: PASS", flush=True)
    if options.trace_only:
        return 0

    # Shift the pattern
    try:
        results, status = run_shift(options, chains)
    except (RuntimeError, OSError) as error:
        print(f"FAIL shift: {error}", flush=True)
        return 1
    passed = 0
    for chain in range(CHAIN_COUNT):
        verdict, detail = results.get(chain, ("FAIL", "no result from the testbench"))
        passed += verdict == "PASS"
        print(f"chain {chain:2d} {verdict} {detail}", flush=True)
    failed = CHAIN_COUNT - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    if status != 0 and not failed:
        print(f"FAIL the simulator exited with {status}", flush=True)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
