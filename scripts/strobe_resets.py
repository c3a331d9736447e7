#!/usr/bin/env python3
"""Resets of a combinational strobe and of the flops it loads."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLACKBOXES = ("icc_bank", "icc_sram_data", "icc_sram_tag", "icc_clock_gate")
YOSYS_WALL_S = 900

# flop types after proc, memory and opt, with their asynchronous pins
FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$aldff": ("AD", "ALOAD"), "$aldffe": ("AD", "ALOAD"),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}


class CheckError(Exception):
    pass


def progress(message):
    print(f"strobe_resets: {message}", flush=True)


def design_inputs(args):
    design = {}
    if args.design:
        with open(os.path.join(ROOT, args.design)) as source:
            design = json.load(source)
    if args.files:
        with open(os.path.join(ROOT, args.files)) as source:
            files = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    else:
        files = design.get("files", [])
    top = args.top or design.get("top")
    resets = args.resets or [entry["port"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry]
    if not files or not top or not resets:
        raise CheckError("no file list, top or reset ports: give --design, or --files, --top and --resets")
    return [os.path.join(ROOT, path) for path in files], top, resets


def stub_blackboxes(files, names, work):
    """Replace each named module's file by its port list alone."""
    stubs, found = {}, set()
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
        with open(path) as source:
            text = source.read()
        for name in names:
            header = re.search(rf"^\s*module\s+{name}\b.*?\)\s*;", text, re.S | re.M)
            if header:
                stubs[path] = os.path.join(work, f"{name}_ports.sv")
                with open(stubs[path], "w") as out:
                    out.write(header.group(0).strip() + "\nendmodule\n")
                found.add(name)
                progress(f"blackbox {name}: ports read from {os.path.relpath(path, ROOT)}, body not read")
    missing = [name for name in names if name not in found]
    if missing:
        raise CheckError(f"blackbox module(s) defined in none of the files: {' '.join(missing)}")
    return [stubs.get(path, path) for path in files]


