#!/usr/bin/env python3
# Floorplan and scan checks of rcfe

import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter
from collections import defaultdict


CHECKS = [
    "utilization",
    "keepouts",
    "macros",
    "pins",
    "routing_layers",
    "vt_mix",
    "scan",
    "spares",
    "macro_clocks",
    "boundary",
]

EPILOG = """\
checks:
  utilization
      Standard-cell area over the core area less the macros and their
      keep-outs, on the placed DEF before the clock tree is built. Spare
      cells and taps are counted, fill and decap are not. The core is the
      bounding box of the rows. A macro's keep-out is the strip of --keepout
      width along its pin edge, its DEF halo and any hard placement blockage
      beside it. Limit: 61% to 65%. The outline is sized for 63% starting
      utilization with the spares included, and the clock tree and repair
      buffers need the rest of the core.

  keepouts
      No standard cell other than a buffer (BUF, HB) or an inverter (INV,
      CKINV) lies within 4.0 um of a macro's pin edge. The pin edge is the
      side that the macro's M4 signal pins touch in its LEF, turned by the
      macro's orientation. Taps, fill and decap are not counted. Limit:
      0 cells. The strip is left for pin and hold buffers, so that every
      macro pin can be reached.

  macros
      16 context macros (fakeregfile_64x64) and 4 capture macros
      (fakeram7_256x32) are placed, each in N or FN (R0 or MY). A macro in
      the north half touches the top core edge and one in the south half
      touches the bottom edge, within --flush-tolerance. On each edge the
      context macros stand in back-to-back pairs at most --pair-gap apart,
      the west one with its pins on its west side and the east one with
      its pins on its east side. Limit: 0 faults. The pins of neighbouring
      pairs then face one shared channel.

  pins
      Every top-level signal port lies on its side of the die: west for
      clk, adc_* and phy_*, east for fmt_*, eq_* and servo_*, north for
      axi_*, clk_axi_phase and rst_n, south for scan_*. The outer edge of
      each signal port is exactly on the die boundary, and no shape of any
      port reaches past the die. clk lies within 10% of the west edge's
      length from its centre. The order of the ports along each side is
      written to --pin-order for the hand-off. Limit: 0 faults. The block
      abuts the PHY on the west and the formatter and detector on the
      east, and the clock trunk is balanced from the west centre. A pin
      placed with its centre on the edge sticks out by half its depth.

  routing_layers
      The router's signal layers in the flow's Tcl settings (--settings,
      set_routing_layers -signal, or MIN_ROUTING_LAYER and
      MAX_ROUTING_LAYER) are M2 to M7. Limit: M2 and M7. M1 holds only
      cell internals and rails, so that a metal-only change never needs it,
      and M8 and M9 carry power only.

  vt_mix
      SLVT cells (master name ending _SL) as a share of the standard cells,
      taps, fill and decap excluded. Limit: at most 32%. SLVT cells leak
      the most, and this share is the requirement's bound on them.

  scan
      Every flop (an ff group in the kit's Liberty, or a DFF or SDF master)
      is an SDFH scan flop whose SE pin reaches the scan_en port through
      buffers only (an inverter pair counts as a buffer, as repair inserts
      them). 16 chains run from scan_in[i] to scan_out[i] through
      SI and QN, with buffers and inverters allowed in between. Every flop
      is on exactly one chain, and the chain lengths differ by at most 2%
      of the longest or one flop. The first stage of the reset synchronizer
      (--reset-sync) is never the last flop before a scan_out port, because
      it captures the asynchronous rst_n and can be unresolved when it is
      shifted out. Limit: 0 faults. A DEF without chains fails.

  spares
      Spare cells are the instances named spare_* (--spare-pattern), and
      the group of a cell is its spare_COLUMN_ROW prefix (--spare-group).
      Every group holds the same masters, among them a NAND2, NOR2, AOI21,
      OAI21, AO22, XOR2, an inverter, a buffer and two SDFH scan flops.
      Every other standard cell lies within half of --spare-pitch (12.5 um)
      of a group in x and in y, as on a grid no coarser than 25 um. Spare
      area is 1.5% to 2.5% of the standard-cell area. The CLK of every
      spare flop reaches the clk port through buffers and inverter pairs
      only, not through a clock gate, and no spare input is floating. Limit:
      0 faults. A metal-only change must find every kind of cell it needs
      near the nets it changes, on a free-running clock.
      With --spare-clock-gate NAME, a spare flop may also reach clk through
      that one gate, which must be an ICG whose CLK comes from clk through
      buffers, whose ENA is driven directly by a TIELO cell and whose SE
      comes from scan_en through buffers. The spare flops then shift with
      scan_en high and hold in functional mode. A flop that a change puts
      to use must be moved onto a free-running clock net.

  macro_clocks
      Every clock pin of every macro (clk, rclk, wclk) is driven by a
      clock-gate cell, directly or through buffers. Limit: 0 faults. An
      ungated macro clock pin costs about 3.6 mW by the kit's Liberty.

  boundary
      Every wire, via and patch of the routed DEF (--def final.def), in
      NETS and SPECIALNETS, lies inside DIEAREA. A regular wire extends
      by half its width past its end points unless the point gives its own
      extension, and its width is the layer's LEF width or that of its
      non-default rule. Special wires end flush at their points, as the
      router reads them. Every PIN PORT and OBS shape of the LEF abstract
      (--abstract final.lef) lies inside its SIZE, and SIZE is the die.
      Limit: 0 faults. A shape outside the die overlaps the neighbour that
      abuts the block. A wiring line that cannot be read, or a missing
      abstract, fails the check.

Each check prints its details and then one line
  CHECK name figure limit PASS|FAIL
and the run ends with 'N passed, M failed'. The exit status is 1 when a
check fails, and a check whose input cannot be read fails.
"""

SECTIONS = {
    "PROPERTYDEFINITIONS",
    "VIAS",
    "STYLES",
    "NONDEFAULTRULES",
    "REGIONS",
    "COMPONENTMASKSHIFT",
    "COMPONENTS",
    "PINS",
    "PINPROPERTIES",
    "BLOCKAGES",
    "SLOTS",
    "FILLS",
    "SPECIALNETS",
    "NETS",
    "SCANCHAINS",
    "GROUPS",
}

# Skip the wiring, vias and fill
# A routed DEF holds millions of their tokens, and no check needs them.
SKIPPED = SECTIONS - {"COMPONENTS", "PINS", "NETS", "BLOCKAGES"}

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Macro sides under each orientation
EDGE_TURN = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
    "E": {"west": "north", "south": "west", "east": "south", "north": "east"},
    "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
    "FE": {"west": "north", "south": "east", "east": "south", "north": "west"},
}

PORT_SIDES = [
    ("west", ["clk"], ["adc_", "phy_"]),
    ("east", [], ["fmt_", "eq_", "servo_"]),
    ("north", ["clk_axi_phase", "rst_n"], ["axi_"]),
    ("south", [], ["scan_"]),
]

SPARE_KINDS = ["NAND2", "NOR2", "AOI21", "OAI21", "AO22", "XOR2", "INV", "BUF", "SDFH"]

BUFFER_RE = re.compile(r"^(BUF|HB\d)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
FLOP_NAME_RE = re.compile(r"^(ASYNC_)?(DFF|SDF)")
SCAN_FLOP_RE = re.compile(r"^SDFH")
KIND_RE = re.compile(r"^([A-Z0-9_]+?)x(p?\d)")

VIA_RULE_WORDS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}

ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

# Net options that carry geometry this reader does not follow
UNREAD_NET_OPTIONS = {"VPIN", "SUBNET"}

FAULTS_KEPT = 1000


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def format_um(value):
    return f"{value:.3f}"


def lef_words(line, quoted):
    words = []
    parts = line.split('"')
    for index, part in enumerate(parts):
        inside = quoted != (index % 2 == 1)
        if inside:
            continue
        if "#" in part:
            words += part.split("#", 1)[0].replace(";", " ; ").split()
            return words, False
        words += part.replace(";", " ; ").split()
    return words, quoted != ((len(parts) - 1) % 2 == 1)


# LEF views

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical(self):
        if self.kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"):
            return True
        if self.kind.startswith("ENDCAP"):
            return True
        return self.name.startswith(("DECAP", "FILL", "TAPCELL"))

    def is_fill(self):
        return self.kind == "CORE SPACER" or self.name.startswith(("DECAP", "FILL"))

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]


