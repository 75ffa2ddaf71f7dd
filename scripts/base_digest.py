"""Release base digest"""

import argparse
import hashlib
import multiprocessing
import os
import platform
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout
    import klayout.db as db
except ImportError as error:
    klayout = None
    IMPORT_ERROR = error

FILES = ("1_synth.v", "6_final.def", "6_final.v")
GDS = "6_final.gds"

# The layer digest is flat rather than hierarchical. Every polygon, box and
# path of the layer is taken to the top cell as a normalized polygon, every
# text with its string and placement, and the sorted strings are hashed. It
# therefore follows the geometry alone, whatever the cell tree, the order of
# the shapes or the date in the file.
METHOD = ("Layer digests are flat: every polygon, box and path of the layer is taken to the top cell"
          " as a KLayout polygon, every text with its placement, and the sorted strings are hashed with SHA-256")

LINE_FORMATS = (
    ("file", re.compile(r"file (\S+) (\S+) ([0-9a-f]{64})")),
    ("top", re.compile(r"top (\S+) (\S+) (\S+)")),
    ("layer", re.compile(r"layer (\S+) (\d+/\d+) (\d+) ([0-9a-f]{64}) (.+)")),
)

checking = False
layout = None
progress = sys.stdout


def say(message):
    print(f"base_digest: {message}", file=progress, flush=True)


def fail(message):
    print(f"base_digest: FAIL {message}", flush=True)
    if checking:
        print("CHECK_BASE_DIGEST FAIL")
    sys.exit(1)


def layer_names(platform_dir):
    # read names from the layer properties, then the DEF reader's map
    names = {}
    properties = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    technology = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = entry.findtext("source") or ""
            name = entry.findtext("name") or ""
            found = re.match(r"(\d+)/(\d+)", source)
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).strip()
            if found and label:
                names[(int(found.group(1)), int(found.group(2)))] = label
        mapping = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
            names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    if not names:
        fail(f"no layer names in {properties} or {technology}")
    return names


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def layer_digest(index):
    # Runs in a forked worker, which reads the layout that the parent loaded.
    started = time.time()
    top = layout.top_cell()
    polygons = db.Region(top.begin_shapes_rec(index))
    count = polygons.count()

    # split the region's own listing, far faster than a loop over polygons
    # Polygons are listed as "(x,y;x,y;...)" joined by ";", and holes follow
    # the hull after "/", so ");(" falls between two polygons only.
    listing = polygons.to_s(count + 1) if count else ""
    items = listing[1:-1].split(");(") if count else []
    if len(items) != count:
        return index, None, f"listed {len(items)} of {count} polygons", time.time() - started
    del polygons, listing
    items.sort()

    labels = sorted(text.to_s() for text in db.Texts(top.begin_shapes_rec(index)).each())

    digest = hashlib.sha256()
    digest.update("\n".join(items).encode())
    digest.update(b"\ntexts\n")
    digest.update("\n".join(labels).encode())
    return index, count + len(labels), digest.hexdigest(), time.time() - started


def gds_items(path, names, threads, report):
    # digest every layer of the GDS, one worker a layer
    global layout
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    top = tops[0]
    say(f"read {path} in {time.time() - started:.1f} s, top cell {top.name},"
        f" {layout.cells()} cells, {layout.layers()} layers")

    items = {("top",): f"{top.name} {layout.dbu:g}"}
    report(("top",), items[("top",)])
    indexes = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    with multiprocessing.get_context("fork").Pool(processes=threads) as pool:
        try:
            for index, count, digest, seconds in pool.imap_unordered(layer_digest, indexes):
                info = layout.get_info(index)
                key = ("layer", f"{info.layer}/{info.datatype}")
                if count is None:
                    fail(f"layer {key[1]} of {path}: {digest}")
                items[key] = f"{count} {digest} {names.get((info.layer, info.datatype), 'unmapped')}"
                report(key, items[key], seconds)
        except Exception as error:
            fail(f"a layer digest of {path} stopped: {error!r}")
        pool.close()
        pool.join()
    layout = None
    say(f"{len(indexes)} layers in {time.time() - started:.0f} s with {threads} workers,"
        f" peak memory {peak_megabytes(resource.RUSAGE_SELF)} MB in the reader"
        f" and {peak_megabytes(resource.RUSAGE_CHILDREN)} MB in the largest worker")
    return items


def peak_megabytes(who):
    return resource.getrusage(who).ru_maxrss // 1024


def line_of(block, key, value):
    return " ".join((key[0], block) + key[1:] + (value,))


def sort_key(key):
    # files, then the top cell, then layers by number
    if key[0] == "file":
        return (0, FILES.index(key[1]) if key[1] in FILES else len(FILES), 0)
    if key[0] == "top":
        return (1, 0, 0)
    layer, datatype = key[1].split("/")
    return (2, int(layer), int(datatype))


def read_digest(path):
    # parse every line, keyed by block and item
    if not os.path.isfile(path):
        fail(f"{path} not found")
    blocks = {}
    versions = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                versions += re.findall(r"^# klayout (\S+?),", line)
                continue
            for kind, pattern in LINE_FORMATS:
                found = pattern.fullmatch(line)
                if found:
                    break
            else:
                fail(f"{path} line {number} is not a digest line: {line}")
            block = found.group(1)
            key = (kind,) if kind == "top" else (kind, found.group(2))
            value = line[len(line_of(block, key, "")):]
            entries = blocks.setdefault(block, {})
            if key in entries:
                fail(f"{path} line {number} repeats {block} {' '.join(key)}")
            entries[key] = value
    return blocks, versions


