#!/usr/bin/env python3
# Drop-in check of two rcfe layouts

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter

from check_layout import ORIENTS
from check_layout import SECTIONS
from check_layout import ReadError
from check_layout import generated_via
from check_layout import turned_box
from check_layout import unescape


SUPPLIES = ("VDD", "VSS")
READ_SECTIONS = {"VIAS", "PINS", "SPECIALNETS"}
EDGES = ("west", "north", "east", "south")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Layers that the SoC grid sees, and the one below them whose vias land on M8
UPPER_LEVEL = 8
VIA_LEVEL = 7

PIN_VALUES = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
NET_OPTIONS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}


def level(layer):
    match = re.match(r"^[MV](\d+)$", layer)
    if match:
        return int(match.group(1)) + (0.5 if layer[0] == "V" else 0)
    if layer == "Pad":
        return 10
    raise ValueError(f"unknown layer {layer}")


def is_metal(layer):
    return layer[0] == "M" or layer == "Pad"


def read_point(tokens, index, previous=None):
    if tokens[index] != "(":
        raise ValueError(f"expected '(', found '{tokens[index]}'")
    close = index + 1
    while close < len(tokens) and tokens[close] != ")":
        close += 1
    values = tokens[index + 1:close]
    if close >= len(tokens) or len(values) not in (2, 3):
        raise ValueError("a point is '( x y )' or '( x y extension )'")
    if "*" in values[:2] and previous is None:
        raise ValueError("'*' with no point before it")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def read_points(tokens, index):
    points = []
    previous = None
    while index < len(tokens) and tokens[index] == "(":
        previous, index = read_point(tokens, index, previous)
        points.append(previous[:2])
    return points, index


def box_of_points(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def inside(box, limit):
    return box[0] >= limit[0] and box[1] >= limit[1] and box[2] <= limit[2] and box[3] <= limit[3]


class ViaDefinition:
    def __init__(self, name, shapes):
        if not shapes:
            raise ValueError(f"via {name} has no shapes")
        self.name = name
        self.shapes = shapes
        self.signature = tuple(sorted(shapes))
        self.metals = sorted({shape[0] for shape in shapes if is_metal(shape[0])}, key=level)
        if len(self.metals) != 2:
            raise ValueError(f"via {name} joins {len(self.metals)} metal layers, not 2")

    def box(self, layer, orient):
        boxes = [turned_box(shape[1:], orient) for shape in self.shapes if shape[0] == layer]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))

    def other(self, layer):
        if layer == self.metals[0]:
            return self.metals[1]
        if layer == self.metals[1]:
            return self.metals[0]
        return None


class PinPort:
    def __init__(self):
        self.shapes = Counter()
        self.boxes = []
        self.place = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.values = {}
        self.ports = []

    def port(self):
        if not self.ports:
            self.ports.append(PinPort())
        return self.ports[-1]