class LefVia:
    def __init__(self, name):
        self.name = name
        self.layer = None
        self.shapes = []
        self.rule = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.flops = set()
        self.layers = {}
        self.vias = {}
        self.via_cache = {}

    def read_lef(self, path):
        if not os.path.isfile(path):
            raise ReadError(f"LEF {path} not found")
        macro = None
        pin = None
        site = None
        layer = None
        in_obs = False
        skip_until = None
        block = None
        statement = []
        quoted = False
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if block is not None:
                    words, quoted = lef_words(line, quoted)
                    if not statement and words[:2] == ["END", block[1]]:
                        block = None
                        continue
                    for word in words:
                        if word != ";":
                            statement.append(word)
                            continue
                        try:
                            self.take_block(block, statement)
                        except (ValueError, IndexError) as error:
                            raise ReadError(f"{path}:{number}: cannot read {block[0]} {block[1]} '{' '.join(statement[:8])}': {error}")
                        statement = []
                    continue
                tokens = line.replace(";", " ; ").split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                word = tokens[0]
                if skip_until is not None:
                    if word == "END" and len(tokens) > 1 and tokens[1] == skip_until:
                        skip_until = None
                    continue
                if macro is None and site is None:
                    if word == "MACRO" and len(tokens) > 1:
                        macro = LefMacro(tokens[1])
                    elif word == "SITE" and len(tokens) > 1:
                        site = {"name": tokens[1]}
                    elif word == "LAYER" and len(tokens) > 1:
                        block = ("LAYER", tokens[1])
                        self.layers.setdefault(tokens[1], {"type": None, "width": None, "order": len(self.layers)})
                    elif word == "VIA" and len(tokens) > 1:
                        block = ("VIA", tokens[1])
                        self.vias[tokens[1]] = LefVia(tokens[1])
                    elif word in ("VIARULE", "NONDEFAULTRULE") and len(tokens) > 1:
                        skip_until = tokens[1]
                    elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        skip_until = word
                    continue
                if site is not None:
                    if word == "SIZE":
                        site["size"] = (float(tokens[1]), float(tokens[3]))
                    elif word == "END":
                        if "size" not in site:
                            raise ReadError(f"{path}: site {site['name']} has no SIZE")
                        self.sites[site["name"]] = site["size"]
                        site = None
                    continue
                if pin is not None:
                    if word == "DIRECTION":
                        pin.direction = tokens[1]
                    elif word == "USE":
                        pin.use = tokens[1]
                    elif word == "LAYER":
                        layer = tokens[1]
                    elif word == "RECT":
                        numbers = [float(token) for token in tokens[1:] if re.match(r"^-?[\d.]+$", token)]
                        if len(numbers) < 4:
                            raise ReadError(f"{path}: bad RECT in pin {pin.name} of {macro.name}")
                        pin.shapes.append((layer, *numbers[-4:]))
                    elif word == "END" and len(tokens) > 1 and tokens[1] == pin.name:
                        macro.pins[pin.name] = pin
                        pin = None
                    continue
                if in_obs:
                    if word == "END" and len(tokens) == 1:
                        in_obs = False
                    continue
                if word == "CLASS":
                    macro.kind = " ".join(token for token in tokens[1:] if token != ";")
                elif word == "SIZE":
                    macro.width = float(tokens[1])
                    macro.height = float(tokens[3])
                elif word == "PIN":
                    pin = LefPin(tokens[1])
                    layer = None
                elif word == "OBS":
                    in_obs = True
                elif word == "END" and len(tokens) > 1 and tokens[1] == macro.name:
                    if macro.width <= 0 or macro.height <= 0:
                        raise ReadError(f"{path}: macro {macro.name} has no SIZE")
                    self.macros[macro.name] = macro
                    macro = None
        if macro is not None or pin is not None or site is not None or block is not None:
            raise ReadError(f"{path}: file ends inside a statement")

    def take_block(self, block, words):
        if not words:
            return
        kind, name = block
        word = words[0]
        if kind == "LAYER":
            entry = self.layers[name]
            if word == "TYPE":
                entry["type"] = words[1]
            elif word == "WIDTH" and len(words) == 2 and entry["width"] is None:
                entry["width"] = float(words[1])
            return
        via = self.vias[name]
        if word == "LAYER":
            via.layer = words[1]
        elif word in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = [float(value) for value in values]
            if len(values) < 4 or len(values) % 2:
                raise ValueError(f"{word} needs pairs of coordinates")
            via.shapes.append((via.layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
        elif word in VIA_RULE_WORDS:
            via.rule[word] = words[1:]

    def routing_layers(self):
        return {name for name, entry in self.layers.items() if entry["type"] == "ROUTING"}

    def layer_width(self, name, units):
        entry = self.layers.get(name)
        if entry is None or entry["width"] is None:
            raise ReadError(f"layer {name} has no WIDTH in the LEF files")
        return round(entry["width"] * units)

    def via(self, name, units):
        key = (name, units)
        if key not in self.via_cache:
            lef = self.vias.get(name)
            if lef is None:
                return None
            if lef.rule:
                shapes = generated_via(lef.rule, units)
            else:
                shapes = [(layer, x1 * units, y1 * units, x2 * units, y2 * units) for layer, x1, y1, x2, y2 in lef.shapes]
            self.via_cache[key] = Via(name, shapes, self)
        return self.via_cache[key]

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell and re.match(r"\s*ff\s*\(", line):
                    self.flops.add(cell)

    def is_flop(self, master):
        return master in self.flops or bool(FLOP_NAME_RE.match(master))


def pin_edge(macro):
    counts = Counter()
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin.shapes:
            if layer != "M4":
                continue
            if abs(x1) < 1e-6:
                counts["west"] += 1
            if abs(x2 - macro.width) < 1e-6:
                counts["east"] += 1
            if abs(y1) < 1e-6:
                counts["south"] += 1
            if abs(y2 - macro.height) < 1e-6:
                counts["north"] += 1
    if not counts:
        return None
    return counts.most_common(1)[0][0]


# Placed DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class PortShapes:
    __slots__ = ("shapes", "vias", "x", "y", "orient", "placed")

    def __init__(self):
        self.shapes = []
        self.vias = []
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.placed = False


class Port:
    __slots__ = ("name", "net", "direction", "use", "layer", "rect", "x", "y", "orient", "placed", "groups")

    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layer = None
        self.rect = None
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.placed = False
        self.groups = []


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.die_points = []
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        self.sections = set()
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise ReadError(f"DEF {self.path} not found")
        section = None
        statement = []
        storing = True
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                if not statement and tokens[0] == "END" and len(tokens) >= 2:
                    if tokens[1] == "DESIGN":
                        self.sections.add("END")
                        break
                    if tokens[1] == section:
                        self.sections.add(section)
                        section = None
                        continue
                if not statement and tokens[0] == "BEGINEXT":
                    section = "BEGINEXT"
                    continue
                if section == "BEGINEXT":
                    if tokens[0] == "ENDEXT":
                        section = None
                    continue
                for token in tokens:
                    if token != ";":
                        if storing and section not in SKIPPED:
                            if section == "NETS" and token == "+":
                                storing = False
                            else:
                                statement.append(token)
                        continue
                    storing = True
                    if section is None and statement and statement[0] in SECTIONS:
                        section = statement[0]
                    else:
                        try:
                            self.take(section, statement)
                        except (ValueError, IndexError, KeyError) as error:
                            raise ReadError(f"{self.path}:{number}: cannot read {section or 'statement'} '{' '.join(statement[:8])}': {error}")
                    statement = []
        if section is not None:
            raise ReadError(f"{self.path}: file ends inside {section}")
        if "END" not in self.sections:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.units is None or self.die is None:
            raise ReadError(f"{self.path}: UNITS or DIEAREA missing")

    def take(self, section, tokens):
        if not tokens:
            return
        if section is None:
            word = tokens[0]
            if word == "UNITS":
                self.units = int(tokens[3])
            elif word == "DIEAREA":
                points = numbers_in(tokens[1:])
                xs = points[0::2]
                ys = points[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
                self.die_points = points
            elif word == "ROW":
                self.rows.append(tokens)
            return
        if section == "COMPONENTS":
            self.take_component(tokens)
        elif section == "PINS":
            self.take_port(tokens)
        elif section == "NETS":
            self.take_net(tokens)
        elif section == "BLOCKAGES":
            self.take_blockage(tokens)

    def take_component(self, tokens):
        if tokens[0] != "-":
            raise ValueError("component does not start with '-'")
        component = Component(tokens[1], tokens[2])
        index = 3
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                component.status = keyword
                component.x = int(tokens[index + 3])
                component.y = int(tokens[index + 4])
                component.orient = tokens[index + 6]
                if component.orient not in ORIENTS:
                    raise ValueError(f"orientation {component.orient}")
                index += 7
            elif keyword == "UNPLACED":
                component.status = keyword
                index += 2
            elif keyword == "HALO":
                start = index + 2
                if tokens[start] == "SOFT":
                    start += 1
                component.halo = tuple(int(token) for token in tokens[start:start + 4])
                index = start + 4
            else:
                index += 2
        self.components[component.name] = component

    def take_port(self, tokens):
        if tokens[0] != "-":
            raise ValueError("pin does not start with '-'")
        port = Port(tokens[1])
        group = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "NET":
                port.net = tokens[index + 2]
                index += 3
            elif keyword == "DIRECTION":
                port.direction = tokens[index + 2]
                index += 3
            elif keyword == "USE":
                port.use = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                group = PortShapes()
                port.groups.append(group)
                index += 2
            elif keyword in ("LAYER", "POLYGON"):
                if group is None:
                    group = PortShapes()
                    port.groups.append(group)
                start = index + 3
                while tokens[start] != "(":
                    start += 1
                end = start
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                values = numbers_in(tokens[start:end])
                if len(values) < 4 or len(values) % 2 or (keyword == "LAYER" and len(values) != 4):
                    raise ValueError(f"{keyword} of pin {port.name} needs pairs of coordinates")
                rect = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                group.shapes.append((tokens[index + 2], rect))
                if port.rect is None:
                    port.layer = tokens[index + 2]
                    port.rect = rect
                index = end
            elif keyword == "VIA":
                if group is None:
                    group = PortShapes()
                    port.groups.append(group)
                group.vias.append(tokens[index + 2])
                index += 3
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if group is not None and not group.placed:
                    group.placed = True
                    group.x = int(tokens[index + 3])
                    group.y = int(tokens[index + 4])
                    group.orient = tokens[index + 6]
                if not port.placed:
                    port.placed = True
                    port.x = int(tokens[index + 3])
                    port.y = int(tokens[index + 4])
                    port.orient = tokens[index + 6]
                index += 7
            else:
                index += 2
        self.ports[port.name] = port

    def take_blockage(self, tokens):
        if tokens[0] != "-":
            raise ValueError("blockage does not start with '-'")
        if tokens[1] != "PLACEMENT" or "SOFT" in tokens or "PARTIAL" in tokens:
            return
        for index, token in enumerate(tokens):
            if token == "RECT":
                values = numbers_in(tokens[index + 1:index + 9])
                self.blockages.append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))

    def take_net(self, tokens):
        if tokens[0] != "-":
            raise ValueError("net does not start with '-'")
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 3
                while tokens[index] != ")":
                    index += 1
            index += 1
        self.nets[name] = connections

    def rows_box(self, library):
        boxes = []
        for tokens in self.rows:
            site = library.sites.get(tokens[2])
            if site is None:
                raise ReadError(f"row {tokens[1]} uses site {tokens[2]}, which no LEF defines")
            x = int(tokens[3])
            y = int(tokens[4])
            width = round(site[0] * self.units)
            height = round(site[1] * self.units)
            count_x = 1
            count_y = 1
            step_x = width
            step_y = height
            if "DO" in tokens:
                at = tokens.index("DO")
                count_x = int(tokens[at + 1])
                count_y = int(tokens[at + 3])
                if "STEP" in tokens:
                    step = tokens.index("STEP")
                    step_x = int(tokens[step + 1]) or width
                    step_y = int(tokens[step + 2]) or height
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return boxes


def numbers_in(tokens):
    values = []
    for token in tokens:
        if re.match(r"^-?\d+$", token):
            values.append(int(token))
    return values


# Geometry

def box_of(component, macro, units):
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, limit):
    result = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    if result[0] >= result[2] or result[1] >= result[3]:
        return None
    return result


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        bottom = None
        for low, high in spans:
            if top is None or low > top:
                if top is not None:
                    covered += top - bottom
                bottom = low
                top = high
            else:
                top = max(top, high)
        if top is not None:
            covered += top - bottom
        area += covered * (right - left)
    return area


