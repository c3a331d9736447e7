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
    """Return the commit and the files of the work tree that differ from it.

    Each differing file comes as (path, state, sha256), state being
    modified, added, deleted or untracked, and the checksum that of the
    file in the work tree ("-" for a deleted one).
    """
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain=v1", "-z", "--untracked-files=all"],
                            check=True, capture_output=True, text=True).stdout
    states = {"M": "modified", "A": "added", "D": "deleted", "R": "renamed", "T": "modified", "?": "untracked"}
    entries = status.split("\0")
    differs = []
    index = 0
    while index < len(entries):
        entry = entries[index]
        index += 1
        if not entry:
            continue
        code, path = entry[:2], entry[3:]
        # A rename is followed by its source path.
        if "R" in code:
            index += 1
        letter = next((c for c in code if c != " "), "")
        if letter not in states:
            sys.exit(f"handoff: FAIL, unparsed line of git status: {entry!r}")
        state = states[letter]
        checksum = "-" if state == "deleted" or not os.path.isfile(path) else sha256(path)
        differs.append((path, state, checksum))
    return commit, sorted(differs)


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
    commit, differs = run_state()
    tree = "clean" if not differs else f"differs in {len(differs)} files (TREE)"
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

    # List the work tree's files that differ from the commit
    tree_lines = ["file\tstate\tsha256\tcommit"]
    tree_lines += ["\t".join((path, state, checksum, commit)) for path, state, checksum in differs]
    with open(os.path.join(out, "TREE"), "w") as file:
        file.write("\n".join(tree_lines) + "\n")
    print(f"handoff: {revision}: wrote {out}/MANIFEST, {len(rows)} files at {commit[:7]} ({tree})")
    for path, state, checksum in differs:
        print(f"handoff: {revision}: work tree differs from {commit[:7]}: {path} {state} {checksum[:16]}")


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
