# Respin XOR cases

import importlib.util
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "gds_xor.py"
DEFAULT_GDS = ROOT / "build" / "rcfe" / "final.gds"
TOP = "rcfe"

# One ASAP7 placement site
SITE_UM = 0.054

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
XOR_LINE = re.compile(r"^XOR (\d+/\d+) (below|above) (same|differs) (\d+) (\S+) (.*) \([\d.]+ s\)$", re.M)


def load_script():
    spec = importlib.util.spec_from_file_location("gds_xor", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


xor = load_script()


def base_gds():
    chosen = os.environ.get("RCFE_FINAL_GDS")
    path = Path(chosen) if chosen else DEFAULT_GDS
    assert path.is_file(), f"no GDS at {path} (set RCFE_FINAL_GDS or build it with 'make final'), so the XOR cases cannot run"
    print(f"base GDS: {path}", flush=True)
    return path


def layer_maps():
    chosen = os.environ.get("RCFE_LAYER_MAPS")
    if chosen:
        return [path for path in chosen.split(os.pathsep) if path]
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    return [os.path.join(platform, "KLayout", "asap7.lyp"), os.path.join(platform, "KLayout", "asap7.lyt"),
            str(ROOT / "flow" / "gds_layers.map")]


def run_xor(base, respin, work, extra=()):
    report = work / "gds_xor.rpt"
    command = [sys.executable, str(SCRIPT), "--base", str(base), "--respin", str(respin), "--report", str(report)]
    if "--layer-map" not in extra:
        for path in layer_maps():
            command += ["--layer-map", path]
    command += list(extra)
    print("running:", " ".join(command), flush=True)
    started = time.time()
    completed = subprocess.run(command, capture_output=True, text=True, timeout=900)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    print(f"exit {completed.returncode} after {time.time() - started:.0f} s", flush=True)
    return completed


def verdict(stdout):
    lines = [line for line in stdout.splitlines() if line.startswith("gds_xor: ")]
    assert lines, "no gds_xor: PASS or FAIL line"
    return lines[-1]


def differing(stdout, side):
    return {match.group(1) for match in XOR_LINE.finditer(stdout) if match.group(2) == side and match.group(3) == "differs"}


def drawing_layer(name):
    maps = layer_maps() or [xor.default_map()]
    table = xor.layer_table(maps, xor.Log())
    found = sorted(key for key, entry in table.items() if entry.name == name and entry.purpose in ("drawing", ""))
    assert found, f"the layer map names no {name} drawing layer"
    return found[0]


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)
    assert top is not None, f"{path} has no cell {TOP}"
    return layout, top


def write_copy(layout, work, name):
    path = work / name
    started = time.time()
    layout.write(str(path))
    print(f"wrote {path} in {time.time() - started:.0f} s", flush=True)
    return path


def uncovered_box(layout, top, key):
    index = layout.find_layer(*key)
    assert index is not None, f"the GDS has no layer {key[0]}/{key[1]}"
    size = round(0.072 / layout.dbu)
    area = top.bbox()
    for step in range(200):
        x = area.center().x + step * 7 * size
        box = db.Box(x, area.center().y, x + size, area.center().y + size)
        covered = db.Region(top.begin_shapes_rec_touching(index, box))
        if not (db.Region(box) - covered).is_empty():
            return index, box
    raise AssertionError(f"found no spot free of {key[0]}/{key[1]} near the centre")


# Unreadable input

def test_missing_file_fails(tmp_path):
    completed = run_xor(tmp_path / "absent.gds", tmp_path / "absent.gds", tmp_path)
    assert completed.returncode == 1
    assert verdict(completed.stdout).startswith("gds_xor: FAIL")
    assert "not found" in completed.stdout


