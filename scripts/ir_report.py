#!/usr/bin/env python3
"""Static IR report for a run record"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib

RAILS = ("VDD", "VSS")
SQUARE_UM = 20.0
HOT_SHARE = 0.75
VIRUS_FACTOR = 1.25
VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")
INSTANCE_COLUMNS = ("instance", "cell", "total_w")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "bench_virus_start_ns", "bench_virus_end_ns",
           "die_width_um", "die_height_um")


class ReportError(Exception):
    pass


def progress(text):
    print(f"ir_report: {text}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    return path


def unparsed(path, line_number, text):
    raise ReportError(f"{path}:{line_number}: unparsed line: {text.rstrip()[:120]}")


# load one TOML file
def read_toml(path):
    try:
        with open(need_file(path), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: unparsed TOML ({error})") from None


# find the limits file that a sign-off configuration includes
# Sign-off reads include paths from its working folder, so they are read
# here the same way, from the top of the repository.
def limits_file(config):
    included = read_toml(config).get("include", [])
    if isinstance(included, str):
        included = [included]
    if not isinstance(included, list):
        raise ReportError(f"{config}: include is neither a path nor a list of paths")
    names = [name for name in included if isinstance(name, str) and name.endswith(".limits.toml")]
    if len(names) != 1:
        raise ReportError(f"{config} includes {len(names)} limits files, one expected")
    if not os.path.isfile(names[0]):
        raise ReportError(f"{config} includes {names[0]}, which does not exist under {os.getcwd()}")
    return names[0]


# read the drop limit at the measured power
def read_limit(path):
    limits = read_toml(path).get("limits")
    if not isinstance(limits, dict):
        raise ReportError(f"{path} has no [limits] table")
    if "ir_drop_pct" not in limits:
        raise ReportError(f"{path} has no ir_drop_pct in its [limits] table")
    value = limits["ir_drop_pct"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not 0 < value < 100:
        raise ReportError(f"{path}: ir_drop_pct = {value!r} is not a percentage")
    return float(value)


# read one rail's analysis log
def read_log(path, rail):
    values = {}
    finished = False
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("[ERROR"):
                raise ReportError(f"{path}:{line_number}: {text}")
            if text.startswith("[INFO") or text.startswith("[WARNING"):
                continue
            if text == "SCRIPT FINISHED":
                finished = True
                continue
            match = re.fullmatch(r"([A-Za-z ]+?)\s*:\s*(\S+)(?:\s+(\S+))?", text)
            if not match:
                unparsed(path, line_number, text)
            values.setdefault(match.group(1), match.group(2))
    if not finished:
        raise ReportError(f"{path} does not end with SCRIPT FINISHED, so the analysis did not complete")
    for key in ("Net", "Total power", "Supply voltage"):
        if key not in values:
            raise ReportError(f"{path} has no '{key}' line")
    if values["Net"] != rail:
        raise ReportError(f"{path} analyses net {values['Net']}, {rail} expected")
    try:
        return float(values["Total power"]), float(values["Supply voltage"])
    except ValueError:
        raise ReportError(f"{path}: power or supply is not a number") from None


# read the cell of every instance from the power table
def read_instances(path):
    cells = {}
    with open(need_file(path), newline="") as handle:
        names = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in INSTANCE_COLUMNS if name not in names]
        if missing:
            raise ReportError(f"{path} has no column {', '.join(missing)}")
        name_index, cell_index, power_index = (names.index(name) for name in INSTANCE_COLUMNS)
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(names) or not fields[name_index] or not fields[cell_index]:
                    raise ValueError
                float(fields[power_index])
            except ValueError:
                unparsed(path, line_number, line)
            cells[fields[name_index]] = fields[cell_index]
    if not cells:
        raise ReportError(f"{path} lists no instance")
    return cells


# read the node voltages of one rail
def read_voltages(path, rail, supply, cells):
    nodes = []
    ground = rail == "VSS"
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        names = next(reader, None) or []
        missing = [name for name in VOLTAGE_COLUMNS if name not in names]
        if missing:
            raise ReportError(f"{path} has no column {', '.join(repr(name) for name in missing)}")
        indices = [names.index(name) for name in VOLTAGE_COLUMNS]
        for row in reader:
            try:
                if len(row) != len(names) or not row[indices[0]]:
                    raise ValueError
                x, y, volts = (float(row[index]) for index in indices[1:])
                drop = volts if ground else supply - volts
                if not all(math.isfinite(value) for value in (x, y, drop)) or x < 0 or y < 0:
                    raise ValueError
                if drop < -1e-6 or drop > supply:
                    raise ValueError
            except ValueError:
                unparsed(path, reader.line_num, ",".join(row))
            instance = row[indices[0]].replace("\\", "")
            nodes.append((drop, x, y, instance))
    if not nodes:
        raise ReportError(f"{path} holds no node")

    # check that every placed instance has its node
    # A file cut at a line end still parses, so the instance list of the power
    # table is the only way to see that rows are missing.
    seen = {instance for _, _, _, instance in nodes}
    absent = [name for name in cells if name not in seen]
    if absent:
        raise ReportError(f"{path} has no node for {len(absent)} of the {len(cells)} instances of the power table, "
                          f"for example {absent[0]} (file cut short?)")
    return nodes


# find the logic instance nearest to a node
def nearest_instance(nodes, cells, x, y):
    best = None
    for _, node_x, node_y, instance in nodes:
        if cells.get(instance, "").startswith(PHYSICAL_CELLS):
            continue
        key = ((node_x - x) ** 2 + (node_y - y) ** 2, instance)
        if best is None or key < best:
            best = key
    return best[1] if best else "none"


# gather one sign-off folder
def analyse(folder, supply, hot_mv):
    progress(f"reading {folder}")
    report_path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{report_path}:{error.lineno}: unparsed JSON ({error.msg})") from None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{report_path} has no figure {', '.join(missing)}")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise ReportError(f"{report_path} has no ir or power check")
    feeds = dict(re.findall(r"\b(VDD|VSS) at the (\d+) points", " ".join(checks["ir"].get("notes", []))))
    if set(feeds) != set(RAILS):
        raise ReportError(f"{report_path}: the ir check's notes give no feed point count per rail")

    cells = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{len(cells)} instances in the power table")
    run = {
        "folder": folder,
        "config": report.get("name"),
        "figures": figures,
        "ir_status": checks["ir"].get("status", "unknown"),
        "ir_items": [f"{item['name']}: {item['text']}" for item in checks["ir"].get("items", [])],
        "estimate": any("estimate" in note for note in checks["power"].get("notes", [])),
        "feeds": feeds,
        "rails": {},
    }
    for rail in RAILS:
        voltage_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        nodes = read_voltages(voltage_path, rail, supply, cells)
        progress(f"{rail}: {len(nodes)} nodes")
        analysed_w, rail_supply = read_log(os.path.join(folder, "ir", f"{rail}.log"), rail)
        expected = supply if rail == "VDD" else 0.0
        if abs(rail_supply - expected) > 0.005 * supply:
            raise ReportError(f"{folder}/ir/{rail}.log gives a supply of {rail_supply} V, {expected} V expected")

        # keep the worst node of every square
        # Fill cells and taps share their node with logic cells, so a tie goes
        # to the logic cell, which is the one worth naming.
        squares = {}
        for node in nodes:
            rank = (node[0], not cells.get(node[3], "").startswith(PHYSICAL_CELLS))
            key = (int(node[1] // SQUARE_UM), int(node[2] // SQUARE_UM))
            if key not in squares or rank > squares[key][0]:
                squares[key] = (rank, node)
        squares = {key: node for key, (_, node) in squares.items()}
        worst = max(squares.values(), key=lambda node: node[0])
        hot = sorted((node for node in squares.values() if 1000 * node[0] > hot_mv), key=lambda node: -node[0])
        spots = []
        for drop, x, y, instance in hot:
            spots.append({"drop_mv": 1000 * drop, "x": x, "y": y, "instance": nearest_instance(nodes, cells, x, y),
                          "square": (int(x // SQUARE_UM), int(y // SQUARE_UM))})
        run["rails"][rail] = {
            "voltage_path": voltage_path,
            "analysed_mw": 1000 * analysed_w,
            "worst_mv": 1000 * worst[0],
            "worst_x": worst[1],
            "worst_y": worst[2],
            "worst_instance": nearest_instance(nodes, cells, worst[1], worst[2]),
            "spots": spots,
        }
        progress(f"{rail}: worst {1000 * worst[0]:.2f} mV, {len(spots)} hot spots over {hot_mv:.1f} mV")
    return run


# draw both rails on one scale
def draw_maps(run, name, folder, supply, scale_mv):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_map.py")
    files = []
    for rail in RAILS:
        out_file = os.path.join(folder, f"{name}_ir_{rail.lower()}.png")
        result = subprocess.run([sys.executable, script, run["rails"][rail]["voltage_path"], str(supply),
                                 str(scale_mv), out_file], capture_output=True, text=True)
        for line in (result.stdout + result.stderr).splitlines():
            progress(f"  {line}")
        if result.returncode != 0:
            raise ReportError(f"ir_map.py failed on {rail} with exit {result.returncode}")
        files.append(os.path.basename(out_file))
    return files


# format a list-table
def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines)


def span(index, limit):
    low = index * SQUARE_UM
    return f"{low:g} to {min(low + SQUARE_UM, limit):g}"


def share(drop_mv, supply):
    return f"{drop_mv / (10 * supply):.2f}%"


def write_report(run, name, before, before_name, supply, limit_pct, scale_mv, maps):
    limit_mv = 10 * supply * limit_pct
    virus_pct = limit_pct * VIRUS_FACTOR
    hot_mv = HOT_SHARE * limit_mv
    estimate = " (estimate)" if run["estimate"] else ""
    figures = run["figures"]
    blocks = []

    # worst drop per rail
    rows = []
    for rail in RAILS:
        data = run["rails"][rail]
        drop = data["worst_mv"]
        rows.append([rail, f"{drop:.1f} mV", share(drop, supply), f"{VIRUS_FACTOR * drop:.1f} mV",
                     share(VIRUS_FACTOR * drop, supply), f"{10 * supply * virus_pct - VIRUS_FACTOR * drop:.1f} mV",
                     f"({data['worst_x']:.2f}, {data['worst_y']:.2f})", f"``{data['worst_instance']}``"])
    blocks.append(table(
        f"Worst static drop per rail, run {name}, {supply:g} V supply{estimate}",
        ["Rail", "Drop", f"Share (limit {limit_pct:g}%)", f"At {VIRUS_FACTOR:g} times the power",
         f"Share (limit {virus_pct:g}%)", f"Margin to {virus_pct:g}%", "Node (um)", "Nearest instance"], rows))

    # hot spots
    rows = []
    for rail in RAILS:
        spots = run["rails"][rail]["spots"]
        if not spots:
            rows.append([rail, "none", "", "", "", "", ""])
        for spot in spots:
            rows.append([rail, f"{span(spot['square'][0], figures['die_width_um'])}, "
                               f"{span(spot['square'][1], figures['die_height_um'])}",
                         f"({spot['x']:.2f}, {spot['y']:.2f})", f"{spot['drop_mv']:.1f} mV",
                         share(spot["drop_mv"], supply), share(VIRUS_FACTOR * spot["drop_mv"], supply),
                         f"``{spot['instance']}``"])
    blocks.append(table(
        f"Hot spots over {hot_mv:.1f} mV ({100 * HOT_SHARE:g}% of the limit), worst node per "
        f"{SQUARE_UM:g} um square, run {name}",
        ["Rail", "Square, x and y (um)", "Node (um)", "Drop", "Share",
         f"At {VIRUS_FACTOR:g} times (limit {virus_pct:g}%)", "Nearest instance"], rows))

    # power on the virus window
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    clock = figures["clock_power_mw"]
    start, end = figures["bench_virus_start_ns"], figures["bench_virus_end_ns"]
    rows = [
        ["Total", f"{total:.1f} mW"],
        ["Macros", f"{macros:.1f} mW"],
        ["Clock tree", f"{clock:.1f} mW"],
        ["Flip-flops and other logic", f"{total - macros - clock:.1f} mW"],
        [f"Total at {VIRUS_FACTOR:g} times", f"{VIRUS_FACTOR * total:.1f} mW"],
        ["Power in the IR analysis, VDD and VSS",
         " and ".join(f"{run['rails'][rail]['analysed_mw']:.1f} mW" for rail in RAILS)],
    ]
    blocks.append(table(
        f"Power on the virus window, {start:g} to {end:g} ns ({end - start:.1f} ns) at TT, run {name}{estimate}",
        ["Part", "Power"], rows))

    # sign-off lines
    blocks.append("::\n\n" + "\n".join(f"   {line}" for line in run["ir_items"]))

    # before and after
    if before:
        def drop_cell(data, rail):
            drop = data["rails"][rail]["worst_mv"]
            return f"{share(drop, supply)} ({drop:.1f} mV)"

        def virus_cell(data, rail):
            return share(VIRUS_FACTOR * data["rails"][rail]["worst_mv"], supply)

        rows = []
        for rail in RAILS:
            rows.append([f"IR drop, {rail}"] + [drop_cell(data, rail) for data in (before, run)])
            rows.append([f"{rail} at {VIRUS_FACTOR:g} times the power (limit {virus_pct:g}%)"]
                        + [virus_cell(data, rail) for data in (before, run)])
            rows.append([f"{rail} hot spots over {hot_mv:.1f} mV"]
                        + [str(len(data["rails"][rail]["spots"])) for data in (before, run)])
        rows.append(["Bump feed points, VDD and VSS"]
                    + [f"{data['feeds']['VDD']} and {data['feeds']['VSS']}" for data in (before, run)])
        rows.append(["Power on the virus window (TT)"]
                    + [f"{data['figures']['power_mw']:.1f} mW" for data in (before, run)])
        rows.append(["Macros and clock"]
                    + [f"{data['figures']['macro_power_mw']:.1f} and {data['figures']['clock_power_mw']:.1f} mW"
                       for data in (before, run)])
        rows.append(["Sign-off ir check"] + [data["ir_status"] for data in (before, run)])
        blocks.append(table(f"Static IR before and after{estimate}", ["Figure", before_name, name], rows))

    blocks.append(f"The maps are ``{maps[0]}`` and ``{maps[1]}`` (blue 0 mV, red {scale_mv:g} mV, drawn by "
                  f"``scripts/ir_map.py`` from sign-off's node voltages).")
    return "\n\n".join(blocks) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Static IR report of a sign-off folder, as reStructuredText.")
    parser.add_argument("run", help="sign-off output folder, for example build/signoff/r05")
    parser.add_argument("before", nargs="?", help="earlier sign-off folder for the before-and-after table")
    parser.add_argument("--name", help="run name in the tables (default: the folder's name)")
    parser.add_argument("--before-name", help="earlier run's name (default: its folder's name)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--config", help="sign-off configuration whose limits file gives ir_drop_pct "
                                         "(default: signoff/NAME.toml, NAME being the run folder's name)")
    source.add_argument("--limits", help="limits file that gives ir_drop_pct, instead of a configuration's")
    parser.add_argument("--scale-mv", type=float, default=21.4,
                        help="red end of the maps, the first IR report's worst drop (default 21.4)")
    parser.add_argument("--maps", default="build/ir_report", help="folder for the maps (default build/ir_report)")
    parser.add_argument("--out", help="file for the report (default: standard output)")
    options = parser.parse_args()

    name = options.name or os.path.basename(os.path.normpath(options.run))
    before_name = options.before_name or (options.before and os.path.basename(os.path.normpath(options.before)))
    try:
        # read the limit from the configuration's limits file
        config = options.config or os.path.join("signoff", os.path.basename(os.path.normpath(options.run)) + ".toml")
        limits = options.limits or limits_file(config)
        limit_pct = read_limit(limits)
        progress(f"drop limit {limit_pct:g}% from {limits}")
        hot_mv = HOT_SHARE * 10 * options.supply * limit_pct

        run = analyse(options.run, options.supply, hot_mv)
        if not options.limits and run["config"] and run["config"] != os.path.splitext(os.path.basename(config))[0]:
            progress(f"note: {options.run} was signed off with configuration {run['config']}, "
                     f"and the limit is taken from {config}")
        before = analyse(options.before, options.supply, hot_mv) if options.before else None
        maps = draw_maps(run, name, options.maps, options.supply, options.scale_mv)
        text = write_report(run, name, before, before_name, options.supply, limit_pct, options.scale_mv, maps)
    except (ReportError, OSError) as error:
        print(f"ir_report: FAIL: {error}", file=sys.stderr)
        return 1

    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {options.out}")
    else:
        sys.stdout.write(text)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
