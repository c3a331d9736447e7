#!/usr/bin/env python3
"""Macro placement comparison of two revisions."""

import argparse
import os
import re
import sys
from fractions import Fraction

# Every master that is not an ASAP7 standard cell counts as a macro, so that a
# new kind of macro is compared too.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class DefError(Exception):
    pass


def read_macros(path):
    """Return {instance: (master, x, y, orientation)} with x and y in microns."""
    units = None
    declared = None
    components = 0
    macros = {}
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise DefError(f"a component reads {' '.join(statement[:6])}")
            components += 1
            name, master = statement[1], statement[2]
            if not STANDARD_CELL.search(master):
                macros[name] = place(statement, master, units)
            statement = []
        else:
            raise DefError("no COMPONENTS section" if declared is None else "no END COMPONENTS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if components != declared:
        raise DefError(f"{components} components where {declared} are declared")
    return macros


def place(statement, master, units):
    for index, word in enumerate(statement):
        if word in PLACEMENTS and statement[index + 1] == "(":
            x, y, orientation = statement[index + 2], statement[index + 3], statement[index + 5]
            return master, Fraction(int(x), units), Fraction(int(y), units), orientation
    return master, None, None, "unplaced"


def where(macro):
    master, x, y, orientation = macro
    if x is None:
        return f"{master}, unplaced"
    return f"{master} at ({float(x):.3f}, {float(y):.3f}) {orientation}"


def compare_level(level, base_path, final_path, differences, labels=("base", "final")):
    macros = {}
    for revision, path in zip(labels, (base_path, final_path)):
        print(f"compare_macros: {level}: reading the {revision} {path}")
        try:
            macros[revision] = read_macros(path)
        except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
            message = f"{level}: cannot read the {revision} {path}: {error}"
            print("  DIFF  " + message)
            differences.append(message)
            return 0
        if not macros[revision]:
            message = f"{level}: the {revision} {path} holds no macro"
            print("  DIFF  " + message)
            differences.append(message)
            return 0
    first, second = labels
    base, final = macros[first], macros[second]
    print(f"compare_macros: {level}: {len(base)} macros in the {first}, {len(final)} in the {second}")

    for name in sorted(base.keys() | final.keys()):
        if name not in final:
            message = f"{level}: {name} ({where(base[name])}) is missing from the {second}"
        elif name not in base:
            message = f"{level}: {name} ({where(final[name])}) is extra in the {second}"
        elif base[name] != final[name]:
            message = f"{level}: {name} is {where(base[name])} in the {first} and {where(final[name])} in the {second}"
        else:
            print(f"  ok    {name} {where(base[name])}")
            continue
        print("  DIFF  " + message)
        differences.append(message)
    return len(base.keys() & final.keys())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_dir", nargs="?", help="build folder of the base revision")
    parser.add_argument("final_dir", nargs="?", help="build folder of the final revision")
    parser.add_argument("--levels", nargs="+", default=["icc_top", "icc_bank"])
    parser.add_argument("--def-name", default="final.def")
    parser.add_argument("--pair", nargs=3, action="append", metavar=("LEVEL", "FIRST_DEF", "SECOND_DEF"),
                        help="compare two DEF files of a level instead of two build folders")
    parser.add_argument("--labels", nargs=2, default=["base", "final"], help="names of the two sides")
    args = parser.parse_args()

    # Compare named files, or each level of two build folders
    if args.pair:
        pairs = args.pair
    elif args.base_dir and args.final_dir:
        pairs = [(level, os.path.join(args.base_dir, level, args.def_name),
                  os.path.join(args.final_dir, level, args.def_name)) for level in args.levels]
    else:
        parser.error("give two build folders or at least one --pair")
    differences = []
    compared = 0
    for level, first_path, second_path in pairs:
        compared += compare_level(level, first_path, second_path, differences, tuple(args.labels))

    if differences:
        count = len(differences)
        print(f"compare_macros: FAIL, {count} difference{'' if count == 1 else 's'}:")
        for message in differences:
            print("  " + message)
        sys.exit(1)
    print(f"compare_macros: PASS, {compared} macros alike in master, location and orientation")


if __name__ == "__main__":
    main()
