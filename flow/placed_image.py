"""Placed layout picture"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    vt_tags = os.environ.get("FLOW_VT", "L").split()

    # read the DEF with the technology, cell and macro LEFs
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vt_tags]
    lef_files += [f"{platform}/lef/{name}.lef"
                  for name in ("fakeram7_128x64", "fakeram7_256x32", "fakeregfile_64x64")]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    print(f"placed_image: reading {def_path}")
    layout = db.Layout()
    layout.read(def_path, options)

    # draw cell and macro outlines, soft blockages and pins only
    shown = {"OUTLINE": "#3060c0", "PLACEMENT_BLK": "#e08020", "M4.PIN": "#c02020", "M5.PIN": "#c02020"}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        name = properties.source_name
        properties.visible = name in shown
        if name in shown:
            properties.fill_color = int(shown[name][1:], 16)
            properties.frame_color = int(shown[name][1:], 16)
            properties.dither_pattern = 1 if name == "OUTLINE" else 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_fit()
    view.save_image(png_path, 1600, 800)
    print(f"placed_image: wrote {png_path}")


if __name__ == "__main__":
    main()
