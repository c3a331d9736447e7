#!/usr/bin/env python3
"""Utilization of a level's core and of the top's own regions."""

import argparse
import re
import sys

from def_cells import PHYSICAL, platform_lefs, read_def, read_lef

# Largest density of the top's own cells and taps over the rows of a region
# Global placement spreads the top's cells to 60% (place_density), so a region
# whose average passes that has no room to be spread in. The mouth keeps five
# points less, because every bank's buses turn there and its cells take the
# lower tracks that those nets need: the final revision, at 51%, routed there
# only with a wider routing adjustment than the base, at 30%.
REGION_LIMITS = {"west region": 0.60, "channel mouth": 0.55}

# Rows a region must hold to be judged, in um2
REGION_ROWS_MIN = 50.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def overlap(low, high, region_low, region_high):
    return max(0.0, min(high, region_high) - max(low, region_low))


def top_regions(design, sizes, settings):
    """West region and channel mouth from the bank places and the floorplan
    settings, as boxes (x1, y1, x2, y2) in um."""
    banks = []
    for _, master, x, y, orient in design["placed"]:
        if master in sizes and "_ASAP7_75t_" not in master and not master.startswith("fakeram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            banks.append((x, y, x + width, y + height))
    if not banks:
        return None
    halo = settings["bank_halo"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    margin = settings["core_margin"]
    middle = (die_y1 + die_y2) / 2
    south = [box for box in banks if box[1] < middle]
    north = [box for box in banks if box[1] >= middle]
    columns = sorted({box[0] for box in banks})
    if not south or not north or len(columns) < 2:
        return None

    # The west region ends at the halo of the westmost column.
    west = (die_x1 + margin, die_y1 + margin, columns[0] - halo, die_y2 - margin)

    # The mouth is the channel between the two rows, from one channel height
    # inside the west region to the middle of the first gap between columns,
    # where the gathered buses of the first column join those from the east.
    channel_low = max(box[3] for box in south) + halo
    channel_high = min(box[1] for box in north) - halo
    mouth_west = columns[0] - settings["column_gap"] / 2 - settings["channel_height"]
    first_right = max(box[2] for box in banks if box[0] == columns[0])
    mouth_east = (first_right + columns[1]) / 2
    mouth = (mouth_west, channel_low, mouth_east, channel_high)
    return {"west region": west, "channel mouth": mouth}


def region_density(design, sizes, sites, box):
    """Area of own cells and taps, and of rows, inside a box, in um2."""
    x1, y1, x2, y2 = box
    rows = 0.0
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites[site]
        rows += overlap(x, x + (across - 1) * step_x + width, x1, x2) * \
            overlap(y, y + (up - 1) * step_y + height, y1, y2)
    cells = 0.0
    for _, master, x, y, _ in design["placed"]:
        if "_ASAP7_75t_" not in master or master.startswith("FILLER"):
            continue
        width, height = sizes[master]
        cells += overlap(x, x + width, x1, x2) * overlap(y, y + height, y1, y2)
    return cells, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a block's abstract")
    parser.add_argument("--setup", help="the top's settings, to judge its west region and channel mouth")
    args = parser.parse_args()

    print(f"utilization: {args.level} from {args.def_file}")
    sizes, sites = read_lef(platform_lefs() + args.lef)
    design = read_def(args.def_file, placement=bool(args.setup))

    # Take the core as the box around every row
    if not design["rows"]:
        print(f"utilization: FAIL, {args.def_file} has no rows")
        return 1
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites[site]
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (across - 1) * step_x + width)
        top = max(top, y + (up - 1) * step_y + height)
    core = (right - left) * (top - bottom)

    # Sum the cells and macros, apart from taps and fill
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    unknown = set()
    for _, master in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif PHYSICAL.match(master):
            kind = "fill"
        elif "_ASAP7_75t_" in master:
            kind = "cells"
        else:
            kind = "macros"
        areas[kind] += width * height
    if unknown:
        print(f"utilization: FAIL, no LEF size for {', '.join(sorted(unknown))}")
        return 1

    used = areas["cells"] + areas["taps"] + areas["macros"]
    print(f"  core     {right - left:9.2f} x {top - bottom:.2f} um  {core:11.1f} um2")
    for kind in ("cells", "taps", "macros", "fill"):
        print(f"  {kind:8s} {areas[kind]:11.1f} um2  {100 * areas[kind] / core:5.1f}%")
    print(f"utilization: {args.level} {100 * used / core:.1f}% (cells, taps and macros over the core)")
    if not args.setup:
        return 0

    # Judge the density of the top's own cells in each region
    regions = top_regions(design, sizes, read_settings(args.setup))
    if regions is None:
        print(f"utilization: FAIL, {args.def_file} has no two rows and columns of blocks to find the regions by")
        return 1
    failed = []
    for name, box in regions.items():
        cells, rows = region_density(design, sizes, sites, box)
        limit = REGION_LIMITS[name]
        print(f"  {name:13s} x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f} um: "
              f"cells and taps {cells:9.1f} um2 on rows of {rows:9.1f} um2")
        if rows < REGION_ROWS_MIN:
            print(f"utilization: FAIL, the {name} holds {rows:.1f} um2 of rows, under {REGION_ROWS_MIN:.0f}")
            failed.append(name)
            continue
        density = cells / rows
        verdict = "pass" if density <= limit else "FAIL"
        print(f"utilization: {verdict}, {args.level} {name} {100 * density:.1f}%, limit {100 * limit:.0f}%")
        if verdict == "FAIL":
            failed.append(name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
