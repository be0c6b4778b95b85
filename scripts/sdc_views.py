#!/usr/bin/env python3
# Plain SDC views of the rcfe constraints

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Commands a plain view may hold, and the object queries inside them
SDC_COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_input_transition",
    "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}

# The flow's clock tree switch, the one condition the constraints test
TREE_CONDITION = "[info exists ::clock_tree_built] && $::clock_tree_built"
HELPER_NAME = "sdc.tcl"
VARIABLE = re.compile(r"^\$(::)?(\w+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
EXPANDED_VARIABLE = re.compile(r"^\{\*\}\$(\w+)$")


class TranslateError(Exception):
    pass


class Command:
    def __init__(self, words, line):
        self.words = words
        self.line = line

    @property
    def name(self):
        return self.words[0]


class Comment:
    def __init__(self, text, line):
        self.text = text
        self.line = line


class Blank:
    def __init__(self, line):
        self.line = line


class Scanner:
    """Tcl words, as far as constraint files use them."""

    def __init__(self, text, first_line=1):
        self.text = text
        self.position = 0
        self.line = first_line

    def peek(self, offset=0):
        index = self.position + offset
        return self.text[index] if index < len(self.text) else ""

    def step(self):
        if self.peek() == "\n":
            self.line += 1
        self.position += 1

    def fail(self, reason):
        raise TranslateError(f"line {self.line}: {reason}")

    def braced(self):
        depth = 0
        while True:
            character = self.peek()
            if not character:
                self.fail("unbalanced braces")
            if character == "\\":
                self.step()
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    self.step()
                    return
            self.step()

    def bracketed(self):
        self.step()
        while True:
            character = self.peek()
            if not character:
                self.fail("unbalanced brackets")
            if character == "]":
                self.step()
                return
            if character == "[":
                self.bracketed()
            elif character == "{":
                self.braced()
            elif character == '"':
                self.quoted()
            else:
                if character == "\\":
                    self.step()
                self.step()

    def quoted(self):
        self.step()
        while True:
            character = self.peek()
            if not character:
                self.fail("unbalanced quotes")
            if character == '"':
                self.step()
                return
            if character == "[":
                self.bracketed()
            else:
                if character == "\\":
                    self.step()
                self.step()

    def word(self):
        start = self.position
        if self.text.startswith("{*}", self.position) and self.peek(3) not in ("", " ", "\t", "\n", ";"):
            self.position += 3
        if self.peek() == "{":
            self.braced()
        elif self.peek() == '"':
            self.quoted()
        else:
            while self.peek() and self.peek() not in " \t\n;":
                if self.peek() == "[":
                    self.bracketed()
                elif self.peek() == "\\":
                    if self.peek(1) == "\n":
                        break
                    self.step()
                    self.step()
                else:
                    self.step()
        if self.peek() not in ("", " ", "\t", "\n", ";", "\\"):
            self.fail(f"extra characters after the word {self.text[start:self.position]}")
        return self.text[start:self.position]

    def command(self):
        line = self.line
        words = []
        while True:
            character = self.peek()
            if character in (" ", "\t"):
                self.step()
            elif character == "\\" and self.peek(1) == "\n":
                self.step()
                self.step()
            elif character in ("", "\n", ";"):
                if character:
                    self.step()
                return Command(words, line)
            else:
                words.append(self.word())

    def items(self):
        result = []
        at_line_start = True
        while self.peek():
            character = self.peek()
            if character == "\n":
                if at_line_start:
                    result.append(Blank(self.line))
                at_line_start = True
                self.step()
            elif character in " \t":
                self.step()
            elif character == "#":
                line = self.line
                end = self.text.find("\n", self.position)
                end = len(self.text) if end < 0 else end
                comment = self.text[self.position:end]
                if comment.endswith("\\"):
                    self.fail("a comment continued onto the next line")
                result.append(Comment(comment, line))
                self.position = end
                at_line_start = False
            else:
                command = self.command()
                if command.words:
                    result.append(command)
                at_line_start = True
        return result


def split_script(text, first_line=1):
    """Commands, comments and blank lines of a Tcl script."""
    return Scanner(text, first_line).items()


def unbrace(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return word


def bracket_commands(word):
    """Names of the commands called inside brackets of a word, nested ones included."""
    names = []
    scanner = Scanner(word)
    while scanner.peek():
        character = scanner.peek()
        if character == "{":
            scanner.braced()
        elif character == "[":
            start = scanner.position
            scanner.bracketed()
            inner = [item for item in split_script(word[start + 1:scanner.position - 1]) if isinstance(item, Command)]
            if len(inner) != 1:
                names.append("(not one command)")
                continue
            names.append(inner[0].name)
            for part in inner[0].words[1:]:
                names.extend(bracket_commands(part))
        else:
            if character == "\\":
                scanner.step()
            scanner.step()
    return names


def plain_problems(text):
    """Lines of a view that a timer without Tcl or the helper cannot read, as (line, reason)."""
    problems = []
    try:
        items = split_script(text)
    except TranslateError as error:
        return [(0, str(error))]
    for item in items:
        if not isinstance(item, Command):
            continue
        where = item.line
        if item.name == "source":
            problems.append((where, f"sources {' '.join(item.words[1:])}"))
            continue
        for word in item.words:
            if "{*}" in word:
                problems.append((where, f"expands a list with {{*}} in {word}"))
            elif "$" in word:
                problems.append((where, f"uses a Tcl variable in {word}"))
        if item.name not in SDC_COMMANDS:
            problems.append((where, f"{item.name} is no SDC command"))
        for word in item.words[1:]:
            for name in bracket_commands(word):
                if name not in SDC_QUERIES:
                    problems.append((where, f"{name} is no SDC object query"))
    return problems


# Fields of a clock arrival report, after the clock's name
ARRIVAL_FIELDS = {
    "ps": "mean",
    "source_ps": "source",
    "source_early_ps": "source_early",
    "source_late_ps": "source_late",
    "reference_early_ps": "reference_early",
    "reference_late_ps": "reference_late",
    "reference_pin": "reference_pin",
}
ARRIVAL_FIELD = re.compile(r"(\w+?)_(" + "|".join(sorted(ARRIVAL_FIELDS, key=len, reverse=True)) + ")")

# Virtual clocks that carry the port budgets, by the direction of the port
REFERENCE_SUFFIX = {"set_input_delay": "inputs", "set_output_delay": "outputs"}


def reference_clock(clock, command_name):
    return f"{clock}_{REFERENCE_SUFFIX[command_name]}"


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_report(path, mode, corner):
    """Liberty files and {clock: {field: value}} of one clock arrival report."""
    if not path.is_file():
        raise TranslateError(f"no clock arrival report {path}")
    libraries = []
    clocks = {}
    header = {}
    for count, row in enumerate(path.read_text().splitlines(), 1):
        parts = row.split()
        if len(parts) != 2:
            raise TranslateError(f"{path}:{count}: unreadable line '{row}'")
        key, value = parts
        if key in ("mode", "corner"):
            header[key] = value
            continue
        if key == "liberty":
            libraries.append(value)
            continue
        match = ARRIVAL_FIELD.fullmatch(key)
        if not match:
            raise TranslateError(f"{path}:{count}: unknown field {key}")
        clock, field = match.group(1), ARRIVAL_FIELDS[match.group(2)]
        if field != "reference_pin":
            try:
                value = float(value)
            except ValueError:
                raise TranslateError(f"{path}:{count}: {key} is no number")
        clocks.setdefault(clock, {})[field] = value
    if header != {"mode": mode, "corner": corner}:
        raise TranslateError(f"{path} is not of {mode} mode at {corner}")
    if not libraries:
        raise TranslateError(f"{path} names no Liberty file, so it is older than the views: run flow/clock_arrival.tcl again")
    for clock, fields in clocks.items():
        missing = sorted(set(ARRIVAL_FIELDS.values()) - set(fields))
        if missing:
            raise TranslateError(f"{path}: {clock} lacks {', '.join(missing)}, so the report is older than the views: run flow/clock_arrival.tcl again")
        if fields["mean"] <= 0.0:
            raise TranslateError(f"{path}: {clock} arrives at {fields['mean']} ps, so the clock had no tree")
        if not fields["reference_early"] <= fields["reference_late"] or not fields["source_early"] <= fields["source_late"]:
            raise TranslateError(f"{path}: {clock} arrives early after its late arrival")
    return libraries, clocks


def read_arrivals(reports, mode):
    """{corner: (Liberty files, {clock: fields})} from the clock arrival reports of one mode."""
    arrivals = {}
    for corner in CORNERS:
        arrivals[corner] = read_report(Path(reports) / f"clock_arrival_{mode}_{corner}.rpt", mode, corner)
    names = {corner: set(clocks) for corner, (libraries, clocks) in arrivals.items()}
    if len({frozenset(clocks) for clocks in names.values()}) != 1:
        raise TranslateError(f"the {mode} mode reports give other clocks at other corners: {names}")
    return arrivals


def reference_latency(fields, suffix):
    """(early, late) source latency of a port reference clock.

    The own budgets count from the reference register, late for setup and
    early for hold. A capture clock is early for setup, so an output clock
    holds the late arrival as early. The own runs also credit the common path
    before a generated clock's source pin to its inputs, so an input clock
    gives back that pessimism, which is zero for a clock defined at a port.
    """
    if suffix == "outputs":
        return fields["reference_late"], fields["reference_early"]
    credit = fields["source_late"] - fields["source_early"]
    return fields["reference_early"] + credit, fields["reference_late"] - credit


class Translator:
    def __init__(self, source, clocks, numbers=None):
        self.source = source
        self.arrivals = clocks
        self.arrival_clocks = {}
        self.collections = {}
        self.numbers = dict(numbers or {})
        self.clocks = []
        self.sources = {}
        self.waveforms = {}
        self.uncertainties = {}
        self.helper_sourced = False

    def fail(self, command, reason):
        raise TranslateError(f"{self.source}:{command.line}: {reason}: {' '.join(command.words)}")

    def expand(self, command):
        """Words of a command with the flow's variables put in, checked for plain SDC."""
        words = []
        for word in command.words:
            expanded = EXPANDED_VARIABLE.match(word)
            plain = VARIABLE.match(word)
            if expanded:
                name = expanded.group(1)
                if name not in self.arrival_clocks:
                    self.fail(command, f"{{*}}${name} is not a clock arrival")
                if command.name not in REFERENCE_SUFFIX:
                    self.fail(command, f"a clock arrival in {command.name}, not in an input or output delay")
                words.extend(["-clock", reference_clock(self.arrival_clocks[name], command.name)])
            elif plain and not plain.group(1) and plain.group(2) in self.numbers:
                words.append(self.numbers[plain.group(2)])
            elif plain:
                name = plain.group(2)
                if plain.group(1) or name not in self.collections:
                    self.fail(command, f"${name} is no port collection set above")
                words.append(self.collections[name])
            elif "$" in word or "{*}" in word:
                self.fail(command, f"can't translate the variable in {word}")
            else:
                words.append(word)
        if words[0] not in SDC_COMMANDS:
            self.fail(command, f"{words[0]} is no SDC command")
        for word in words[1:]:
            for name in bracket_commands(word):
                if name not in SDC_QUERIES:
                    self.fail(command, f"{name} is no SDC object query")
        if words[0] in ("create_clock", "create_generated_clock"):
            self.clock(command, words)
        if words[0] == "set_clock_uncertainty":
            target = re.fullmatch(r"\[get_clocks \{?(\w+)\}?\]", words[-1])
            if target:
                self.uncertainties.setdefault(target.group(1), []).append(words[1:-1])
        return words

    def clock(self, command, words):
        """Record a clock's name, source object and waveform."""
        source = re.fullmatch(r"\[get_(port|pin)s \{?([^\s{}\[\]]+)\}?\]", words[-1])
        if "-name" not in words or not source:
            self.fail(command, "a clock needs a name and one port or pin")
        clock = words[words.index("-name") + 1]
        if any(clock == reference_clock(other, name) for other in self.clocks for name in REFERENCE_SUFFIX):
            self.fail(command, f"{clock} is the name of a port reference clock")
        self.clocks.append(clock)
        self.sources[clock] = f"{source.group(1)} {source.group(2)}"

        def option(name):
            return unbrace(words[words.index(name) + 1]).split() if name in words else None

        try:
            if words[0] == "create_clock":
                period = float(option("-period")[0])
                waveform = [float(edge) for edge in option("-waveform") or [0.0, period / 2]]
            else:
                master = re.fullmatch(r"\[get_(port|pin)s \{?([^\s{}\[\]]+)\}?\]", words[words.index("-source") + 1])
                masters = [name for name, place in self.sources.items()
                           if master and place == f"{master.group(1)} {master.group(2)}"]
                if len(masters) != 1 or not option("-edges") or set(words) & {"-divide_by", "-multiply_by", "-edge_shift"}:
                    self.fail(command, "a generated clock here needs -edges from the source of one clock above")
                base_period, (base_rise, base_fall) = self.waveforms[masters[0]]

                def edge(index):
                    cycle, rising = divmod(index - 1, 2)
                    return cycle * base_period + (base_fall if rising else base_rise)

                edges = [edge(int(index)) for index in option("-edges")]
                if len(edges) != 3:
                    self.fail(command, "-edges needs three edges")
                period, waveform = edges[2] - edges[0], edges[:2]
        except (TypeError, ValueError, IndexError):
            self.fail(command, "can't read the clock's period or waveform")
        self.waveforms[clock] = (period, waveform)

    def command(self, command):
        """Translated commands of one original command; empty where it only sets up the flow."""
        name = command.name
        if name == "source":
            if len(command.words) != 2 or Path(command.words[1]).name != HELPER_NAME:
                self.fail(command, "only the clock arrival helper may be sourced")
            self.helper_sourced = True
            return []
        if name == "set":
            return self.assignment(command)
        if name == "if":
            return self.tree_switch(command)
        if name not in SDC_COMMANDS:
            self.fail(command, f"{name} is no SDC command")
        return [self.expand(command)]

    def assignment(self, command):
        if len(command.words) != 3:
            self.fail(command, "set takes a name and one value here")
        variable, value = command.words[1], command.words[2]
        if variable in self.arrival_clocks or variable in self.collections or variable in self.numbers:
            self.fail(command, f"${variable} is set twice")
        arrival = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
        if arrival:
            if not self.helper_sourced:
                self.fail(command, "at_mean_arrival before the helper is sourced")
            if arrival.group(1) not in self.clocks:
                self.fail(command, f"{arrival.group(1)} is no clock created above")
            self.arrival_clocks[variable] = arrival.group(1)
            return []
        queries = bracket_commands(value)
        single = value.startswith("[") and value.endswith("]") and len(split_script(value)) == 1
        if single and queries and all(name in SDC_QUERIES for name in queries) and "$" not in value:
            self.collections[variable] = value
            return []
        self.fail(command, "can't translate this assignment")

    def tree_switch(self, command):
        if len(command.words) != 3 or unbrace(command.words[1]).strip() != TREE_CONDITION:
            self.fail(command, "the only condition allowed is the clock tree switch")
        body = split_script(unbrace(command.words[2]), command.line)
        result = []
        for item in body:
            if isinstance(item, Blank):
                continue
            if not isinstance(item, Command):
                self.fail(command, "the clock tree switch holds commands only")
            if item.name != "set_propagated_clock":
                self.fail(item, "the clock tree switch may only propagate clocks")
            result.extend(self.command(item))
        return result

    def references(self, clock):
        """Commands of the two port reference clocks of one clock."""
        if clock not in self.arrivals:
            raise TranslateError(f"{self.source}: no arrival of {clock} in the reports")
        period, waveform = self.waveforms[clock]
        result = []
        for suffix in ("inputs", "outputs"):
            name = f"{clock}_{suffix}"
            early, late = reference_latency(self.arrivals[clock], suffix)
            definition = ["create_clock", "-name", name, "-period", number(period)]
            if waveform != [0.0, period / 2]:
                definition += ["-waveform", "{" + " ".join(map(number, waveform)) + "}"]
            result.append(definition)
            for options in self.uncertainties.get(clock, []):
                result.append(["set_clock_uncertainty", *options, f"[get_clocks {name}]"])
            result.append(["set_clock_latency", "-source", "-early", f"{early:.1f}", f"[get_clocks {name}]"])
            result.append(["set_clock_latency", "-source", "-late", f"{late:.1f}", f"[get_clocks {name}]"])
        return result


def paragraphs(items):
    group = []
    for item in items:
        if isinstance(item, Blank):
            if group:
                yield group
            group = []
        else:
            group.append(item)
    if group:
        yield group


REFERENCE_COMMENT = [
    "# Port reference clocks",
    "# The header derives their latencies. An output clock holds the late",
    "# arrival as early, because a capturing clock is early for setup.",
]


def read_grade(grade_path):
    """Numbers of the speed grade's constraint file, which sets variables only."""
    numbers = {}
    try:
        items = split_script(Path(grade_path).read_text())
    except (OSError, TranslateError) as error:
        raise TranslateError(f"{grade_path}: {error}")
    for item in items:
        if not isinstance(item, Command):
            continue
        if item.name != "set" or len(item.words) != 3 or not NUMBER.match(item.words[2]):
            raise TranslateError(f"{grade_path}:{item.line}: a speed grade file sets numbers only: {' '.join(item.words)}")
        if item.words[1] in numbers:
            raise TranslateError(f"{grade_path}:{item.line}: ${item.words[1]} is set twice")
        numbers[item.words[1]] = item.words[2]
    if not numbers:
        raise TranslateError(f"{grade_path}: no number is set")
    return numbers


def translate(source_path, clocks, numbers=None):
    """Title and body of the plain view of one constraint file at one corner, each command with its original, and the translator."""
    try:
        items = split_script(Path(source_path).read_text())
    except TranslateError as error:
        raise TranslateError(f"{source_path}: {error}")
    if not items or not isinstance(items[0], Comment) or items[0].line != 1:
        raise TranslateError(f"{source_path}: the first line is no title")
    translator = Translator(source_path, clocks, numbers)
    output = []
    pairs = []
    for group in paragraphs(items[1:]):
        kept = []
        translated = 0
        helper = False
        assignments = []
        for item in group:
            if isinstance(item, Comment):
                kept.append(item.text)
                continue
            helper = helper or item.name == "source"
            if item.name == "set" and re.fullmatch(r"\[at_mean_arrival \w+\]", item.words[-1]):
                assignments.append(item)
            for words in translator.command(item):
                pairs.append((item, words))
                kept.append(" ".join(words))
                translated += 1

        # Replace the helper's paragraph by the port reference clocks
        if helper:
            if translated:
                raise TranslateError(f"{source_path}:{group[0].line}: timing commands beside the helper")
            for position, assignment in enumerate(assignments):
                clock = translator.arrival_clocks[assignment.words[1]]
                output.append("")
                output.extend(REFERENCE_COMMENT if position == 0 else [f"# Same for {clock}"])
                for words in translator.references(clock):
                    pairs.append((assignment, words))
                    output.append(" ".join(words))
            continue

        # Drop paragraphs of variables alone
        if not translated and any(isinstance(item, Command) for item in group):
            continue
        output.append("")
        output.extend(kept)

    if translator.arrival_clocks and not translator.helper_sourced:
        raise TranslateError(f"{source_path}: clock arrivals without the helper")
    for clock in translator.clocks:
        if clock not in clocks:
            raise TranslateError(f"{source_path}: no arrival of {clock} in the reports")
    for clock in clocks:
        if clock not in translator.clocks:
            raise TranslateError(f"{source_path}: the reports give {clock}, which this mode does not create")
    return items[0].text, output, pairs, translator


def verify(source_path, view_text, pairs):
    """Check the written view command by command against the original."""
    view_commands = [item for item in split_script(view_text) if isinstance(item, Command)]
    if len(view_commands) != len(pairs):
        raise TranslateError(f"{source_path}: {len(pairs)} commands expected in the view, {len(view_commands)} written")
    for written, (original, words) in zip(view_commands, pairs):
        if written.words != words:
            raise TranslateError(f"{source_path}:{original.line}: the view has '{' '.join(written.words)}' for it")
    problems = plain_problems(view_text)
    if problems:
        line, reason = problems[0]
        raise TranslateError(f"{source_path}: the view's line {line} {reason}")
    originals = [item for item in split_script(Path(source_path).read_text()) if isinstance(item, Command)]
    covered = {original.line for original, words in pairs}
    for original in originals:
        arrival = original.name == "set" and "at_mean_arrival" in original.words[-1]
        if original.name in ("source", "set", "if") and not arrival:
            continue
        if original.line not in covered:
            raise TranslateError(f"{source_path}:{original.line}: no counterpart in the view")
    return len(view_commands)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.ljust(width) if column < 2 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(("#   " + "  ".join(cells)).rstrip())
    return lines


def header_lines(source_name, mode, corner, libraries, translator, grade_name):
    references = [["reference clock", "clock", "early", "late"]]
    arrivals = [["clock", "at", "early", "late", "mean"]]
    for clock in sorted(translator.arrivals, key=lambda name: (name != "clk", name)):
        fields = translator.arrivals[clock]
        if any(name == clock for name in translator.arrival_clocks.values()):
            for suffix in ("inputs", "outputs"):
                early, late = reference_latency(fields, suffix)
                references.append([f"{clock}_{suffix}", clock, f"{early:.1f}", f"{late:.1f}"])
        arrivals.append([clock, "registers", "", "", f"{fields['mean']:.1f}"])
        arrivals.append([clock, f"reference {fields['reference_pin']}", f"{fields['reference_early']:.1f}",
                         f"{fields['reference_late']:.1f}", f"{(fields['reference_early'] + fields['reference_late']) / 2:.1f}"])
        arrivals.append([clock, translator.sources[clock], f"{fields['source_early']:.1f}",
                         f"{fields['source_late']:.1f}", f"{fields['source']:.1f}"])
    return [
        "#",
        f"# Hand-off view of {source_name} at the {corner} corner, written by",
        f"# scripts/sdc_views.py from it, the speed grade's {grade_name} and the",
        f"# {mode} mode clock arrival report of flow/clock_arrival.tcl at that",
        "# corner. Do not edit it: change the constraints and write the views again.",
        "#",
        f"# corner {corner}",
        "# netlist rcfe.v",
        "# parasitics rcfe.spef",
        *[f"# liberty {library}" for library in libraries],
        "#",
        "# Read it with the netlist and parasitics of the same views folder and",
        "# the Liberty files above, which are the kit's cells and the macros.",
        "# Clocks are propagated. Every port budget counts from a virtual clock",
        "# whose source latency is the arrival of its clock at the reference",
        "# register, the register nearest the mean arrival, from which the block's",
        "# own runs count the same budget. Read alone, this view therefore gives",
        "# the ports the slack of the block's own runs. An input clock takes the",
        "# register's early and late arrivals as its early and late latency, and",
        "# an output clock takes them the other way round, because a capturing",
        "# clock is early for setup and late for hold. The inputs of a generated",
        "# clock also get back the pessimism of the common path up to its source",
        "# pin, as in the block's own runs.",
        "#",
        *table(references),
        "#",
        "# Arrivals of the final layout at this corner, in ps after the edge at",
        "# the clk port, with the derates below:",
        "#",
        *table(arrivals),
    ]


def main():
    parser = argparse.ArgumentParser(description="Plain SDC views of the rcfe constraints, one a mode and corner")
    parser.add_argument("--constraints", nargs="+", required=True, help="constraint files, rcfe_MODE.sdc")
    parser.add_argument("--grade", required=True, help="the speed grade's constraint file, read before each mode's")
    parser.add_argument("--reports", required=True, help="folder of the clock arrival reports")
    parser.add_argument("--output", required=True, help="views folder")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        numbers = read_grade(arguments.grade)
        print(f"views: speed grade {arguments.grade}: " + ", ".join(f"{name} {value}" for name, value in numbers.items()), flush=True)
        for source in map(Path, arguments.constraints):
            match = re.fullmatch(r"\w+_(\w+)\.sdc", source.name)
            if not match or not source.is_file():
                raise TranslateError(f"{source} is no constraint file named DESIGN_MODE.sdc")
            mode = match.group(1)
            print(f"views: {source} in {mode} mode", flush=True)
            arrivals = read_arrivals(arguments.reports, mode)

            # Remove the view of the earlier form, which served every corner
            stale = output / source.name
            if stale.is_file():
                stale.unlink()
                print(f"views: removed {stale}, which has no corner", flush=True)

            for corner in CORNERS:
                libraries, clocks = arrivals[corner]
                for clock, fields in sorted(clocks.items()):
                    print(f"views: {mode} {corner} {clock}: mean {fields['mean']:.1f} ps, reference "
                          f"{fields['reference_pin']} early {fields['reference_early']:.1f} late {fields['reference_late']:.1f} ps, "
                          f"source early {fields['source_early']:.1f} late {fields['source_late']:.1f} ps", flush=True)
                title, body, pairs, translator = translate(source, clocks, numbers)
                header = header_lines(f"{source.parent.name}/{source.name}", mode, corner, libraries, translator,
                                      f"{Path(arguments.grade).parent.name}/{Path(arguments.grade).name}")
                target = output / f"{source.stem}_{corner}.sdc"
                target.write_text("\n".join([title] + header + body) + "\n")
                count = verify(source, target.read_text(), pairs)
                print(f"views: wrote {target}, {count} commands, each with its original", flush=True)
    except TranslateError as error:
        print(f"views: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
