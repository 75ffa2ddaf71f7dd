#!/usr/bin/env python3
"""Cell models for the netlist simulation"""

import argparse
import gzip
import json
import os
import re
import sys

GROUP_START = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}]', re.S)
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;', re.S)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(')
EMPTY_INSTANCE = re.compile(r'^\s*\w+\s+(\\\S+\s|\w+)\s*\(\s*\)\s*;\s*$')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class ModelError(Exception):
    pass


def progress(text):
    print(f"models: {text}", flush=True)


# Liberty files of the power run
def liberty_files(power_script):
    with open(power_script) as handle:
        match = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not match:
        raise ModelError(f"{power_script} has no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def group_end(text, start):
    depth = 0
    for token in TOKENS.finditer(text, start):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise ModelError("unbalanced braces in a Liberty group")


# top-level groups and attributes of one group body
def parse_group(body):
    groups = []
    position = 0
    attributes = {}
    while True:
        match = GROUP_START.search(body, position)
        plain = body[position:match.start() if match else len(body)]
        for attribute in ATTRIBUTE.finditer(plain):
            attributes[attribute.group(1)] = attribute.group(2).strip('"')
        if not match:
            break
        end = group_end(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).replace('"', "").strip(), body[match.end():end - 1]))
        position = end
    return attributes, groups


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = group_end(text, match.end() - 1)
                cells[name] = parse_group(text[match.end():end - 1])
    return cells


# Liberty function to a SystemVerilog expression
def expression(function, cell):
    out = []
    for token in re.findall(r"\w+|\S", function):
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(token)
        elif token in "!*&+|^()":
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise ModelError(f"{cell}: cannot read the function {function}")
    return " ".join(out)


def clock_edge(clocked_on, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clocked_on)
    if not match:
        raise ModelError(f"{cell}: clocked_on {clocked_on} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, attributes, groups):
    pins = []
    lines = []
    for kind, label, body in groups:
        if kind != "pin":
            continue
        pin, _ = parse_group(body)
        pins.append((label, pin))
    ports = [f"{'output' if pin['direction'] == 'output' else 'input'} logic {label}"
             for label, pin in pins if pin.get("direction") in ("input", "output")]
    lines.append(f"module {name} ({', '.join(ports)});")

    # state of flip-flops, latches and clock gates
    for kind, label, body in groups:
        inner, _ = parse_group(body)
        if kind in ("ff", "latch"):
            if "clear" in inner or "preset" in inner:
                raise ModelError(f"{name}: asynchronous clear or preset is not modelled")
            state, inverse = [word.strip() for word in label.split(",")]
            lines.append(f"  logic {state}, {inverse};")
            if kind == "ff":
                lines.append(f"  always @({clock_edge(inner['clocked_on'], name)}) "
                             f"{state} <= {expression(inner['next_state'], name)};")
            else:
                lines.append(f"  always_latch if ({expression(inner['enable'], name)}) "
                             f"{state} = {expression(inner['data_in'], name)};")
            lines.append(f"  assign {inverse} = ~{state};")
        elif kind == "statetable":
            gating = attributes.get("clock_gating_integrated_cell", "")
            if not gating.startswith("latch_posedge"):
                raise ModelError(f"{name}: statetable of a {gating or 'plain'} cell is not modelled")
            clock = [label for label, pin in pins if pin.get("clock_gate_clock_pin") == "true"]
            enables = [label for label, pin in pins if pin.get("clock_gate_enable_pin") == "true"
                       or pin.get("clock_gate_test_pin") == "true"]
            node = [label for label, pin in pins if pin.get("direction") == "internal"]
            if len(clock) != 1 or not enables or len(node) != 1:
                raise ModelError(f"{name}: clock gate pins not found")
            lines.append(f"  logic {node[0]};")
            lines.append(f"  always_latch if (!{clock[0]}) {node[0]} = {' | '.join(enables)};")

    # outputs
    for label, pin in pins:
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if not function:
            raise ModelError(f"{name}/{label} has no function")
        lines.append(f"  assign {label} = {expression(function, name)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Zero-delay models of a netlist's cells from Liberty functions.")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("power_script", help="sign-off power script that lists the Liberty files")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for cells.sv and netlist.v")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            macros = set(json.load(handle).get("macros", []))

        # drop the instances without pins
        # Fillers and taps carry no signal, and leaving them out saves most of
        # the compile time.
        kept = []
        dropped = 0
        used = set()
        with open(arguments.netlist) as handle:
            for line in handle:
                if EMPTY_INSTANCE.match(line):
                    dropped += 1
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
                kept.append(line)
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "netlist.v"), "w") as handle:
            handle.writelines(kept)
        progress(f"{arguments.netlist}: {dropped} instances without pins left out, {len(used)} masters")

        # read the used cells
        libraries = liberty_files(arguments.power_script)
        wanted = used - macros
        progress(f"reading {len(libraries)} Liberty files for {len(wanted)} cells")
        cells = read_cells(libraries, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")

        # write the models
        lines = ["// Cell models generated by scripts/gate_power/models.py from the kit's Liberty files",
                 "`timescale 1ns / 1ps"]
        for name in sorted(cells):
            lines += model(name, *cells[name])
        path = os.path.join(arguments.out, "cells.sv")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        progress(f"wrote {path} ({len(cells)} cells, macros {', '.join(sorted(used & macros))} from their own models)")
    except (ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
