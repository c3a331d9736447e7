#!/usr/bin/env python3
"""Remove output ports from the top module of a flat gate-level netlist."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"remove_ports: no module {top}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    # Drop the names from the header
    header_end = module.index(";") + 1
    header = module[:header_end]
    open_paren = header.index("(")
    close_paren = header.rindex(")")
    names = [name.strip() for name in header[open_paren + 1:close_paren].split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(sorted(missing))}")
    header = header[:open_paren + 1] + ",\n    ".join(kept) + header[close_paren:]

    # Keep each port's net as a wire, so that the cells that drove it stay
    body_lines = []
    for line in module[header_end:].split("\n"):
        declared = re.match(r"(\s*)output(\s+(\[[^\]]*\]\s*)?(\S+)\s*;.*)", line)
        if declared and declared.group(4) in ports:
            line = declared.group(1) + "wire" + declared.group(2)
        body_lines.append(line)
    print(f"remove_ports: {top} loses {', '.join(ports)}, whose nets stay as wires")
    note = f"// {', '.join(ports)} removed by scripts/remove_ports.py\n"
    return note + text[:start.start()] + header + "\n".join(body_lines) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
