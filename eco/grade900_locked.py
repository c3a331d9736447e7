#!/usr/bin/env python3
"""Locked testbench of the 900 MHz grade."""

import argparse
import filecmp
import os
import re
import sys


def hex_names(folder):
    if not os.path.isdir(folder):
        return None
    return sorted(name for name in os.listdir(folder) if name.endswith(".hex"))


def compare(tree, locked_tb, locked_cases):
    problems = []

    # compare the testbench
    tb = os.path.join(tree, "tb", "icc_tb.sv")
    if not os.path.isfile(tb):
        problems.append("missing %s" % tb)
    elif not os.path.isfile(locked_tb):
        problems.append("missing locked %s" % locked_tb)
    elif not filecmp.cmp(tb, locked_tb, shallow=False):
        problems.append("%s differs from %s" % (tb, locked_tb))

    # compare the case files by name and content
    cases = os.path.join(tree, "tests", "cases")
    ours = hex_names(cases)
    theirs = hex_names(locked_cases)
    if ours is None or theirs is None:
        problems.append("missing case folder %s" % (cases if ours is None else locked_cases))
        return problems
    if not theirs:
        problems.append("no case files in %s" % locked_cases)
    for name in sorted(set(theirs) - set(ours)):
        problems.append("missing %s" % os.path.join(cases, name))
    for name in sorted(set(ours) - set(theirs)):
        problems.append("extra %s" % os.path.join(cases, name))
    for name in sorted(set(ours) & set(theirs)):
        if not filecmp.cmp(os.path.join(cases, name), os.path.join(locked_cases, name), shallow=False):
            problems.append("%s differs from %s" % (os.path.join(cases, name), os.path.join(locked_cases, name)))
    return problems


def patch_files(patch):
    files = []
    with open(patch) as f:
        for line in f:
            found = re.match(r"^(?:---|\+\+\+) [ab]/(\S+)", line)
            if found:
                files.append(found.group(1))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched source tree, such as build/grade900/src")
    parser.add_argument("locked_tb", help="committed testbench, such as tb/r12/icc_tb.sv")
    parser.add_argument("locked_cases", help="committed case folder, such as tests/cases/r12")
    parser.add_argument("--patch", action="append", default=[], help="grade patch that must leave tb/ and tests/ alone")
    args = parser.parse_args()

    # check the patches first
    problems = []
    for patch in args.patch:
        if not os.path.isfile(patch):
            problems.append("missing patch %s" % patch)
            continue
        touched = [name for name in patch_files(patch) if name.split("/")[0] in ("tb", "tests")]
        if not patch_files(patch):
            problems.append("%s names no file" % patch)
        for name in touched:
            problems.append("%s touches %s" % (patch, name))

    problems += compare(args.tree, args.locked_tb, args.locked_cases)
    for problem in problems:
        print("grade900-locked: %s" % problem)
    if problems:
        print("grade900-locked: %s does not hold the locked testbench unchanged" % args.tree)
        return 1
    print("grade900-locked: %s holds %s unchanged with the %d cases of %s" % (
        args.tree, args.locked_tb, len(hex_names(args.locked_cases)), args.locked_cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