def compute(folder, block, threads, report):
    # file sums and layer digests of one block, reported as they are found
    missing = []
    items = {}
    for name in FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            missing.append(name)
            report(("file", name), None)
            continue
        started = time.time()
        items[("file", name)] = file_digest(path)
        report(("file", name), items[("file", name)], time.time() - started)
    gds = os.path.join(folder, GDS)
    if not os.path.isfile(gds):
        missing.append(GDS)
        report(("file", GDS), None)
        return items, missing
    platform_dir = os.environ.get("PLATFORM_DIR", "")
    if not platform_dir:
        fail("PLATFORM_DIR is not set")
    items.update(gds_items(gds, layer_names(platform_dir), threads, report))
    return items, missing


def write(arguments, threads):
    global progress
    if not arguments.output:
        progress = sys.stderr

    def report(key, value, seconds=0.0):
        if value is None:
            fail(f"{os.path.join(arguments.folder, key[1])} not found")
        say(f"{line_of(arguments.block, key, value)} ({seconds:.1f} s)")

    items, _ = compute(arguments.folder, arguments.block, threads, report)
    lines = [line_of(arguments.block, key, items[key]) for key in sorted(items, key=sort_key)]
    if not arguments.output:
        print("\n".join(lines))
        return

    # append the block, with a header on a new file
    if os.path.isfile(arguments.output) and os.path.getsize(arguments.output):
        blocks, _ = read_digest(arguments.output)
        if arguments.block in blocks:
            fail(f"{arguments.output} already holds {arguments.block}")
        header = []
    else:
        source = arguments.source or os.path.abspath(arguments.folder)
        header = [
            f"# Generated by scripts/base_digest.py from {source}",
            f"# klayout {klayout.__version__}, Python {platform.python_version()}",
            f"# {METHOD}",
            "# Lines: file BLOCK NAME SHA256, top BLOCK CELL DBU_UM, layer BLOCK LAYER/DATATYPE SHAPES SHA256 NAME",
        ]
    with open(arguments.output, "a") as stream:
        stream.write("".join(line + "\n" for line in header + lines))
    print(f"base_digest: appended {len(lines)} lines of {arguments.block} to {arguments.output}")


def check(arguments, threads):
    started = time.time()
    blocks, versions = read_digest(arguments.digest)
    if arguments.block not in blocks:
        fail(f"{arguments.digest} holds no lines of {arguments.block} (blocks: {', '.join(sorted(blocks)) or 'none'})")
    expected = blocks[arguments.block]
    print(f"base_digest: checking {arguments.block} in {arguments.folder} against {len(expected)} lines of {arguments.digest}")
    for version in sorted(set(versions)):
        if version != klayout.__version__:
            print(f"base_digest: note the digest was written with klayout {version}, this is {klayout.__version__}")

    differences = []

    def judge(key, value, seconds=0.0):
        # compare one item as soon as it is known
        label = f"{arguments.block} {' '.join(key)}"
        if key[0] == "layer":
            label += f" {(value or expected.get(key, '')).split(' ', 2)[-1]}"
        if value is None:
            differences.append(key)
            print(f"base_digest: FAIL {label} cannot be checked: {os.path.join(arguments.folder, key[1])} not found", flush=True)
        elif key not in expected:
            differences.append(key)
            print(f"base_digest: FAIL {label} is in the build only: {value}", flush=True)
        elif value != expected[key]:
            differences.append(key)
            print(f"base_digest: FAIL {label} differs: {expected[key]} in the digest, {value} in the build", flush=True)
        else:
            shapes = f", {value.split()[0]} shapes" if key[0] == "layer" else ""
            print(f"base_digest: {label} equal{shapes} ({seconds:.1f} s)", flush=True)

    items, missing = compute(arguments.folder, arguments.block, threads, judge)

    # items of the digest that the build did not give
    for key in sorted(set(expected) - set(items), key=sort_key):
        if key[0] == "file" and key[1] in missing:
            continue
        label = f"{arguments.block} {' '.join(key)}"
        if key[0] == "layer":
            label += f" {expected[key].split(' ', 2)[-1]}"
        if GDS in missing and key[0] != "file":
            print(f"base_digest: FAIL {label} cannot be checked: {GDS} not found")
        else:
            print(f"base_digest: FAIL {label} is in the digest only: {expected[key]}")
        differences.append(key)

    checked = len(set(expected) | set(items) | set(differences))
    seconds = time.time() - started
    if differences:
        listed = ", ".join(" ".join(key) for key in sorted(set(differences), key=sort_key))
        print(f"base_digest: {len(set(differences))} of {checked} items differ in {seconds:.0f} s: {listed}")
        print("CHECK_BASE_DIGEST FAIL")
        sys.exit(1)
    print(f"base_digest: {checked} items of {arguments.block} equal the digest, checked in {seconds:.0f} s")
    print("CHECK_BASE_DIGEST PASS")


def main():
    global checking
    parser = argparse.ArgumentParser(description="SHA-256 digest of a block's netlists, DEF and GDS layers")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="print the block's digest lines, or append them to a file")
    writer.add_argument("folder", help="the block's build folder")
    writer.add_argument("block")
    writer.add_argument("--output", help="digest file to append to")
    writer.add_argument("--source", help="the build named in a new file's header")
    checker = modes.add_parser("check", help="compare the block's build with its lines in the digest file")
    checker.add_argument("folder", help="the block's build folder")
    checker.add_argument("block")
    checker.add_argument("digest", help="digest file")
    arguments = parser.parse_args()
    checking = arguments.mode == "check"

    if klayout is None:
        fail(f"the KLayout Python module is missing: {IMPORT_ERROR}")
    threads = int(os.environ.get("THREADS", "4"))
    if checking:
        check(arguments, threads)
    else:
        write(arguments, threads)


if __name__ == "__main__":
    main()
