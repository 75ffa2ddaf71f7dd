"""GDS layer comparison"""

import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout
import klayout.db as db

# Layers below M1 in the ASAP7 map are numbered 1 to 18: wells, fins, gates
# and their cuts, active, the selects, local interconnect (LIG, LISD) and V0.
# The trench and threshold layers (SDT 88, SLVT 97, LVT 98, SRAMVT 110) are
# device masks as well, although their numbers lie above M1, so they are held
# to the same rule. Every datatype of these layers counts.
BELOW_M1 = set(range(1, 19)) | {88, 97, 98, 110}


def fail(message):
    print(f"gds_layers: FAIL {message}")
    print("CHECK_GDS_LAYERS FAIL")
    sys.exit(1)


def layer_names(platform):
    # read names from the layer properties, then the DEF reader's map
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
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


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    print(f"gds_layers: read {path}, top cell {tops[0].name}, {layout.cells()} cells")
    return layout


def texts(layout, layer):
    # collect the flat labels as (string, x, y)
    if layer is None:
        return []
    shapes = layout.top_cell().begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    found = []
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def label_differences(base, eco):
    # count the labels found in one sorted list only
    missing = 0
    extra = 0
    base_index = 0
    eco_index = 0
    while base_index < len(base) or eco_index < len(eco):
        if eco_index == len(eco) or (base_index < len(base) and base[base_index] < eco[eco_index]):
            missing += 1
            base_index += 1
        elif base_index == len(base) or eco[eco_index] < base[base_index]:
            extra += 1
            eco_index += 1
        else:
            base_index += 1
            eco_index += 1
    return missing + extra


def main():
    if len(sys.argv) != 4:
        fail("usage: gds_layers.py BASE_GDS ECO_GDS TABLE")
    base_path, eco_path, table = sys.argv[1:4]
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        fail("PLATFORM_DIR is not set")
    threads = int(os.environ.get("THREADS", "4"))
    names = layer_names(platform)
    started = time.time()

    base = read_layout(base_path)
    eco = read_layout(eco_path)
    if base.top_cell().name != eco.top_cell().name:
        fail(f"top cells differ: {base.top_cell().name} in the base, {eco.top_cell().name} in the ECO")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")

    # list every layer of either file
    keys = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        fail("neither file has a layer")

    # XOR each layer, flat from the top cell, in deep mode
    store = db.DeepShapeStore()
    store.threads = threads
    rows = []
    for key in sorted(keys):
        layer_start = time.time()
        base_layer = base.find_layer(*key)
        eco_layer = eco.find_layer(*key)
        base_region = db.Region(base.top_cell().begin_shapes_rec(base_layer), store) if base_layer is not None else db.Region()
        eco_region = db.Region(eco.top_cell().begin_shapes_rec(eco_layer), store) if eco_layer is not None else db.Region()
        base_texts = texts(base, base_layer)
        eco_texts = texts(eco, eco_layer)
        difference = base_region ^ eco_region
        base_shapes = base_region.count() + len(base_texts)
        eco_shapes = eco_region.count() + len(eco_texts)
        xor_polygons = difference.count()
        xor_area = difference.area() * base.dbu * base.dbu
        labels = label_differences(base_texts, eco_texts)
        equal = xor_polygons == 0 and labels == 0 and base_shapes == eco_shapes
        row = {
            "layer": f"{key[0]}/{key[1]}",
            "name": names.get(key, "unmapped"),
            "below_m1": "yes" if key[0] in BELOW_M1 else "no",
            "base_shapes": base_shapes,
            "eco_shapes": eco_shapes,
            "xor_polygons": xor_polygons,
            "xor_area_um2": f"{xor_area:.6f}",
            "label_differences": labels,
            "result": "equal" if equal else "differs",
        }
        rows.append(row)
        print(f"gds_layers: {row['layer']:>7} {row['name']:<16} {base_shapes:>9} {eco_shapes:>9} shapes,"
              f" XOR {xor_polygons} polygons {xor_area:.6f} um2, {labels} labels differ, {row['result']}"
              f" ({time.time() - layer_start:.1f} s)", flush=True)
        del base_region, eco_region, difference

    # write the table
    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w", newline="") as output:
        output.write(f"# Generated by scripts/gds_layers.py from {base_path} (base) and {eco_path} (ECO)\n")
        output.write(f"# klayout {klayout.__version__}\n")
        writer = csv.DictWriter(output, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"gds_layers: wrote {table} ({len(rows)} layers) in {time.time() - started:.0f} s")

    # judge the layers below M1
    differing = [row for row in rows if row["result"] == "differs"]
    guarded = [row for row in differing if row["below_m1"] == "yes"]
    for row in differing:
        verdict = "FAIL" if row in guarded else "note"
        print(f"gds_layers: {verdict} {row['layer']} {row['name']} differs: {row['xor_polygons']} XOR polygons,"
              f" {row['xor_area_um2']} um2, {row['label_differences']} labels, shapes {row['base_shapes']} -> {row['eco_shapes']}")
    if guarded:
        print(f"gds_layers: {len(guarded)} layers below M1 differ, {len(differing)} layers differ in all")
        print("CHECK_GDS_LAYERS FAIL")
        sys.exit(1)
    print(f"gds_layers: {len(rows)} layers compared, {len(differing)} differ, none below M1")
    print("CHECK_GDS_LAYERS PASS")


if __name__ == "__main__":
    main()
