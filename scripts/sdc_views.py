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


def read_arrivals(reports, mode):
    """{clock: {'registers' or 'source': {corner: ps}}} from the clock arrival reports of one mode."""
    arrivals = {}
    for corner in CORNERS:
        path = Path(reports) / f"clock_arrival_{mode}_{corner}.rpt"
        if not path.is_file():
            raise TranslateError(f"no clock arrival report {path}")
        fields = {}
        for number, row in enumerate(path.read_text().splitlines(), 1):
            parts = row.split()
            if len(parts) != 2:
                raise TranslateError(f"{path}:{number}: unreadable line '{row}'")
            fields[parts[0]] = parts[1]
        if fields.pop("mode", None) != mode or fields.pop("corner", None) != corner:
            raise TranslateError(f"{path} is not of {mode} mode at {corner}")
        for key, value in fields.items():
            match = re.fullmatch(r"(\w+?)(_source)?_ps", key)
            if not match:
                raise TranslateError(f"{path}: unknown field {key}")
            try:
                time = float(value)
            except ValueError:
                raise TranslateError(f"{path}: {key} is no number")
            clock, where = match.group(1), "source" if match.group(2) else "registers"
            if where == "registers" and time <= 0.0:
                raise TranslateError(f"{path}: {key} is {value}, so the clock had no tree")
            arrivals.setdefault(clock, {}).setdefault(where, {})[corner] = time
    for clock, places in arrivals.items():
        for where in ("registers", "source"):
            if set(places.get(where, {})) != set(CORNERS):
                raise TranslateError(f"the {mode} mode reports lack the {where} arrival of {clock} at some corner")
    return arrivals


class Translator:
    def __init__(self, source):
        self.source = source
        self.arrival_clocks = {}
        self.collections = {}
        self.clocks = []
        self.sources = {}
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
                words.extend(["-clock", self.arrival_clocks[name]])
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
            source = re.fullmatch(r"\[get_(port|pin)s \{?([^\s{}\[\]]+)\}?\]", words[-1])
            if "-name" not in words or not source:
                self.fail(command, "a clock needs a name and one port or pin")
            clock = words[words.index("-name") + 1]
            self.clocks.append(clock)
            self.sources[clock] = f"{source.group(1)} {source.group(2)}"
        return words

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
        if variable in self.arrival_clocks or variable in self.collections:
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


def translate(source_path, arrivals):
    """Title and body of the plain view of one constraint file, each command with its translation, and the clock sources."""
    try:
        items = split_script(Path(source_path).read_text())
    except TranslateError as error:
        raise TranslateError(f"{source_path}: {error}")
    if not items or not isinstance(items[0], Comment) or items[0].line != 1:
        raise TranslateError(f"{source_path}: the first line is no title")
    translator = Translator(source_path)
    output = []
    pairs = []
    label = []
    for group in paragraphs(items[1:]):
        kept = []
        translated = 0
        helper = False
        for item in group:
            if isinstance(item, Comment):
                kept.append(item.text)
                continue
            helper = helper or item.name == "source"
            for words in translator.command(item):
                pairs.append((item, words))
                kept.append(" ".join(words))
                translated += 1

        # Replace the helper's paragraph by a label and drop those of variables alone
        if helper:
            if translated:
                raise TranslateError(f"{source_path}:{group[0].line}: timing commands beside the helper")
            label = ["# Budgets against the clock edge at the port"]
            continue
        if not translated and any(isinstance(item, Command) for item in group):
            continue
        output.append("")
        output.extend(label + kept)
        label = []

    if translator.arrival_clocks and not translator.helper_sourced:
        raise TranslateError(f"{source_path}: clock arrivals without the helper")
    for clock in translator.clocks:
        if clock not in arrivals:
            raise TranslateError(f"{source_path}: no arrival of {clock} in the reports")
    for clock in arrivals:
        if clock not in translator.clocks:
            raise TranslateError(f"{source_path}: the reports give {clock}, which this mode does not create")
    return items[0].text, output, pairs, translator.sources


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
        if original.name in ("source", "set", "if"):
            continue
        if original.line not in covered:
            raise TranslateError(f"{source_path}:{original.line}: no counterpart in the view")
    return len(view_commands)


def header_lines(source_name, mode, arrivals, sources):
    width = max(len(place) for place in list(sources.values()) + ["registers"])
    rows = [f"#   {'clock':<9} {'at':<{width}}" + "".join(f"{corner:>9}" for corner in CORNERS)]
    for clock in sorted(arrivals, key=lambda name: (name != "clk", name)):
        for where, place in (("registers", "registers"), ("source", sources[clock])):
            times = arrivals[clock][where]
            rows.append(f"#   {clock:<9} {place:<{width}}" + "".join(f"{times[corner]:>9.1f}" for corner in CORNERS))
    return [
        "#",
        f"# Hand-off view of {source_name}, written by scripts/sdc_views.py",
        f"# from it and the {mode} mode clock arrival reports of flow/clock_arrival.tcl.",
        "# Do not edit it: change the constraints and write the view again.",
        "#",
        "# Clocks are propagated, for the routed netlist and its SPEF. Each port",
        "# budget counts from its clock's edge where the clock is defined (the port",
        "# or pin below), and in the block's own runs from the mean arrival of the",
        "# clock at its registers. Both arrivals of the final layout, in ps after",
        "# the edge at the clk port:",
        "#",
        *rows,
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", nargs="+", required=True, help="constraint files, rcfe_MODE.sdc")
    parser.add_argument("--reports", required=True, help="folder of the clock arrival reports")
    parser.add_argument("--output", required=True, help="views folder")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        for source in map(Path, arguments.constraints):
            match = re.fullmatch(r"\w+_(\w+)\.sdc", source.name)
            if not match or not source.is_file():
                raise TranslateError(f"{source} is no constraint file named DESIGN_MODE.sdc")
            mode = match.group(1)
            print(f"views: {source} in {mode} mode", flush=True)
            arrivals = read_arrivals(arguments.reports, mode)
            for clock, places in sorted(arrivals.items()):
                for where, times in sorted(places.items()):
                    figures = ", ".join(f"{corner} {times[corner]:.1f}" for corner in CORNERS)
                    print(f"views: {clock} arrival at its {where}: {figures} ps", flush=True)
            title, body, pairs, sources = translate(source, arrivals)
            header = header_lines(f"{source.parent.name}/{source.name}", mode, arrivals, sources)
            target = output / source.name
            target.write_text("\n".join([title] + header + body) + "\n")
            count = verify(source, target.read_text(), pairs)
            print(f"views: wrote {target}, {count} commands, each with its original", flush=True)
    except TranslateError as error:
        print(f"views: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
