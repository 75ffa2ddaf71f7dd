#!/usr/bin/env python3
"""Net activity of a netlist trace"""

import argparse
import re
import sys


class ActivityError(Exception):
    pass


def progress(text):
    print(f"activity: {text}", flush=True)


# variables under the block's scope, by trace code
def read_header(handle, root):
    scopes = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" and words[1:2] != ["1ps"]:
            raise ActivityError(f"trace time unit is not 1ps: {line.strip()}")
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and ".".join(scopes) == root:
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if width > 1:
                match = re.match(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    raise ActivityError(f"unparsed line: {line.strip()}")
                low = int(match.group(2))
            variables.setdefault(code, []).append((name, width, low))
        elif words[0] == "$enddefinitions":
            return variables
    raise ActivityError("the trace has no $enddefinitions")


# window that the bench printed
def read_window(log, start_figure, end_figure):
    figures = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
            elif line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        raise ActivityError(f"{log} has no BENCH PASS")
    for name in (start_figure, end_figure):
        if name not in figures:
            raise ActivityError(f"{log} has no FIGURE {name}")
    return figures[start_figure], figures[end_figure]


def main():
    parser = argparse.ArgumentParser(description="Toggle density and duty of every net of a trace over a window.")
    parser.add_argument("trace", help="VCD file from scripts/gate_power/trace_top.sv")
    parser.add_argument("--log", required=True, help="bench log of the traced run")
    parser.add_argument("--window", nargs=2, required=True, metavar=("START", "END"),
                        help="figures of the bench log that give the window in ns")
    parser.add_argument("--root", default="trace_top.bench.dut", help="scope of the block in the trace")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        from_ns, to_ns = read_window(arguments.log, *arguments.window)
        if to_ns <= from_ns:
            raise ActivityError(f"empty window {from_ns} to {to_ns} ns")
        progress(f"window {from_ns} to {to_ns} ns from {arguments.log}")
        handle = open(arguments.trace)
        variables = read_header(handle, arguments.root)
        if not variables:
            raise ActivityError(f"no net under {arguments.root}")
        progress(f"{arguments.trace}: {len(variables)} traced signals under {arguments.root}")

        # per bit: value, time of its last change, toggles and time high
        start = from_ns * 1000
        end = to_ns * 1000
        state = {}
        for code, entries in variables.items():
            width = max(entry[1] for entry in entries)
            state[code] = ["x" * width, [start] * width, [0] * width, [0.0] * width]

        # count the changes within the window
        # A change at the window's start only sets the first value, and the
        # dump's closing x values end the time high without a toggle.
        time = 0.0
        opening = None
        last = 0.0
        for line in handle:
            first = line[0]
            if first == "#":
                time = float(line[1:])
                last = time
                if opening is None:
                    opening = time
                if time > end:
                    break
                continue
            if first == "b":
                value, code = line[1:].split()
            elif first in "01xzXZ":
                value, code = first, line[1:].strip()
            elif first in "$rR\n":
                continue
            else:
                raise ActivityError(f"unparsed line at {time / 1000} ns: {line.strip()}")
            entry = state.get(code)
            if entry is None:
                continue
            old = entry[0]
            width = len(old)
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            if value == old:
                continue
            clipped = min(max(time, start), end)
            counted = start < time <= end
            for index in range(width):
                before, after = old[index], value[index]
                if before == after:
                    continue
                bit = width - 1 - index
                if before == "1":
                    entry[3][bit] += clipped - entry[1][bit]
                entry[1][bit] = clipped
                if counted and before in "01" and after in "01":
                    entry[2][bit] += 1
            entry[0] = value
        handle.close()
        if opening is None or opening > start:
            raise ActivityError(f"the trace starts after the window's start at {from_ns} ns")
        if last < end:
            raise ActivityError(f"the trace ends at {last / 1000} ns, before the window's end at {to_ns} ns")

        # write one line per net bit
        window_ns = to_ns - from_ns
        nets = 0
        toggles = 0
        with open(arguments.out, "w") as out:
            out.write("net\tdensity_per_ns\tduty\n")
            for code, entries in variables.items():
                entry = state[code]
                width = len(entry[0])
                for index in range(width):
                    if entry[0][index] == "1":
                        entry[3][width - 1 - index] += end - entry[1][width - 1 - index]
                for name, var_width, low in entries:
                    for bit in range(var_width):
                        net = f"{name}[{low + bit}]" if var_width > 1 else name
                        out.write(f"{net}\t{entry[2][bit] / window_ns:.6g}\t{entry[3][bit] / (end - start):.6g}\n")
                        nets += 1
                        toggles += entry[2][bit]
        progress(f"wrote {arguments.out}: {nets} nets over {window_ns:.1f} ns, {toggles / window_ns:.0f} toggles per ns")
    except (ActivityError, OSError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