class Supply:
    def __init__(self, name):
        self.name = name
        self.straps = Counter()
        self.vias = Counter()
        self.via_names = {}
        self.landings = []
        self.covers = []

    def count(self, layer):
        return sum(number for key, number in self.straps.items() if key[1] == layer)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.vias = {}
        self.supplies = {}
        self.special_nets = 0
        self.declared = {}
        self.sections = set()
        self.line = 0
        self.read()
        self.check()

    # File and sections

    def read(self):
        if not os.path.isfile(self.path):
            raise ReadError(f"{self.path} not found")
        opener = gzip.open if self.path.endswith(".gz") else open
        section = None
        statement = []
        ended = False
        with opener(self.path, "rt", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if section is not None and section not in READ_SECTIONS:
                    stripped = line.lstrip()
                    if section == "BEGINEXT":
                        if stripped.startswith("ENDEXT"):
                            section = None
                    elif stripped.startswith("END"):
                        words = stripped.split()
                        if len(words) > 1 and words[1] == section:
                            section = None
                    continue
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                if not statement:
                    if tokens[0] == "END" and len(tokens) > 1:
                        if tokens[1] == "DESIGN" and section is None:
                            ended = True
                            break
                        if tokens[1] == section:
                            self.sections.add(section)
                            section = None
                            continue
                    if section is None and tokens[0] == "BEGINEXT":
                        section = "BEGINEXT"
                        continue
                for token in tokens:
                    if token != ";":
                        if not statement:
                            self.line = number
                        statement.append(token)
                        continue
                    if section is None and statement and statement[0] in SECTIONS:
                        section = statement[0]
                        self.declared[section] = int(statement[1]) if len(statement) > 1 and statement[1].isdigit() else None
                    elif statement:
                        try:
                            self.take(section, statement)
                        except (ValueError, IndexError, KeyError, ReadError) as error:
                            where = section or statement[0]
                            raise ReadError(f"{self.path}:{self.line}: cannot read {where} '{' '.join(statement[:8])}': {error}")
                    statement = []
        if section is not None:
            raise ReadError(f"{self.path}: the file ends inside {section}")
        if not ended:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")

    def take(self, section, tokens):
        if section is None:
            if tokens[0] in ("UNITS", "DIEAREA") and (self.units if tokens[0] == "UNITS" else self.die) is not None:
                raise ValueError(f"{tokens[0]} is given twice")
            if tokens[0] == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
                    raise ValueError("UNITS is 'UNITS DISTANCE MICRONS n'")
                self.units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                points, index = read_points(tokens, 1)
                if index != len(tokens) or len(points) < 2:
                    raise ValueError("DIEAREA is two or more points")
                self.die = tuple(points)
            return
        if tokens[0] != "-" or len(tokens) < 2:
            raise ValueError("a statement starts with '- name'")
        if section == "VIAS":
            self.take_via(tokens)
        elif section == "PINS":
            self.take_pin(tokens)
        elif section == "SPECIALNETS":
            self.take_special_net(tokens)

    def check(self):
        if self.units is None:
            raise ReadError(f"{self.path}: no UNITS statement")
        if self.die is None:
            raise ReadError(f"{self.path}: no DIEAREA statement")
        for section, found in (("PINS", len(self.pins)), ("SPECIALNETS", self.special_nets), ("VIAS", len(self.vias))):
            if section not in self.sections:
                if section == "VIAS":
                    continue
                raise ReadError(f"{self.path}: no {section} section")
            if found == 0 and section != "VIAS":
                raise ReadError(f"{self.path}: {section} is empty")
            if self.declared.get(section) != found:
                raise ReadError(f"{self.path}: {section} declares {self.declared.get(section)} entries, {found} read")
        for name in SUPPLIES:
            supply = self.supplies.get(name)
            if supply is None:
                raise ReadError(f"{self.path}: SPECIALNETS has no {name}")
            for layer in ("M8", "M9"):
                if not supply.count(layer):
                    raise ReadError(f"{self.path}: {name} has no {layer} straps")
        if not any(self.edge(pin) for pin in self.pins.values()):
            raise ReadError(f"{self.path}: no pin touches the die boundary")

    # Via definitions

    def take_via(self, tokens):
        name = tokens[1]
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
                level(layer)
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = read_points(tokens, index)
                if len(points) < 2 or (word == "RECT" and len(points) != 2):
                    raise ValueError(f"{word} on {layer} has {len(points)} points")
                shapes.append((layer, *box_of_points(points)))
            else:
                end = index
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                rule[word] = tokens[index:end]
                index = end
        if rule and not shapes:
            shapes = generated_via(rule, 1)
        self.vias[name] = ViaDefinition(name, shapes)

    # Pins

    def take_pin(self, tokens):
        pin = Pin(unescape(tokens[1]))
        if pin.name in self.pins:
            raise ValueError(f"pin {pin.name} is given twice")
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError(f"expected '+', found '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "SPECIAL":
                pin.values[keyword] = "yes"
            elif keyword in PIN_VALUES:
                value = tokens[index]
                index += 1
                if value.startswith('"'):
                    while not (len(value) > 1 and value.endswith('"')):
                        value += " " + tokens[index]
                        index += 1
                pin.values[keyword] = value
            elif keyword == "PORT":
                pin.ports.append(PinPort())
            elif keyword in ("LAYER", "POLYGON"):
                index = self.take_pin_shape(pin.port(), keyword, tokens, index)
            elif keyword == "VIA":
                port = pin.port()
                name = tokens[index]
                index += 1
                mask = ""
                if tokens[index] == "MASK":
                    mask = f" MASK {tokens[index + 1]}"
                    index += 2
                point, index = read_point(tokens, index)
                port.shapes[("VIA", name + mask, point[:2])] += 1
                if name in self.vias:
                    via = self.vias[name]
                    port.boxes += [(point[0] + shape[1], point[1] + shape[2], point[0] + shape[3], point[1] + shape[4]) for shape in via.shapes]
            elif keyword in PLACEMENTS:
                port = pin.port()
                if port.place is not None:
                    raise ValueError(f"port of pin {pin.name} is placed twice")
                point, index = read_point(tokens, index)
                orient = tokens[index]
                if orient not in ORIENTS:
                    raise ValueError(f"orientation {orient}")
                index += 1
                port.place = (keyword, point[:2], orient)
            else:
                raise ValueError(f"pin option {keyword} is not read")
        if not pin.ports or not any(port.shapes for port in pin.ports):
            raise ValueError(f"pin {pin.name} has no shapes")
        self.pins[pin.name] = pin

    def take_pin_shape(self, port, keyword, tokens, index):
        layer = tokens[index]
        level(layer)
        index += 1
        rule = ""
        while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            rule += f" {tokens[index]} {tokens[index + 1]}"
            index += 2
        points, index = read_points(tokens, index)
        if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
            raise ValueError(f"{keyword} on {layer} has {len(points)} points")
        if keyword == "LAYER":
            points = [box_of_points(points)[:2], box_of_points(points)[2:]]
        port.shapes[(layer + rule, keyword, tuple(points))] += 1
        port.boxes.append(box_of_points(points))
        return index

    def pin_box(self, pin):
        boxes = []
        for port in pin.ports:
            if port.place is None:
                return None
            keyword, (x, y), orient = port.place
            boxes += [turned_box(box, orient, x, y) for box in port.boxes]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))

    def edge(self, pin):
        box = self.pin_box(pin)
        if box is None:
            return None
        die = box_of_points(self.die)
        if box[0] == die[0]:
            return "west", (box[1] + box[3]) / 2
        if box[2] == die[2]:
            return "east", (box[1] + box[3]) / 2
        if box[3] == die[3]:
            return "north", (box[0] + box[2]) / 2
        if box[1] == die[1]:
            return "south", (box[0] + box[2]) / 2
        return None

    def order(self):
        edges = {edge: [] for edge in EDGES}
        for pin in self.pins.values():
            found = self.edge(pin)
            if found:
                edges[found[0]].append((found[1], pin.name))
        return {edge: [name for position, name in sorted(entries)] for edge, entries in edges.items()}

    # Special wiring

    def take_special_net(self, tokens):
        self.special_nets += 1
        name = unescape(tokens[1])
        supply = Supply(name)
        if name in SUPPLIES:
            if name in self.supplies:
                raise ValueError(f"special net {name} is given twice")
            self.supplies[name] = supply
        count = len(tokens)
        index = 2
        while index < count and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        shape = None
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                raise ValueError(f"expected a '+' option, found '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                if index < count and tokens[index] != "+":
                    index = self.take_route(supply, tokens, index)
            elif keyword == "SHAPE":
                shape = tokens[index]
                index += 1
            elif keyword == "MASK":
                index += 1
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if index + 1 < count and tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = read_points(tokens, index)
                if len(points) < 2 or (keyword == "RECT" and len(points) != 2):
                    raise ValueError(f"{keyword} on {layer} has {len(points)} points")
                if level(layer) >= UPPER_LEVEL:
                    supply.straps[(keyword, layer, None, shape, tuple(points))] += 1
                    supply.covers.append((layer, box_of_points(points)))
                shape = None
            elif keyword == "VIA":
                via = tokens[index]
                index += 1
                if index + 1 < count and tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                orient = "N"
                if index < count and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                points, index = read_points(tokens, index)
                if not points:
                    raise ValueError(f"via {via} has no point")
                for point in points:
                    self.take_special_via(supply, via, orient, point, None, None, routed=False)
                shape = None
            elif keyword in NET_OPTIONS:
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise ValueError(f"special net option {keyword} is not read")

    def take_route(self, supply, tokens, index):
        count = len(tokens)
        while True:
            layer = tokens[index]
            level(layer)
            width = int(tokens[index + 1])
            index += 2
            shape = None
            while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "STYLE":
                    raise ValueError("STYLE wiring is not read")
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            current = layer
            previous = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    point, index = read_point(tokens, index, previous)
                    if previous is not None and current is not None and level(current) >= UPPER_LEVEL:
                        ends = tuple(sorted((previous, point), key=lambda end: (end[0], end[1])))
                        supply.straps[("wire", current, width, shape, ends)] += 1
                        supply.covers.append((current, self.wire_box(ends, width)))
                    previous = point
                elif token == "MASK":
                    index += 2
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                else:
                    if previous is None:
                        raise ValueError(f"via {token} with no point before it")
                    index += 1
                    orient = "N"
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    array = None
                    if index < count and tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            raise ValueError("a via array is 'DO n BY m STEP dx dy'")
                        array = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                        index += 7
                    current = self.take_special_via(supply, token, orient, previous[:2], array, current)
            else:
                return index

    def wire_box(self, ends, width):
        (x1, y1, extension1), (x2, y2, extension2) = ends
        half = width / 2
        extension1 = extension1 or 0
        extension2 = extension2 or 0
        if y1 == y2:
            return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
        if x1 == x2:
            return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
        raise ValueError("diagonal wires are not read")

    def take_special_via(self, supply, name, orient, point, array, current, routed=True):
        via = self.vias.get(name)
        if via is None:
            # A via that VIAS does not define has unknown layers, so it is
            # only let through where the wire before it lies below M7.
            if current is None or level(current) >= VIA_LEVEL:
                raise ValueError(f"via {name} is not defined in VIAS, so its layers are unknown")
            return None
        levels = [level(metal) for metal in via.metals]
        if routed and current is None and levels[1] >= UPPER_LEVEL:
            raise ValueError(f"the wire before via {name} lies on an unknown layer")
        if routed and current is not None and current not in via.metals:
            raise ValueError(f"via {name} does not join {current}")
        columns, rows, step_x, step_y = array or (1, 1, 0, 0)
        spread_x = (columns - 1) * step_x
        spread_y = (rows - 1) * step_y

        # Compare vias between M8 and M9 in full
        if levels[0] >= UPPER_LEVEL:
            key = (via.signature, point[0], point[1], orient, array)
            supply.vias[key] += 1
            supply.via_names[key] = name

        # Keep the M8 landing of a via from M7
        elif levels[1] >= UPPER_LEVEL:
            box = via.box(via.metals[1], orient)
            landing = (point[0] + box[0] + min(spread_x, 0), point[1] + box[1] + min(spread_y, 0),
                       point[0] + box[2] + max(spread_x, 0), point[1] + box[3] + max(spread_y, 0))
            supply.landings.append((via.metals[1], landing, name))
        if current is None:
            return None
        return via.other(current)

    def exposed_landings(self, supply):
        exposed = Counter()
        for layer, box, name in supply.landings:
            if not any(cover_layer == layer and inside(box, cover) for cover_layer, cover in supply.covers):
                exposed[("landing", layer, None, None, ((box[0], box[1]), (box[2], box[3])))] += 1
        return exposed


# Text of the items

def um(value, units):
    digits = next((digits for digits in range(3, 7) if 10 ** digits % units == 0), 6)
    return f"{value / units:.{digits}f}"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def sort_key(item):
    if isinstance(item, tuple):
        return tuple(sort_key(value) for value in item)
    if item is None:
        return (0, 0)
    if isinstance(item, str):
        return (1, item)
    return (2, item)


def point_text(point, units):
    values = [um(point[0], units), um(point[1], units)]
    if len(point) > 2 and point[2] is not None:
        values.append(um(point[2], units))
    return "(" + " ".join(values) + ")"


def die_text(layout):
    return " ".join(point_text(point, layout.units) for point in layout.die) + " um"


def pin_shape_text(key, units):
    if key[0] == "VIA":
        return f"via {key[1]} at {point_text(key[2], units)}"
    layer, keyword, points = key
    kind = "rect" if keyword == "LAYER" else "polygon"
    return f"{layer} {kind} " + " ".join(point_text(point, units) for point in points)


def place_text(place, units):
    if place is None:
        return "unplaced"
    keyword, point, orient = place
    return f"{keyword} {point_text(point, units)} {orient}"


def strap_text(key, units):
    kind, layer, width, shape, points = key
    shape = f" {shape}" if shape else ""
    corners = " ".join(point_text(point, units) for point in points)
    if kind == "wire":
        return f"{layer} strap {um(width, units)} wide{shape} {corners}"
    if kind == "landing":
        return f"{layer} via landing outside the straps {corners}"
    return f"{layer} {kind.lower()}{shape} {corners}"


def via_text(key, name, units):
    signature, x, y, orient, array = key
    text = f"via {name} at {point_text((x, y), units)} {orient}"
    if array:
        text += " DO {} BY {} STEP {} {}".format(*array)
    return text


# Comparison

class Comparison:
    def __init__(self, base, other, report):
        self.base = base
        self.other = other
        self.units = base.units
        self.report = report
        self.differences = 0

    def differ(self, text):
        self.differences += 1
        self.report.line(f"DIFF {text}")

    def only(self, what, base_items, other_items, render):
        for key in sorted(base_items - other_items, key=sort_key):
            self.differ(f"{what} {render(key)}: base only")
        for key in sorted(other_items - base_items, key=sort_key):
            self.differ(f"{what} {render(key)}: other only")

    def outline(self):
        if self.base.units != self.other.units:
            self.differ(f"units: base {self.base.units}, other {self.other.units} per um")
            return False
        self.report.line(f"units: {self.units} per um in both")
        if self.base.die != self.other.die:
            self.differ(f"die: base {die_text(self.base)}, other {die_text(self.other)}")
        else:
            self.report.line(f"die: {die_text(self.base)} in both")
        return True

    def pins(self):
        base, other = self.base.pins, self.other.pins
        before = self.differences
        for name in base:
            if name not in other:
                self.differ(f"pin {name}: base only")
        for name in other:
            if name not in base:
                self.differ(f"pin {name}: other only")
        shared = [name for name in base if name in other]
        for name in shared:
            self.pin(base[name], other[name])
        changed = self.differences - before
        self.report.line(f"pins: {len(shared)} compared, {len(base)} in the base, {len(other)} in the other, {plural(changed, 'difference')}")

    def pin(self, base, other):
        name = base.name
        for key in sorted(set(base.values) | set(other.values)):
            if base.values.get(key) != other.values.get(key):
                self.differ(f"pin {name}: {key} base {base.values.get(key, 'unset')}, other {other.values.get(key, 'unset')}")
        if len(base.ports) != len(other.ports):
            self.differ(f"pin {name}: base {len(base.ports)} ports, other {len(other.ports)}")
            return
        for number, (base_port, other_port) in enumerate(zip(base.ports, other.ports), 1):
            where = f"pin {name} port {number}"
            base_layers = Counter(key[0] if key[0] != "VIA" else key[1] for key in base_port.shapes.elements())
            other_layers = Counter(key[0] if key[0] != "VIA" else key[1] for key in other_port.shapes.elements())
            if base_layers != other_layers:
                self.differ(f"{where}: layers base {' '.join(sorted(base_layers.elements()))}, other {' '.join(sorted(other_layers.elements()))}")
            elif base_port.shapes != other_port.shapes:
                render = lambda shapes: ", ".join(pin_shape_text(key, self.units) for key in sorted((shapes - (base_port.shapes & other_port.shapes)).elements(), key=sort_key))
                self.differ(f"{where}: shapes base {render(base_port.shapes)}, other {render(other_port.shapes)}")
            if base_port.place != other_port.place:
                self.differ(f"{where}: placed base {place_text(base_port.place, self.units)}, other {place_text(other_port.place, self.units)}")

    def order(self):
        base, other = self.base.order(), self.other.order()
        counts = []
        for edge in EDGES:
            counts.append(f"{edge} {len(base[edge])}")
            if base[edge] == other[edge]:
                continue
            if sorted(base[edge]) != sorted(other[edge]):
                leaving = [name for name in base[edge] if name not in other[edge]]
                arriving = [name for name in other[edge] if name not in base[edge]]
                text = f"{edge} edge: base {len(base[edge])} pins, other {len(other[edge])}"
                if leaving:
                    text += f", base only {' '.join(leaving)}"
                if arriving:
                    text += f", other only {' '.join(arriving)}"
                self.differ(text)
                continue
            places = [index for index, (left, right) in enumerate(zip(base[edge], other[edge])) if left != right]
            first = places[0]
            self.differ(f"{edge} edge order: {len(places)} of {len(base[edge])} places differ, first place {first + 1} holds {base[edge][first]} in the base, {other[edge][first]} in the other")
        self.report.line(f"pin order: {', '.join(counts)} pins on the edges of the base")

    def supplies(self):
        for name in SUPPLIES:
            base, other = self.base.supplies[name], self.other.supplies[name]
            before = self.differences
            base_straps = base.straps + self.base.exposed_landings(base)
            other_straps = other.straps + self.other.exposed_landings(other)
            self.only(name, set(base_straps), set(other_straps), lambda key: strap_text(key, self.units))
            for key in set(base_straps) & set(other_straps):
                if base_straps[key] != other_straps[key]:
                    self.differ(f"{name} {strap_text(key, self.units)}: base {base_straps[key]} times, other {other_straps[key]}")
            names = {**other.via_names, **base.via_names}
            self.only(name, set(base.vias), set(other.vias), lambda key: via_text(key, names[key], self.units))
            for key in set(base.vias) & set(other.vias):
                if base.vias[key] != other.vias[key]:
                    self.differ(f"{name} {via_text(key, names[key], self.units)}: base {base.vias[key]} times, other {other.vias[key]}")
            self.report.line(f"{name}: {base.count('M8')} M8 and {base.count('M9')} M9 straps, {sum(base.vias.values())} M8-M9 vias and "
                             f"{len(base.landings)} M7-M8 via landings in the base, {plural(self.differences - before, 'difference')}")


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def describe(report, role, layout, seconds):
    signals = sum(1 for pin in layout.pins.values() if pin.values.get("USE") not in ("POWER", "GROUND"))
    report.line(f"{role} {layout.path}: {len(layout.pins)} pins ({signals} signal), {layout.special_nets} special nets, {len(layout.vias)} vias defined, read in {seconds:.1f} s")
    for name in SUPPLIES:
        supply = layout.supplies[name]
        exposed = sum(layout.exposed_landings(supply).values())
        report.line(f"{role} {name}: {supply.count('M8')} M8 and {supply.count('M9')} M9 straps, {sum(supply.vias.values())} M8-M9 vias, "
                    f"{len(supply.landings)} M7-M8 vias, {exposed} of them landing outside the M8 straps")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the die, pins and M8 and M9 power straps of two final DEFs, so that one layout can take the other's place in the SoC floorplan.")
    parser.add_argument("--base", required=True, help="final DEF whose place is taken (build/rcfe/final.def)")
    parser.add_argument("--other", required=True, help="final DEF that must drop in (build/fast/final.def)")
    parser.add_argument("--report", help="file to write the report to")
    options = parser.parse_args(argv)

    report = Report()
    result = 1
    try:
        # Read both layouts
        layouts = []
        for role, path in (("base", options.base), ("other", options.other)):
            started = time.time()
            layout = Layout(path)
            describe(report, role, layout, time.time() - started)
            layouts.append(layout)

        # Compare what the SoC sees
        comparison = Comparison(*layouts, report)
        if comparison.outline():
            comparison.pins()
            comparison.order()
            comparison.supplies()
        else:
            report.line("coordinates not compared, because the units differ")
        passed = comparison.differences == 0
        status = "PASS" if passed else "FAIL"
        report.line(f"CHECK dropin {comparison.differences}_differences 0_differences {status}")
        result = 0 if passed else 1
    except (ReadError, OSError, UnicodeDecodeError) as error:
        report.line(f"cannot compare: {error}")
        report.line("CHECK dropin unread 0_differences FAIL")
    except Exception as error:
        report.line(f"cannot compare: {type(error).__name__}: {error}")
        report.line("CHECK dropin unread 0_differences FAIL")
    if options.report:
        report.write(options.report)
    return result


if __name__ == "__main__":
    sys.exit(main())
