#!/usr/bin/env python3
"""Join each bank's scan inputs to the top's scan_in ports, as the RTL does."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="icc_bank")
    parser.add_argument("--width", type=int, default=2, help="scan inputs of each bank")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Rewrite the scan_in connection inside each bank instance
    instance = re.compile(r"(\b" + re.escape(args.cell) + r"\s+\\?u_bank(\d+)\s*\()(.*?)(\);)", re.S)
    count = 0

    def rewire(match):
        nonlocal count
        index = int(match.group(2))
        ports = ", ".join(f"scan_in[{args.width * index + bit}]" for bit in reversed(range(args.width)))
        body, found = re.subn(r"\.scan_in\s*\((\{[^}]*\}|[^()]*)\)", f".scan_in({{{ports}}})", match.group(3))
        if found != 1:
            sys.exit(f"bank_scan_ports: u_bank{index} has {found} scan_in connections")
        count += 1
        return match.group(1) + body + match.group(4)

    text = instance.sub(rewire, text)
    if not count:
        sys.exit(f"bank_scan_ports: no {args.cell} instance in {args.netlist}")
    with open(args.output, "w") as target:
        target.write("// bank scan inputs joined to the scan_in ports by scripts/bank_scan_ports.py\n" + text)
    print(f"bank_scan_ports: {count} banks take scan_in[{args.width * count - 1}:0] as in the RTL")


if __name__ == "__main__":
    main()