def strip_box(box, side, width):
    if side == "west":
        return (box[0] - width, box[1], box[0], box[3])
    if side == "east":
        return (box[2], box[1], box[2] + width, box[3])
    if side == "south":
        return (box[0], box[1] - width, box[2], box[1])
    return (box[0], box[3], box[2], box[3] + width)


def chebyshev_gap(point_box, box):
    dx = max(box[0] - point_box[2], point_box[0] - box[2], 0)
    dy = max(box[1] - point_box[3], point_box[1] - box[3], 0)
    return max(dx, dy)


def turn(x, y, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    return -y, -x


def turned_box(box, orient, x=0, y=0):
    corners = [turn(box[0], box[1], orient), turn(box[2], box[3], orient)]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def overhang(box, limit):
    reaches = {
        "west": limit[0] - box[0],
        "south": limit[1] - box[1],
        "east": box[2] - limit[2],
        "north": box[3] - limit[3],
    }
    side = max(reaches, key=reaches.get)
    if reaches[side] <= 0:
        return None
    return reaches[side], side


def rectangular_die(layout):
    points = layout.die_points
    if len(points) not in (4, 8) or len(set(points[0::2])) != 2 or len(set(points[1::2])) != 2:
        raise ReadError(f"DIEAREA {' '.join(str(value) for value in points)} is not a rectangle")
    return layout.die


def generated_via(rule, scale):
    def numbers(word, count, default=None):
        values = rule.get(word)
        if values is None and default is not None:
            return default
        if values is None or len(values) < count:
            raise ReadError(f"generated via has no {word} with {count} values")
        return [float(value) * scale for value in values[:count]]

    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    offset = numbers("OFFSET", 4, [0, 0, 0, 0])
    layers = rule.get("LAYERS", [])
    if len(layers) < 3:
        raise ReadError("generated via has no LAYERS bottom, cut and top")
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(layers[1], origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)]
    for layer, reach_x, reach_y, shift_x, shift_y in ((layers[0], *enclosure[0:2], *offset[0:2]), (layers[2], *enclosure[2:4], *offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, x - half_x - reach_x, y - half_y - reach_y, x + half_x + reach_x, y + half_y + reach_y))
    return shapes


class Via:
    def __init__(self, name, shapes, library):
        if not shapes:
            raise ReadError(f"via {name} has no shapes")
        self.name = name
        self.shapes = shapes
        routing = library.routing_layers()
        order = {layer: entry["order"] for layer, entry in library.layers.items()}
        self.metals = sorted({shape[0] for shape in shapes if shape[0] in routing}, key=lambda layer: order[layer])
        self.boxes = {}

    def box(self, orient):
        if orient not in self.boxes:
            self.boxes[orient] = bounding_box([turned_box(shape[1:], orient) for shape in self.shapes])
        return self.boxes[orient]

    def other_layer(self, layer):
        if len(self.metals) == 2 and layer in self.metals:
            return self.metals[1] if layer == self.metals[0] else self.metals[0]
        return None


# Routed wiring

