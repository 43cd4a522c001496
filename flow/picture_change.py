#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_change.py    Picture of the metal-only change on its base
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture_change.py: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# LEF and DEF
# ============================================================================

def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match[1]


def components(text, units, sizes):
    """Name, master and box in um of each placed component."""
    placed = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        placed[name.replace("\\", "")] = (master, db.DBox(left, bottom, left + width, bottom + height))
    return placed


def net_wires(text, units, names):
    """Routed segments in um of each named net, as (layer, points), and its
    number of pins."""
    wires = defaultdict(list)
    pins = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match[1].replace("\\", "") not in names:
            continue
        name = match[1].replace("\\", "")
        pins[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0]))
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = part.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / units,
                               last[1] if y == "*" else int(y) / units))
            if len(points) > 1:
                wires[name].append((layer, points))
    return wires, pins


# ============================================================================
# Picture
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--used", required=True, help="list of the used spare cells")
    parser.add_argument("--nets", required=True, help="list of the routed nets")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    text = read_text(args.def_file)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
    placed = components(text, units, macro_sizes(args.lef))
    used = read_text(args.used).split()
    nets = set(read_text(args.nets).split())
    missing = [name for name in used if name not in placed]
    if missing or not used:
        fail(f"used spares not placed in the DEF: {' '.join(missing) or 'none listed'}")
    # A tie net whose spare input went to a new net keeps its driver alone
    wires, pins = net_wires(text, units, nets)
    absent = sorted(nets - pins.keys())
    unrouted = sorted(name for name in pins if pins[name] > 1 and name not in wires)
    if absent or unrouted:
        fail(f"nets missing from the DEF or without wires: {' '.join(absent + unrouted)}")

    # Islands by the number in the spare's name
    islands = defaultdict(db.DBox)
    for name, (_, box) in placed.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            islands[int(match[1])] += box
    used_islands = sorted({int(re.match(r"spare_(\d+)_", name)[1]) for name in used})

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gbr")
    layers = {key: layout.layer(number, 0) for number, key in
              enumerate(["die", "cells", "macros", "islands", "used_islands", "nets", "used", "labels"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, (master, box) in placed.items():
        kind = "macros" if master.startswith("RM_") else "cells"
        if not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")) or kind == "macros":
            top.shapes(layers[kind]).insert(box)
    for number, box in islands.items():
        key = "used_islands" if number in used_islands else "islands"
        top.shapes(layers[key]).insert(box.enlarged(4.0, 4.0))

    # Nets as centre lines, used spares as enlarged markers, islands by number
    for segments in wires.values():
        for _, points in segments:
            top.shapes(layers["nets"]).insert(db.DPath([db.DPoint(*point) for point in points], 3.0))
    for name in used:
        centre = placed[name][1].center()
        top.shapes(layers["used"]).insert(db.DBox(centre.x - 9, centre.y - 9, centre.x + 9, centre.y + 9))
    for number in used_islands:
        box = islands[number]
        label = db.DText(f"island {number}", db.DTrans(db.DVector(box.center().x, box.top + 14)))
        label.size = 24.0
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layers["labels"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "24")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    style = {
        "die":          ("#808080", "#000000", 1, 1),
        "cells":        ("#3c3c3c", "#3c3c3c", 0, 0),
        "macros":       ("#707070", "#202020", 1, 5),
        "islands":      ("#4a7a9a", "#000000", 1, 1),
        "used_islands": ("#ffffff", "#000000", 2, 1),
        "nets":         ("#ffd400", "#ffd400", 0, 0),
        "used":         ("#ff3030", "#ff3030", 2, 0),
        "labels":       ("#ffffff", "#ffffff", 1, 0),
    }
    for key, (frame, fill, width, pattern) in style.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.width = width
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(20.0, 20.0))
    height = round(args.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(args.image, args.width, height)
    print(f"picture_change: {len(used)} used spares in islands {', '.join(map(str, used_islands))}, "
          f"{len(islands) - len(used_islands)} untouched islands, {len(wires)} routed nets of {len(nets)}, "
          f"{args.image}")


if __name__ == "__main__":
    main()
