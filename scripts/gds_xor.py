#!/usr/bin/env python3
# Base-layer XOR of two rcfe GDS files

import argparse
import itertools
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    db = None
    IMPORT_ERROR = str(error)


# Layers a metal-only respin may change
UPPER_NAME = re.compile(r"^(V([1-9]|\d{2,})|M([2-9]|\d{2,}))$", re.I)
PAD_NAME = re.compile(r"^(PAD|AP|RDL|UBM|BUMP|PASS\w*|CB\d*)$", re.I)

SHOWN_BOXES = 5
SHOWN_NAMES = 10


class ReadError(Exception):
    pass


class Log:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


class MapLayer:
    def __init__(self, name, purpose, layer, datatype, source):
        self.name = name
        self.purpose = purpose
        self.key = (layer, datatype)
        self.source = source
        if PAD_NAME.match(name):
            self.side = "pad"
        elif UPPER_NAME.match(name):
            self.side = "above"
        else:
            self.side = "below"

    def label(self):
        return f"{self.name} {self.purpose}".strip()


def number(key):
    return f"{key[0]}/{key[1]}"


# Layer maps

def map_entries_lyp(root, path):
    entries = []
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").strip()
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
        if not match:
            continue
        text = (properties.findtext("name") or "").strip()
        text = re.sub(r"^\d+\s*/\s*\d+\s*", "", text)
        text = re.sub(r"\s*-\s*\d+/\d+$", "", text)
        words = text.split(None, 1)
        name = words[0] if words else ""
        purpose = words[1] if len(words) > 1 else ""
        entries.append((name, purpose, int(match.group(1)), int(match.group(2)), path))
    return entries


def map_entries_text(text, path):
    entries = []
    for item in re.split(r"[;\n]", text):
        item = item.strip().strip("'\"").strip()
        if not item or item.startswith("#"):
            continue
        match = re.match(r"^([A-Za-z_][\w.]*)\s*:?\s*(\d+)/(\d+)$", item) or re.match(r"^(\d+)/(\d+)\s*:?\s*([A-Za-z_][\w.]*)$", item)
        if not match:
            raise ReadError(f"{path}: cannot read map entry '{item}'")
        if match.group(1)[0].isdigit():
            layer, datatype, full = match.group(1), match.group(2), match.group(3)
        else:
            full, layer, datatype = match.groups()
        name, _, purpose = full.partition(".")
        entries.append((name, purpose.lower(), int(layer), int(datatype), path))
    return entries


def read_map(path):
    if not os.path.isfile(path):
        raise ReadError(f"layer map {path} not found")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.lstrip().startswith("<"):
        return map_entries_text(text, path)
    try:
        root = ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise ReadError(f"{path}: {error}")
    if root.tag == "layer-properties":
        return map_entries_lyp(root, path)

    # Take a technology file's LEF/DEF layer map, which is what the flow writes the GDS with
    if root.tag == "technology":
        mapping = root.findtext("reader-options/lefdef/layer-map") or ""
        inner = re.match(r"^\s*layer_map\((.*)\)\s*$", mapping, re.S)
        return map_entries_text(inner.group(1), path) if inner else []
    raise ReadError(f"{path}: neither layer properties nor a technology file")


def layer_table(paths, log):
    table = {}
    for path in paths:
        entries = read_map(path)
        log.say(f"read {path}: {len(entries)} layer entries")
        for name, purpose, layer, datatype, source in entries:
            entry = MapLayer(name, purpose, layer, datatype, source)
            known = table.get(entry.key)
            if known is None or not known.name:
                table[entry.key] = entry
            elif entry.name and entry.side != known.side:
                raise ReadError(f"{number(entry.key)} is {known.name} in {known.source} but {entry.name} in {source}")
    return table


def default_map():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyp") if platform else None


# GDS input

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise ReadError(f"GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise ReadError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, top


def used_layers(layout):
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            used[(info.layer, info.datatype)] = used.get((info.layer, info.datatype), 0) + count
    return used


def cells_holding(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return []
    return [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]


def texts_of(layout, cell, key):
    index = layout.find_layer(*key)
    found = Counter()
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def has_texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def region_of(layout, cell, key, store=None):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.begin_shapes_rec(index), store)


# Cells below the top

def compare_cells(base, respin, keys, top_name, log):
    names_a = {cell.name for cell in base.each_cell()} - {top_name}
    names_b = {cell.name for cell in respin.each_cell()} - {top_name}
    log.say(f"cells below {top_name}: {len(names_a)} in the base, {len(names_b)} in the respin, {len(names_a & names_b)} in both")
    for title, names in (("only in the base", names_a - names_b), ("only in the respin", names_b - names_a)):
        if names:
            shown = ", ".join(sorted(names)[:SHOWN_NAMES])
            log.say(f"  {len(names)} cells {title}: {shown}{' ...' if len(names) > SHOWN_NAMES else ''}")

    changed = []
    for name in sorted(names_a & names_b):
        cell_a = base.cell(name)
        cell_b = respin.cell(name)
        layers = []
        for key in keys:
            if not (region_of(base, cell_a, key) ^ region_of(respin, cell_b, key)).is_empty():
                layers.append(key)
            elif texts_of(base, cell_a, key) != texts_of(respin, cell_b, key):
                layers.append(key)
        if layers:
            changed.append((name, layers))
    return changed


def black_boxes(layout, top):
    empty = {cell.cell_index() for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty()}
    placed = Counter()
    for instance in top.each_inst():
        if instance.cell_index in empty:
            placed[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())] += 1
    return placed