class Wiring:
    def __init__(self, path, library, units, die):
        self.path = path
        self.library = library
        self.units = units
        self.die = die
        self.vias = {}
        self.rules = {}
        self.widths = {}
        self.counts = Counter()
        self.outside = 0
        self.faults = []
        self.marks = []
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise ReadError(f"DEF {self.path} not found")
        wanted = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"}
        section = None
        statement = []
        ended = False
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if section not in wanted:
                    words = line.split(None, 2)
                    if not words:
                        continue
                    if section is None:
                        if words[0] == "END" and len(words) > 1 and words[1].rstrip(";") == "DESIGN":
                            ended = True
                            break
                        if words[0] in SECTIONS or words[0] == "BEGINEXT":
                            section = words[0]
                            statement = []
                            self.marks = []
                    elif section == "BEGINEXT":
                        if words[0] == "ENDEXT":
                            section = None
                    elif words[0] == "END" and len(words) > 1 and words[1].strip() == section:
                        section = None
                    continue
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                if not statement and tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                self.marks.append((len(statement), number))
                for token in tokens:
                    if token != ";":
                        statement.append(token)
                        continue
                    if statement:
                        try:
                            self.take(section, statement)
                        except (ValueError, IndexError, KeyError) as error:
                            raise ReadError(f"{self.path}:{self.line_of(len(statement) - 1)}: cannot read {section} '{' '.join(statement[:6])}': {error}")
                    statement = []
                    self.marks = [(0, number)]
        if section is not None:
            raise ReadError(f"{self.path}: file ends inside {section}")
        if not ended:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")
        if not any(count for (special, kind), count in self.counts.items() if not special and kind != "net"):
            raise ReadError(f"{self.path} has no routed wiring in NETS")

    def line_of(self, index):
        line = self.marks[0][1] if self.marks else 0
        for start, number in self.marks:
            if start > index:
                break
            line = number
        return line

    def fail(self, tokens, index, reason):
        raise ReadError(f"{self.path}:{self.line_of(index)}: cannot read the wiring of net {unescape(tokens[1])} at '{' '.join(tokens[max(index - 3, 0):index + 4])}': {reason}")

    def take(self, section, tokens):
        if tokens[0] != "-":
            raise ValueError("statement does not start with '-'")
        if section == "VIAS":
            self.take_via(tokens)
        elif section == "NONDEFAULTRULES":
            self.take_rule(tokens)
        else:
            self.take_net(tokens, section == "SPECIALNETS")

    # Via and rule definitions

    def take_via(self, tokens):
        shapes = []
        rule = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"expected '+', found '{tokens[index]}'")
            word = tokens[index + 1]
            index += 2
            if word in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                end = index
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                values = numbers_in(tokens[index:end])
                if len(values) < 4 or len(values) % 2:
                    raise ValueError(f"{word} on {layer} needs pairs of coordinates")
                shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                index = end
            else:
                end = index
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                rule[word] = tokens[index:end]
                index = end
        if rule and not shapes:
            shapes = generated_via(rule, 1)
        self.vias[tokens[1]] = Via(tokens[1], shapes, self.library)

    def take_rule(self, tokens):
        layers = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                index += 3
                width = None
                extension = 0
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] == "WIDTH":
                        width = int(tokens[index + 1])
                    elif tokens[index] == "WIREEXT":
                        extension = int(tokens[index + 1])
                    index += 2
                if width is None:
                    raise ValueError(f"rule layer {layer} has no WIDTH")
                layers[layer] = (width, extension)
            else:
                index += 1
        self.rules[tokens[1]] = layers

    def via(self, name):
        return self.vias.get(name) or self.library.via(name, self.units)

    def size(self, layer, rule):
        key = (layer, rule)
        if key not in self.widths:
            width = self.library.layer_width(layer, self.units)
            extension = width / 2
            if rule is not None and layer in self.rules[rule]:
                width, wire_extension = self.rules[rule][layer]
                extension = max(width / 2, wire_extension)
            self.widths[key] = (width, extension)
        return self.widths[key]

    # Net wiring

    def take_net(self, tokens, special):
        count = len(tokens)
        self.counts[(special, "net")] += 1
        rule = None
        if "NONDEFAULTRULE" in tokens:
            at = tokens.index("NONDEFAULTRULE")
            if tokens[at - 1] == "+":
                rule = tokens[at + 1]
                if rule not in self.rules:
                    self.fail(tokens, at, f"non-default rule {rule} is not in NONDEFAULTRULES")
        index = 2
        depth = 0
        while index < count:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == "+" and depth == 0:
                break
            index += 1
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                self.fail(tokens, index, "expected a '+' option")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ROUTE_STATUS:
                if keyword == "SHIELD":
                    index += 1
                if index < count and tokens[index] != "+":
                    index = self.route(tokens, index, special, rule)
            elif special and keyword == "RECT":
                index = self.special_shape(tokens, index, "rect")
            elif special and keyword == "POLYGON":
                index = self.special_shape(tokens, index, "polygon")
            elif special and keyword == "VIA":
                index = self.special_via(tokens, index)
            elif keyword in UNREAD_NET_OPTIONS:
                self.fail(tokens, index - 1, f"{keyword} is not read")
            else:
                while index < count and tokens[index] != "+":
                    index += 1

    def point(self, tokens, index, previous):
        if tokens[index] != "(":
            self.fail(tokens, index, "expected '('")
        close = index + 1
        while close < len(tokens) and close <= index + 4 and tokens[close] != ")":
            close += 1
        values = tokens[index + 1:close]
        if close >= len(tokens) or tokens[close] != ")" or len(values) not in (2, 3):
            self.fail(tokens, index, "a point is '( x y )' or '( x y extension )'")
        if "*" in values[:2] and previous is None:
            self.fail(tokens, index, "'*' with no point before it")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), close + 1

    def route(self, tokens, index, special, rule):
        count = len(tokens)
        while True:
            layer = tokens[index]
            if layer not in self.library.layers:
                self.fail(tokens, index, f"unknown layer {layer}")
            index += 1
            chosen = rule
            if special:
                width = int(tokens[index])
                index += 1
                while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[index + 1] == "STYLE":
                        self.fail(tokens, index, "STYLE shapes are not read")
                    index += 3
            else:
                if index < count and tokens[index] == "TAPER":
                    chosen = None
                    index += 1
                elif index < count and tokens[index] == "TAPERRULE":
                    chosen = tokens[index + 1]
                    if chosen not in self.rules:
                        self.fail(tokens, index, f"taper rule {chosen} is not in NONDEFAULTRULES")
                    index += 2
                if index < count and tokens[index] == "STYLE":
                    self.fail(tokens, index, "STYLE shapes are not read")
            current = layer
            previous = None
            new = False
            while index < count:
                token = tokens[index]
                if token == "(":
                    point, after = self.point(tokens, index, previous)
                    if previous is not None:
                        if current is None:
                            self.fail(tokens, index, "the wire continues past a via onto an unknown layer")
                        if special:
                            size = (width, 0)
                        else:
                            size = self.size(current, chosen)
                        self.segment(tokens, index, previous, point, current, size, special)
                    previous = point
                    index = after
                elif token == "VIRTUAL":
                    previous, index = self.point(tokens, index + 1, previous)
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    if previous is None:
                        self.fail(tokens, index, "RECT with no point before it")
                    if index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        self.fail(tokens, index, "RECT is 'RECT ( dx1 dy1 dx2 dy2 )'")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    box = (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2), previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2))
                    self.place(tokens, index, special, "rect", current or layer, box)
                    index += 7
                elif token == "NEW":
                    index += 1
                    new = True
                    break
                elif token == "+":
                    return index
                else:
                    via = self.via(token)
                    if via is None:
                        self.fail(tokens, index, f"'{token}' is neither a via nor a wiring keyword")
                    if previous is None:
                        self.fail(tokens, index, f"via {token} with no point before it")
                    at = index
                    index += 1
                    orient = "N"
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if special and index < count and tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            self.fail(tokens, index, "a via array is 'DO n BY m STEP dx dy'")
                        columns, rows, step_x, step_y = (int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                        index += 7
                    shape = via.box(orient)
                    spread_x = (columns - 1) * step_x
                    spread_y = (rows - 1) * step_y
                    box = (
                        previous[0] + shape[0] + min(spread_x, 0),
                        previous[1] + shape[1] + min(spread_y, 0),
                        previous[0] + shape[2] + max(spread_x, 0),
                        previous[1] + shape[3] + max(spread_y, 0),
                    )
                    self.place(tokens, at, special, "via", via.name, box)
                    current = via.other_layer(current)
            if not new:
                return index

    def segment(self, tokens, index, start, end, layer, size, special):
        width, extension = size
        half = width / 2
        start_extension = extension if start[2] is None else start[2]
        end_extension = extension if end[2] is None else end[2]
        if start[:2] == end[:2]:
            reach = max(half, start_extension, end_extension)
            box = (start[0] - reach, start[1] - reach, start[0] + reach, start[1] + reach)
        elif start[1] == end[1]:
            low, high = (start, end) if start[0] < end[0] else (end, start)
            low_extension, high_extension = (start_extension, end_extension) if low is start else (end_extension, start_extension)
            box = (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
        elif start[0] == end[0]:
            low, high = (start, end) if start[1] < end[1] else (end, start)
            low_extension, high_extension = (start_extension, end_extension) if low is start else (end_extension, start_extension)
            box = (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
        else:
            self.fail(tokens, index, "diagonal wires are not read")
        self.place(tokens, index, special, "wire", layer, box)

    def special_shape(self, tokens, index, kind):
        layer = tokens[index]
        index += 1
        if index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
            index += 3
        points = []
        previous = None
        while index < len(tokens) and tokens[index] == "(":
            previous, index = self.point(tokens, index, previous)
            points.append(previous)
        if len(points) < 2 or (kind == "rect" and len(points) != 2):
            self.fail(tokens, index, f"{kind} on {layer} has too few points")
        box = (min(point[0] for point in points), min(point[1] for point in points), max(point[0] for point in points), max(point[1] for point in points))
        self.place(tokens, index, True, kind, layer, box)
        return index

    def special_via(self, tokens, index):
        via = self.via(tokens[index])
        if via is None:
            self.fail(tokens, index, f"unknown via {tokens[index]}")
        index += 1
        if index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
            index += 3
        orient = "N"
        if index < len(tokens) and tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        previous = None
        placed = 0
        while index < len(tokens) and tokens[index] == "(":
            at = index
            previous, index = self.point(tokens, index, previous)
            shape = via.box(orient)
            self.place(tokens, at, True, "via", via.name, (previous[0] + shape[0], previous[1] + shape[1], previous[0] + shape[2], previous[1] + shape[3]))
            placed += 1
        if not placed:
            self.fail(tokens, index, f"via {via.name} has no point")
        return index

    def place(self, tokens, index, special, kind, layer, box):
        self.counts[(special, kind)] += 1
        result = self.die_overhang(box)
        if result is None:
            return
        self.outside += 1
        if len(self.faults) < FAULTS_KEPT:
            distance, side = result
            corners = " ".join(format_um(value / self.units) for value in box)
            section = "special net" if special else "net"
            self.faults.append(f"{section} {unescape(tokens[1])}: {kind} {layer} {corners} reaches {format_um(distance / self.units)} um past the {side} die edge (line {self.line_of(index)})")

    def die_overhang(self, box):
        die = self.die
        if box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]:
            return None
        return overhang(box, die)

    def summary(self, special):
        kinds = ("wire", "via", "rect", "polygon")
        parts = []
        for kind in kinds:
            count = self.counts[(special, kind)]
            if count or kind in ("wire", "via"):
                parts.append(f"{count} {kind}" + ("" if count == 1 else "s"))
        return ", ".join(parts)

    def shapes(self):
        return sum(count for (special, kind), count in self.counts.items() if kind != "net")


# LEF abstract

LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"}


class Abstract:
    def __init__(self, path, library, units):
        self.path = path
        self.library = library
        self.units = units
        self.macros = []
        self.words = []
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise ReadError(f"LEF abstract {self.path} not found")
        quoted = False
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                found, quoted = lef_words(line, quoted)
                self.words += [(word, number) for word in found]
        index = 0
        while index < len(self.words):
            word = self.words[index][0]
            if word == "MACRO":
                index = self.take_macro(index + 1)
            elif word == "UNITS":
                index = self.take_units(index + 1)
            elif word in LEF_BLOCKS:
                index = self.skip_block(index)
            elif word == "END":
                index += 2
            else:
                index = self.skip_statement(index)
        if not self.macros:
            raise ReadError(f"{self.path} has no MACRO")

    def word(self, index):
        if index >= len(self.words):
            raise ReadError(f"{self.path}: file ends inside a statement")
        return self.words[index][0]

    def fail(self, index, reason):
        line = self.words[min(index, len(self.words) - 1)][1]
        raise ReadError(f"{self.path}:{line}: {reason}")

    def skip_statement(self, index):
        while self.word(index) != ";":
            index += 1
        return index + 1

    def skip_block(self, index):
        name = self.word(index) if self.word(index) in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else self.word(index + 1)
        index += 1
        while not (self.word(index) == "END" and self.word(index + 1) == name):
            index += 1
        return index + 2

    def take_units(self, index):
        while not (self.word(index) == "END" and self.word(index + 1) == "UNITS"):
            if self.word(index) == "DATABASE" and self.word(index + 1) == "MICRONS":
                self.units = int(float(self.word(index + 2)))
            index += 1
        return index + 2

    def number(self, index):
        try:
            return round(float(self.word(index)) * self.units)
        except ValueError:
            self.fail(index, f"'{self.word(index)}' is not a number")

    def take_macro(self, index):
        macro = {"name": self.word(index), "size": None, "origin": (0, 0), "pins": 0, "shapes": [], "line": self.words[index][1]}
        index += 1
        while True:
            word = self.word(index)
            if word == "END":
                if self.word(index + 1) != macro["name"]:
                    self.fail(index, f"END {self.word(index + 1)} inside macro {macro['name']}")
                index += 2
                break
            if word == "PIN":
                index = self.take_pin(index + 1, macro)
            elif word == "OBS":
                index = self.take_geometry(index + 1, "OBS", macro)
            elif word == "DENSITY":
                while self.word(index) != "END":
                    index += 1
                index += 1
            elif word == "SIZE":
                if self.word(index + 2) != "BY":
                    self.fail(index, "SIZE is 'SIZE width BY height'")
                macro["size"] = (self.number(index + 1), self.number(index + 3))
                index = self.skip_statement(index)
            elif word == "ORIGIN":
                macro["origin"] = (self.number(index + 1), self.number(index + 2))
                index = self.skip_statement(index)
            else:
                index = self.skip_statement(index)
        if macro["size"] is None:
            self.fail(index - 1, f"macro {macro['name']} has no SIZE")
        self.macros.append(macro)
        return index

    def take_pin(self, index, macro):
        name = self.word(index)
        macro["pins"] += 1
        index += 1
        while True:
            word = self.word(index)
            if word == "END":
                if self.word(index + 1) != name:
                    self.fail(index, f"END {self.word(index + 1)} inside pin {name}")
                return index + 2
            if word == "PORT":
                index = self.take_geometry(index + 1, f"PIN {name}", macro)
            else:
                index = self.skip_statement(index)

    def take_geometry(self, index, owner, macro):
        layer = None
        width = None
        while True:
            word = self.word(index)
            if word == "END":
                return index + 1
            end = index
            while self.word(end) != ";":
                end += 1
            words = [self.word(at) for at in range(index + 1, end)]
            if "ITERATE" in words:
                self.fail(index, f"{word} ITERATE in {owner} is not read")
            start = index + 1
            if words[:1] == ["MASK"]:
                start += 2
            if word == "LAYER":
                layer = words[0]
                width = None
            elif word == "WIDTH":
                width = self.number(index + 1)
            elif word in ("RECT", "POLYGON", "PATH"):
                values = [self.number(at) for at in range(start, end)]
                if len(values) < 4 or len(values) % 2 or (word == "RECT" and len(values) != 4):
                    self.fail(index, f"{word} in {owner} needs pairs of coordinates")
                if layer is None:
                    self.fail(index, f"{word} in {owner} comes before any LAYER")
                if word == "PATH":
                    half = (width if width is not None else self.library.layer_width(layer, self.units)) / 2
                    points = list(zip(values[0::2], values[1::2]))
                    for first, second in zip(points, points[1:]):
                        box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half, max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                        macro["shapes"].append((owner, layer, word, box))
                else:
                    macro["shapes"].append((owner, layer, word, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
            elif word == "VIA":
                if end - start != 3:
                    self.fail(index, f"VIA in {owner} is 'VIA x y name'")
                via = self.library.via(self.word(start + 2), self.units)
                if via is None:
                    self.fail(index, f"via {self.word(start + 2)} in {owner} is not in the LEF files")
                x = self.number(start)
                y = self.number(start + 1)
                shape = via.box("N")
                macro["shapes"].append((owner, via.name, word, (x + shape[0], y + shape[1], x + shape[2], y + shape[3])))
            elif word != "CLASS":
                self.fail(index, f"cannot read {word} in {owner}")
            index = end + 1


# Design view

class Design:
    def __init__(self, layout, library, options):
        self.layout = layout
        self.library = library
        self.options = options
        self.units = layout.units
        missing = sorted({component.master for component in layout.components.values() if component.master not in library.macros})
        if missing:
            raise ReadError(f"masters without a LEF: {', '.join(missing[:10])}")
        self.macros = []
        self.cells = []
        for component in layout.components.values():
            master = library.macros[component.master]
            if master.is_block():
                self.macros.append(component)
            else:
                self.cells.append(component)
        self.row_boxes = layout.rows_box(library)
        if not self.row_boxes:
            raise ReadError("the DEF has no ROW statements")
        self.core = (
            min(box[0] for box in self.row_boxes),
            min(box[1] for box in self.row_boxes),
            max(box[2] for box in self.row_boxes),
            max(box[3] for box in self.row_boxes),
        )
        self.keepout = round(options.keepout * self.units)
        self._connectivity = None

    def master(self, component):
        return self.library.macros[component.master]

    def box(self, component):
        return box_of(component, self.master(component), self.units)

    def area(self, component):
        master = self.master(component)
        return master.width * master.height

    def um(self, value):
        return value / self.units

    def counted_cells(self):
        return [cell for cell in self.cells if not self.master(cell).is_fill()]

    def logic_cells(self):
        return [cell for cell in self.cells if not self.master(cell).is_physical()]

    def unplaced(self, components):
        return [component for component in components if component.status == "UNPLACED"]

    def macro_pin_side(self, component):
        side = pin_edge(self.master(component))
        if side is None:
            return None
        return EDGE_TURN[component.orient][side]

    def keepout_strip(self, component):
        side = self.macro_pin_side(component)
        if side is None:
            return None
        return strip_box(self.box(component), side, self.keepout)

    def is_buffer(self, master_name):
        return bool(BUFFER_RE.match(master_name))

    def is_inverter(self, master_name):
        return bool(INVERTER_RE.match(master_name))

    def connectivity(self):
        if self._connectivity is None:
            self._connectivity = Connectivity(self)
        return self._connectivity


class Connectivity:
    def __init__(self, design):
        self.design = design
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        layout = design.layout
        components = layout.components
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.ports.get(pin)
                    direction = port.direction if port else "INPUT"
                    if direction == "INPUT":
                        self.drivers[net].append((None, pin))
                    else:
                        self.loads[net].append((None, pin))
                    continue
                component = components.get(instance)
                if component is None:
                    continue
                self.pin_net[(instance, pin)] = net
                lef_pin = design.master(component).pins.get(pin)
                if lef_pin is not None and lef_pin.direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def input_net(self, instance):
        component = self.design.layout.components[instance]
        inputs = self.design.master(component).inputs()
        if len(inputs) != 1:
            return None
        return self.pin_net.get((instance, inputs[0].name))

    def output_nets(self, instance):
        component = self.design.layout.components[instance]
        nets = []
        for pin in self.design.master(component).outputs():
            net = self.pin_net.get((instance, pin.name))
            if net is not None:
                nets.append(net)
        return nets

    def walk_back(self, net):
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return "no single driver", None, inversions
            instance, pin = driver
            if instance is None:
                return "port", pin, inversions
            master = self.design.layout.components[instance].master
            if self.design.is_inverter(master):
                inversions += 1
            elif not self.design.is_buffer(master):
                return "cell", instance, inversions
            net = self.input_net(instance)
        return "open", None, inversions

    def trace_back(self, net):
        kind, name, inversions = self.walk_back(net)
        if kind == "port":
            return kind, unescape(name), inversions
        if kind == "cell":
            master = self.design.layout.components[name].master
            return kind, f"{unescape(name)} ({master})", inversions
        return kind, "", inversions


# Results

class Report:
    def __init__(self):
        self.results = {}

    def note(self, text):
        print(f"  {text}", flush=True)

    def record(self, name, passed, figure, limit, value=None, faults=None):
        status = "PASS" if passed else "FAIL"
        self.results[name] = {
            "status": status,
            "figure": figure,
            "limit": limit,
            "value": value,
            "faults": faults or [],
        }
        print(f"CHECK {name} {figure} {limit} {status}", flush=True)


def list_faults(report, faults, shown=20):
    for fault in faults[:shown]:
        report.note(fault)
    if len(faults) > shown:
        report.note(f"... and {len(faults) - shown} more")


# Checks

def check_utilization(design, report):
    cells = design.counted_cells()
    cell_area = sum(design.area(cell) for cell in cells)
    core = design.core
    blocked = []
    near_macros = []
    for macro in design.macros:
        if macro.status == "UNPLACED":
            continue
        box = design.box(macro)
        blocked.append(box)
        near_macros.append((box[0] - design.keepout, box[1] - design.keepout, box[2] + design.keepout, box[3] + design.keepout))
        if macro.halo:
            left, bottom, right, top = macro.halo
            blocked.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        strip = design.keepout_strip(macro)
        if strip:
            blocked.append(strip)

    # Count hard blockages beside a macro as its keep-out
    # The flow draws the pin keep-outs as placement blockages.
    blockages = [box for box in design.layout.blockages if any(overlaps(box, near) for near in near_macros)]
    blocked += blockages
    blocked = [part for part in (clip(box, core) for box in blocked) if part]

    scale = design.units ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale
    blocked_area = union_area(blocked) / scale
    free_area = core_area - blocked_area
    if free_area <= 0:
        raise ReadError("the macros and keep-outs cover the whole core")
    utilization = 100.0 * cell_area / free_area
    report.note(f"core {format_um(design.um(core[0]))} {format_um(design.um(core[1]))} {format_um(design.um(core[2]))} {format_um(design.um(core[3]))} um, {core_area:.1f} um2")
    report.note(f"{len(design.macros)} macros with their keep-outs ({len(blockages)} blockages beside them) cover {blocked_area:.1f} um2")
    report.note(f"core less macros and keep-outs {free_area:.1f} um2")
    report.note(f"standard cells {len(cells)}, {cell_area:.1f} um2")
    low = design.options.utilization_min
    high = design.options.utilization_max
    passed = low <= utilization <= high
    report.record("utilization", passed, f"{utilization:.2f}%", f"{low:g}%..{high:g}%", value=utilization)


def check_keepouts(design, report):
    strips = []
    for macro in design.macros:
        if macro.status == "UNPLACED":
            continue
        strip = design.keepout_strip(macro)
        if strip is None:
            raise ReadError(f"macro {macro.name} ({macro.master}) has no M4 signal pins on an edge")
        strips.append((macro, strip))
    unplaced = design.unplaced(design.cells)
    faults = []
    allowed = 0
    for cell in design.cells:
        if cell.status == "UNPLACED":
            continue
        master = design.master(cell)
        box = design.box(cell)
        for macro, strip in strips:
            if not overlaps(box, strip):
                continue
            if master.is_physical() or design.is_buffer(cell.master) or design.is_inverter(cell.master):
                allowed += 1
                continue
            faults.append(f"{unescape(cell.name)} ({cell.master}) at {format_um(design.um(cell.x))} {format_um(design.um(cell.y))} is in the keep-out of {unescape(macro.name)}")
    report.note(f"{len(strips)} pin-edge strips of {design.options.keepout:g} um, {allowed} buffers, inverters and physical cells inside")
    list_faults(report, faults)
    if unplaced:
        report.note(f"{len(unplaced)} standard cells are not placed and cannot be judged")
    passed = not faults and not unplaced
    report.record("keepouts", passed, f"{len(faults)}_cells", "0_cells", value=len(faults), faults=faults)


def check_macros(design, report):
    options = design.options
    faults = []
    counts = Counter(macro.master for macro in design.macros)
    expected = {options.context_macro: options.context_count, options.capture_macro: options.capture_count}
    for master, count in expected.items():
        report.note(f"{master}: {counts.get(master, 0)} placed, {count} expected")
        if counts.get(master, 0) != count:
            faults.append(f"{counts.get(master, 0)} instances of {master}, {count} expected")
    for master in sorted(set(counts) - set(expected)):
        faults.append(f"{counts[master]} instances of unexpected macro {master}")
    core = design.core
    middle = (core[1] + core[3]) / 2
    tolerance = round(options.flush_tolerance * design.units)
    edges = {"north": [], "south": []}
    for macro in sorted(design.macros, key=lambda item: (item.x, item.y)):
        name = unescape(macro.name)
        if macro.status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        if macro.orient not in ("N", "FN"):
            faults.append(f"{name} is in {macro.orient}, not N or FN")
        box = design.box(macro)
        if (box[1] + box[3]) / 2 >= middle:
            edge = "north"
            gap = core[3] - box[3]
        else:
            edge = "south"
            gap = box[1] - core[1]
        if gap < -tolerance:
            faults.append(f"{name} extends {format_um(design.um(-gap))} um beyond the {edge} core edge")
        elif gap > tolerance:
            faults.append(f"{name} is {format_um(design.um(gap))} um away from the {edge} core edge")
        edges[edge].append(macro)
    pair_gap = round(options.pair_gap * design.units)
    for edge, macros in edges.items():
        context = [macro for macro in macros if macro.master == options.context_macro]
        context.sort(key=lambda item: item.x)
        pairs = 0
        index = 0
        while index < len(context):
            first = context[index]
            if index + 1 < len(context):
                second = context[index + 1]
                gap = design.box(second)[0] - design.box(first)[2]
                sides = (design.macro_pin_side(first), design.macro_pin_side(second))
                if sides == ("west", "east") and 0 <= gap <= pair_gap:
                    pairs += 1
                    index += 2
                    continue
            faults.append(f"{unescape(first.name)} on the {edge} edge has no back-to-back partner with outward pins")
            index += 1
        report.note(f"{edge} edge: {len(macros)} macros, {len(context)} context macros in {pairs} back-to-back pairs")
    list_faults(report, faults)
    report.record("macros", not faults, f"{len(faults)}_faults", "0_faults", value=len(faults), faults=faults)


def port_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for side, exact, prefixes in PORT_SIDES:
        if base in exact:
            return side
    for side, exact, prefixes in PORT_SIDES:
        if base.startswith(tuple(prefixes)):
            return side
    return None


def port_shapes(port):
    shapes = []
    for group in port.groups:
        if group.vias:
            raise ReadError(f"pin {unescape(port.name)} has a VIA shape, which this check does not read")
        if not group.placed:
            continue
        for layer, rect in group.shapes:
            shapes.append((layer, turned_box(rect, group.orient, group.x, group.y)))
    return shapes


def port_box(port):
    return bounding_box([box for layer, box in port_shapes(port)])


def check_pins(design, report):
    layout = design.layout
    die = rectangular_die(layout)
    faults = []
    placed = {"west": [], "east": [], "north": [], "south": []}
    signal_ports = [port for port in layout.ports.values() if port.use not in ("POWER", "GROUND")]
    if not signal_ports:
        raise ReadError("the DEF has no signal pins")
    clock = None
    for port in signal_ports:
        name = unescape(port.name)
        wanted = port_side(name)
        if wanted is None:
            faults.append(f"{name} has no side rule")
        if not port.placed or port.rect is None or not all(group.placed for group in port.groups):
            faults.append(f"{name} is not placed")
            continue
        box = port_box(port)
        distances = {
            "west": box[0] - die[0],
            "east": die[2] - box[2],
            "south": box[1] - die[1],
            "north": die[3] - box[3],
        }
        side = min(distances, key=distances.get)
        if distances[side] > 0:
            faults.append(f"{name} is {format_um(design.um(distances[side]))} um inside the {side} die edge")
        if wanted is not None and side != wanted:
            faults.append(f"{name} is on the {side} side, not {wanted}")
        if side in ("west", "east"):
            position = (box[1] + box[3]) / 2
        else:
            position = (box[0] + box[2]) / 2
        placed[side].append((position, name, port.layer))
        if name == design.options.clock_port:
            clock = (box[1] + box[3]) / 2

    # Hold every port shape inside the die
    shapes = 0
    for port in layout.ports.values():
        for layer, box in port_shapes(port):
            shapes += 1
            result = overhang(box, die)
            if result:
                distance, side = result
                corners = " ".join(format_um(design.um(value)) for value in box)
                faults.append(f"{unescape(port.name)} {layer} shape {corners} reaches {format_um(design.um(distance))} um past the {side} die edge")
    report.note(f"{shapes} port shapes of {len(layout.ports)} ports checked against the die")
    if clock is None:
        faults.append(f"clock port {design.options.clock_port} is missing or not placed")
    else:
        offset = 100.0 * abs(clock - (die[1] + die[3]) / 2) / (die[3] - die[1])
        report.note(f"{design.options.clock_port} is {offset:.1f}% of the west edge from its centre")
        if offset > design.options.clock_window:
            faults.append(f"{design.options.clock_port} is {offset:.1f}% of the edge from the west centre, over {design.options.clock_window:g}%")
    for side, entries in placed.items():
        report.note(f"{side}: {len(entries)} ports")
    list_faults(report, faults)
    if design.options.pin_order:
        with open(design.options.pin_order, "w") as handle:
            handle.write("side\tindex\tposition_um\tlayer\tport\n")
            for side in ("west", "north", "east", "south"):
                for index, (position, name, layer) in enumerate(sorted(placed[side])):
                    handle.write(f"{side}\t{index}\t{format_um(design.um(position))}\t{layer}\t{name}\n")
        report.note(f"pin order written to {design.options.pin_order}")
    report.record("pins", not faults, f"{len(faults)}_faults", "0_faults", value=len(faults), faults=faults)


def read_tcl_settings(paths):
    if not paths:
        raise ReadError("no settings file given (--settings)")
    variables = {}
    commands = []
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"settings file {path} not found")
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^set\s+(?:::env\((\w+)\)|::(\w+)|(\w+))\s+[\"{]?([^\s\"{}]+)[\"}]?\s*$", line)
            if match:
                variables[match.group(1) or match.group(2) or match.group(3)] = match.group(4)
                continue
            match = re.match(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(\S+)\s*$", line)
            if match:
                variables[match.group(1)] = match.group(2)
                continue
            if re.match(r"^set_routing_layers\b", line):
                commands.append((path, line))
    return variables, commands


def resolve(value, variables):
    for _ in range(5):
        replaced = re.sub(
            r"\$(?:\{(\w+)\}|::env\((\w+)\)|::(\w+)|(\w+))",
            lambda match: variables.get(next(group for group in match.groups() if group), match.group(0)),
            value,
        )
        if replaced == value:
            break
        value = replaced
    return value


def check_routing_layers(options, report):
    variables, commands = read_tcl_settings(options.settings)
    found = []
    for path, command in commands:
        match = re.search(r"-signal\s+[\"{]?([^\s\"{}]+)", command)
        if match:
            found.append((f"set_routing_layers -signal in {os.path.basename(path)}", resolve(match.group(1), variables)))
    low = variables.get("MIN_ROUTING_LAYER")
    high = variables.get("MAX_ROUTING_LAYER")
    if low is not None or high is not None:
        found.append(("MIN_ROUTING_LAYER and MAX_ROUTING_LAYER", f"{resolve(low or '?', variables)}-{resolve(high or '?', variables)}"))
    if not found:
        raise ReadError("the settings set no signal routing layers")
    wanted = f"{options.min_layer}-{options.max_layer}"
    faults = []
    for source, value in found:
        report.note(f"{source}: {value}")
        if value != wanted:
            faults.append(f"{source} gives {value}, not {wanted}")
    list_faults(report, faults)
    shown = next((value for source, value in found if value != wanted), found[0][1])
    report.record("routing_layers", not faults, shown.replace("-", ".."), wanted.replace("-", ".."), value=[value for source, value in found], faults=faults)


def check_vt_mix(design, report):
    cells = design.logic_cells()
    if not cells:
        raise ReadError("no standard cells in the DEF")
    slvt = [cell for cell in cells if cell.master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    counts = Counter(cell.master.rsplit("_", 1)[-1] for cell in cells)
    report.note("cells by threshold: " + ", ".join(f"{suffix} {count}" for suffix, count in sorted(counts.items())))
    area_share = 100.0 * sum(design.area(cell) for cell in slvt) / sum(design.area(cell) for cell in cells)
    report.note(f"SLVT share of cell area {area_share:.2f}%")
    limit = design.options.slvt_max
    report.record("vt_mix", share <= limit, f"{share:.2f}%", f"<={limit:g}%", value=share)


def scan_targets(design, connectivity, net, flops, outputs):
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in connectivity.loads.get(current, []):
            if instance is None:
                if pin in outputs:
                    found.append((None, pin))
                continue
            if instance in flops:
                if pin == "SI":
                    found.append((instance, pin))
                continue
            master = design.layout.components[instance].master
            if design.is_buffer(master) or design.is_inverter(master):
                queue.extend(connectivity.output_nets(instance))
    return found


def check_scan(design, report):
    options = design.options
    layout = design.layout
    connectivity = design.connectivity()
    library = design.library
    faults = []
    flops = {cell.name: cell for cell in design.cells if library.is_flop(cell.master)}
    if not flops:
        raise ReadError("no flops found in the DEF")
    report.note(f"{len(flops)} flops")

    # Check the scan masters
    plain = [cell for cell in flops.values() if not SCAN_FLOP_RE.match(cell.master)]
    for cell in plain:
        faults.append(f"{unescape(cell.name)} is a {cell.master}, not a scan flop")

    # Trace every SE pin back to scan_en
    enable_port = f"{options.scan_prefix}en"
    reached = {}
    bad_enable = 0
    for cell in flops.values():
        net = connectivity.pin_net.get((cell.name, "SE"))
        if net is None:
            source = ("unconnected", "", 0)
        elif net in reached:
            source = reached[net]
        else:
            source = connectivity.trace_back(net)
            reached[net] = source
        kind, name, inversions = source
        if kind != "port" or name != enable_port or inversions % 2:
            bad_enable += 1
            if bad_enable <= 20:
                faults.append(f"SE of {unescape(cell.name)} comes from {kind} {name} through {inversions} inverters, not from {enable_port} through buffers")
    if bad_enable > 20:
        faults.append(f"{bad_enable} flops in all have SE off {enable_port}")

    # Trace the chains from scan_in
    ports = {unescape(name): name for name in layout.ports}
    chains = []
    chain_of = {}
    index = 0
    while f"{options.scan_prefix}in[{index}]" in ports:
        index += 1
    count = index
    report.note(f"{count} scan inputs")
    if count != options.chains:
        faults.append(f"{count} scan inputs, {options.chains} expected")
    outputs = {name for name in layout.ports if unescape(name).startswith(f"{options.scan_prefix}out[")}
    for index in range(count):
        start = ports[f"{options.scan_prefix}in[{index}]"]
        net = layout.ports[start].net
        chain = []
        members = set()
        end = None
        problem = None
        while net is not None:
            targets = scan_targets(design, connectivity, net, flops, outputs)
            if not targets:
                problem = "stops" + (f" after {unescape(chain[-1])}" if chain else " at its input")
                break
            if len(targets) > 1:
                problem = f"forks to {', '.join(unescape(name or pin) for name, pin in targets[:4])}"
                break
            instance, pin = targets[0]
            if instance is None:
                end = unescape(pin)
                break
            if instance in chain_of or instance in members:
                problem = f"meets {unescape(instance)} a second time"
                break
            chain.append(instance)
            members.add(instance)
            nets = connectivity.output_nets(instance)
            net = nets[0] if len(nets) == 1 else None
            if net is None:
                problem = f"has no single output net at {unescape(instance)}"
        for instance in chain:
            chain_of[instance] = index
        chains.append(chain)
        wanted = f"{options.scan_prefix}out[{index}]"
        if problem:
            faults.append(f"chain {index} {problem}")
        elif end != wanted:
            faults.append(f"chain {index} from {options.scan_prefix}in[{index}] ends at {end}, not {wanted}")
        report.note(f"chain {index}: {len(chain)} flops, ends at {end or 'nothing'}")

    # Check coverage and balance
    lengths = [len(chain) for chain in chains]
    if not any(lengths):
        faults.append("the DEF has no scan chains yet")
    off_chain = [name for name in flops if name not in chain_of]
    if off_chain:
        faults.append(f"{len(off_chain)} flops on no chain, such as {unescape(off_chain[0])}")
    spread = None
    if lengths:
        spread = max(lengths) - min(lengths)
        allowed = max(1, int(options.chain_balance / 100.0 * max(lengths)))
        report.note(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread}, allowed {allowed}")
        if spread > allowed:
            faults.append(f"chain lengths differ by {spread} flops, over {allowed}")

    # Keep the synchronizer off the chain ends
    pattern = re.compile(options.reset_sync)
    first_stage = [name for name in flops if pattern.search(unescape(name))]
    if not first_stage:
        faults.append(f"no flop matches the reset synchronizer's first stage ({options.reset_sync})")
    for name in first_stage:
        index = chain_of.get(name)
        if index is not None and chains[index] and chains[index][-1] == name:
            faults.append(f"{unescape(name)} is the last flop of chain {index}")
    report.note(f"reset synchronizer first stage: {', '.join(unescape(name) for name in first_stage) or 'not found'}")
    list_faults(report, faults)
    report.record("scan", not faults, f"{len(faults)}_faults", "0_faults", value={"faults": len(faults), "lengths": lengths, "spread": spread}, faults=faults)


def spare_kind(master):
    match = KIND_RE.match(master)
    kind = match.group(1) if match else master.split("_")[0]
    if kind.startswith("HB"):
        return "BUF"
    if kind.startswith("CKINV"):
        return "INV"
    return kind


def check_spares(design, report):
    options = design.options
    connectivity = design.connectivity()
    faults = []
    spare_pattern = re.compile(options.spare_pattern)
    group_pattern = re.compile(options.spare_group)
    spares = [cell for cell in design.cells if spare_pattern.search(unescape(cell.name))]
    if not spares:
        raise ReadError(f"no spare cells match {options.spare_pattern}")
    groups = defaultdict(list)
    for cell in spares:
        match = group_pattern.search(unescape(cell.name))
        if not match:
            faults.append(f"spare {unescape(cell.name)} does not match the group pattern")
            continue
        groups[match.group(1)].append(cell)
    report.note(f"{len(spares)} spare cells in {len(groups)} groups")

    # Write the spare-cell map for the hand-off
    if options.spare_map:
        with open(options.spare_map, "w") as handle:
            handle.write("group\tinstance\tmaster\tx_um\ty_um\torient\n")
            for name in sorted(groups, key=lambda item: [int(part) for part in re.findall(r"\d+", item)] or [item]):
                for cell in sorted(groups[name], key=lambda item: item.x):
                    handle.write(f"{name}\t{unescape(cell.name)}\t{cell.master}\t{design.um(cell.x):.3f}\t{design.um(cell.y):.3f}\t{cell.orient}\n")
        report.note(f"spare-cell map written to {options.spare_map}")

    # Compare the group contents
    contents = {name: tuple(sorted(Counter(cell.master for cell in cells).items())) for name, cells in groups.items()}
    common = Counter(contents.values()).most_common(1)[0][0]
    report.note("group content: " + ", ".join(f"{count} {master}" for master, count in common))
    for name, content in sorted(contents.items()):
        if content != common:
            faults.append(f"group {name} differs: {', '.join(f'{count} {master}' for master, count in content)}")
    kinds = Counter()
    for master, count in common:
        kinds[spare_kind(master)] += count
    for kind in SPARE_KINDS:
        needed = 2 if kind == "SDFH" else 1
        if kinds.get(kind, 0) < needed:
            faults.append(f"a group holds {kinds.get(kind, 0)} {kind}, at least {needed} needed")

    # Measure the grid by the farthest cell
    unplaced = design.unplaced(spares)
    if unplaced:
        faults.append(f"{len(unplaced)} spare cells are not placed")
    bins = defaultdict(list)
    pitch = round(options.spare_pitch * design.units)
    reach = pitch // 2
    group_boxes = {}
    for name, cells in groups.items():
        boxes = [design.box(cell) for cell in cells if cell.status != "UNPLACED"]
        if not boxes:
            continue
        box = (min(part[0] for part in boxes), min(part[1] for part in boxes), max(part[2] for part in boxes), max(part[3] for part in boxes))
        group_boxes[name] = box
        for column in range(box[0] // pitch, box[2] // pitch + 1):
            for row in range(box[1] // pitch, box[3] // pitch + 1):
                bins[(column, row)].append(box)
    spare_names = {cell.name for cell in spares}
    worst = 0
    worst_cell = None
    far = 0
    for cell in design.logic_cells():
        if cell.name in spare_names or cell.status == "UNPLACED":
            continue
        box = design.box(cell)
        column = ((box[0] + box[2]) // 2) // pitch
        row = ((box[1] + box[3]) // 2) // pitch
        best = None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for group_box in bins.get((column + dx, row + dy), []):
                    gap = chebyshev_gap(box, group_box)
                    if best is None or gap < best:
                        best = gap
        if best is None or best > reach:
            best = min((chebyshev_gap(box, group_box) for group_box in group_boxes.values()), default=10 ** 12)
        if best > reach:
            far += 1
        if best > worst:
            worst = best
            worst_cell = cell
    if worst_cell:
        report.note(f"farthest cell from a spare group: {unescape(worst_cell.name)} at {format_um(design.um(worst_cell.x))} {format_um(design.um(worst_cell.y))}, {format_um(design.um(worst))} um away")
    report.note(f"cells over {format_um(design.um(reach))} um from a group: {far}")
    if far:
        faults.append(f"{far} cells lie over {format_um(design.um(reach))} um from every spare group, up to {format_um(design.um(worst))} um")

    # Compare the spare area
    spare_area = sum(design.area(cell) for cell in spares)
    cell_area = sum(design.area(cell) for cell in design.counted_cells())
    share = 100.0 * spare_area / cell_area
    report.note(f"spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2")
    if not options.spare_min <= share <= options.spare_max:
        faults.append(f"spare area is {share:.2f}% of the cell area, outside {options.spare_min:g}% to {options.spare_max:g}%")

    # Judge the spare clock gate
    gate_faults = spare_gate_faults(design, connectivity, report) if options.spare_clock_gate else None
    if gate_faults:
        faults.extend(gate_faults)

    # Trace spare clocks and inputs
    gated = 0
    behind_gate = 0
    floating = 0
    for cell in spares:
        master = design.master(cell)
        if design.library.is_flop(cell.master):
            net = connectivity.pin_net.get((cell.name, "CLK"))
            kind, name, inversions = connectivity.walk_back(net) if net else ("unconnected", None, 0)
            if kind == "cell" and gate_faults == [] and unescape(name) == options.spare_clock_gate and not inversions % 2:
                behind_gate += 1
                continue
            kind, name, inversions = connectivity.trace_back(net) if net else ("unconnected", "", 0)
            if kind != "port" or name != options.clock_port or inversions % 2:
                gated += 1
                if gated <= 10:
                    faults.append(f"CLK of {unescape(cell.name)} comes from {kind} {name} through {inversions} inverters, not from the free-running {options.clock_port}")
        for pin in master.inputs():
            net = connectivity.pin_net.get((cell.name, pin.name))
            if net is None or not connectivity.drivers.get(net):
                floating += 1
                if floating <= 10:
                    faults.append(f"{pin.name} of {unescape(cell.name)} is floating")
    if options.spare_clock_gate:
        report.note(f"spare flops behind {options.spare_clock_gate}: {behind_gate}")
    if gated > 10:
        faults.append(f"{gated} spare flops in all are off the free-running clock")
    if floating > 10:
        faults.append(f"{floating} spare inputs in all are floating")
    list_faults(report, faults)
    report.record("spares", not faults, f"{len(faults)}_faults", "0_faults", value={"faults": len(faults), "groups": len(groups), "area_pct": share, "worst_um": design.um(worst)}, faults=faults)


def spare_gate_faults(design, connectivity, report):
    options = design.options
    components = design.layout.components
    names = [name for name in components if unescape(name) == options.spare_clock_gate]
    if not names:
        return [f"spare clock gate {options.spare_clock_gate} is not in the DEF"]
    gate = names[0]
    master = components[gate].master
    faults = []
    if not master.startswith("ICG"):
        faults.append(f"spare clock gate {options.spare_clock_gate} is a {master}, not a clock gate")

    # Clock from clk through buffers
    net = connectivity.pin_net.get((gate, "CLK"))
    kind, name, inversions = connectivity.trace_back(net) if net else ("unconnected", "", 0)
    if kind != "port" or name != options.clock_port or inversions % 2:
        faults.append(f"CLK of {options.spare_clock_gate} comes from {kind} {name} through {inversions} inverters, not from {options.clock_port}")

    # Enable tied low by its own tie cell
    # Only a TIELO right on ENA counts. A buffer or inverter in between could
    # be rewired to a live net by a metal change that leaves the tie alone.
    net = connectivity.pin_net.get((gate, "ENA"))
    driver = connectivity.driver(net) if net else None
    tie = components[driver[0]].master if driver and driver[0] else ""
    if not tie.startswith("TIELO"):
        source = f"{unescape(driver[0])} ({tie})" if tie else (f"port {unescape(driver[1])}" if driver else "no single driver")
        faults.append(f"ENA of {options.spare_clock_gate} on {unescape(net) if net else 'no net'} is driven by {source}, not tied low")

    # Test enable from scan_en through buffers
    enable_port = f"{options.scan_prefix}en"
    net = connectivity.pin_net.get((gate, "SE"))
    kind, name, inversions = connectivity.trace_back(net) if net else ("unconnected", "", 0)
    if kind != "port" or name != enable_port or inversions % 2:
        faults.append(f"SE of {options.spare_clock_gate} comes from {kind} {name} through {inversions} inverters, not from {enable_port} through buffers")
    report.note(f"spare clock gate {options.spare_clock_gate} ({master}), ENA driven by {tie or 'no tie cell'}, {len(faults)} faults")
    return faults


def check_macro_clocks(design, report):
    connectivity = design.connectivity()
    faults = []
    checked = 0
    for macro in design.macros:
        lef = design.master(macro)
        for pin in sorted(lef.pins):
            if pin not in ("clk", "rclk", "wclk"):
                continue
            checked += 1
            net = connectivity.pin_net.get((macro.name, pin))
            if net is None:
                faults.append(f"{unescape(macro.name)}/{pin} is not connected")
                continue
            kind, name, inversions = connectivity.trace_back(net)
            if kind != "cell" or "(ICG" not in name or inversions % 2:
                faults.append(f"{unescape(macro.name)}/{pin} is driven by {kind} {name}, not by a clock gate")
    report.note(f"{checked} macro clock pins traced")
    if not checked:
        faults.append("no macro clock pins found")
    list_faults(report, faults)
    report.record("macro_clocks", not faults, f"{len(faults)}_faults", "0_faults", value={"faults": len(faults), "pins": checked}, faults=faults)


def check_boundary(design, report):
    layout = design.layout
    options = design.options
    die = rectangular_die(layout)
    units = layout.units
    report.note(f"die {' '.join(format_um(value / units) for value in die)} um")

    # Hold the routed wiring inside the die
    wiring = Wiring(layout.path, design.library, units, die)
    report.note(f"{layout.path}: {wiring.counts[(False, 'net')]} nets with {wiring.summary(False)}, {wiring.counts[(True, 'net')]} special nets with {wiring.summary(True)}, {wiring.outside} outside the die")
    faults = list(wiring.faults)
    if wiring.outside > len(wiring.faults):
        faults.append(f"{wiring.outside - len(wiring.faults)} more shapes outside the die are not listed")
    if not options.abstract:
        list_faults(report, faults)
        raise ReadError("no LEF abstract given (--abstract), so its pins and obstructions are unchecked")

    # Hold the abstract's shapes inside its SIZE
    abstract = Abstract(options.abstract, design.library, units)
    abstract_faults = 0
    shapes = 0
    for macro in abstract.macros:
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        limit = (0, 0, width, height)
        size = f"SIZE {format_um(width / abstract.units)} BY {format_um(height / abstract.units)}"
        if abs(width / abstract.units - (die[2] - die[0]) / units) > 0.5 / units or abs(height / abstract.units - (die[3] - die[1]) / units) > 0.5 / units:
            faults.append(f"macro {macro['name']} has {size}, not the die's {format_um((die[2] - die[0]) / units)} BY {format_um((die[3] - die[1]) / units)}")
            abstract_faults += 1
        missed = 0
        for owner, layer, kind, box in macro["shapes"]:
            shifted = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
            result = overhang(shifted, limit)
            if result is None:
                continue
            missed += 1
            distance, side = result
            corners = " ".join(format_um(value / abstract.units) for value in box)
            if missed <= FAULTS_KEPT:
                faults.append(f"{owner} {layer} {kind} {corners} reaches {format_um(distance / abstract.units)} um past the {side} edge of {size}")
        shapes += len(macro["shapes"])
        abstract_faults += missed
        obstructions = sum(1 for shape in macro["shapes"] if shape[0] == "OBS")
        report.note(f"{options.abstract}: macro {macro['name']} {size}, {macro['pins']} pins, {len(macro['shapes']) - obstructions} pin shapes and {obstructions} obstructions, {missed} outside SIZE")
    list_faults(report, faults)
    count = wiring.outside + abstract_faults
    value = {"faults": count, "def_shapes": wiring.shapes(), "def_outside": wiring.outside, "abstract_shapes": shapes, "abstract_faults": abstract_faults}
    report.record("boundary", count == 0, f"{count}_faults", "0_faults", value=value, faults=faults)


RUNNERS = {
    "utilization": check_utilization,
    "keepouts": check_keepouts,
    "macros": check_macros,
    "pins": check_pins,
    "vt_mix": check_vt_mix,
    "scan": check_scan,
    "spares": check_spares,
    "macro_clocks": check_macro_clocks,
    "boundary": check_boundary,
}


# Command line

def parse_arguments(argv):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    parser = argparse.ArgumentParser(
        description="Check the placed rcfe layout and the flow's settings against the floorplan and scan targets.",
        epilog=EPILOG,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("--def", dest="def_file", help="placed DEF, before the clock tree (build/rcfe/place.def), or the routed final.def for pins and boundary")
    parser.add_argument("--abstract", help="LEF abstract of the block (final.lef) for the boundary check")
    parser.add_argument("--settings", action="append", help="flow settings file (Tcl) that sets the routing layers or their variables (repeat)")
    parser.add_argument("--pin-order", help="file to write the pin order of each side to")
    parser.add_argument("--spare-map", help="file to write the spare groups and their cells to")
    parser.add_argument("--only", help="comma-separated checks to run: " + ", ".join(CHECKS))
    parser.add_argument("--json", help="file to write the results to")
    parser.add_argument("--platform", default=platform, help="ASAP7 platform folder with lef/ and lib/NLDM (default $PLATFORM_DIR, else $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--lef", action="append", help="LEF file to read instead of the platform's set (repeat)")
    parser.add_argument("--liberty", action="append", help="Liberty file for the flop list instead of the platform's sequential libraries (repeat)")
    parser.add_argument("--keepout", type=float, default=4.0, help="keep-out width along a macro pin edge, um (4.0)")
    parser.add_argument("--utilization-min", type=float, default=61.0, help="lowest utilization, %% (61)")
    parser.add_argument("--utilization-max", type=float, default=65.0, help="highest utilization, %% (65)")
    parser.add_argument("--context-macro", default="fakeregfile_64x64", help="context macro master")
    parser.add_argument("--context-count", type=int, default=16, help="context macros expected (16)")
    parser.add_argument("--capture-macro", default="fakeram7_256x32", help="capture macro master")
    parser.add_argument("--capture-count", type=int, default=4, help="capture macros expected (4)")
    parser.add_argument("--flush-tolerance", type=float, default=0.048, help="largest gap between a macro and its core edge, um (one M4 track, 0.048)")
    parser.add_argument("--pair-gap", type=float, default=1.0, help="largest gap between the backs of a macro pair, um (1.0)")
    parser.add_argument("--clock-port", default="clk", help="main clock port")
    parser.add_argument("--clock-window", type=float, default=10.0, help="largest clock pin offset from the west centre, %% of the edge (10)")
    parser.add_argument("--min-layer", default="M2", help="lowest signal routing layer (M2)")
    parser.add_argument("--max-layer", default="M7", help="highest signal routing layer (M7)")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="highest SLVT share of cells, %% (32)")
    parser.add_argument("--scan-prefix", default="scan_", help="prefix of scan_en, scan_in and scan_out")
    parser.add_argument("--chains", type=int, default=16, help="scan chains expected (16)")
    parser.add_argument("--chain-balance", type=float, default=2.0, help="largest chain length spread, %% of the longest (2), never below one flop")
    parser.add_argument("--reset-sync", default=r"rst_sync\w*[\W_]+sync_q(_reg)?[\W_]*0([\W_]|$)", help="regular expression for the reset synchronizer's first stage")
    parser.add_argument("--spare-pattern", default=r"^spare_", help="regular expression that names spare cells")
    parser.add_argument("--spare-group", default=r"^(spare_\d+_\d+)_", help="regular expression whose first group names a spare cell's group")
    parser.add_argument("--spare-pitch", type=float, default=25.0, help="coarsest spare grid pitch, um (25)")
    parser.add_argument("--spare-min", type=float, default=1.5, help="lowest spare share of cell area, %% (1.5)")
    parser.add_argument("--spare-max", type=float, default=2.5, help="highest spare share of cell area, %% (2.5)")
    parser.add_argument("--spare-clock-gate", default=os.environ.get("SPARE_CLOCK_GATE") or None, help="clock gate instance that may stop the spare flops' clock (default $SPARE_CLOCK_GATE, else none)")
    options = parser.parse_args(argv)
    options.checks = CHECKS if not options.only else [name.strip() for name in options.only.split(",") if name.strip()]
    unknown = [name for name in options.checks if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")
    return options


def default_lefs(platform):
    folder = os.path.join(platform, "lef")
    names = [
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef",
        "fakeram7_256x32.lef",
    ]
    return [os.path.join(folder, name) for name in names]


def default_liberty(platform):
    return sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "*SEQ*_TT_*.lib*")))


def load(options):
    if not options.lef and not options.platform:
        raise ReadError("no LEF given, and neither PLATFORM_DIR nor FLOW_HOME is set")
    library = Library()
    for path in options.lef or default_lefs(options.platform):
        library.read_lef(path)
    if not library.sites:
        raise ReadError("no SITE in the LEF files")
    liberty = options.liberty or (default_liberty(options.platform) if options.platform else [])
    if not liberty:
        raise ReadError("no Liberty file for the flop list")
    for path in liberty:
        if not os.path.isfile(path):
            raise ReadError(f"Liberty {path} not found")
        library.read_liberty(path)
    print(f"read {len(library.macros)} LEF macros and {len(library.flops)} Liberty flops", flush=True)
    layout = Layout(options.def_file)
    print(f"read {options.def_file}: {len(layout.components)} components, {len(layout.ports)} pins, {len(layout.nets)} nets", flush=True)
    return Design(layout, library, options)


def main(argv=None):
    options = parse_arguments(argv)
    report = Report()
    design = None
    load_error = None
    if any(name != "routing_layers" for name in options.checks):
        try:
            if not options.def_file:
                raise ReadError("no placed DEF given (--def)")
            design = load(options)
        except (ReadError, OSError, UnicodeDecodeError, ValueError) as error:
            load_error = str(error)
            print(f"cannot read the layout: {load_error}", flush=True)

    # Run every check, so that one unreadable input fails only its own checks
    for name in options.checks:
        print(f"== {name}", flush=True)
        try:
            if name == "routing_layers":
                check_routing_layers(options, report)
            elif design is None:
                report.record(name, False, "unread", "-", faults=[load_error])
            else:
                RUNNERS[name](design, report)
        except Exception as error:
            report.note(f"cannot check: {type(error).__name__}: {error}")
            report.record(name, False, "unread", "-", faults=[str(error)])

    passed = sum(1 for result in report.results.values() if result["status"] == "PASS")
    failed = len(report.results) - passed
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(report.results, handle, indent=1)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
