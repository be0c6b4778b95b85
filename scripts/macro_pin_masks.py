#!/usr/bin/env python3
"""Macro pins masked by their enables"""

import argparse
import re
import sys
from pathlib import Path

# Pin masks by macro
# Each data or address pin is ANDed with the enables under which the macro
# model reads it, so that a value that the macro ignores is not compared.
MASKS = {
    "fakeregfile_64x64": {
        "waddr_in": "({pin}) & {{6{{{wen_in}}}}}",
        "wmask_in": "({pin}) & {{64{{{wen_in}}}}}",
        "wdata_in": "({pin}) & ({wmask_in}) & {{64{{{wen_in}}}}}",
        "raddr_in": "({pin}) & {{6{{{ren_in}}}}}",
    },
    "fakeram7_256x32": {
        "we_in": "({pin}) & ({ce_in})",
        "addr_in": "({pin}) & {{8{{{ce_in}}}}}",
        "wd_in": "({pin}) & {{32{{({ce_in}) & ({we_in})}}}}",
    },
}

# Unit outputs compared only while a transfer is pending
# The pending flag is rebuilt from the unit's pins: it rises with the request
# and falls at the edge after the response, as the unit's own flag does.
TRANSFER_MASKS = {
    "rcfe_axi": {
        "clock": "axi_clk",
        "clear": "axi_rst || !axi_aresetn",
        "start": "request_valid",
        "end": "response_valid",
        "outputs": ["request_address", "request_wdata", "request_wstrb"],
    },
}

PORT = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)")
INSTANCE = re.compile(r"\b(" + "|".join(MASKS) + r")\s+(\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def closing(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def mask_instances(text, name):
    count = 0
    position = 0
    while True:
        match = INSTANCE.search(text, position)
        if not match:
            return text, count
        master, instance = match.group(1), match.group(2)
        body_start = match.end()
        body_end = closing(text, body_start)
        body = text[body_start:body_end]

        # Read the connections
        pins = {}
        spans = {}
        for connection in CONNECTION.finditer(body):
            inner_end = closing(body, connection.end())
            pins[connection.group(1)] = body[connection.end():inner_end].strip()
            spans[connection.group(1)] = (connection.end(), inner_end)

        # Rewrite the masked pins, last first so the spans stay valid
        masks = MASKS[master]
        missing = [pin for pin in masks if pin not in pins]
        if missing:
            raise ValueError(f"{name}: {instance} has no connection for {', '.join(missing)}")
        for pin in sorted(masks, key=lambda pin: spans[pin][0], reverse=True):
            begin, end = spans[pin]
            masked = masks[pin].format(pin=pins[pin], **pins)
            body = body[:begin] + masked + body[end:]
        text = text[:body_start] + body + text[body_end:]
        position = body_start + len(body)
        count += 1
        print(f"macro_pin_masks: {name}: {master} {instance} masked")


def observed_unit(text, unit):
    # Read the unit's ports
    header = re.search(r"\bmodule\s+" + unit + r"\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{unit}: no module header")
    body = re.sub(r"//.*", "", header.group(1))
    ports = [(direction, width or "", name) for direction, width, name in PORT.findall(body)]
    mask = TRANSFER_MASKS[unit]
    names = [name for _, _, name in ports]
    missing = [name for name in mask["outputs"] if name not in names]
    if missing:
        raise ValueError(f"{unit}: no port {', '.join(missing)}")

    # Write the wrapper, masked outputs reading 0 while idle
    lines = [f"// {unit} observed at its transfer outputs\n", f"module {unit}_observed ("]
    lines.append(",\n".join(f"  {direction} logic {width} {name}".replace("  ", " ").replace("logic  ", "logic ")
                             for direction, width, name in ports))
    lines.append(");\n")
    lines.append("  logic observe;\n  logic held;")
    for direction, width, name in ports:
        if name in mask["outputs"]:
            lines.append(f"  logic {width} {name}_raw;")
    lines.append("")
    connections = [f"    .{name} ({name}_raw)" if name in mask["outputs"] else f"    .{name} ({name})"
                   for _, _, name in ports]
    lines.append(f"  {unit} u_unit (\n" + ",\n".join(connections) + "\n  );\n")
    lines.append(f"  assign observe = {mask['start']} || held;\n")
    lines.append(f"  always_ff @(posedge {mask['clock']}) begin")
    lines.append(f"    held <= !({mask['clear']}) && observe && !{mask['end']};")
    lines.append("  end\n")
    for direction, width, name in ports:
        if name in mask["outputs"]:
            lines.append(f"  assign {name} = {name}_raw & {{$bits({name}){{observe}}}};")
    lines.append("\nendmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="file list, paths from the folder above the list's")
    parser.add_argument("--out", required=True, help="folder for the masked sources and the new list")
    parser.add_argument("--name", required=True, help="name of the new list")
    parser.add_argument("--observe", action="append", default=[], choices=sorted(TRANSFER_MASKS),
                        help="also write a wrapper of this unit whose transfer outputs are masked while idle")
    arguments = parser.parse_args()

    list_file = Path(arguments.list).resolve()
    base = list_file.parent.parent
    out = Path(arguments.out).resolve() / arguments.name
    out.mkdir(parents=True, exist_ok=True)

    # Copy the sources that place a macro
    entries = []
    extra = []
    total = 0
    for line in list_file.read_text().splitlines():
        word = re.sub(r"(//|#).*", "", line).strip()
        if not word:
            continue
        if word.startswith(("+", "-")) or "/models/" in word:
            entries.append(word)
            continue
        source = (base / word).resolve()
        text, count = mask_instances(source.read_text(), source.name)
        for unit in arguments.observe:
            if re.search(r"\bmodule\s+" + unit + r"\b", text):
                wrapper = out / f"{unit}_observed.sv"
                wrapper.write_text(observed_unit(text, unit))
                extra.append(str(wrapper))
                print(f"macro_pin_masks: {unit}: {', '.join(TRANSFER_MASKS[unit]['outputs'])} masked while idle")
        if count:
            source = out / source.name
            source.write_text(text)
            total += count
        entries.append(str(source))

    if total == 0:
        sys.exit(f"macro_pin_masks: no macro instance found in {list_file}")
    if len(extra) != len(arguments.observe):
        sys.exit(f"macro_pin_masks: a unit to observe is missing from {list_file}")
    (out / "files.f").write_text("\n".join(entries + extra) + "\n")
    print(f"macro_pin_masks: {total} instances, list {out / 'files.f'}")


if __name__ == "__main__":
    main()
