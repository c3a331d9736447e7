#!/usr/bin/env python3
"""Compare a study SDC with its released SDC."""

import argparse
import difflib
import re
import sys


def is_comment(line):
    return not line.strip() or line.lstrip().startswith("#")


def period_line(line):
    """The core period of a clk_period line, or None."""
    found = re.match(r"^set clk_period \[expr \{\$mode eq \"shift\" \? 10000 : (\d+)\}\]$", line.strip())
    return found and int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("study")
    parser.add_argument("--period", type=int, required=True, help="core period of the study in ps")
    arguments = parser.parse_args()

    try:
        with open(arguments.released) as handle:
            released = handle.read().splitlines()
        with open(arguments.study) as handle:
            study = handle.read().splitlines()
    except OSError as error:
        print(f"study900_sdc_check: FAIL, {error}")
        return 1

    # Sort every difference into the header, the period or a finding
    findings = []
    period_changed = False
    matcher = difflib.SequenceMatcher(a=released, b=study, autojunk=False)
    for operation, released_from, released_to, study_from, study_to in matcher.get_opcodes():
        if operation == "equal":
            continue
        old = released[released_from:released_to]
        new = study[study_from:study_to]
        if operation == "insert" and released_from == 0 and all(is_comment(line) for line in new):
            print(f"study900_sdc_check: header of {len(new)} comment lines")
            continue
        if operation == "replace" and len(old) == 1 and len(new) == 1 \
                and period_line(old[0]) is not None and period_line(new[0]) == arguments.period \
                and old[0].replace(str(period_line(old[0])), str(arguments.period)) == new[0]:
            print(f"study900_sdc_check: period {period_line(old[0])} ps -> {arguments.period} ps")
            period_changed = True
            continue
        for line in old:
            findings.append(f"-{released_from + 1}: {line}")
        for line in new:
            findings.append(f"+{study_from + 1}: {line}")

    if not period_changed:
        findings.append(f"no clk_period line sets {arguments.period} ps")
    if findings:
        for finding in findings:
            print(f"study900_sdc_check: {finding}")
        print(f"study900_sdc_check: FAIL, {arguments.study} differs from {arguments.released} "
              f"beyond the header and the period")
        return 1
    print(f"study900_sdc_check: pass, {arguments.study} is {arguments.released} at {arguments.period} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
