import re
import sys

import klayout.db as db
import klayout.lay as lay

# Registers of each unit in a colour of their own, the other cells of the top in grey.
UNITS = [
    ("u_smp_in", "#4da6ff"),
    ("u_win_dist", "#1f5fbf"),
    ("u_llr_reasm", "#e0662e"),
    ("u_cnt_bank", "#f2c12e"),
    ("u_ahb_regs", "#4caf50"),
    ("u_cfg_cdc", "#9c4dcc"),
    ("u_lane_rst_sync", "#ff3b3b"),
]
OTHER = "#9a9a9a"
TILE = "#d8d2c0"
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def sizes(paths):
    size = {}
    for path in paths:
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            size[name] = (float(width), float(height))
    return size


def main():
    def_path, image, *lefs = sys.argv[1:]
    size = sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mlse_top")
    outline = layout.layer(1, 0)
    tiles = layout.layer(2, 0)
    other = layout.layer(3, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]

    top.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
            components):
        if master.startswith(SKIPPED) or master not in size:
            continue
        width, height = size[master]
        box = db.DBox(float(x) / units, float(y) / units,
                      float(x) / units + width, float(y) / units + height)
        if master == "mlse_tile":
            layer = tiles
        else:
            layer = other
            for index, (prefix, _) in enumerate(UNITS):
                if name.startswith(prefix + "."):
                    layer = unit_layers[index]
        top.shapes(layer).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour in [(tiles, TILE), (other, OTHER), (outline, "#000000")] + list(
            zip(unit_layers, [colour for _, colour in UNITS])):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if layer == outline else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
    view.save_image(image, 1000, int(1000 * (die[3] - die[1] + 10) / (die[2] - die[0] + 10)))


if __name__ == "__main__":
    main()
