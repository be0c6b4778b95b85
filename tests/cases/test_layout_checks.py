# Broken-layout cases for the layout checks

import importlib.util
import json
import os
import re
import subprocess
import sys
import warnings
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_layout.py"
BUILD = ROOT / "build" / "rcfe"
PLACED_NAME = "place.def"


def load_checker():
    spec = importlib.util.spec_from_file_location("check_layout", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


checker = load_checker()


def find_placed_def():
    chosen = os.environ.get("RCFE_PLACED_DEF")
    if chosen:
        return Path(chosen)
    if (BUILD / PLACED_NAME).is_file():
        return BUILD / PLACED_NAME
    found = sorted(BUILD.glob("*place*.def"), key=lambda path: path.stat().st_mtime, reverse=True)
    return found[0] if found else None


def settings_files():
    return sorted((ROOT / "flow").glob("*.tcl"))


def run_checks(def_path, only, work, extra=()):
    results_path = work / f"{only.replace(',', '_')}.json"
    command = [sys.executable, str(SCRIPT), "--only", only, "--json", str(results_path), *extra]
    if def_path is not None:
        command += ["--def", str(def_path)]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    results = json.loads(results_path.read_text()) if results_path.exists() else {}
    return completed, results


def check_line(stdout, name):
    match = re.search(rf"^CHECK {name} (\S+) (\S+) (PASS|FAIL)$", stdout, re.M)
    assert match, f"no CHECK line for {name}"
    return match.group(3)


def new_faults(before, after):
    return bool(set(after["faults"]) - set(before["faults"]))


def assert_caught(name, baseline, completed, results, worse=new_faults):
    assert check_line(completed.stdout, name) == "FAIL", f"{name} passes on the broken copy"
    assert completed.returncode != 0, "the script exits 0 on a failing check"
    before = baseline[name]
    after = results[name]
    if before["status"] == "PASS":
        return
    print(f"{name} already fails on the placed DEF ({before['figure']}), so the broken copy must do worse", flush=True)
    assert worse(before, after), f"{name} gives {after['figure']} on the broken copy, no worse than {before['figure']}"


# DEF text edits

def section_bounds(text, name):
    header = re.search(rf"^\s*{name} \d+ ;[ \t]*$", text, re.M)
    if header is None:
        raise AssertionError(f"the DEF has no {name} section")
    end = text.index(f"END {name}", header.end())
    return header, end


def rewrite_section(text, name, change):
    header, end = section_bounds(text, name)
    statements = re.findall(r"[^;]*;", text[header.end():end])
    kept = []
    for statement in statements:
        new = change(statement)
        if new is not None:
            kept.append(new)
    return text[:header.start()] + f"{name} {len(kept)} ;" + "".join(kept) + "\n" + text[end:]


def statement_name(statement):
    tokens = statement.split()
    return tokens[1] if len(tokens) > 1 and tokens[0] == "-" else None


def place(statement, x=None, y=None, orient=None):
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    assert match, f"no placement in '{statement.strip()[:80]}'"
    new_x = match.group(2) if x is None else str(int(x))
    new_y = match.group(3) if y is None else str(int(y))
    new_orient = match.group(4) if orient is None else orient
    return statement[:match.start()] + f"+ {match.group(1)} ( {new_x} {new_y} ) {new_orient}" + statement[match.end():]


def edit_components(text, edits):
    def change(statement):
        name = statement_name(statement)
        if name in edits:
            return edits[name](statement)
        return statement
    return rewrite_section(text, "COMPONENTS", change)


def write_copy(work, text):
    path = work / "broken.def"
    path.write_text(text)
    return path


# Shared inputs

@pytest.fixture(scope="module")
def original():
    path = find_placed_def()
    if path is None or not path.is_file():
        reason = f"no placed DEF under {BUILD.relative_to(ROOT)} (or RCFE_PLACED_DEF), so the broken-layout cases cannot run"
        warnings.warn(reason)
        pytest.skip(reason)
    print(f"placed DEF: {path}", flush=True)
    return path


@pytest.fixture(scope="module")
def text(original):
    return original.read_text()


@pytest.fixture(scope="module")
def design(original):
    options = checker.parse_arguments(["--def", str(original)])
    return checker.load(options)


@pytest.fixture(scope="module")
def baseline(original, tmp_path_factory):
    work = tmp_path_factory.mktemp("baseline")
    extra = []
    for path in settings_files():
        extra += ["--settings", str(path)]
    completed, results = run_checks(original, ",".join(checker.CHECKS), work, extra)
    assert results, "the checks wrote no results on the placed DEF"
    return results


# Unreadable input

def test_missing_def_fails_every_check(tmp_path):
    completed, results = run_checks(tmp_path / "absent.def", ",".join(checker.CHECKS), tmp_path)
    assert completed.returncode != 0
    for name in checker.CHECKS:
        assert check_line(completed.stdout, name) == "FAIL"


def test_settings_without_layers_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set place_density 0.70\n")
    completed, results = run_checks(None, "routing_layers", tmp_path, ["--settings", str(settings)])
    assert completed.returncode != 0
    assert check_line(completed.stdout, "routing_layers") == "FAIL"


def test_truncated_def_fails(original, text, tmp_path):
    path = write_copy(tmp_path, text[: len(text) * 3 // 5])
    completed, results = run_checks(path, "utilization,macros", tmp_path)
    assert completed.returncode != 0
    assert check_line(completed.stdout, "utilization") == "FAIL"
    assert check_line(completed.stdout, "macros") == "FAIL"


# Utilization

def test_utilization_catches_missing_cells(text, design, baseline, tmp_path):
    counted = [cell.name for cell in design.counted_cells()]
    removed = set(counted[::2])
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) in removed else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "utilization", tmp_path)

    target = (design.options.utilization_min + design.options.utilization_max) / 2

    def farther(before, after):
        return before["value"] is not None and abs(after["value"] - target) > abs(before["value"] - target)
    assert_caught("utilization", baseline, completed, results, farther)


# Keep-outs

def test_keepouts_catch_a_cell_in_the_strip(text, design, baseline, tmp_path):
    macro = next(macro for macro in design.macros if design.keepout_strip(macro))
    strip = design.keepout_strip(macro)
    cell = next(
        cell for cell in design.logic_cells()
        if not design.is_buffer(cell.master) and not design.is_inverter(cell.master) and cell.status != "UNPLACED"
    )
    box = design.box(cell)
    width = box[2] - box[0]
    x = strip[0] + max(0, (strip[2] - strip[0] - width) // 2)
    row_height = box[3] - box[1]
    y = design.core[1] + ((strip[1] + strip[3]) // 2 - design.core[1]) // row_height * row_height
    print(f"moving {cell.name} into the keep-out of {macro.name}", flush=True)
    broken = edit_components(text, {cell.name: lambda statement: place(statement, x, y)})
    completed, results = run_checks(write_copy(tmp_path, broken), "keepouts", tmp_path)
    assert_caught("keepouts", baseline, completed, results)


# Macros

def first_context(design):
    return next(macro for macro in design.macros if macro.master == "fakeregfile_64x64")


def test_macros_catch_r180(text, design, baseline, tmp_path):
    macro = first_context(design)
    broken = edit_components(text, {macro.name: lambda statement: place(statement, orient="S")})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


def test_macros_catch_a_macro_off_the_edge(text, design, baseline, tmp_path):
    macro = first_context(design)
    box = design.box(macro)
    north = (box[1] + box[3]) / 2 >= (design.core[1] + design.core[3]) / 2
    shift = 5 * design.units
    y = macro.y - shift if north else macro.y + shift
    broken = edit_components(text, {macro.name: lambda statement: place(statement, y=y)})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


def test_macros_catch_pins_facing_the_partner(text, design, baseline, tmp_path):
    macro = first_context(design)
    flipped = "FN" if macro.orient == "N" else "N"
    broken = edit_components(text, {macro.name: lambda statement: place(statement, orient=flipped)})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


# Pins

def edit_port(text, name, change):
    def edit(statement):
        return change(statement) if statement_name(statement) == name else statement
    return rewrite_section(text, "PINS", edit)


def test_pins_catch_a_port_on_the_wrong_side(text, design, baseline, tmp_path):
    die = design.layout.die
    port = next(port for port in design.layout.ports.values() if checker.port_side(checker.unescape(port.name)) == "east" and port.placed)
    x = die[0] + (die[2] - port.x)
    print(f"moving {port.name} to the west edge", flush=True)
    broken = edit_port(text, port.name, lambda statement: place(statement, x=x))
    completed, results = run_checks(write_copy(tmp_path, broken), "pins", tmp_path)
    assert_caught("pins", baseline, completed, results)


def test_pins_catch_clk_away_from_the_centre(text, design, baseline, tmp_path):
    die = design.layout.die
    port = next(port for port in design.layout.ports.values() if checker.unescape(port.name) == "clk")
    y = die[1] + (die[3] - die[1]) // 20
    broken = edit_port(text, port.name, lambda statement: place(statement, y=y))
    completed, results = run_checks(write_copy(tmp_path, broken), "pins", tmp_path)
    assert_caught("pins", baseline, completed, results)


# Routing layers

def test_routing_layers_catch_m9(tmp_path):
    sources = settings_files()
    layered = [path for path in sources if re.search(r"set_routing_layers|MAX_ROUTING_LAYER", path.read_text())]
    assert layered, "no flow settings file sets the routing layers"
    extra = []
    for path in sources:
        extra += ["--settings", str(path)]
    completed, baseline = run_checks(None, "routing_layers", tmp_path, extra)

    broken = tmp_path / "broken"
    broken.mkdir()
    extra = []
    for path in sources:
        copy = broken / path.name
        copy.write_text(re.sub(r"\bM7\b", "M9", path.read_text()))
        extra += ["--settings", str(copy)]
    completed, results = run_checks(None, "routing_layers", broken, extra)

    def different(before, after):
        return after["value"] != before["value"]
    assert_caught("routing_layers", baseline, completed, results, different)


# Vt mix

def test_vt_mix_catches_an_slvt_swap(text, design, baseline, tmp_path):
    masters = design.library.macros
    swaps = {}
    for cell in design.logic_cells():
        stem, suffix = cell.master.rsplit("_", 1)
        if suffix in ("R", "L") and f"{stem}_SL" in masters:
            swaps[cell.name] = f"{stem}_SL"

    def swap(statement):
        name = statement_name(statement)
        if name not in swaps:
            return statement
        return re.sub(rf"(- {re.escape(name)}\s+)\S+", lambda match: match.group(1) + swaps[name], statement, count=1)
    broken = rewrite_section(text, "COMPONENTS", swap)
    completed, results = run_checks(write_copy(tmp_path, broken), "vt_mix", tmp_path)

    def higher(before, after):
        return before["value"] is not None and after["value"] > before["value"]
    assert_caught("vt_mix", baseline, completed, results, higher)


# Scan

def test_scan_catches_a_plain_flop(text, design, baseline, tmp_path):
    flop = next(cell for cell in design.cells if cell.master.startswith("SDFH"))
    plain = re.sub(r"^SDFHx\d", "DFFHQNx1", flop.master)
    print(f"renaming {flop.name} from {flop.master} to {plain}", flush=True)
    broken = edit_components(text, {flop.name: lambda statement: statement.replace(f" {flop.master} ", f" {plain} ", 1)})
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert_caught("scan", baseline, completed, results)


def test_scan_catches_crossed_outputs(text, design, baseline, tmp_path):
    names = {checker.unescape(name): name for name in design.layout.ports}
    first = names["scan_out[0]"]
    second = names["scan_out[1]"]
    header, end = section_bounds(text, "NETS")
    nets = text[header.end():end]
    nets = nets.replace(f"( PIN {first} )", "( PIN @first@ )").replace(f"( PIN {second} )", f"( PIN {first} )").replace("( PIN @first@ )", f"( PIN {second} )")
    broken = text[:header.end()] + nets + text[end:]
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert_caught("scan", baseline, completed, results)


def last_flop(design, port):
    connectivity = design.connectivity()
    net = design.layout.ports[port].net
    while net is not None:
        driver = connectivity.driver(net)
        assert driver and driver[0], f"{port} has no single driving cell"
        master = design.layout.components[driver[0]].master
        if design.library.is_flop(master):
            return driver[0]
        net = connectivity.input_net(driver[0])
    raise AssertionError(f"no flop drives {port}")


def test_scan_catches_the_synchronizer_at_a_chain_end(text, design, tmp_path):
    pattern = re.compile(design.options.reset_sync)
    first_stage = [cell.name for cell in design.cells if pattern.search(checker.unescape(cell.name))]
    assert first_stage, "the placed DEF has no reset synchronizer flop"
    names = {checker.unescape(name): name for name in design.layout.ports}
    last = last_flop(design, names["scan_out[0]"])
    assert last != first_stage[0], "the synchronizer already ends chain 0"

    # Swap the two instance names, so that the synchronizer ends chain 0
    print(f"swapping the names of {first_stage[0]} and {last}", flush=True)
    placeholder = "swapped_instance_name"
    broken = text
    for old, new in ((last, placeholder), (first_stage[0], last), (placeholder, first_stage[0])):
        broken = re.sub(rf"(?<=\s){re.escape(old)}(?=\s)", lambda match: new, broken)
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert check_line(completed.stdout, "scan") == "FAIL"
    assert any("is the last flop of chain 0" in fault for fault in results["scan"]["faults"])


# Spares

def spare_groups(design):
    options = design.options
    spare_pattern = re.compile(options.spare_pattern)
    group_pattern = re.compile(options.spare_group)
    groups = {}
    for cell in design.cells:
        name = checker.unescape(cell.name)
        if spare_pattern.search(name):
            match = group_pattern.search(name)
            if match:
                groups.setdefault(match.group(1), []).append(cell)
    assert groups, "the placed DEF has no spare groups to break"
    return groups


def test_spares_catch_missing_groups(text, design, baseline, tmp_path):
    groups = spare_groups(design)
    centres = {}
    for name, cells in groups.items():
        boxes = [design.box(cell) for cell in cells]
        centres[name] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes), sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
    core = design.core
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    central = min(centres, key=lambda name: max(abs(centres[name][0] - middle[0]), abs(centres[name][1] - middle[1])))
    reach = 1.2 * design.options.spare_pitch * design.units
    removed = {
        cell.name
        for name, cells in groups.items()
        if max(abs(centres[name][0] - centres[central][0]), abs(centres[name][1] - centres[central][1])) <= reach
        for cell in cells
    }
    print(f"removing the spare groups around {central}, {len(removed)} cells", flush=True)
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) in removed else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "spares", tmp_path)
    assert_caught("spares", baseline, completed, results)


def test_spares_catch_a_group_short_of_a_cell(text, design, baseline, tmp_path):
    groups = spare_groups(design)
    name = sorted(groups)[len(groups) // 2]
    cell = groups[name][0]
    print(f"removing {cell.name} from group {name}", flush=True)
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) == cell.name else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "spares", tmp_path)
    assert_caught("spares", baseline, completed, results)


# Macro clocks

def test_macro_clocks_catch_an_ungated_pin(text, design, baseline, tmp_path):
    macro = first_context(design)
    pin = f"( {macro.name} rclk )"

    def move_pin(statement):
        if pin in statement:
            return statement.replace(pin, "")
        if re.search(r"\(\s*PIN\s+clk\s*\)", statement):
            return statement.replace(";", f" {pin} ;", 1) if statement.rstrip().endswith(";") else statement
        return statement

    print(f"hanging {macro.name}/rclk on the clk port net", flush=True)
    broken = rewrite_section(text, "NETS", move_pin)
    completed, results = run_checks(write_copy(tmp_path, broken), "macro_clocks", tmp_path)
    assert_caught("macro_clocks", baseline, completed, results)
