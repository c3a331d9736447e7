#!/usr/bin/env python3
"""Handoff gathering and manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
STAMPS = ("final", "gds", "views")


def flow_files(level, prefix=""):
    """Return (source in the level's folder, handoff name, flow target, stamp) of each file.

    prefix names the flow targets of a revision built by its own stages,
    such as r11- for release 1.1's bank and base top.
    """
    short = prefix + level.removeprefix("icc_")
    lef_stage = "final" if level == "icc_bank" else "views"
    files = [
        ("final.gds", f"{level}.gds", f"{short}-gds", "gds"),
        (f"{level}.lef", f"{level}.lef", f"{short}-{lef_stage}", lef_stage),
        ("final.v", f"{level}.v", f"{short}-final", "final"),
    ]
    files += [(f"{level}_{corner}.lib", f"{level}_{corner}.lib", f"{short}-views", "views") for corner in CORNERS]
    return files


def session_files(level):
    """Return the handoff names of the files that the handoff's own sessions write."""
    return [f"{level}_{corner}.spef" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]


def inputs(level, folder):
    paths = [os.path.join(folder, "final.odb")]
    paths += [os.path.join(folder, f"{stamp}.stamp") for stamp in STAMPS]
    paths += [os.path.join(folder, source) for source, _, _, _ in flow_files(level)]
    # The top's sessions time its banks by the bank views beside it.
    if level == "icc_top":
        bank = os.path.join(os.path.dirname(os.path.normpath(folder)), "icc_bank")
        paths += [os.path.join(bank, f"icc_bank_{corner}.lib") for corner in CORNERS]
    return paths


def parse_levels(pairs):
    levels = []
    for pair in pairs:
        level, _, folder = pair.partition("=")
        if not folder:
            sys.exit(f"handoff: --level takes LEVEL=FOLDER, not {pair}")
        levels.append((level, folder))
    return levels


def check(revision, levels):
    missing = []
    for level, folder in levels:
        print(f"handoff: {revision}: {level} from {folder}")
        if not os.path.isdir(folder):
            missing.append(f"{folder} (the {level} build of the {revision} revision)")
            continue
        missing += [path for path in inputs(level, folder) if not os.path.isfile(path) and path not in missing]
    if missing:
        print(f"handoff: {revision}: FAIL, {len(missing)} inputs are missing:")
        for path in missing:
            print(f"  {path}")
        sys.exit(1)
    print(f"handoff: {revision}: every input is present")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    return commit, "dirty" if status.strip() else "clean"


def parse_prefixes(pairs, levels):
    prefixes = {}
    names = [level for level, _ in levels]
    for pair in pairs or []:
        level, _, prefix = pair.partition("=")
        if level not in names or not prefix:
            sys.exit(f"handoff: --prefix takes LEVEL=PREFIX of a level given by --level, not {pair}")
        prefixes[level] = prefix
    return prefixes


def gather(revision, levels, out, target, prefixes):
    commit, tree = run_state()
    rows = []
    for level, folder in levels:
        os.makedirs(os.path.join(out, level), exist_ok=True)

        # Copy the flow's files
        for source, name, flow_target, stamp in flow_files(level, prefixes.get(level, "")):
            path = os.path.join(out, level, name)
            shutil.copyfile(os.path.join(folder, source), path)
            with open(os.path.join(folder, f"{stamp}.stamp")) as file:
                rows.append((f"{level}/{name}", flow_target, file.read().strip(), os.path.join(folder, source)))
            print(f"handoff: {revision}: copied {level}/{name} from {folder}/{source}")

        # Check the sessions' files
        for name in session_files(level):
            if not os.path.isfile(os.path.join(out, level, name)):
                sys.exit(f"handoff: {revision}: FAIL, the session wrote no {level}/{name}")
            rows.append((f"{level}/{name}", target, "-", os.path.join(folder, "final.odb")))

    # Write the manifest
    lines = ["file\tsha256\ttarget\tstamp\tcommit\ttree\tsource"]
    for name, made_by, stamp, source in rows:
        lines.append("\t".join((name, sha256(os.path.join(out, name)), made_by, stamp, commit, tree, source)))
    with open(os.path.join(out, "MANIFEST"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: {revision}: wrote {out}/MANIFEST, {len(rows)} files at {commit[:7]} ({tree})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["check", "gather"])
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER")
    parser.add_argument("--out", help="handoff folder of the revision (gather)")
    parser.add_argument("--target", help="make target of this run (gather)")
    parser.add_argument("--prefix", action="append", help="LEVEL=PREFIX of the flow targets that built the level (gather)")
    args = parser.parse_args()

    levels = parse_levels(args.level)
    if args.step == "check":
        check(args.revision, levels)
    else:
        gather(args.revision, levels, args.out, args.target, parse_prefixes(args.prefix, levels))


if __name__ == "__main__":
    main()
