#!/usr/bin/env python3
"""SLVT share of a level's cells."""

import argparse
import re
import sys

from def_cells import PHYSICAL, read_def

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share")
    args = parser.parse_args()

    # Count logic cells by flavour, leaving out taps, fill and macros
    print(f"vt_share: {args.level} from {args.def_file}")
    counts = {"L": 0, "R": 0, "SL": 0}
    for _, master in read_def(args.def_file)["components"]:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL, {args.def_file} holds no standard cells")
        return 1
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  {name:5s} {counts[flavour]:7d}  {100 * counts[flavour] / total:5.1f}%")
    share = counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_share: {verdict}, {args.level} SLVT {100 * share:.1f}% of {total} cells, "
          f"limit {100 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
