#!/usr/bin/env python3
"""Utilization of a level's core."""

import argparse
import sys

from def_cells import PHYSICAL, platform_lefs, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a block's abstract")
    args = parser.parse_args()

    print(f"utilization: {args.level} from {args.def_file}")
    sizes, sites = read_lef(platform_lefs() + args.lef)
    design = read_def(args.def_file)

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
