#!/usr/bin/env python3
"""Picture of a metal-only change: the spares it uses and its new wiring."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {"M1": 0x4c72b0, "M2": 0x55a868, "M3": 0xc44e52, "M4": 0x8172b2}


def layer_widths(path):
    """Default wire width of each routing layer, in database units of 1000 a micron."""
    widths = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def def_sections(path, nets):
    """Places of the components, and the wiring elements of the named nets."""
    places = {}
    wiring = {}
    section = current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = current = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = name if name in nets else None
                    if current:
                        wiring[current] = []
                if current:
                    for element in re.split(r"\+ ROUTED |NEW ", text)[1:]:
                        wiring[current].append(element.rstrip(" ;"))
    return places, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
    parser.add_argument("--taps", required=True, help="routed scratch DEF, which holds the taps' wiring")
    parser.add_argument("--record", required=True, help="record of scripts/eco_spares.py")
    parser.add_argument("--nets", required=True, help="changed nets of the ECO stage")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = [line.split()[1] for line in open(args.record) if line.startswith("used ")]
    routed = [line.split()[1] for line in open(args.nets) if line.startswith("net ")]
    widths = layer_widths(args.lef)
    places, wiring = def_sections(args.def_file, set(routed))
    _, tap_wiring = def_sections(args.taps, {f"eco_metal_tap_{n}" for n in range(1, 1000)})
    wiring.update(tap_wiring)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    cell_layer = layout.layer(db.LayerInfo(100, 0, "cells"))
    spare_layer = layout.layer(db.LayerInfo(101, 0, "spares"))
    metal = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(COLOURS, 1)}

    # Draw every wire of the changed nets and the taps
    shapes = 0
    for elements in wiring.values():
        for element in elements:
            words = element.split()
            if not words or words[0] not in metal:
                continue
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", element)
            if len(coordinates) >= 2 and "RECT" not in element:
                (x1, y1), (x2, y2) = coordinates[:2]
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = widths.get(words[0], 18) // 2
                box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                top.shapes(metal[words[0]]).insert(box)
                shapes += 1

    # Frame the used spares and the wiring with a margin, and draw the cells inside
    frame = db.Box()
    for name in used:
        x, y = places[name][1:]
        frame += db.Box(x, y, x + 400, y + 270)
    frame += top.bbox()
    frame = frame.enlarged(5000, 5000)
    for name, (master, x, y) in places.items():
        if frame.contains(db.Point(x, y)) and not master.startswith(("FILLER", "TAPCELL")):
            top.shapes(spare_layer if name in used else cell_layer).insert(db.Box(x, y, x + 400, y + 270))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    for name, info, colour, width in [("cells", (100, 0), 0xc8c8c8, 1), ("spares", (101, 0), 0x000000, 2)] + \
            [(name, (number, 0), COLOURS[name], 1) for number, name in enumerate(COLOURS, 1)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info[0]}/{info[1]}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.width = width
        properties.dither_pattern = 0 if name in COLOURS or name == "spares" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(frame.left / 1000, frame.bottom / 1000, frame.right / 1000, frame.top / 1000))
    view.save_image(args.out, 1600, round(1600 * frame.height() / frame.width()))
    print(f"picture_eco: {len(used)} spares and {shapes} wires of {len(wiring)} nets in "
          f"({frame.left / 1000:.1f} {frame.bottom / 1000:.1f} {frame.right / 1000:.1f} {frame.top / 1000:.1f}) um, "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