# Layer XOR, run in forked workers

STATE = {}


def xor_layer(key):
    started = time.time()
    base, base_top, respin, respin_top = STATE["inputs"]
    if "store" not in STATE:
        STATE["store"] = db.DeepShapeStore()
        STATE["store"].threads = 1
    store = STATE["store"]
    difference = region_of(base, base.cell(base_top), key, store) ^ region_of(respin, respin.cell(respin_top), key, store)
    count = difference.count()
    dbu = base.dbu
    area = difference.area() * dbu * dbu if count else 0.0
    boxes = [str(polygon.bbox().to_dtype(dbu)) for polygon in itertools.islice(difference.each(), SHOWN_BOXES)]

    # Compare labels, which a region leaves out
    texts = []
    if key in STATE["text_layers"]:
        found_a = texts_of(base, base.cell(base_top), key)
        found_b = texts_of(respin, respin.cell(respin_top), key)
        changed = (found_a - found_b) + (found_b - found_a)
        texts = [f"'{string}' at ({x * dbu:.4f},{y * dbu:.4f})" for string, x, y in sorted(changed)]
    return key, count, area, boxes, len(texts), texts[:SHOWN_BOXES], time.time() - started


def run_xor(keys, inputs, text_layers, jobs, log, describe):
    STATE["inputs"] = inputs
    STATE["text_layers"] = text_layers
    results = {}
    if jobs > 1 and len(keys) > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(jobs) as pool:
            for result in pool.imap_unordered(xor_layer, keys):
                results[result[0]] = result
                log.say(describe(result))
    else:
        for key in keys:
            result = xor_layer(key)
            results[key] = result
            log.say(describe(result))
    return results


# Command line

def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="XOR the layers below V1 (the device layers and M1) of two rcfe GDS files and list the masks from V1 up that differ.",
    )
    parser.add_argument("--base", required=True, help="GDS of the base revision (build/rcfe/final.gds)")
    parser.add_argument("--respin", required=True, help="GDS of the metal-only respin (build/revb/final.gds)")
    parser.add_argument("--top", default="rcfe", help="top cell (rcfe)")
    parser.add_argument("--layer-map", action="append", help="KLayout layer properties (.lyp), technology (.lyt) or 'NAME L/D' map; repeat to add names (default $PLATFORM_DIR/KLayout/asap7.lyp)")
    parser.add_argument("--report", help="file to write the report to")
    parser.add_argument("--jobs", type=int, default=4, help="layers XORed at once, one process each, at most 4 (4)")
    return parser.parse_args(argv)


