#!/usr/bin/env python3
"""Compare a sign-off configuration's frozen exceptions with an ECO record."""

import argparse
import sys
import tomllib


def recorded_names(path):
    """Spare flops that the ECO stage made into registers, which join the clock tree."""
    names = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if len(words) >= 6 and words[0] == "used" and " as " in line:
                names.append(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--record", required=True, help="record written by scripts/eco_spares.py")
    args = parser.parse_args()

    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    listed = config.get("frozen", {}).get("except")
    if listed is None:
        sys.exit(f"check_except: {args.config} has no [frozen] except list")
    recorded = recorded_names(args.record)
    if not recorded:
        sys.exit(f"check_except: {args.record} records no spare flop")
    print(f"check_except: {len(listed)} names in {args.config}, {len(recorded)} in {args.record}")

    extra = sorted(set(listed) - set(recorded))
    missing = sorted(set(recorded) - set(listed))
    for name in extra:
        print(f"check_except: {name} is excepted, but the ECO stage did not connect it")
    for name in missing:
        print(f"check_except: {name} joins the clock tree, but is not excepted")
    if extra or missing or len(listed) != len(set(listed)):
        sys.exit("check_except: fail")
    print("check_except: pass, the except list is the record's")


if __name__ == "__main__":
    main()
