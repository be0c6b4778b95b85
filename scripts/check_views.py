#!/usr/bin/env python3
# Timer check of the rcfe hand-off SDC views

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sdc_views import CORNERS, plain_problems  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DESIGN = "rcfe"
MODES = ("func", "shift")
KINDS = ("all", "internal", "input", "output")
CHECKS = {"max": "setup", "min": "hold"}

# Register-to-register slack must agree to the timer's rounding
INTERNAL_TOLERANCE_PS = 0.05

# A port path moves by the latency from the clock's own pin to the reference
# register that the block's own budget counts from. That register is only near
# the mean, and its arrival is derated early or late and less the common path
# credit, so the move is held to a band around the mean less the source arrival.
PORT_BAND = (0.75, 1.25)
PORT_ALLOWANCE_PS = 5.0

# Cells without timing that the routed netlist holds
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+$")

SESSION = """\
source {{{settings}}}
puts "check: liberty [clock seconds]"
foreach file [concat $lib_files({corner}) $macro_libs] {{
    read_liberty $file
}}

puts "check: netlist [clock seconds]"
read_verilog {{{netlist}}}
link_design {design}
read_spef {{{spef}}}

puts "check: constraints [clock seconds]"
{tree}read_sdc {{{sdc}}}

# Read the parasitics again, because a port load set after them is timed wrongly until then
read_spef {{{spef}}}

puts "check: timing [clock seconds]"
proc report_worst {{kind delay count args}} {{
    set worst {{}}
    set seen {{}}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {{*}}$args] {{
        if {{[$path is_path_delay]}} {{
            set group "path delay"
        }} elseif {{$kind eq "input"}} {{
            set group [get_name [get_property $path startpoint_clock]]
        }} elseif {{[$path target_clk] eq "NULL"}} {{
            set group unclocked
        }} else {{
            set group [get_name [$path target_clk]]
        }}
        dict incr seen $group
        set end [get_property $path endpoint]
        if {{$kind eq "internal" && [get_property $end is_port]}} {{
            continue
        }}
        if {{![dict exists $worst $group]}} {{
            set launch [get_property $path startpoint_clock]
            set launch [expr {{$launch eq "" ? "-" : [get_name $launch]}}]
            dict set worst $group [list [get_property $path slack] $launch [get_full_name [get_property $path startpoint]] [get_full_name $end]]
        }}
    }}
    dict for {{group number}} $seen {{
        if {{$kind eq "internal" && ![dict exists $worst $group] && $number >= $count}} {{
            error "check: the worst $count $kind paths of $group end at ports only"
        }}
    }}
    dict for {{group values}} $worst {{
        puts "result|$kind|$delay|$group|[join $values |]"
    }}
}}
foreach delay {{max min}} {{
    report_worst all $delay 1
    report_worst internal $delay 500 -from [all_registers -clock_pins]
    report_worst input $delay 500 -from [all_inputs]
    report_worst output $delay 1 -to [all_outputs]
}}

puts "check: setup [clock seconds]"
check_setup -verbose
puts "check: done [clock seconds]"
"""


class CheckError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def header_arrivals(path):
    """{clock: {'registers' or 'source': {corner: ps}}} from the table in a view's header."""
    arrivals = {}
    corners = None
    for row in Path(path).read_text().splitlines():
        if not row.startswith("#"):
            break
        parts = row[1:].split()
        if parts[:2] == ["clock", "at"] and parts[2:] == list(CORNERS):
            corners = parts[2:]
            continue
        if not corners or len(parts) < 2 + len(corners):
            continue
        try:
            times = dict(zip(corners, map(float, parts[-len(corners):])))
        except ValueError:
            continue
        where = "registers" if parts[1:-len(corners)] == ["registers"] else "source"
        arrivals.setdefault(parts[0], {})[where] = times
    if not arrivals or any(set(places) != {"registers", "source"} for places in arrivals.values()):
        raise CheckError(f"{path} has no clock arrival table in its header")
    return arrivals


