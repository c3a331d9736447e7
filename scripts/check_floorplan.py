#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import glob
import math
import os
import re
import sys

# Targets of the plan, per level
TARGETS = {
    "icc_bank": {"max_layer": "M6", "chains": 2, "utilization": 0.52, "tolerance": 0.01},
    "icc_top": {"max_layer": "M7", "chains": 17, "aspect": 2.2, "channel_max": 12.0,
                "clock_corner": 10.0},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLAIN_FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$")


def top_pin_edge(name):
    if name == "clk" or name.startswith(("dram_", "mac_")):
        return "south"
    if name.startswith("reenc_"):
        return "north"
    return "west"


failures = []


def check(condition, message):
    print(("  ok    " if condition else "  MISS  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "rows": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
            design["components"][match.group(1)] = (match.group(2), location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+) \+ NET .*?;", section.group(1), re.M | re.S):
            body = match.group(0)
            if re.search(r"\+ USE (POWER|GROUND)", body):
                continue
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            if place:
                design["pins"][match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                                   layer.group(1) if layer else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def read_netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells.append((match.group(1), match.group(2)))
    return cells


def check_utilization(args, settings, sizes, design):
    print("utilization, every flop at its scan twin's area")
    standard = 0.0
    macros = 0.0
    flops = 0
    for master, name in read_netlist_cells(args.netlist):
        match = PLAIN_FLOP.match(master)
        if match and "sync" not in name.lower():
            master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
            flops += 1
        if master not in sizes:
            check(False, "cell %s has no LEF size" % master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram") or master == "icc_bank":
            macros += width * height
        else:
            standard += width * height
    margin = float(settings["core_margin"])
    x1, y1, x2, y2 = design["die"]
    core = (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)
    utilization = (standard + macros) / core
    target = float(settings["utilization"])
    tolerance = TARGETS[args.level]["tolerance"]
    print("  %d flops at scan area, cells %.1f um2, macros %.1f um2, core %.1f um2" % (flops, standard, macros, core))
    check(abs(utilization - target) <= tolerance,
          "utilization %.1f%% against %.1f%% +- %.1f" % (100 * utilization, 100 * target, 100 * tolerance))
    width = x2 - x1 - 2 * margin
    height = y2 - y1 - 2 * margin
    check(max(width, height) / min(width, height) <= 1.05, "core %.2f x %.2f um is near square" % (width, height))


def macro_boxes(design, sizes, master_name):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master == master_name and location:
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def check_halos(settings, design, boxes, halo):
    print("halos around macros")
    row_height = 0.27
    for name, (x1, y1, x2, y2, _) in sorted(boxes.items()):
        crowded = [row for row in design["rows"]
                   if row[1] + row_height > y1 - halo + 1e-3 and row[1] < y2 + halo - 1e-3
                   and row[2] > x1 - halo + 1e-3 and row[0] < x2 + halo - 1e-3]
        check(not crowded, "no row within %.2f um of %s" % (halo, name))


def check_bank(args, settings, sizes, design):
    x1, y1, x2, y2 = design["die"]
    margin = float(settings["core_margin"])
    data = macro_boxes(design, sizes, "fakeram_256x128")
    tags = macro_boxes(design, sizes, "fakeram7_64x21")
    print("data SRAMs")
    check(len(data) == 4, "%d data SRAMs placed" % len(data))
    ordered = sorted(data.items(), key=lambda item: item[1][0])
    for index, (name, (left, bottom, right, top, orient)) in enumerate(ordered):
        check(abs(top - (y2 - margin)) < 0.3, "%s stands on the north edge" % name)
        # pairs face each other: MY (FN in DEF) on the west, R0 (N) on the east
        check(orient == ("FN" if index % 2 == 0 else "N"), "%s is %s, pins toward its pair" % (name, orient))
    print("tag SRAMs")
    check(len(tags) == 4, "%d tag SRAMs placed" % len(tags))
    for name, (left, bottom, right, top, orient) in sorted(tags.items()):
        check(top < (y1 + y2) / 2, "%s lies in the south half, by the pipeline head" % name)
        check(orient in ("N", "FN"), "%s keeps its pins on a side edge" % name)
    check_halos(settings, design, dict(data, **tags), float(settings["macro_halo"]) - 0.01)
    print("pins")
    middle = (x1 + x2) / 2
    span = float(settings["port_span"])
    misplaced = [name for name, (x, y, layer) in design["pins"].items()
                 if abs(y - y1) > 0.5 or abs(x - middle) > span / 2 + 0.5]
    check(not misplaced, "every pin on the south edge within %.0f um of the middle (%d elsewhere%s)"
          % (span / 2, len(misplaced), ", first " + misplaced[0] if misplaced else ""))


def check_top(args, settings, sizes, design):
    x1, y1, x2, y2 = design["die"]
    banks = macro_boxes(design, sizes, "icc_bank")
    target = TARGETS["icc_top"]
    print("outline and banks")
    aspect = (x2 - x1) / (y2 - y1)
    check(abs(aspect - target["aspect"]) < 0.02, "die %.1f x %.1f um, aspect %.3f" % (x2 - x1, y2 - y1, aspect))
    check(len(banks) == 8, "%d banks placed" % len(banks))
    south = [box for name, box in banks.items() if int(re.search(r"(\d+)$", name).group(1)) < 4]
    north = [box for name, box in banks.items() if int(re.search(r"(\d+)$", name).group(1)) >= 4]
    check(all(box[4] == "FS" for box in south), "south row is mirrored (MX), port edges north")
    check(all(box[4] == "N" for box in north), "north row is R0, port edges south")
    if south and north:
        channel = min(box[1] for box in north) - max(box[3] for box in south)
        check(0 < channel <= target["channel_max"] + 1e-6, "channel %.2f um high" % channel)
    for row in (south, north):
        xs = sorted(box[0] for box in row)
        check(all(b > a for a, b in zip(xs, xs[1:])), "banks in a row go west to east")
    for name in sorted(banks):
        number = int(re.search(r"(\d+)$", name).group(1))
        others = sorted(banks[other][0] for other in banks
                        if (int(re.search(r"(\d+)$", other).group(1)) < 4) == (number < 4))
        check(others.index(banks[name][0]) == number % 4, "%s is in column %d" % (name, number % 4))
    check_halos(settings, design, banks, float(settings["bank_halo"]) - 0.01)
    print("pins")
    wrong = {}
    for name, (x, y, layer) in design["pins"].items():
        edge = top_pin_edge(name)
        at = {"west": abs(x - x1) < 0.5, "south": abs(y - y1) < 0.5, "north": abs(y - y2) < 0.5}[edge]
        if not at:
            wrong.setdefault(edge, []).append(name)
    for edge in ("west", "south", "north"):
        misses = wrong.get(edge, [])
        check(not misses, "%s-edge pins in place%s" % (edge, " (first miss %s)" % misses[0] if misses else ""))
    if "clk" in design["pins"]:
        x, y, _ = design["pins"]["clk"]
        check(abs(y - y1) < 0.5 and math.hypot(x - x1, y - y1) <= target["clock_corner"],
              "clk on the south edge %.1f um from the southwest corner" % math.hypot(x - x1, y - y1))


def check_chains(args, design):
    print("scan chains")
    components = design["components"]
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault((inst, pin), net)
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    port_nets = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}

    def next_link(net, seen):
        # Follow a chain net to its next scan input, through buffers and inverters.
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("end", pin)
                if inst == "PIN":
                    continue
                master = components.get(inst, ("", None))[0]
                if pin == "SI" and master.startswith("SDFH"):
                    return ("flop", inst)
                if master == "icc_bank" and pin.startswith("scan_in"):
                    return ("bank", (inst, pin))
                if re.match(r"(BUF|INV|HB)", master) and pin == "A" and (inst, "Y") in loads and inst not in seen:
                    seen.add(inst)
                    queue.append(loads[(inst, "Y")])
        return None

    on_chain = set()
    ended = 0
    expected = TARGETS[args.level]["chains"]
    for index in range(expected):
        net = port_nets.get("scan_in[%d]" % index)
        length = 0
        seen = set()
        while net:
            step = next_link(net, seen)
            if step is None:
                break
            kind, where = step
            if kind == "end":
                ended += where == "scan_out[%d]" % index
                break
            if kind == "flop":
                if where in on_chain:
                    break
                on_chain.add(where)
                length += 1
                net = loads.get((where, "QN"))
            else:
                inst, pin = where
                length += 1
                net = loads.get((inst, pin.replace("scan_in", "scan_out")))
        print("  chain %d: %d links" % (index, length))
    check(ended == expected, "%d of %d chains run from scan_in to scan_out" % (ended, expected))
    missing = scan_flops - on_chain
    check(not missing, "every scan flop is on a chain (%d of %d%s)" % (
        len(on_chain), len(scan_flops), ", first off " + sorted(missing)[0] if missing else ""))


def check_layers(args, settings, design):
    print("routing layers")
    target = TARGETS[args.level]["max_layer"]
    check(settings.get("max_layer") == target, "flow routes up to %s (target %s)" % (settings.get("max_layer"), target))
    high = [name for name, (x, y, layer) in design["pins"].items()
            if layer and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(target)]
    check(not high, "no pin above %s" % target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", help="synthesized netlist, for utilization")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the bank abstract")
    parser.add_argument("--only", choices=["utilization", "floorplan", "scan", "layers"], action="append")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef)
    settings = read_settings(args.setup)
    print("reading %s" % args.def_file)
    design = read_def(args.def_file)
    wanted = set(args.only or ["utilization", "floorplan", "scan", "layers"])

    if "utilization" in wanted and args.level == "icc_bank":
        if not args.netlist:
            check(False, "utilization needs --netlist")
        else:
            check_utilization(args, settings, sizes, design)
    if "floorplan" in wanted:
        (check_bank if args.level == "icc_bank" else check_top)(args, settings, sizes, design)
    if "scan" in wanted:
        check_chains(args, design)
    if "layers" in wanted:
        check_layers(args, settings, design)

    if failures:
        print("check_floorplan: %d misses" % len(failures))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
