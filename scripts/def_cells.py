"""Components of a DEF and cell sizes from LEF, for the level reports."""

import glob
import os
import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))


def read_lef(paths):
    """Sizes of macros and sites, in um."""
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            match = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
            if match:
                kind, name = match.groups()
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                size = (float(match.group(1)), float(match.group(2)))
                (sizes if kind == "MACRO" else sites)[name] = size
                name = None
    return sizes, sites


def read_def(path, placement=False):
    """Units, rows and the master of every component, and with placement
    the die and each placed component's master and lower left corner."""
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match.group(1)) if match else 1000
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(across), int(up),
                     int(step_x) / units, int(step_y) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
            components.append((match.group(1), match.group(2)))
    design = {"units": units, "rows": rows, "components": components}
    if placement:
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        design["die"] = tuple(int(value) / units for value in match.groups())
        design["placed"] = []
        if section:
            pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
            for match in re.finditer(pattern, section.group(1), re.M):
                name, master, x, y, orient = match.groups()
                design["placed"].append((name, master, int(x) / units, int(y) / units, orient))
    return design
