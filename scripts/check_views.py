#!/usr/bin/env python3
# Timer check of the rcfe hand-off SDC views

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sdc_views import CORNERS, Command, TranslateError, plain_problems, split_script  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
DESIGN = "rcfe"
MODES = ("func", "shift")
KINDS = ("all", "internal", "input", "output", "through")
CHECKS = {"max": "setup", "min": "hold"}
CHECKS_ORDER = {"setup": 0, "hold": 1}
VIEW_NAME = DESIGN + "_{mode}_{corner}.sdc"

# Register-to-register slack must agree to the timer's rounding
INTERNAL_TOLERANCE_PS = 0.05

# A port path may differ by the choice of the reference register, which the
# router's session and the timer each make from their own list of sinks. The
# registers within 0.05 ps of the mean at the slow corner differ by up to
# 2.9 ps in their late arrival, and the view rounds to 0.1 ps. A wrong
# reference moves a port by 29 ps or more.
# In shift mode the open timer passes no clock edge through a clock gate
# whose test enable is held at 1, so it leaves the registers behind the gates
# untimed and takes its reference from the others, while the views take it
# from all registers as the router and sign-off do. On release 1.2's layout
# the two differ by up to 8.7 ps, so shift-mode ports, whose budgets are
# 3,000 ps, get 10 ps.
PORT_TOLERANCE_PS = {"func": 3.0, "shift": 10.0}

# Timer sessions at once, one thread each
MAXIMUM_JOBS = 4

# Cells without timing that the routed netlist holds
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+$")

SESSION = """\
source {{{settings}}}
puts "check: liberty [clock seconds]"
foreach file [concat $lib_files({corner}) $macro_libs] {{
    puts "library|[file tail $file]"
    read_liberty $file
}}

puts "check: netlist [clock seconds]"
read_verilog {{{netlist}}}
link_design {design}
read_spef {{{spef}}}

puts "check: constraints [clock seconds]"
{tree}{grade}read_sdc {{{sdc}}}

# Read the parasitics again, because a port load set after them is timed wrongly until then
read_spef {{{spef}}}

puts "check: timing [clock seconds]"
proc clock_name {{clock}} {{
    expr {{$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}}
}}
proc report_worst {{kind delay count args}} {{
    set worst {{}}
    set seen {{}}
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {{*}}$args] {{
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [$path target_clk]]
        set delayed [$path is_path_delay]
        dict incr seen $capture
        if {{$kind in {{internal output}} && [get_property $start is_port]}} {{
            continue
        }}
        if {{$kind in {{internal input}} && [get_property $end is_port]}} {{
            continue
        }}
        set group [list $launch $capture $delayed]
        if {{![dict exists $worst $group]}} {{
            dict set worst $group [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
        }}
    }}
    dict for {{capture number}} $seen {{
        set found [llength [lsearch -all -index 1 [dict keys $worst] $capture]]
        if {{$kind ne "all" && !$found && $number >= $count}} {{
            error "check: the worst $count paths of $capture are none of kind $kind"
        }}
    }}
    dict for {{group values}} $worst {{
        puts "result|$kind|$delay|[join $group |]|[join $values |]"
    }}
}}
foreach delay {{max min}} {{
    report_worst all $delay 1
    report_worst internal $delay 500 -from [all_registers -clock_pins]
    report_worst input $delay 500 -from [all_inputs]
    report_worst output $delay 500 -to [all_outputs]
    report_worst through $delay 1 -from [all_inputs] -to [all_outputs]
}}

puts "check: setup [clock seconds]"
check_setup -verbose
puts "check: done [clock seconds]"
"""


class CheckError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def view_header(path):
    """Corner, Liberty files and {reference clock: clock} from the header of a view."""
    corner = None
    libraries = []
    references = {}
    in_table = False
    for row in Path(path).read_text().splitlines():
        if not row.startswith("#"):
            break
        parts = row[1:].split()
        if len(parts) == 2 and parts[0] == "corner":
            corner = parts[1]
        elif len(parts) == 2 and parts[0] == "liberty":
            libraries.append(parts[1])
        elif parts[:3] == ["reference", "clock", "clock"]:
            in_table = True
        elif in_table and len(parts) == 4:
            references[parts[0]] = parts[1]
        else:
            in_table = False
    return corner, libraries, references


