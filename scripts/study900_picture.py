#!/usr/bin/env python3
"""Picture of a layout with the study's worst paths of each class."""

import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324,
           0x800000, 0x469990, 0x000075, 0xbfef45, 0x808000, 0xfabed4]
MACROS = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\w*|icc_bank)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def macro_sizes(flow_home, bank_def):
    """Width and height in DEF units of each macro master."""
    sizes = {}
    for name in ("fakeram_256x128", "fakeram7_64x21"):
        with open(f"{flow_home}/platforms/asap7/lef/{name}.lef") as handle:
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        sizes[name] = (round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))
    if bank_def:
        die = read_die(bank_def)
        sizes["icc_bank"] = (die[2] - die[0], die[3] - die[1])
    return sizes


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                return values[:4]
    raise ValueError(f"{path} has no DIEAREA")


def read_macros(path):
    macros = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and ("fakeram" in line or "icc_bank" in line):
                found = MACROS.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    macros.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the level")
    parser.add_argument("--bank-def", help="the bank's layout, for the bank outline at the top")
    parser.add_argument("--classes", nargs="+", required=True, help="classes.json of one or more sessions")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    die = read_die(arguments.def_file)
    sizes = macro_sizes(flow_home, arguments.bank_def)
    macros = read_macros(arguments.def_file)
    print(f"study900_picture: {len(macros)} macros in {arguments.def_file}")

    # Draw the die and the macros
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("study900")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    labels = layout.layer(3, 0)
    cell.shapes(outline).insert(db.Box(*die))
    for name, master, x, y, orient in macros:
        if master not in sizes:
            print(f"study900_picture: FAIL, no size for {master}")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell.shapes(blocks).insert(db.Box(x, y, x + width, y + height))
        if master == "icc_bank":
            cell.shapes(labels).insert(db.Text(name, db.Trans(db.Point(x + width // 2, y + height // 2))))

    # Draw the worst paths of each class, one layer a class
    colours = {}
    legend = []
    die_height = die[3] - die[1]
    die_width = die[2] - die[0]
    marker = die_width // 150
    for path in arguments.classes:
        with open(path) as handle:
            report = json.load(handle)
        corner = "slow" if path.rstrip("/").split("/")[-2].endswith("slow") else "fast"
        for entry in report["classes"]:
            key = f"{entry['check']} {entry['class']} ({corner})"
            if not entry["paths"]:
                continue
            number = len(colours)
            colours[key] = COLOURS[number % len(COLOURS)]
            layer = layout.layer(10 + number, 0)
            width = die_width // (250 if entry["check"] == "setup" else 400)
            for item in entry["paths"]:
                points = [db.Point(round(x * 1000), round(y * 1000)) for x, y in item["points"]]
                if len(points) < 2:
                    continue
                cell.shapes(layer).insert(db.Path(points, width))
                end = points[-1]
                cell.shapes(layer).insert(db.Box(end.x - marker, end.y - marker, end.x + marker, end.y + marker))
            legend.append((layer, key, entry))

    # Write the legend under the die
    step = max(die_height // 22, 5000)
    top = die[1] - step
    for layer, key, entry in legend:
        cell.shapes(layer).insert(db.Box(die[0], top - step // 3, die[0] + step // 2, top + step // 3))
        text = f"{key}: {entry['failing']} failing of {entry['endpoints']}, worst {entry['worst']:.1f} ps"
        cell.shapes(layer).insert(db.Text(text, db.Trans(db.Point(die[0] + step, top - step // 4))))
        top -= step
    cell.shapes(labels).insert(db.Text(arguments.title, db.Trans(db.Point(die[0], die[3] + step // 2))))

    # Colour the layers and save
    view.select_cell(cell.cell_index(), index)
    view.add_missing_layers()
    styles = {1: (0x606060, 0x606060, 1), 2: (0xc8c8c8, 0x909090, 0), 3: (0x000000, 0x000000, 1)}
    for number, (layer, key, entry) in enumerate(legend):
        styles[layout.get_info(layer).layer] = (colours[key], colours[key], 0)
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current().dup()
        fill, frame, pattern = styles.get(node.source_layer, (0x000000, 0x000000, 1))
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.set_layer_properties(properties, node)
        properties.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = cell.bbox().enlarged(step // 2, step // 2)
    height = round(arguments.width * box.height() / box.width())
    view.zoom_box(db.DBox(box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
    view.save_image(arguments.png, arguments.width, height)
    print(f"study900_picture: wrote {arguments.png} with {len(legend)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