def session(args, mode, corner, source, sdc, out):
    name = f"{mode}_{corner}_{source}"
    script = out / f"{name}.tcl"
    log = out / f"{name}.log"
    script.write_text(SESSION.format(
        settings=args.settings.resolve(), corner=corner, design=DESIGN,
        netlist=(args.views / f"{DESIGN}.v").resolve(), spef=(args.views / f"{DESIGN}.spef").resolve(),
        sdc=sdc.resolve(), tree="set ::clock_tree_built 1\n" if source == "own" else ""))
    say(f"check: timing {mode} mode at {corner} with the {source} constraints")
    with open(log, "w") as handle:
        completed = subprocess.run([args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return name, completed.returncode, log


def parse(name, returncode, log):
    """Results, unconstrained endpoints and listed warnings of one session."""
    phase = "start"
    results = {}
    warnings = []
    errors = []
    unconstrained = 0
    for row in log.read_text(errors="replace").splitlines():
        if row.startswith("check: "):
            phase = row.split()[1]
            continue
        if row.startswith("result|"):
            kind, delay, group, slack, launch, start, end = row.split("|")[1:]
            results[(kind, CHECKS[delay], group)] = (float(slack), launch, start, end)
            continue
        if re.match(r"^(Error|\[ERROR)", row):
            errors.append(row)
        elif row.startswith("Warning"):
            if phase == "liberty" and row.startswith("Warning 1212"):
                continue
            black_box = re.search(r"module (\S+) not found", row)
            if phase == "netlist" and black_box and PHYSICAL_CELLS.match(black_box.group(1)):
                continue
            count = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", row)
            if count:
                unconstrained = int(count.group(1))
            warnings.append(f"{phase}: {row}")
    if returncode != 0:
        errors.append(f"the timer exited with {returncode}")
    if phase != "done":
        errors.append(f"the session stopped in its {phase} step")
    if errors:
        raise CheckError(f"{name}: timer error, see {log}:\n  " + "\n  ".join(errors[:10]))
    return results, unconstrained, warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="views folder with the netlist, SPEF and mode SDC")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints", help="the block's own constraints")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the report")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at once, one thread each")
    parser.add_argument("--timer", default="sta")
    args = parser.parse_args()

    try:
        run(args)
    except CheckError as error:
        say(f"check: FAIL {error}")
        sys.exit(1)


def run(args):
    # Find every input
    needed = [args.views / f"{DESIGN}.v", args.views / f"{DESIGN}.spef", args.settings]
    for mode in args.modes:
        needed += [args.views / f"{DESIGN}_{mode}.sdc", args.constraints / f"{DESIGN}_{mode}.sdc"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))

    # Refuse a view that needs Tcl or a file of the block's machine
    problems = []
    arrivals = {}
    for mode in args.modes:
        view = args.views / f"{DESIGN}_{mode}.sdc"
        for line, reason in plain_problems(view.read_text()):
            problems.append(f"{view}:{line}: {reason}")
        if not problems:
            arrivals[mode] = header_arrivals(view)
    if problems:
        for problem in problems:
            say(f"check: {problem}")
        raise CheckError(f"{len(problems)} lines of the views are no plain SDC")
    say("check: the views are plain SDC")

    # Time each mode and corner with the view and with the own constraints
    args.out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            jobs.append((mode, corner, "view", args.views / f"{DESIGN}_{mode}.sdc"))
            jobs.append((mode, corner, "own", args.constraints / f"{DESIGN}_{mode}.sdc"))
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        finished = list(pool.map(lambda job: session(args, *job, args.out), jobs))
    parsed = {name: parse(name, code, log) for name, code, log in finished}

    # Compare the two side by side
    table = [f"{'mode':<6} {'corner':<8} {'check':<6} {'clock':<11} {'paths':<9} {'view':>8} {'own':>8} {'diff':>8} {'latency':>8}  verdict"]
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            view, view_free, view_warnings = parsed[f"{mode}_{corner}_view"]
            own, own_free, own_warnings = parsed[f"{mode}_{corner}_own"]
            if set(view) != set(own):
                failures.append(f"{mode} {corner}: the path groups differ, view {sorted(set(view) - set(own))}, own {sorted(set(own) - set(view))}")
            for key in sorted(set(view) & set(own), key=lambda key: (CHECKS_ORDER[key[1]], key[2], KINDS.index(key[0]))):
                kind, check, group = key
                difference = view[key][0] - own[key][0]
                places = arrivals[mode].get(view[key][1] if group == "path delay" else group)
                shift = places["registers"][corner] - places["source"][corner] if places else None
                verdict = "ok"
                if kind == "internal" and abs(difference) > INTERNAL_TOLERANCE_PS:
                    verdict = "FAIL, register paths differ"
                elif kind in ("input", "output") and shift is not None:
                    sign = 1 if (kind == "input") == (check == "setup") else -1
                    low, high = sorted(sign * bound * shift for bound in PORT_BAND)
                    if not low - PORT_ALLOWANCE_PS <= difference <= high + PORT_ALLOWANCE_PS:
                        verdict = f"FAIL, expected about {sign * shift:+.1f}"
                if verdict != "ok":
                    failures.append(f"{mode} {corner} {check} {group} {kind}: view {view[key][0]:.1f}, own {own[key][0]:.1f} ps, {verdict}")
                arrival = f"{shift:.1f}" if shift is not None else "-"
                table.append(f"{mode:<6} {corner:<8} {check:<6} {group:<11} {kind:<9} {view[key][0]:>8.1f} {own[key][0]:>8.1f} {difference:>+8.1f} {arrival:>8}  {verdict}")
            for source, count, warnings in (("view", view_free, view_warnings), ("own", own_free, own_warnings)):
                table.append(f"{mode:<6} {corner:<8} {source} constraints: {count} unconstrained endpoints, {len(warnings)} warnings")
                table.extend(f"    {warning}" for warning in warnings)
            if view_free != own_free:
                failures.append(f"{mode} {corner}: {view_free} unconstrained endpoints with the view, {own_free} with the own constraints")
            extra = sorted(set(view_warnings) - set(own_warnings))
            if extra:
                failures.append(f"{mode} {corner}: {len(extra)} warnings with the view only, the first: {extra[0]}")

    report = args.out / "views_check.rpt"
    report.write_text("\n".join(table) + "\n" + "".join(f"FAIL {failure}\n" for failure in failures))
    for row in table:
        say(row)
    say(f"check: report {report}")
    if failures:
        for failure in failures:
            say(f"check: {failure}")
        raise CheckError(f"{len(failures)} differences between the views and the own constraints")
    say("check: PASS, the views read and agree with the own constraints")


CHECKS_ORDER = {"setup": 0, "hold": 1}

if __name__ == "__main__":
    main()