def test_unreadable_gds_fails(tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a stream file\n" * 64)
    completed = run_xor(broken, broken, tmp_path)
    assert completed.returncode == 1
    assert "cannot read" in verdict(completed.stdout)


def test_map_without_base_layers_fails(tmp_path):
    upper_only = tmp_path / "upper.map"
    upper_only.write_text("M2 : 20/0\nV1 : 21/0\n")
    completed = run_xor(tmp_path / "absent.gds", tmp_path / "absent.gds", tmp_path, ["--layer-map", str(upper_only)])
    assert completed.returncode == 1
    assert "no layer below V1" in verdict(completed.stdout)


def test_empty_map_fails(tmp_path):
    empty = tmp_path / "empty.lyp"
    empty.write_text('<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n</layer-properties>\n')
    completed = run_xor(tmp_path / "absent.gds", tmp_path / "absent.gds", tmp_path, ["--layer-map", str(empty)])
    assert completed.returncode == 1
    assert "no layer below V1" in verdict(completed.stdout)


# Revision A

def test_base_against_itself_passes(tmp_path):
    path = base_gds()
    completed = run_xor(path, path, tmp_path)
    assert not differing(completed.stdout, "below")
    assert not differing(completed.stdout, "above")
    assert verdict(completed.stdout).startswith("gds_xor: PASS"), verdict(completed.stdout)
    assert completed.returncode == 0
    assert (tmp_path / "gds_xor.rpt").read_text().rstrip().endswith(verdict(completed.stdout))


# Broken copies

def test_moved_cell_fails(tmp_path):
    layout, top = read_layout(base_gds())
    instance = next(
        instance for instance in top.each_inst()
        if STANDARD_CELL.search(instance.cell.name) and not PHYSICAL_CELL.match(instance.cell.name)
    )
    cell = instance.cell
    print(f"moving {cell.name} at {instance.dcplx_trans} by {SITE_UM} um", flush=True)
    instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
    held = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            held.add(f"{info.layer}/{info.datatype}")
    moved = write_copy(layout, tmp_path, "moved.gds")

    completed = run_xor(base_gds(), moved, tmp_path)
    failing = differing(completed.stdout, "below")
    print(f"layers below V1 that differ: {sorted(failing)}", flush=True)
    assert failing, "no layer below V1 differs"
    assert failing <= held, f"layers that {cell.name} does not hold differ: {sorted(failing - held)}"
    line = verdict(completed.stdout)
    assert line.startswith("gds_xor: FAIL")
    for key in failing:
        assert f" {key}" in line, f"the FAIL line does not name {key}"
    assert completed.returncode == 1


def test_added_m1_shape_fails(tmp_path):
    key = drawing_layer("M1")
    layout, top = read_layout(base_gds())
    index, box = uncovered_box(layout, top, key)
    print(f"adding an M1 box at {box.to_dtype(layout.dbu)}", flush=True)
    top.shapes(index).insert(box)
    added = write_copy(layout, tmp_path, "m1.gds")

    completed = run_xor(base_gds(), added, tmp_path)
    assert differing(completed.stdout, "below") == {f"{key[0]}/{key[1]}"}
    line = verdict(completed.stdout)
    assert line.startswith("gds_xor: FAIL")
    assert f"M1 drawing {key[0]}/{key[1]}" in line or f"M1 {key[0]}/{key[1]}" in line
    assert completed.returncode == 1


def test_added_m2_shape_is_listed(tmp_path):
    key = drawing_layer("M2")
    layout, top = read_layout(base_gds())
    index, box = uncovered_box(layout, top, key)
    print(f"adding an M2 box at {box.to_dtype(layout.dbu)}", flush=True)
    top.shapes(index).insert(box)
    added = write_copy(layout, tmp_path, "m2.gds")

    completed = run_xor(base_gds(), added, tmp_path)
    assert differing(completed.stdout, "above") == {f"{key[0]}/{key[1]}"}
    assert not differing(completed.stdout, "below")
    line = verdict(completed.stdout)
    assert line.startswith("gds_xor: PASS"), line
    assert f"{key[0]}/{key[1]}" in line.split("respin masks:")[1]
    assert completed.returncode == 0
