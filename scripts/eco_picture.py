"""Routed layout with the spares in use marked"""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

# layers drawn, and the marker layer
SHOWN = {
    (20, 0): "#9fb6e0",
    (30, 0): "#a8d5a8",
    (40, 0): "#e3cf9f",
    (50, 0): "#e3a8a8",
    (60, 0): "#c9a8e0",
    (70, 0): "#a0d5d5",
    (235, 0): "#404040",
}
MARKER = (1000, 0)
MARKER_SIZE_UM = 8.0
MARKER_LINE_UM = 0.6


def used_spares(table):
    # the spare report marks each spare in use
    spares = []
    with open(table) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row.get("in_use") not in ("0", "1"):
                sys.exit(f"eco_picture: FAIL {table} has no in_use value for {row.get('instance')}")
            if row["in_use"] == "1":
                spares.append((row["instance"], float(row["x_um"]), float(row["y_um"])))
    return spares


def main():
    gds_path, table, png_path = sys.argv[1:4]
    spares = used_spares(table)
    if not spares:
        sys.exit(f"eco_picture: FAIL no spare in use in {table}")

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()

    # frame each spare in use
    marker = layout.layer(*MARKER)
    size = MARKER_SIZE_UM
    line = MARKER_LINE_UM
    for name, x, y in spares:
        outer = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        inner = outer.enlarged(-line, -line)
        frame = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(marker).insert(frame)
        print(f"eco_picture: marked {name} at ({x:.3f}, {y:.3f}) um")

    # draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in SHOWN or key == MARKER
        if key in SHOWN:
            color = int(SHOWN[key][1:], 16)
        elif key == MARKER:
            color = 0xd00000
        else:
            color = 0
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if key == MARKER else 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(png_path, 1600, 800)
    print(f"eco_picture: wrote {png_path} with {len(spares)} spares marked")


if __name__ == "__main__":
    main()
