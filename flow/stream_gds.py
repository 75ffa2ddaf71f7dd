"""Final GDS and routed layout picture"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram7_128x64", "fakeram7_256x32", "fakeregfile_64x64")


def write_technology(platform, vt_tags, path):
    # The platform's .lyt names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning. The
    # run-time copy names every LEF by its absolute path.
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vt_tags]
    lef_files += [f"{platform}/lef/{name}.lef" for name in MACROS]
    with open(f"{platform}/KLayout/asap7.lyt") as source:
        text = source.read()
    entries = "".join(f"<lef-files>{os.path.abspath(name)}</lef-files>" for name in lef_files)
    text = re.sub(r"<lef-files>.*?</lef-files>", entries, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{platform}/KLayout</base-path>", text)
    with open(path, "w") as target:
        target.write(text)
    print(f"stream_gds: wrote {path} with {len(lef_files)} LEF files")


def merge(def_path, gds_path, technology_path, platform, vt_tags, top):
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options

    # read the routed DEF with the layer map of the platform's technology
    print(f"stream_gds: reading {def_path}")
    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top).cell_index()

    # replace the LEF views of the cells by their GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in vt_tags:
        cell_gds = f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds"
        print(f"stream_gds: merging {cell_gds}")
        layout.read(cell_gds)

    # copy the top cell's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    # The kit ships no layout for its fake SRAMs, so those cells stay empty.
    # Every other cell must have found its GDS.
    errors = 0
    empty_macros = set()
    for cell in merged.each_cell():
        if cell.is_empty():
            if cell.name in MACROS:
                empty_macros.add(cell.name)
            else:
                print(f"stream_gds: ERROR cell {cell.name} has no GDS")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR orphan cell {cell.name}")
            errors += 1
    for name in sorted(empty_macros):
        print(f"stream_gds: {name} has no GDS in the kit and stays an empty cell")
    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")

    merged.write(gds_path)
    print(f"stream_gds: wrote {gds_path}")
    return merged


def picture(layout, png_path):
    # draw the top cell's routing on M2 to M7 and the die outline
    shown = {
        (20, 0): "#3060c0",
        (30, 0): "#30a030",
        (40, 0): "#c09020",
        (50, 0): "#c03030",
        (60, 0): "#9040c0",
        (70, 0): "#20a0a0",
        (235, 0): "#404040",
    }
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
        properties.visible = key in shown
        if key in shown:
            properties.fill_color = int(shown[key][1:], 16)
            properties.frame_color = int(shown[key][1:], 16)
            properties.dither_pattern = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(png_path, 1600, 800)
    print(f"stream_gds: wrote {png_path}")


def main():
    def_path, gds_path, png_path = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    vt_tags = os.environ.get("FLOW_VT", "L").split()
    top = os.environ.get("TOP", "skardu_sbd")
    technology_path = os.path.join(os.path.dirname(gds_path), "klayout.lyt")
    write_technology(platform, vt_tags, technology_path)
    layout = merge(def_path, gds_path, technology_path, platform, vt_tags, top)
    picture(layout, png_path)


if __name__ == "__main__":
    main()