def main(argv=None):
    options = parse_arguments(argv)
    log = Log()
    started = time.time()
    failures = []

    def finish():
        if failures:
            log.say(f"gds_xor: FAIL {'; '.join(failures)} ({time.time() - started:.0f} s)")
        if options.report:
            log.write(options.report)
        return 1 if failures else 0

    if options.report:
        log.say(f"report: {options.report}")
    if db is None:
        failures.append(f"no klayout module ({IMPORT_ERROR})")
        return finish()

    # Read the layer map
    maps = options.layer_map or [default_map()]
    try:
        if None in maps:
            raise ReadError("no layer map given, and neither PLATFORM_DIR nor FLOW_HOME is set")
        table = layer_table(maps, log)
    except (ReadError, OSError) as error:
        failures.append(str(error))
        return finish()
    named = {key: entry for key, entry in table.items() if entry.name}
    below = sorted(key for key, entry in named.items() if entry.side == "below")
    above = sorted(key for key, entry in named.items() if entry.side != "below")
    if not below:
        failures.append("the layer map names no layer below V1")
        return finish()

    # Print the layer list
    log.say(f"layers below V1, from the map ({len(below)}):")
    for key in below:
        log.say(f"  {number(key):8} {named[key].label()}")
    pads = [key for key in above if named[key].side == "pad"]
    log.say(f"layers from V1 up, from the map ({len(above)}): " + ", ".join(f"{named[key].label()} {number(key)}" for key in above))
    log.say("pad and top layers in the map: " + (", ".join(named[key].label() for key in pads) if pads else "none"))

    # Read both files
    inputs = []
    for role, path in (("base", options.base), ("respin", options.respin)):
        reading = time.time()
        try:
            layout, top = read_gds(path, options.top)
        except ReadError as error:
            failures.append(str(error))
            continue
        log.say(f"read {role} {path}: {layout.cells()} cells, {top.child_instances()} instances in {options.top}, dbu {layout.dbu:g} um ({time.time() - reading:.1f} s)")
        inputs.append((layout, top))
    if failures:
        return finish()
    (base, base_top), (respin, respin_top) = inputs
    if abs(base.dbu - respin.dbu) > 1e-12:
        failures.append(f"database units differ ({base.dbu:g} and {respin.dbu:g} um)")
        return finish()

    # Check every layer in the files against the map
    used_a = used_layers(base)
    used_b = used_layers(respin)
    unnamed = sorted((set(used_a) | set(used_b)) - set(named))
    for key in unnamed:
        where = sorted(set(cells_holding(base, key)) | set(cells_holding(respin, key)))
        why = "listed without a name" if key in table else "not in the map"
        log.say(f"ERROR layer {number(key)} is {why}: {used_a.get(key, 0)} shapes in the base, {used_b.get(key, 0)} in the respin, in {', '.join(where[:SHOWN_NAMES])}")
    if unnamed:
        failures.append(f"layers not named by the map: {', '.join(number(key) for key in unnamed)}")
    absent = [key for key in named if key not in used_a and key not in used_b]
    log.say(f"{len(absent)} map layers are in neither file")

    # Compare the cells below the top
    # An unnamed layer counts as a base layer, so that it is compared and not skipped.
    base_keys = [key for key in below + unnamed if key in used_a or key in used_b]
    compared = time.time()
    changed = compare_cells(base, respin, base_keys, options.top, log)
    log.say(f"compared the cells on {len(base_keys)} layers in {time.time() - compared:.1f} s")
    for name, layers in changed:
        log.say(f"ERROR cell {name} differs on {', '.join(number(key) for key in layers)}")
    if changed:
        failures.append(f"{len(changed)} cells differ below V1")

    # Compare the placement of cells without layout
    # The macros are empty in the GDS, so the XOR cannot see one move.
    boxes_a = black_boxes(base, base_top)
    boxes_b = black_boxes(respin, respin_top)
    moved = (boxes_a - boxes_b) + (boxes_b - boxes_a)
    log.say(f"instances of cells without layout: {sum(boxes_a.values())} in the base, {sum(boxes_b.values())} in the respin")
    for (name, trans, size), count in sorted(moved.items())[:SHOWN_NAMES]:
        side = "base" if (name, trans, size) in boxes_a else "respin"
        log.say(f"ERROR {name} at {trans} is only in the {side}")
    if moved:
        failures.append(f"{sum(moved.values())} placements of cells without layout differ")

    # XOR every layer found in either file
    upper_keys = [key for key in above if key in used_a or key in used_b]
    keys = sorted(base_keys + upper_keys, key=lambda key: -(used_a.get(key, 0) + used_b.get(key, 0)))
    text_layers = {key for key in keys if has_texts(base, key) or has_texts(respin, key)}
    jobs = max(1, min(options.jobs, 4))
    log.say(f"XOR of {len(base_keys)} layers below V1 and {len(upper_keys)} from V1 up over {options.top}, {jobs} at a time")

    def describe(result):
        key, count, area, boxes, text_count, texts, elapsed = result
        side = "below" if key in base_keys else "above"
        label = named[key].label() if key in named else "(unnamed)"
        status = "differs" if count or text_count else "same"
        lines = [f"XOR {number(key)} {side} {status} {count} {area:.4f} {label} ({elapsed:.1f} s)"]
        lines += [f"    box {box}" for box in boxes]
        if text_count:
            lines.append(f"    {text_count} labels differ")
            lines += [f"    label {text}" for text in texts]
        return "\n".join(lines)

    results = run_xor(keys, (base, base_top.cell_index(), respin, respin_top.cell_index()), text_layers, jobs, log, describe)
    missing = [key for key in keys if key not in results]
    if missing:
        failures.append(f"no XOR result for {', '.join(number(key) for key in missing)}")

    # Sum up
    base_diff = [key for key in base_keys if key in results and (results[key][1] or results[key][4])]
    upper_diff = [key for key in upper_keys if key in results and (results[key][1] or results[key][4])]
    log.say("layers below V1 that differ: " + (", ".join(f"{named[key].name if key in named else '?'} {number(key)}" for key in base_diff) or "none"))
    log.say("masks from V1 up that differ:")
    for key in upper_diff:
        log.say(f"  {named[key].label():16} {number(key):8} {results[key][1]} shapes, {results[key][2]:.4f} um2, {results[key][4]} labels")
    if not upper_diff:
        log.say("  none")
    if base_diff:
        failures.append("below V1: " + ", ".join(f"{named[key].label() if key in named else '(unnamed)'} {number(key)}" for key in base_diff))
    if failures:
        return finish()

    masks = ", ".join(f"{named[key].label()} {number(key)}" for key in upper_diff) or "none"
    log.say(f"gds_xor: PASS {len(base_keys)} layers below V1 identical, respin masks: {masks} ({time.time() - started:.0f} s)")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
