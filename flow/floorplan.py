#!/usr/bin/env python3
"""rcfe floorplan geometry"""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
WIDE_METAL_SPACING = 0.072
M4_PITCH = 0.048

MACROS = {
    "fakeregfile_64x64": (8.360, 28.000),
    "fakeram7_256x32": (8.360, 42.000),
}
CONTEXT, CAPTURE = "fakeregfile_64x64", "fakeram7_256x32"

# Context rows hold three taps a macro, so six macros serve up to 18 taps.
TAP_SLOTS = 18
TAPS_PER_MACRO = 3

# Placed area over synthesized area, before the clock tree
PLACE_GROWTH = 1.06
SCAN_FLOP_GROWTH = 0.3645 - 0.2916
SPARE_SHARE = 0.02
TAP_SHARE = 0.108 / 25.0


def read_settings(path):
    """Scalar values of the flow settings."""
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def read_ports(netlist):
    """Port names with their bits, in netlist order, from the top module's declarations."""
    ports = []
    for line in open(netlist):
        line = line.strip()
        if line.startswith(("assign", "endmodule")) or re.match(r"^[A-Za-z]\w*_ASAP7|^fake", line):
            break
        match = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction, [name]))
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            ports.append((name, direction, bits))
    return ports


def read_cells(netlist, summary):
    """Synthesized standard cell area and flop count."""
    area = None
    for line in open(summary):
        if line.startswith("area_um2"):
            area = float(line.split()[1])
    flops = 0
    macro_area = 0.0
    text = open(netlist).read()
    flops = len(re.findall(r"\bDFFHQNx\d_ASAP7_75t_\w+\s", text))
    for master, (width, height) in MACROS.items():
        macro_area += width * height * len(re.findall(rf"\b{master}\s", text))
    return area - macro_area, flops


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def outline(cell_area, flops, settings, die_override):
    """Core and die size for the target utilization at the given aspect ratio."""
    placed = (cell_area + flops * SCAN_FLOP_GROWTH) * PLACE_GROWTH
    placed *= 1.0 + SPARE_SHARE + TAP_SHARE
    utilization = settings["target_utilization"]
    aspect = settings["aspect_ratio"]
    keepout = settings["pin_keepout"]
    halo = settings["macro_halo"]
    blocked = 0.0
    for master, count in ((CONTEXT, 16), (CAPTURE, 4)):
        width, height = MACROS[master]
        blocked += count * (width * height + keepout * height + halo * (width + height))
    core_area = placed / utilization + blocked
    if die_override:
        margin = settings["core_margin"]
        core_width = die_override[0] - 2 * margin
        core_height = die_override[1] - 2 * margin
    else:
        core_height = math.sqrt(core_area / aspect)
        core_width = aspect * core_height
    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap(core_height, ROW_HEIGHT)
    return placed, blocked, core_width, core_height


def macro_sites(core, settings):
    """Macro origins and orientations by kind and index, from the data flow."""
    x0, y0, x1, y1 = core
    width = x1 - x0
    keepout = settings["pin_keepout"]
    context_width, context_height = MACROS[CONTEXT]
    capture_width, capture_height = MACROS[CAPTURE]
    pair_width = 2 * context_width

    # Leave the west column to the ADC registers and recode logic, the east end
    # to the reader sum, loops, servo detector and context control.
    west_column = 0.06 * width
    east_column = 0.20 * width
    capture_x = x0 + west_column
    loop_pair_x = x1 - east_column + keepout
    band_west = capture_x + 2 * capture_width + 2 * keepout
    band_east = loop_pair_x - 2 * keepout
    slot = (band_east - band_west) / TAP_SLOTS

    # Tap k sits at slot k counted from the east, so macro i lies over taps 3i to 3i+2.
    centres = {}
    for index in range(6):
        centres[index] = band_east - (TAPS_PER_MACRO * index + 1.5) * slot

    sites = []

    def pair(kind, west_index, east_index, centre, height, member_width, north):
        # A north macro's origin goes down onto the M4 track grid, which its
        # pins need, so that its top edge never passes the core edge.
        y = snap_down(y1 - height, M4_PITCH) if north else y0
        # The east member goes to the first site that leaves the wide-metal
        # spacing between the two macros' obstructions.
        west_x = snap(centre - member_width, SITE_WIDTH, x0 % SITE_WIDTH)
        east_x = west_x + math.ceil((member_width + WIDE_METAL_SPACING) / SITE_WIDTH - 1e-9) * SITE_WIDTH
        sites.append((kind, west_index, west_x, y, "R0"))
        sites.append((kind, east_index, east_x, y, "MY"))

    for north, first in ((True, 0), (False, 6)):
        for west_index, east_index in ((5, 4), (3, 2), (1, 0)):
            centre = (centres[west_index] + centres[east_index]) / 2
            pair("context", first + west_index, first + east_index, centre, context_height, context_width, north)
    pair("context", 12, 13, loop_pair_x + context_width, context_height, context_width, True)
    pair("context", 14, 15, loop_pair_x + context_width, context_height, context_width, False)
    pair("capture", 0, 1, capture_x + capture_width, capture_height, capture_width, True)
    pair("capture", 2, 3, capture_x + capture_width, capture_height, capture_width, False)
    return sites


