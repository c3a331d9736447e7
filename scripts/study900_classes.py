#!/usr/bin/env python3
"""Path classes of a study timing session."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOP_BANK = re.compile(r"^u_bank(\d)(/|$)")

# Classes of each level, tried in order: the first rule that matches names
# the class. A rule holds a start pattern and an end pattern, and "port in"
# or "port out" stands for a port of the level.
BANK_RULES = [
    ("ports", [("port in", ".*"), (".*", "port out")]),
    ("SRAM reads and writes", [(r"g_(data|tag)\[\d\]\.u_(data|tag)\.u_sram$", ".*"),
                               (".*", r"g_(data|tag)\[\d\]\.u_(data|tag)\.u_sram$")]),
    ("fill/evict entries", [(r"g_entry\[\d\]\.u_entry\.", ".*"), (".*", r"g_entry\[\d\]\.u_entry\.")]),
    ("same-node loop", [(r"(d_|u_update\.)", ".*")]),
    ("tag compare and victim select", [(".*", r"(c_|u_plru\.)"), (r"(c_|u_plru\.)", ".*")]),
    ("issue and queues", [(".*", r"(t_|u_request_fifo\.|u_side_register\.|side_in_flight|clear)"),
                          (r"(t_|u_request_fifo\.|u_side_register\.|req_|fill_)", ".*")]),
    ("bus ends", [(r"(u_output\.|u_node\.|credit_q|grant_q|init_done_q)", ".*"),
                  (".*", r"(u_output\.|u_node\.|credit_q|grant_q|init_done_q)")]),
    ("reset", [(r"u_reset_sync\.", ".*")]),
]

# Every start and end must be a known part of its level, so that a class
# pattern that takes any start or end never takes an unknown instance.
BANK_PARTS = re.compile(r"^(port (in|out) |g_(data|tag)\[\d\]\.u_(data|tag)\.u_sram$|g_entry\[\d\]\.u_entry\.|[tcd]_|"
                        r"u_(update|plru|request_fifo|side_register|output|node|reset_sync)\.|"
                        r"(req|fill)_(data|valid)_q|grant_q|credit_q|init_done_q|clear|side_in_flight)")
TOP_PARTS = re.compile(r"^(port (in|out) |u_bank\d(/|$)|u_(reg_port|reg_file|reg_reset|crossing_reset|core_reset|channel|"
                       r"rsp_return|ingress|leaf_path|mac_end|dram_end|reenc_queue|walk_tracker|assembly_buffer)\.)")

TOP_UNITS = r"(u_reg_port|u_reg_file|u_reg_reset|u_crossing_reset)\."
TOP_RULES = [
    ("register port", [(TOP_UNITS, ".*"), (".*", TOP_UNITS), (r"port in reg_", ".*"), (".*", r"port out reg_")]),
    ("port paths", [("port in", ".*"), (".*", "port out")]),
    ("channel buses and gather columns", [(r"u_bank\d(/|$)", ".*"), (".*", r"u_channel\.")]),
    ("response return", [(r"u_rsp_return\.", ".*"), (".*", r"u_rsp_return\.")]),
    ("ingress and steering", [(r"u_ingress\.", ".*"), (".*", r"u_ingress\.")]),
    ("leaf path and landing", [(r"u_leaf_path\.", ".*"), (".*", r"u_leaf_path\.")]),
    ("MAC and DRAM ends", [(r"(u_mac_end|u_dram_end|u_reenc_queue)\.", ".*"),
                           (".*", r"(u_mac_end|u_dram_end|u_reenc_queue)\.")]),
    ("sequencer and walk tracker", [(r"(u_walk_tracker|u_assembly_buffer)\.", ".*"),
                                    (".*", r"(u_walk_tracker|u_assembly_buffer)\.")]),
    ("reset", [(r"u_core_reset\.", ".*")]),
]


class ParseError(Exception):
    pass


def port_term(name, direction):
    return f"port {direction} {name}"


def match_rules(rules, start, end):
    for name, pairs in rules:
        for start_pattern, end_pattern in pairs:
            if re.match(start_pattern, start) and re.match(end_pattern, end):
                return name
    return None


def known(level, name):
    bank = TOP_BANK.match(name)
    if level == "flat" and bank and bank.group(2) == "/":
        return bool(BANK_PARTS.match(name[len(bank.group(0)):]))
    return bool((BANK_PARTS if level == "bank" else TOP_PARTS).match(name))


def classify(level, start, end):
    """Class of a path from its start and end terms (instance, or port term)."""
    if not known(level, start) or not known(level, end):
        return None
    if level == "bank":
        return match_rules(BANK_RULES, start, end)
    # Paths inside one bank take the bank's classes, all others the top's.
    start_bank = TOP_BANK.match(start)
    end_bank = TOP_BANK.match(end)
    if level == "flat" and start_bank and end_bank and start_bank.group(1) == end_bank.group(1) \
            and start_bank.group(2) == "/":
        inner = match_rules(BANK_RULES, start[len(start_bank.group(0)):], end[len(end_bank.group(0)):])
        return inner and "bank " + inner
    return match_rules(TOP_RULES, start, end)


def instance_of(pin):
    """Instance of a pin, or None for a port of the level."""
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def read_spares(paths):
    aliases = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^used (\S+) \S+ for \S+ as (\S+)$", line.strip())
                if found:
                    aliases[found.group(1)] = found.group(2)
    return aliases


def term(pin, direction, aliases):
    owner = instance_of(pin)
    if owner is None:
        return port_term(pin, direction)
    bank = TOP_BANK.match(owner)
    prefix = ""
    if bank and bank.group(2) == "/":
        prefix, owner = owner[:len(bank.group(0))], owner[len(bank.group(0)):]
    return prefix + aliases.get(owner, owner)


def read_endpoints(path):
    rows = []
    trailer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated by") or line == "check\tslack\tstartpoint\tendpoint\tgroup":
                continue
            found = re.match(r"^# complete setup (\d+) hold (\d+)$", line)
            if found:
                trailer = {"setup": int(found.group(1)), "hold": int(found.group(2))}
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("setup", "hold"):
                raise ParseError(f"{path}:{number}: unparsed line: {line!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed slack: {line!r}")
            rows.append({"check": fields[0], "slack": slack, "startpoint": fields[2],
                         "endpoint": fields[3], "group": fields[4]})
    if trailer is None:
        raise ParseError(f"{path}: no closing line, so the table is cut or was not written")
    for check in ("setup", "hold"):
        count = sum(1 for row in rows if row["check"] == check)
        if count != trailer[check]:
            raise ParseError(f"{path}: {count} {check} rows against {trailer[check]} in the closing line")
    return rows


NUMBER = r"-?\d+(?:\.\d+)?"
KNOWN_STEPS = (
    "clock network delay (propagated)", "clock network delay (ideal)", "clock source latency",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "clock gating setup time", "clock gating hold time",
    "max_delay", "min_delay", "time borrowed from endpoint", "time given to startpoint",
)


def read_paths(path, check):
    """Paths of a full report, each with its terms, cells and slack."""
    paths = []
    current = None
    waiting = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            text = line.strip()
            where = f"{path}:{number}"
            if not text or line.startswith("# generated by") or text == "No paths found.":
                continue
            header = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
            if header:
                kind, name, note = header.groups()
                if kind == "Startpoint":
                    if current is not None:
                        raise ParseError(f"{where}: a path without a slack line")
                    current = {"check": check, "start_name": name, "cells": [], "in_data": False,
                               "done_data": False}
                    paths.append(current)
                current[kind.lower() + "_note"] = note
                waiting = kind.lower() if note is None else None
                continue
            if current is None:
                raise ParseError(f"{where}: unparsed line outside a path: {text!r}")
            if waiting and re.match(r"^\s+\((.*)\)$", line):
                current[waiting + "_note"] = text[1:-1]
                waiting = None
                continue
            waiting = None
            found = re.match(r"^Path Group: (\S+)$", text)
            if found:
                current["group"] = found.group(1)
                continue
            found = re.match(r"^Path Type: (max|min)$", text)
            if found:
                current["type"] = found.group(1)
                continue
            if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", text) or re.match(r"^-+$", text):
                continue
            found = re.match(rf"^((?:{NUMBER}\s+)*){NUMBER}\s+slack \((VIOLATED|MET)\)$", text)
            if found:
                current["slack"] = float(text.split()[0])
                finish_path(current, where)
                current = None
                continue
            found = re.match(rf"^((?:{NUMBER}\s+)*)(?:[v^]\s+)?(.+)$", text)
            if not found or not found.group(1):
                raise ParseError(f"{where}: unparsed line: {text!r}")
            step = found.group(2)
            if step == "data arrival time":
                current["done_data"] = True
                continue
            if step.startswith("clock ") and step.endswith(" edge)") or step in KNOWN_STEPS:
                continue
            cell = re.match(r"^(\S+) \((\S+)\)$", step)
            if not cell:
                raise ParseError(f"{where}: unparsed step: {step!r}")
            if current["done_data"]:
                continue
            pin, master = cell.groups()
            current["cells"].append((pin, master))
    if current is not None:
        raise ParseError(f"{path}: the last path has no slack line, so the report is cut")
    return paths


def finish_path(path, where):
    for key in ("group", "type", "startpoint_note", "endpoint_note"):
        if key not in path:
            raise ParseError(f"{where}: path without {key.replace('_', ' ')}")
    if not path["cells"]:
        raise ParseError(f"{where}: path without a data path")
    path["end_pin"] = path["cells"][-1][0]
    first = path["cells"][0][0]
    path["start_pin"] = first
    owners = []
    for pin, master in path["cells"]:
        if master in ("in", "out", "inout"):
            continue
        owner = instance_of(pin)
        if owner not in owners:
            owners.append(owner)
    path["instances"] = owners
    start_owner = instance_of(first)
    end_owner = instance_of(path["end_pin"])
    path["depth"] = len([owner for owner in owners if owner not in (start_owner, end_owner)])


def read_def_places(path, wanted, pins_wanted=()):
    """Places (x, y in DEF units) of components and pins, with the die and units."""
    places = {}
    pins = {}
    orientation = {}
    die = None
    units = 1000
    section = None
    pending = ""
    wanted = set(wanted)
    pins_wanted = set(pins_wanted)
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if all(name in places for name in wanted) and all(name in pins for name in pins_wanted):
                    if line.startswith("END COMPONENTS"):
                        break
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            statement, pending = pending, ""
            found = re.match(r"\s*-\s+(\S+)\s", statement)
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not placed:
                continue
            point = (int(placed.group(1)), int(placed.group(2)))
            if section == "components" and (name in wanted or TOP_BANK.match(name)):
                places[name] = point
                orientation[name] = placed.group(3)
            elif section == "pins" and (name in pins_wanted or not pins_wanted):
                pins[name] = point
    return {"places": places, "pins": pins, "orientation": orientation, "die": die, "units": units}


class Layout:
    """Places in um of the instances and pins of one level's paths."""

    def __init__(self, level, bank_def, top_def, names):
        self.level = level
        self.units = 1000
        bank_names = set()
        bank_pins = set()
        top_names = set()
        top_pins = set()
        for name in names:
            bank = TOP_BANK.match(name)
            if level == "bank" or (bank and bank.group(2) == "/"):
                inner = name if level == "bank" else name[len(bank.group(0)):]
                if "/" in inner:
                    bank_names.add(inner.rsplit("/", 1)[0])
                else:
                    bank_pins.add(inner)
            elif "/" in name:
                top_names.add(name.rsplit("/", 1)[0])
            else:
                top_pins.add(name)
        self.bank = read_def_places(bank_def, bank_names, bank_pins) if bank_def else None
        self.top = read_def_places(top_def, top_names, top_pins) if top_def and level != "bank" else None
        if self.bank:
            self.units = self.bank["units"]
        if self.top:
            self.units = self.top["units"]

    def bank_point(self, bank, point):
        x, y = point
        ox, oy = self.top["places"][bank]
        width = self.bank["die"][2] - self.bank["die"][0]
        height = self.bank["die"][3] - self.bank["die"][1]
        orient = self.top["orientation"][bank]
        if orient == "N":
            return ox + x, oy + y
        if orient == "FS":
            return ox + x, oy + height - y
        if orient == "S":
            return ox + width - x, oy + height - y
        if orient == "FN":
            return ox + width - x, oy + y
        raise ParseError(f"bank {bank} has orientation {orient}, which the study does not place")

    def where(self, pin):
        """Place of a pin's instance, or of a port, in um, or None."""
        point = None
        if self.level == "bank":
            if "/" in pin:
                point = self.bank["places"].get(pin.rsplit("/", 1)[0])
            else:
                point = self.bank["pins"].get(pin)
        else:
            bank = TOP_BANK.match(pin)
            if bank and bank.group(2) == "/":
                inner = pin[len(bank.group(0)):]
                if "/" in inner:
                    local = self.bank["places"].get(inner.rsplit("/", 1)[0]) if self.bank else None
                else:
                    local = self.bank["pins"].get(inner) if self.bank else None
                if local is not None:
                    point = self.bank_point("u_bank" + bank.group(1), local)
            elif "/" in pin:
                point = self.top["places"].get(pin.rsplit("/", 1)[0])
            else:
                point = self.top["pins"].get(pin)
        if point is None:
            return None
        return (round(point[0] / self.units, 1), round(point[1] / self.units, 1))

    def region(self, point):
        """Plain name of a place on the level's layout."""
        if point is None:
            return "unplaced"
        x, y = point
        if self.level == "bank":
            die = self.bank["die"]
            width = (die[2] - die[0]) / self.units
            height = (die[3] - die[1]) / self.units
            row = "north" if y > 0.6 * height else "south" if y < 0.35 * height else "middle"
            column = "west" if x < width / 3 else "east" if x > 2 * width / 3 else "centre"
            return f"bank {row} {column}"
        for name, origin in self.top["places"].items():
            if not TOP_BANK.match(name):
                continue
            ox, oy = origin[0] / self.units, origin[1] / self.units
            width = (self.bank["die"][2] - self.bank["die"][0]) / self.units if self.bank else 139.5
            height = (self.bank["die"][3] - self.bank["die"][1]) / self.units if self.bank else 139.3
            if ox <= x <= ox + width and oy <= y <= oy + height:
                return f"{name} (column {int(name[-1]) % 4})"
        west = min(origin[0] for name, origin in self.top["places"].items() if TOP_BANK.match(name)) / self.units
        if x < west:
            return "west region"
        return "channel"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("bank", "top", "flat"), required=True)
    parser.add_argument("--dir", required=True, help="session folder with endpoints.tsv and the path reports")
    parser.add_argument("--bank-def")
    parser.add_argument("--top-def")
    parser.add_argument("--spares", action="append", default=[], help="spare record of a metal ECO")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--json", help="classes and worst paths for the pictures and the record")
    arguments = parser.parse_args()

    try:
        aliases = read_spares(arguments.spares)
        rows = read_endpoints(f"{arguments.dir}/endpoints.tsv")
        paths = read_paths(f"{arguments.dir}/paths_setup.rpt", "setup") + \
            read_paths(f"{arguments.dir}/paths_hold.rpt", "hold")
    except (OSError, ParseError) as error:
        print(f"study900_classes: FAIL, {error}")
        return 1

    # Classify every path of the reports and every endpoint's worst path
    unmatched = []
    for path in paths:
        start = term(path["start_pin"], "in", aliases)
        end = term(path["end_pin"], "out", aliases)
        path["start"], path["end"] = start, end
        path["class"] = classify(arguments.level, start, end)
        if path["class"] is None:
            unmatched.append(f"{path['check']} path {start} -> {end}")
    for row in rows:
        start = term(row["startpoint"], "in", aliases)
        end = term(row["endpoint"], "out", aliases)
        row["class"] = classify(arguments.level, start, end)
        if row["class"] is None:
            unmatched.append(f"{row['check']} endpoint {start} -> {end}")
    if unmatched:
        for item in unmatched[:20]:
            print(f"study900_classes: matches no class: {item}")
        print(f"study900_classes: FAIL, {len(unmatched)} paths or endpoints match no class")
        return 1

    # Tie each endpoint to its worst path in the reports
    first_paths = {}
    for path in paths:
        first_paths.setdefault((path["check"], path["end_pin"]), path)
    missing = [row for row in rows if (row["check"], row["endpoint"]) not in first_paths]
    if missing:
        print(f"study900_classes: FAIL, {len(missing)} endpoints have no path in the reports, "
              f"first {missing[0]['endpoint']}")
        return 1
    for row in rows:
        path = first_paths[(row["check"], row["endpoint"])]
        if abs(path["slack"] - row["slack"]) > 0.051 or path["class"] != row["class"]:
            print(f"study900_classes: FAIL, endpoint {row['endpoint']} has slack {row['slack']} and class "
                  f"{row['class']} in the table but {path['slack']} and {path['class']} in the report")
            return 1
        row["path"] = path
    extra = set(first_paths) - {(row["check"], row["endpoint"]) for row in rows}
    if extra:
        print(f"study900_classes: FAIL, {len(extra)} reported endpoints are missing from the table")
        return 1

    # Gather each class
    summary = defaultdict(lambda: {"endpoints": 0, "failing": 0, "tns": 0.0, "worst": None, "rows": []})
    for row in rows:
        entry = summary[(row["check"], row["class"])]
        entry["endpoints"] += 1
        entry["rows"].append(row)
        if row["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += row["slack"]
        if entry["worst"] is None or row["slack"] < entry["worst"]:
            entry["worst"] = row["slack"]

    names = set()
    for entry in summary.values():
        entry["rows"].sort(key=lambda row: row["slack"])
        for row in entry["rows"][:arguments.worst]:
            names.update(pin for pin, master in row["path"]["cells"])
    try:
        layout = Layout(arguments.level, arguments.bank_def, arguments.top_def, names) \
            if arguments.bank_def or arguments.top_def else None
    except (OSError, ParseError, KeyError) as error:
        print(f"study900_classes: FAIL, layout: {error}")
        return 1

    # Print the classes and their worst paths
    report = {"level": arguments.level, "dir": arguments.dir, "classes": []}
    for check in ("setup", "hold"):
        print(f"study900_classes: {check}, {sum(1 for row in rows if row['check'] == check)} endpoints in the table")
        print(f"  {'class':40} {'endpoints':>9} {'failing':>8} {'TNS ps':>10} {'worst ps':>9}")
        for (entry_check, name), entry in sorted(summary.items(), key=lambda item: item[1]["worst"]):
            if entry_check != check:
                continue
            print(f"  {name:40} {entry['endpoints']:9d} {entry['failing']:8d} {entry['tns']:10.1f} "
                  f"{entry['worst']:9.1f}")
        for (entry_check, name), entry in sorted(summary.items(), key=lambda item: item[1]["worst"]):
            if entry_check != check:
                continue
            print(f"  {check} {name}, worst paths:")
            worst = []
            for row in entry["rows"][:arguments.worst]:
                path = row["path"]
                points = []
                if layout:
                    for pin, master in path["cells"]:
                        point = layout.where(pin)
                        if point is None:
                            print(f"study900_classes: FAIL, {pin} has no place in the layout")
                            return 1
                        if not points or points[-1] != point:
                            points.append(point)
                start_where = layout.region(layout.where(path["cells"][0][0])) if layout else ""
                end_where = layout.region(layout.where(path["end_pin"])) if layout else ""
                print(f"    {row['slack']:7.1f} ps depth {path['depth']:2d}  {path['start']} -> "
                      f"{row['endpoint']}" + (f"  [{start_where} -> {end_where}]" if layout else ""))
                if points:
                    print("      at " + " ".join(f"({x:g},{y:g})" for x, y in points))
                worst.append({"slack": row["slack"], "depth": path["depth"], "start": path["start"],
                              "startpoint": row["startpoint"], "endpoint": row["endpoint"],
                              "start_region": start_where, "end_region": end_where, "points": points})
            report["classes"].append({"check": check, "class": name, "endpoints": entry["endpoints"],
                                      "failing": entry["failing"], "tns": round(entry["tns"], 1),
                                      "worst": entry["worst"], "paths": worst})
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(report, handle, indent=1)
    print(f"study900_classes: {len(paths)} paths and {len(rows)} endpoints classified, none unmatched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