def run_yosys(files, top, blackboxes, work):
    script = os.path.join(work, "read.ys")
    with open(script, "w") as out:
        options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
        out.write(f"read_slang --threads 1 --no-implicit-memories --top {top} {options} {' '.join(files)}\n")
        out.write(f"proc\nwrite_json {work}/elaborated.json\nmemory\nopt\nwrite_json {work}/netlist.json\n")
    log = os.path.join(work, "yosys.log")
    start = time.time()
    progress(f"reading {len(files)} files with Yosys, log in {os.path.relpath(log, ROOT)}")
    try:
        with open(log, "w") as out:
            status = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=YOSYS_WALL_S, cwd=ROOT).returncode
    except FileNotFoundError:
        raise CheckError("yosys not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"Yosys did not finish in {YOSYS_WALL_S} s")
    if status != 0:
        with open(log) as source:
            sys.stdout.write("".join(source.readlines()[-20:]))
        raise CheckError(f"Yosys failed with status {status}")
    progress(f"design read in {time.time() - start:.1f} s")
    with open(f"{work}/elaborated.json") as source:
        elaborated = json.load(source)["modules"][top]
    with open(f"{work}/netlist.json") as source:
        return json.load(source)["modules"][top], elaborated


class Netlist:
    def __init__(self, module, elaborated):
        self.cells = module["cells"]
        self.ports = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
                      for bit in port["bits"]}
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        # flops keep the name of the variable that they hold
        variables = {re.sub(r"(\[\d+\])+$", "", name.split("$driver$", 1)[1])
                     for name in elaborated["cells"] if name.startswith("$driver$")}
        self.names = {}
        for name, net in sorted(module["netnames"].items()):
            preferred = name in variables
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                offset = net.get("offset", 0)
                label = (name, index + offset, len(net["bits"]))
                known = self.names.get(bit)
                rank = (preferred, not net["hide_name"], name.count("."))
                if known is None or rank > known[0]:
                    self.names[bit] = (rank, label)

    def bit_name(self, bit):
        known = self.names.get(bit)
        return known[1] if known else (f"net{bit}", 0, 1)

    def cell_inputs(self, cell, pin, index):
        """Input bits of a combinational cell that reach output bit index of pin."""
        connections = cell["connections"]
        width = len(connections[pin])
        bitwise = cell["type"] in BITWISE
        found = []
        for name, bits in connections.items():
            if cell.get("port_directions", {}).get(name) == "output":
                continue
            if not bitwise or name == "S" and cell["type"] != "$bwmux":
                found += bits
            elif len(bits) == width:
                found.append(bits[index])
            elif cell["type"] == "$pmux" and name == "B":
                found += bits[index::width]
            else:
                found += bits
        return found

    def cell_outputs(self, cell, pin, index):
        """Output bits of a combinational cell that input bit index of pin reaches."""
        outputs = [bits for name, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(name) == "output"]
        bitwise = cell["type"] in BITWISE and (pin != "S" or cell["type"] == "$bwmux")
        found = []
        for bits in outputs:
            width = len(bits)
            if bitwise and len(cell["connections"][pin]) == width:
                found.append(bits[index])
            elif bitwise and cell["type"] == "$pmux" and pin == "B":
                found.append(bits[index % width])
            else:
                found += bits
        return [bit for bit in found if not isinstance(bit, str)]

    def fan_in(self, bits):
        """Ports and flop outputs behind bits, through combinational cells."""
        ports, flops = set(), set()
        seen, stack = set(), [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                ports.add(self.ports[bit])
                continue
            if bit not in self.drivers:
                raise CheckError(f"{self.describe(bit)} has no driver")
            name, pin, index = self.drivers[bit]
            cell = self.cells[name]
            if cell["type"] in FLOPS:
                flops.add(name)
            elif cell["type"].startswith("$") and not cell["type"].startswith(("$mem", "$dlatch", "$adlatch", "$sr")):
                stack += [source for source in self.cell_inputs(cell, pin, index) if not isinstance(source, str)]
            else:
                raise CheckError(f"{self.describe(bit)} is driven by {cell['type']} {name}, which is not traced")
        return ports, flops

    def fan_out(self, bit):
        """Flop pins loaded by bit through combinational cells."""
        loaded, seen, stack = {}, set(), [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin, index in self.loads.get(bit, []):
                cell = self.cells[name]
                if cell["type"] in FLOPS:
                    loaded.setdefault(name, set()).add((pin, index))
                elif cell["type"].startswith("$") and not cell["type"].startswith(("$mem", "$dlatch", "$adlatch", "$sr")):
                    stack += self.cell_outputs(cell, pin, index)
                elif cell["type"] not in ("$check", "$print"):
                    raise CheckError(f"{self.describe(bit)} reaches {cell['type']} {name}, which is not traced")
        return loaded

    def describe(self, bit):
        net, index, width = self.bit_name(bit)
        return net if width == 1 else f"{net}[{index}]"

    def flop_label(self, name):
        return self.bit_name(self.cells[name]["connections"]["Q"][0])[0]


class Resets:
    """Top-level reset ports behind asynchronous controls and resets of flops."""

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = set(ports)
        self.known = {}

    def behind(self, bits, what):
        ports, flops = self.netlist.fan_in(bits)
        found = ports & self.ports
        for name in flops:
            if not FLOPS[self.netlist.cells[name]["type"]]:
                raise CheckError(f"{what} comes from {self.netlist.flop_label(name)}, a flop without "
                                 "asynchronous controls, so its reset is not traced")
            found |= self.asynchronous(name)
        return found

    def asynchronous(self, name):
        """Reset ports behind the asynchronous controls of a flop."""
        if name not in self.known:
            self.known[name] = set()
            cell = self.netlist.cells[name]
            bits = [bit for pin in FLOPS[cell["type"]] for bit in cell["connections"][pin]]
            label = self.netlist.flop_label(name)
            found = self.behind(bits, f"the asynchronous control of {label}")
            if not found:
                raise CheckError(f"no reset port lies behind the asynchronous control of {label}")
            self.known[name] = found
        return self.known[name]

    def clearing(self, name):
        """Reset ports that clear a flop, and a note on a reset not counted."""
        cell = self.netlist.cells[name]
        label = self.netlist.flop_label(name)
        found = set(self.asynchronous(name)) if FLOPS[cell["type"]] else set()
        if "SRST" in cell["connections"]:
            # a reset of $sdffce acts only while the flop is enabled
            if cell["type"] == "$sdffce":
                return found, f"{label}: its synchronous reset acts only while enabled, so it is not counted"
            found |= self.behind(cell["connections"]["SRST"], f"the synchronous reset of {label}")
        return found, None


def strobe_bit(netlist, module, strobe):
    net = module["netnames"].get(strobe)
    if net is None:
        raise CheckError(f"strobe net {strobe} not found")
    if len(net["bits"]) != 1 or isinstance(net["bits"][0], str):
        raise CheckError(f"strobe net {strobe} is not a single driven bit")
    return net["bits"][0]


def check(netlist, module, resets, strobe):
    bit = strobe_bit(netlist, module, strobe)

    # find the resets that can cut the strobe
    progress(f"tracing the fan-in of {strobe}")
    ports, flops = netlist.fan_in([bit])
    cut = ports & resets.ports
    sources = []
    for name in sorted(flops, key=netlist.flop_label):
        if FLOPS[netlist.cells[name]["type"]]:
            behind = resets.asynchronous(name)
            sources.append((netlist.flop_label(name), sorted(behind)))
            cut |= behind
    for label, ports_behind in sources:
        progress(f"  {label} changes asynchronously when {' or '.join(ports_behind)} falls")
    for port in sorted(ports & resets.ports):
        progress(f"  reset port {port} reaches the strobe directly")
    others = sorted(ports - resets.ports)
    progress(f"  other ports in the fan-in, taken as static: {' '.join(others) if others else 'none'}")
    progress(f"  synchronous flops in the fan-in: {len(flops) - len(sources)}")
    progress(f"resets that can cut the strobe: {' '.join(sorted(cut)) if cut else 'none'}")

    # find the flops loaded through the strobe
    loaded = netlist.fan_out(bit)
    if not loaded:
        raise CheckError(f"no flop is loaded through {strobe}")
    rows = {}
    for name, pins in loaded.items():
        cell = netlist.cells[name]
        width = len(cell["connections"]["Q"])
        if any(pin != "D" for pin, _ in pins):
            bits = range(width)
        else:
            bits = sorted(index for _, index in pins)
        clear, note = resets.clearing(name)
        for index in bits:
            net, _, _ = netlist.bit_name(cell["connections"]["Q"][index])
            row = rows.setdefault(net, {"bits": 0, "clear": None, "pins": set(), "notes": set()})
            row["bits"] += 1
            row["pins"] |= {pin for pin, _ in pins}
            row["clear"] = clear if row["clear"] is None else row["clear"] & clear
            if note:
                row["notes"].add(note)
    progress(f"{len(rows)} registers loaded through the strobe")

    # report each loaded register
    failed = 0
    print(f"{'register':40} {'bits':>5}  {'through':12} {'cleared by':22} result")
    for net in sorted(rows):
        row = rows[net]
        missing = sorted(cut - row["clear"])
        result = "PASS" if not missing else f"FAIL, not cleared by {' '.join(missing)}"
        failed += bool(missing)
        clear = " ".join(sorted(row["clear"])) or "none"
        print(f"{net:40} {row['bits']:5}  {','.join(sorted(row['pins'])):12} {clear:22} {result}")
        for note in sorted(row["notes"]):
            print(f"  note: {note}")
    return failed, len(rows)


def cone_report(netlist, resets, prefixes):
    print(f"\nFlops under {' '.join(prefixes)} with a signal in the cone of D, EN or SRST that can change "
          "asynchronously:")
    print(f"{'register':40} {'pins':12} {'source':36} {'reset':10} cleared")
    rows = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS:
            continue
        net = netlist.flop_label(name)
        if not any(net.startswith(prefix + ".") for prefix in prefixes):
            continue
        clear, _ = resets.clearing(name)
        for pin in ("D", "EN", "SRST"):
            if pin not in cell["connections"]:
                continue
            ports, flops = netlist.fan_in(cell["connections"][pin])
            sources = [(port, "port " + port) for port in ports & resets.ports]
            sources += [(port, netlist.flop_label(flop)) for flop in flops if FLOPS[netlist.cells[flop]["type"]]
                        for port in resets.asynchronous(flop)]
            for port, source in sources:
                row = rows.setdefault((net, source, port), {"pins": set(), "cleared": True})
                row["pins"].add(pin)
                row["cleared"] &= port in clear
    for (net, source, port), row in sorted(rows.items()):
        cleared = "yes" if row["cleared"] else "NO"
        print(f"{net:40} {','.join(sorted(row['pins'])):12} {source:36} {port:10} {cleared}")
    if not rows:
        print("none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design file whose files, top and resets are read, relative to the root")
    parser.add_argument("--files", help="file list, one path a line relative to the root, instead of the design's")
    parser.add_argument("--top", help="top module, by default the design's")
    parser.add_argument("--resets", nargs="+", help="top-level reset ports, by default the design's")
    parser.add_argument("--strobe", default="u_reg_port.access", help="hierarchical name of the strobe net")
    parser.add_argument("--blackbox", nargs="*", default=list(BLACKBOXES), help="modules read as ports alone")
    parser.add_argument("--cones", nargs="*", default=[], help="instances whose flops' cones are also reported")
    parser.add_argument("--work", required=True, help="folder for the stubs, the Yosys log and its netlists")
    args = parser.parse_args()

    start = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        files, top, ports = design_inputs(args)
        progress(f"top {top}, strobe {args.strobe}, reset ports {' '.join(ports)}")
        files = stub_blackboxes(files, args.blackbox, os.path.abspath(args.work))
        module, elaborated = run_yosys(files, top, args.blackbox, os.path.abspath(args.work))
        missing = [port for port in ports if port not in module["ports"]]
        if missing:
            raise CheckError(f"reset port(s) not on {top}: {' '.join(missing)}")
        netlist = Netlist(module, elaborated)
        resets = Resets(netlist, ports)
        failed, count = check(netlist, module, resets, args.strobe)
        if args.cones:
            cone_report(netlist, resets, args.cones)
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        progress(f"FAIL: {error}")
        return 1
    took = time.time() - start
    if failed:
        progress(f"FAIL: {failed} of {count} registers loaded through {args.strobe} are not cleared by every "
                 f"reset that can cut it ({took:.1f} s)")
        return 1
    progress(f"PASS: {count} registers loaded through {args.strobe}, each cleared by every reset that can cut it "
             f"({took:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
