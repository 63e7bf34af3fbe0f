#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay

# One colour a unit, by the first part of the instance name; taps and the top's own
# glue are grey.
COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
GREY = 0xb0b0b0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a level, coloured by unit.")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_sizes([os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor)
                        for flavor in ("R", "L", "SL")] + args.lef)
    with open(args.def_path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = {}
    outline = layout.layer(kdb.LayerInfo(0, 0, "die"))
    top.shapes(outline).insert(kdb.Box(*die))
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        size = sizes.get(master)
        if size is None or master.startswith("FILLER"):
            continue
        width, height = (round(value * units) for value in size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = name.split(".")[0] if "." in name and not master.startswith("TAPCELL") else "other"
        if unit not in layers:
            layers[unit] = layout.layer(kdb.LayerInfo(len(layers) + 1, 0, unit))
        top.shapes(layers[unit]).insert(kdb.Box(int(x), int(y), int(x) + width, int(y) + height))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    frame = klay.LayerPropertiesNode()
    frame.source = "0/0@1"
    frame.frame_color = 0x000000
    frame.fill_color = 0xffffff
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    for index, unit in enumerate(sorted(layers)):
        node = klay.LayerPropertiesNode()
        node.source = "%d/0@1" % layout.get_info(layers[unit]).layer
        colour = GREY if unit == "other" else COLOURS[index % len(COLOURS)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = unit
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print("units: " + ", ".join(sorted(layers)))


if __name__ == "__main__":
    main()
