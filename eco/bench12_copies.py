#!/usr/bin/env python3
"""Committed copies of release 1.2's testbenches."""

import argparse
import filecmp
import os
import shutil
import sys
import textwrap

REVISIONS = {
    "r12": ("base", "build/r12/src", "make r12-src", "``eco/integrity_stop.patch`` and ``eco/stray_fill.patch``"),
    "r12f": ("final", "build/r12f/src", "make r12f-src",
             "``eco/final.patch``, ``eco/integrity_stop_final.patch`` and ``eco/stray_fill_final.patch``"),
}

TB_README = (
    "``icc_tb.sv`` here is a generated file: do not edit it. ``make bench12-copies`` writes it "
    "from ``{src}/tb/icc_tb.sv``, which ``{make}`` builds from release 1.0's ``tb/`` with "
    "{patches} applied. To change it, change ``tb/`` or the patches, then run ``make "
    "bench12-copies`` and commit the result. ``make bench12-copies-check`` (in ``make ci``) "
    "fails when this folder differs from a fresh copy. The testbench reads its cases from "
    "``tests/cases/{rev}`` (plusarg ``+cases=tests/cases/{rev}``), and ``designs/{design}`` "
    "names both folders. Its description is the ``tb/README.rst`` of those sources."
)

CASES_README = (
    "The ``*.hex`` files here are generated: do not edit them. ``make bench12-copies`` writes "
    "them from ``{src}/tests/cases/``, where ``{make}`` runs the case generator "
    "``tests/gen_cases.py`` of release 1.0's ``tests/`` with {patches} applied: one file for "
    "each of the nineteen runs of the 1.2 testbench ``tb/{rev}/icc_tb.sv``. To change them, "
    "change ``tests/`` or the patches, then run ``make bench12-copies`` and commit the result. "
    "``make bench12-copies-check`` (in ``make ci``) fails when this folder differs from a "
    "fresh copy."
)


def readme(title, text, fields):
    body = textwrap.fill(text.format(**fields), width=76, break_long_words=False, break_on_hyphens=False)
    return "%s\n%s\n\n%s\n" % (title, "=" * len(title), body)


DESIGNS = {"r12": "icc_top_12.json", "r12f": "icc_top_final_12.json"}


def folders(rev):
    return [os.path.join("tb", rev), os.path.join("tests", "cases", rev)]


def write(root, sources):
    for rev, (what, _, make, patches) in REVISIONS.items():
        src = sources[rev]
        tb_in = os.path.join(src, "tb", "icc_tb.sv")
        cases_in = os.path.join(src, "tests", "cases")
        hexes = sorted(f for f in os.listdir(cases_in) if f.endswith(".hex"))
        if not os.path.isfile(tb_in) or not hexes:
            sys.exit("bench12-copies: no testbench or cases in %s: run %s first" % (src, make))
        tb_dir, cases_dir = (os.path.join(root, f) for f in folders(rev))
        for d in (tb_dir, cases_dir):
            shutil.rmtree(d, ignore_errors=True)
            os.makedirs(d)
        shutil.copyfile(tb_in, os.path.join(tb_dir, "icc_tb.sv"))
        for name in hexes:
            shutil.copyfile(os.path.join(cases_in, name), os.path.join(cases_dir, name))
        fields = dict(what=what, src=REVISIONS[rev][1], make=make, patches=patches, rev=rev,
                      design=DESIGNS[rev])
        with open(os.path.join(tb_dir, "README.rst"), "w") as f:
            f.write(readme("Release 1.2 testbench, %s revision (generated)" % what, TB_README, fields))
        with open(os.path.join(cases_dir, "README.rst"), "w") as f:
            f.write(readme("Release 1.2 cases, %s revision (generated)" % what, CASES_README, fields))
        print("bench12-copies: %s: tb/%s/icc_tb.sv and %d case files in tests/cases/%s" % (rev, rev, len(hexes), rev))


def listing(root, folder):
    base = os.path.join(root, folder)
    found = set()
    for dirpath, dirnames, filenames in os.walk(base):
        for name in filenames:
            found.add(os.path.relpath(os.path.join(dirpath, name), root))
    return found


def compare(committed, fresh):
    problems = []
    for rev in REVISIONS:
        for folder in folders(rev):
            have = listing(committed, folder)
            want = listing(fresh, folder)
            if not want:
                sys.exit("bench12-copies-check: nothing generated in %s" % os.path.join(fresh, folder))
            problems += ["missing: %s" % p for p in sorted(want - have)]
            problems += ["extra: %s" % p for p in sorted(have - want)]
            for p in sorted(have & want):
                if not filecmp.cmp(os.path.join(committed, p), os.path.join(fresh, p), shallow=False):
                    problems.append("differs: %s" % p)
    for p in problems:
        print("bench12-copies-check: " + p)
    if problems:
        print("bench12-copies-check: %d difference(s) between %s and a fresh copy in %s; run make bench12-copies"
              % (len(problems), committed, fresh))
        return 1
    print("bench12-copies-check: the copies in %s match a fresh copy" % committed)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("root")
    w.add_argument("--src-r12", default=REVISIONS["r12"][1])
    w.add_argument("--src-r12f", default=REVISIONS["r12f"][1])
    c = sub.add_parser("compare")
    c.add_argument("committed")
    c.add_argument("fresh")
    args = parser.parse_args()
    if args.command == "write":
        write(args.root, {"r12": args.src_r12, "r12f": args.src_r12f})
        return 0
    return compare(args.committed, args.fresh)


if __name__ == "__main__":
    sys.exit(main())
