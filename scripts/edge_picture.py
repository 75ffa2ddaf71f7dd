"""Layout picture of a window of a routed GDS, with router markers"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# read arguments
if len(sys.argv) not in (8, 9):
    sys.exit("usage: edge_picture.py GDS X0 Y0 X1 Y1 OUT.png TITLE [MARKERS.rpt]")
gds_path = sys.argv[1]
x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
png_path, title = sys.argv[6], sys.argv[7]
marker_path = sys.argv[8] if len(sys.argv) == 9 else None

# load the layout
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
print(f"edge_picture: {gds_path}, top cell {top.name}, window ({x0}, {y0}) to ({x1}, {y1}) um")

# add the router markers on a layer of their own
marker_layer = layout.layer(db.LayerInfo(999, 0))
markers = 0
if marker_path:
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
    with open(marker_path) as handle:
        for line in handle:
            match = pattern.search(line)
            if not match:
                continue
            mx0, my0, mx1, my1 = (float(value) for value in match.groups()[:4])
            box = db.DBox(mx0 - 0.05, my0 - 0.05, mx1 + 0.05, my1 + 0.05)
            top.shapes(marker_layer).insert(box)
            markers += 1
    print(f"edge_picture: {markers} markers from {marker_path}")

# show M1 to M7, the cell outlines and the markers
shown = {
    (19, 0): "#b0b0b0",
    (20, 0): "#3060c0",
    (30, 0): "#30a030",
    (40, 0): "#e08000",
    (50, 0): "#c03030",
    (60, 0): "#9040c0",
    (70, 0): "#20a0a0",
    (235, 0): "#404040",
    (999, 0): "#ff00ff",
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.show_layout(layout, False)
view.min_hier_levels = 0
view.max_hier_levels = 2
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        color = int(shown[key][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if key == (999, 0) else 2
        properties.width = 3 if key == (999, 0) else 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png_path, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"edge_picture: wrote {png_path} ({title})")