def keepouts(sites, settings):
    """Placement blockages along each macro's pin edge."""
    boxes = []
    keepout = settings["pin_keepout"]
    for kind, index, x, y, orient in sites:
        width, height = MACROS[CONTEXT if kind == "context" else CAPTURE]
        if orient == "R0":
            boxes.append((x - keepout, y, x, y + height))
        else:
            boxes.append((x + width, y, x + width + keepout, y + height))
    return boxes


def free_slots(centre, count, pitch, low, high, blocked, offset):
    """Track positions for a group of pins, centred in the open span nearest the wanted centre."""
    edges = sorted(blocked)
    spans = []
    start = low
    for begin, end in edges:
        if begin > start:
            spans.append((start, min(begin, high)))
        start = max(start, end)
    if start < high:
        spans.append((start, high))
    needed = (count - 1) * pitch
    fitting = [span for span in spans if span[1] - span[0] >= needed + 2 * pitch]
    if not fitting:
        raise SystemExit(f"floorplan: no open span for {count} pins")
    begin, end = min(fitting, key=lambda span: abs(min(max(centre, span[0]), span[1]) - centre))
    middle = min(max(centre, begin + needed / 2 + pitch), end - needed / 2 - pitch)
    first = snap(middle - needed / 2, pitch, offset)
    return [first + i * pitch for i in range(count)]


