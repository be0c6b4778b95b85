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
# 2.9 ps in their late arrival on revision A's tree and by up to 4.5 ps on
# revision C's (record r37), and the view rounds to 0.1 ps. A wrong
# reference moves a port by 29 ps or more. Both modes reach every register
# in the timer, so both take their reference from the same list.
PORT_TOLERANCE_PS = 5.0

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

puts "check: registers [clock seconds]"
source {{{registers}}}
set counts {{register {{0 0}} macro {{0 0}}}}
foreach entry [register_clock_pins] {{
    lassign $entry pin timed
    set kind [expr {{[get_property [$pin instance] ref_name] in $macro_masters ? "macro" : "register"}}]
    lassign [dict get $counts $kind] total untimed
    if {{!$timed}} {{
        puts "untimed|$kind|[get_full_name $pin]"
        incr untimed
    }}
    dict set counts $kind [list [incr total] $untimed]
}}
dict for {{kind values}} $counts {{
    puts "registers|$kind|[join $values |]"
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
        sdc=sdc.resolve(), registers=ROOT / "scripts" / "untimed_registers.tcl",
        tree="set ::clock_tree_built 1\n" if source == "own" else "",
        grade=f"read_sdc {{{args.grade.resolve()}}}\n" if source == "own" else ""))
    say(f"check: timing {mode} mode at {corner} with the {source} constraints")
    with open(log, "w") as handle:
        completed = subprocess.run([args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    say(f"check: {name} ended with {completed.returncode}")
    return name, completed.returncode, log


def parse(name, returncode, log, references):
    """Worst slack by kind, check and clock pair, unconstrained endpoints, listed warnings, Liberty files and
    register counts of one session."""
    phase = "start"
    results = {}
    warnings = []
    errors = []
    libraries = []
    unconstrained = 0
    registers = {}
    untimed = {}
    for row in log.read_text(errors="replace").splitlines():
        if row.startswith("check: "):
            phase = row.split()[1]
            continue
        if row.startswith("library|"):
            libraries.append(row.split("|")[1])
            continue
        if row.startswith("registers|"):
            fields = row.split("|")[1:]
            if len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
                errors.append(f"unreadable register count {row}")
                continue
            registers[fields[0]] = (int(fields[1]), int(fields[2]))
            continue
        if row.startswith("untimed|"):
            fields = row.split("|")[1:]
            if len(fields) != 2:
                errors.append(f"unreadable untimed register {row}")
                continue
            untimed.setdefault(fields[0], []).append(fields[1])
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
    elif set(registers) != {"register", "macro"}:
        errors.append("no count of the registers and macros that no clock reaches")
    elif registers["register"][0] == 0:
        errors.append("no register found in the netlist")
    for kind, (total, count) in registers.items():
        if count != len(untimed.get(kind, [])):
            errors.append(f"{count} untimed {kind} clock pins counted, {len(untimed.get(kind, []))} listed")
    if errors:
        raise CheckError(f"{name}: timer error, see {log}:\n  " + "\n  ".join(errors[:10]))
    return results, unconstrained, warnings, libraries, (registers, untimed)


def listed_warnings(warnings):
    """Warnings for the report, those that differ only in the object they name counted once."""
    groups = {}
    for warning in warnings:
        key = re.sub(r" on (pin|port) \S+\.?$", "", warning)
        groups.setdefault(key, []).append(warning)
    for key, members in groups.items():
        yield members[0] if len(members) == 1 else f"{members[0]} ({len(members)} such warnings)"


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
            view, view_free, view_warnings, view_libraries, view_clocked = parsed[f"{mode}_{corner}_view"]
            own, own_free, own_warnings, own_libraries, own_clocked = parsed[f"{mode}_{corner}_own"]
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
                tolerance = INTERNAL_TOLERANCE_PS if kind == "internal" else PORT_TOLERANCE_PS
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
                table.extend(f"    {warning}" for warning in listed_warnings(warnings))

            # Every register and macro must see its active clock edge
            for source, (totals, pins) in (("view", view_clocked), ("own", own_clocked)):
                counts = ", ".join(f"{totals[kind][1]} of {totals[kind][0]} {kind}s untimed" for kind in ("register", "macro"))
                table.append(f"{mode:<6} {corner:<8} {source} constraints: {counts}")
                if any(count for total, count in totals.values()):
                    first = next(pin for kind in ("register", "macro") for pin in pins.get(kind, []))
                    where = "view" if source == "view" else "own constraints"
                    failures.append(f"{mode} {corner}: {counts} with the {where}, the first {first}")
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
        raise CheckError(f"{len(failures)} failures, differences from the own constraints or registers that no clock reaches")
    say("check: PASS, the views read alone, reach every register and time every path group as the own constraints do")


if __name__ == "__main__":
    main()