def virtual_clocks(path):
    """Names of the clocks that a view creates without a source object."""
    names = []
    for item in split_script(Path(path).read_text()):
        if isinstance(item, Command) and item.name == "create_clock" and not item.words[-1].startswith("["):
            if "-name" not in item.words:
                raise CheckError(f"{path}:{item.line}: a virtual clock without a name")
            names.append(item.words[item.words.index("-name") + 1])
    return names


def session(args, mode, corner, source, sdc, out):
    name = f"{mode}_{corner}_{source}"
    script = out / f"{name}.tcl"
    log = out / f"{name}.log"
    script.write_text(SESSION.format(
        settings=args.settings.resolve(), corner=corner, design=DESIGN,
        netlist=(args.views / f"{DESIGN}.v").resolve(), spef=(args.views / f"{DESIGN}.spef").resolve(),
        sdc=sdc.resolve(), tree="set ::clock_tree_built 1\n" if source == "own" else "",
        grade=f"read_sdc {{{args.grade.resolve()}}}\n" if source == "own" else ""))
    say(f"check: timing {mode} mode at {corner} with the {source} constraints")
    with open(log, "w") as handle:
        completed = subprocess.run([args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    say(f"check: {name} ended with {completed.returncode}")
    return name, completed.returncode, log


def parse(name, returncode, log, references):
    """Worst slack by kind, check and clock pair, unconstrained endpoints, listed warnings and Liberty files of one session."""
    phase = "start"
    results = {}
    warnings = []
    errors = []
    libraries = []
    unconstrained = 0
    for row in log.read_text(errors="replace").splitlines():
        if row.startswith("check: "):
            phase = row.split()[1]
            continue
        if row.startswith("library|"):
            libraries.append(row.split("|")[1])
            continue
        if row.startswith("result|"):
            fields = row.split("|")[1:]
            if len(fields) != 8:
                errors.append(f"unreadable result line {row}")
                continue
            kind, delay, launch, capture, delayed, slack, start, end = fields
            if delayed == "1":
                group = "path delay"
            elif kind == "all":
                group = references.get(capture, capture)
            else:
                group = f"{references.get(launch, launch)}>{references.get(capture, capture)}"
            key = (kind, CHECKS[delay], group)
            if key not in results or float(slack) < results[key][0]:
                results[key] = (float(slack), start, end)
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
    return results, unconstrained, warnings, libraries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="views folder with the netlist, SPEF and SDC views")
    parser.add_argument("--view-name", default=VIEW_NAME,
                        help="file name of the view of a mode and corner; without {corner} one view serves every corner")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints", help="the block's own constraints")
    parser.add_argument("--grade", type=Path, required=True,
                        help="the speed grade's constraint file, which the own constraints read first")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the report")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=MAXIMUM_JOBS, help=f"timer sessions at once, at most {MAXIMUM_JOBS}")
    parser.add_argument("--timer", default="sta")
    args = parser.parse_args()

    try:
        run(args)
    except (CheckError, TranslateError) as error:
        say(f"check: FAIL {error}")
        sys.exit(1)


def run(args):
    per_corner = "{corner}" in args.view_name
    views = {(mode, corner): args.views / args.view_name.format(mode=mode, corner=corner)
             for mode in args.modes for corner in args.corners}

    # Find every input
    needed = [args.views / f"{DESIGN}.v", args.views / f"{DESIGN}.spef", args.settings, args.grade]
    needed += [args.constraints / f"{DESIGN}_{mode}.sdc" for mode in args.modes]
    needed += sorted(set(views.values()))
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))

    # Refuse a view that needs Tcl or a file of the block's machine
    problems = []
    for view in sorted(set(views.values())):
        for line, reason in plain_problems(view.read_text()):
            problems.append(f"{view}:{line}: {reason}")
    if problems:
        for problem in problems:
            say(f"check: {problem}")
        raise CheckError(f"{len(problems)} lines of the views are no plain SDC")
    say("check: the views are plain SDC")

    # Read each view's corner, Liberty files and reference clocks
    headers = {}
    for (mode, corner), view in views.items():
        named, libraries, references = view_header(view)
        if per_corner and (named != corner or not libraries):
            raise CheckError(f"{view} names the corner {named} and {len(libraries)} Liberty files, not the {corner} corner and its Liberty")
        if not per_corner and named is not None:
            raise CheckError(f"{view} is of the {named} corner and can't serve every corner")
        unknown = [name for name in virtual_clocks(view) if name not in references]
        if unknown:
            raise CheckError(f"{view} creates virtual clocks that its header doesn't tie to a clock: {', '.join(unknown)}")
        headers[mode, corner] = (libraries, references)
        say(f"check: {view.name} for {mode} mode at {corner}, "
            f"{len(references)} reference clocks{'' if per_corner else ', taken for every corner'}")

    # Time each mode and corner with the view and with the own constraints
    args.out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            jobs.append((mode, corner, "view", views[mode, corner]))
            jobs.append((mode, corner, "own", args.constraints / f"{DESIGN}_{mode}.sdc"))
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, MAXIMUM_JOBS))) as pool:
        finished = list(pool.map(lambda job: session(args, *job, args.out), jobs))
    parsed = {}
    for (mode, corner, source, sdc), (name, code, log) in zip(jobs, finished):
        parsed[name] = parse(name, code, log, headers[mode, corner][1] if source == "view" else {})

    # Compare the two side by side
    table = [f"{'mode':<6} {'corner':<8} {'check':<6} {'clocks':<17} {'paths':<9} {'view':>8} {'own':>8} {'diff':>8}  verdict"]
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            view, view_free, view_warnings, view_libraries = parsed[f"{mode}_{corner}_view"]
            own, own_free, own_warnings, own_libraries = parsed[f"{mode}_{corner}_own"]
            libraries = headers[mode, corner][0]
            if libraries and libraries != view_libraries:
                failures.append(f"{mode} {corner}: the view names the Liberty files {libraries}, the timer read {view_libraries}")
            for key in sorted(set(view) | set(own), key=lambda key: (CHECKS_ORDER[key[1]], KINDS.index(key[0]), key[2])):
                kind, check, group = key
                if key not in view or key not in own:
                    where = "view" if key not in view else "own constraints"
                    failures.append(f"{mode} {corner} {check} {kind} {group}: no path with the {where}")
                    table.append(f"{mode:<6} {corner:<8} {check:<6} {group:<17} {kind:<9} "
                                 f"{view[key][0] if key in view else float('nan'):>8.1f} {own[key][0] if key in own else float('nan'):>8.1f} {'':>8}  FAIL, missing")
                    continue
                difference = view[key][0] - own[key][0]
                tolerance = INTERNAL_TOLERANCE_PS if kind == "internal" else PORT_TOLERANCE_PS[mode]
                verdict = "ok"
                if abs(difference) > tolerance:
                    verdict = f"FAIL, over {tolerance:g} ps"
                    failures.append(f"{mode} {corner} {check} {kind} {group}: view {view[key][0]:.1f}, own {own[key][0]:.1f} ps "
                                    f"({view[key][1]} to {view[key][2]} against {own[key][1]} to {own[key][2]})")
                table.append(f"{mode:<6} {corner:<8} {check:<6} {group:<17} {kind:<9} {view[key][0]:>8.1f} {own[key][0]:>8.1f} {difference:>+8.1f}  {verdict}")
            for kind in KINDS:
                if not any(key[0] == kind for key in set(view) | set(own)):
                    table.append(f"{mode:<6} {corner:<8} no {kind} paths with either")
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
    say("check: PASS, the views read alone and time every path group as the own constraints do")


if __name__ == "__main__":
    main()