def pin_plan(ports, die, core, sites, settings):
    """place_pin lines: west clk, ADC and PHY; east formatter, eq and servo; north AXI; south scan."""
    die_width, die_height = die
    bits = {name: list(members) for name, direction, members in ports}
    centre_y = die_height / 2
    centre_x = die_width / 2
    spacing = 10 * M4_PITCH
    lines = []
    horizontal = "M4"
    vertical = "M5"

    # The location is the pin's centre, so each shape is set in by half its
    # depth to keep its outer edge on the die boundary and all of it inside.
    depth = 0.240
    width = 0.024

    def place(names, edge, positions):
        for name, position in zip(names, positions):
            if edge in ("west", "east"):
                x = depth / 2 if edge == "west" else die_width - depth / 2
                lines.append(f"place_pin -pin_name {{{name}}} -layer {horizontal} -location {{{x:.3f} {position:.3f}}} -pin_size {{{depth:.3f} {width:.3f}}}")
            else:
                y = depth / 2 if edge == "south" else die_height - depth / 2
                lines.append(f"place_pin -pin_name {{{name}}} -layer {vertical} -location {{{position:.3f} {y:.3f}}} -pin_size {{{width:.3f} {depth:.3f}}}")

    def column(names, start, direction):
        return [snap(start + direction * i * spacing, M4_PITCH, M4_OFFSET) for i in range(len(names))]

    # West: clk at the centre, reader 0 above it and reader 1 below
    place(bits["clk"], "west", [snap(centre_y, M4_PITCH, M4_OFFSET)])
    phase = bits["phy_phase_code"]
    north_west = phase[:4] + bits["adc_rd0_even"] + bits["adc_rd0_odd"] + bits["phy_gain_rd0"] + bits["phy_offset_rd0"]
    south_west = phase[4:] + bits["adc_rd1_even"] + bits["adc_rd1_odd"] + bits["phy_gain_rd1"] + bits["phy_offset_rd1"]
    place(north_west, "west", column(north_west, centre_y + 2 * spacing, 1))
    place(south_west, "west", column(south_west, centre_y - 2 * spacing, -1))

    # East: results around the centre, formatter gates below
    east = bits["servo_valid"] + bits["servo_result"] + bits["eq_valid"] + bits["eq_sample_even"] + bits["eq_sample_odd"] + bits["fmt_read_gate"] + bits["fmt_servo_gate"]
    top = centre_y + (len(east) - 1) * spacing / 2
    place(east, "east", column(east, top, -1))

    # North and south: only between macros, nearest the centre
    width_of = lambda kind: MACROS[CONTEXT if kind == "context" else CAPTURE][0]
    north_blocked = []
    south_blocked = []
    for kind, index, x, y, orient in sites:
        span = (x - 0.5, x + width_of(kind) + 0.5)
        (north_blocked if y > die_height / 2 else south_blocked).append(span)
    north = bits["rst_n"] + bits["clk_axi_phase"] + bits["axi_aresetn"]
    for name in ("axi_awaddr", "axi_awvalid", "axi_awready", "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_wready",
                 "axi_bresp", "axi_bvalid", "axi_bready", "axi_araddr", "axi_arvalid", "axi_arready",
                 "axi_rdata", "axi_rresp", "axi_rvalid", "axi_rready"):
        north += bits[name]
    low, high = core[0] + 1.0, core[2] - 1.0
    for tracks in (4, 3, 2):
        try:
            slots = free_slots(centre_x, len(north), tracks * M5_PITCH, low, high, north_blocked, M5_OFFSET)
            break
        except SystemExit:
            if tracks == 2:
                raise
    place(north, "north", slots)

    # South: one pair of scan pins per chain slot along the edge, enable at the centre
    chains = len(bits["scan_in"])
    place(bits["scan_en"], "south", free_slots(centre_x, 1, M5_PITCH, low, high, south_blocked, M5_OFFSET))
    pitch = (high - low) / chains
    for chain in range(chains):
        names = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        wanted = low + (chain + 0.5) * pitch
        taken = south_blocked + [(centre_x - 0.1, centre_x + 0.1)]
        place(names, "south", free_slots(wanted, 2, 4 * M5_PITCH, low, high, taken, M5_OFFSET))

    placed = set()
    for line in lines:
        placed.add(re.search(r"-pin_name \{(.+?)\}", line).group(1))
    missing = [bit for name, direction, members in ports for bit in members if bit not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {' '.join(missing[:8])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="rcfe floorplan geometry")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--die", nargs=2, type=float, help="fixed die width and height in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cell_area, flops = read_cells(args.netlist, args.summary)
    placed, blocked, core_width, core_height = outline(cell_area, flops, settings, args.die)
    margin = settings["core_margin"]
    die = (core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)
    utilization = placed / (core_width * core_height - blocked)
    print(f"floorplan: synthesized cells {cell_area:.0f} um2, {flops} flops, placed estimate {placed:.0f} um2")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, macros and keep-outs {blocked:.0f} um2, utilization {100 * utilization:.1f}%")

    sites = macro_sites(core, settings)
    boxes = keepouts(sites, settings)
    ports = read_ports(args.netlist)
    pins = pin_plan(ports, die, core, sites, settings)

    with open(args.output, "w") as out:
        out.write("# rcfe floorplan geometry\n\n")
        out.write(f"set die_area {{0 0 {die[0]:.3f} {die[1]:.3f}}}\n")
        out.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        out.write(f"set planned_utilization {utilization:.4f}\n\n")
        out.write("set macro_sites {\n")
        for kind, index, x, y, orient in sites:
            out.write(f"    {{{kind} {index} {x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n\n")
        out.write("set pin_keepouts {\n")
        for box in boxes:
            out.write("    {" + " ".join(f"{value:.3f}" for value in box) + "}\n")
        out.write("}\n\n")
        out.write("proc place_rcfe_pins {} {\n")
        for line in pins:
            out.write(f"    {line}\n")
        out.write("}\n")
    print(f"floorplan: {len(sites)} macros, {len(pins)} pins written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
