#!/usr/bin/env python3
"""Controls of the 900 MHz study at the released period."""

import argparse
import json
import sys


def read_summary(path):
    """{corner: (setup, hold)} in ps from a session's summary."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("level\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line {line!r}")
            figures[fields[1]] = (float(fields[3]), float(fields[4]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the study's sessions")
    parser.add_argument("--bank-report", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--flat", nargs=2, type=float, required=True, metavar=("SETUP", "HOLD"),
                        help="the released flat check's slow setup and fast hold slack in ps")
    arguments = parser.parse_args()

    try:
        with open(arguments.bank_report) as handle:
            bank = json.load(handle)["figures"]
        bank_slow = read_summary(f"{arguments.dir}/control_bank_slow/summary.tsv")["slow"]
        bank_fast = read_summary(f"{arguments.dir}/control_bank_fast/summary.tsv")["fast"]
        flat = read_summary(f"{arguments.dir}/control_flat/summary.tsv")
        flat_alone = {corner: read_summary(f"{arguments.dir}/control_flat_{corner}/summary.tsv")[corner]
                      for corner in ("slow", "fast")}
        bank_sta = {corner: read_summary(f"{arguments.dir}/control_bank_{corner}_sta/summary.tsv")[corner]
                    for corner in ("slow", "fast")}
    except (OSError, KeyError, ValueError) as error:
        print(f"study900_control: FAIL, {error}")
        return 1

    # Compare at the release's resolution of 0.1 ps
    # A figure given to 0.1 ps can lie 0.05 ps from the timer's, and the
    # timer's own is rounded to 0.01 ps.
    checks = [
        ("bank slow setup", bank_slow[0], 1000 * bank["setup_slack_func_SS_ns"]),
        ("bank slow hold", bank_slow[1], 1000 * bank["hold_slack_func_SS_ns"]),
        ("bank fast setup", bank_fast[0], 1000 * bank["setup_slack_func_FF_ns"]),
        ("bank fast hold", bank_fast[1], 1000 * bank["hold_slack_func_FF_ns"]),
        ("flat slow setup", flat["slow"][0], arguments.flat[0]),
        ("flat fast hold", flat["fast"][1], arguments.flat[1]),
    ]
    failed = []
    for name, measured, released in checks:
        same = abs(measured - released) <= 0.06
        print(f"study900_control: {name:16} {measured:8.2f} ps, release {released:8.2f} ps, "
              f"{'same' if same else 'DIFFERENT'}")
        if not same:
            failed.append(name)

    # Show the bank as OpenSTA sees it, and what one corner does to the flat figures
    for corner, code in (("slow", "SS"), ("fast", "FF")):
        setup, hold = bank_sta[corner]
        print(f"study900_control: bank {corner} in OpenSTA: setup {setup:.2f} ps "
              f"({setup - 1000 * bank[f'setup_slack_func_{code}_ns']:+.2f}), "
              f"hold {hold:.2f} ps ({hold - 1000 * bank[f'hold_slack_func_{code}_ns']:+.2f}) against the release")
    for corner, index, kind in (("slow", 0, "setup"), ("fast", 1, "hold")):
        alone = flat_alone[corner][index]
        print(f"study900_control: flat {corner} {kind} with one corner defined {alone:8.2f} ps, "
              f"{alone - flat[corner][index]:+.2f} ps against both corners")
    if failed:
        print(f"study900_control: FAIL, {', '.join(failed)} differ from the release")
        return 1
    print("study900_control: pass, the controls at 1.25 ns give the release's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
