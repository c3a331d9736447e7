#!/usr/bin/env python3
"""Metal-only change from placed spare cells, as edits of a routed database."""

import argparse
import copy
import math
import re
import sys

import eco_cones
from eco_cones import Logic, Netlist, read_directions, register_base

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
OUTPUTS = {"dffhqn": "QN"}


def read_def(path):
    """Places of the components, and the routing layers and pins of each net."""
    places = {}
    layers = {}
    section = net = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = net = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    layers[net] = set()
                if net is not None:
                    layers[net].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", text))
    return places, layers


def read_design(path):
    """The change as groups, signals, gates, flops and register inputs."""
    design = {"group": {}, "define": [], "signal": {}, "bias": [], "gate": [], "flop": [], "connect": [], "check": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            kind = words[0]
            if kind == "group":
                design["group"][words[1]] = words[3]
            elif kind == "define":
                design["define"].append((words[1], " ".join(words[2:])))
            elif kind == "signal":
                design["signal"][words[1]] = (words[2], " ".join(words[3:]))
            elif kind == "bias":
                design["bias"].append((words[1], [int(value, 0) for value in words[2:]]))
            elif kind == "gate":
                pins = dict(word.split("=", 1) for word in words[4:])
                design["gate"].append((words[1], words[2], words[3], pins))
            elif kind == "flop":
                pins = dict(word.split("=", 1) for word in words[3:])
                design["flop"].append((words[1], words[2], pins))
            elif kind == "connect":
                design["connect"].append((words[1], words[2], words[3]))
            elif kind == "check":
                design["check"].append(words[1])
            else:
                sys.exit(f"eco_spares: {path}:{number}: unknown line '{kind}'")
    return design


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--design", required=True, help="the change, in spare cells")
    parser.add_argument("--layers", default="M1 M2 M3 M4",
                        help="layers that a net which loses a pin may use, since it is routed again")
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--record", required=True, help="spares used and left, and the nets joined")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco_spares: reading {args.netlist}")
    netlist = Netlist(args.netlist, directions)
    print(f"eco_spares: reading {args.database}")
    database = Netlist(args.database, directions)
    print(f"eco_spares: reading {args.def_file}")
    places, routing = read_def(args.def_file)
    design = read_design(args.design)
    allowed = set(args.layers.split())
    allowed |= {f"V{int(layer[1:])}" for layer in allowed if layer[1:].isdigit()}

    def instance(name):
        """A database instance by its name, or by a register's RTL name."""
        if name in database.instances:
            return name
        hits = [inst for inst in database.instances if register_base(inst) == name]
        if len(hits) != 1:
            sys.exit(f"eco_spares: {name} names {len(hits)} instances of the database")
        return hits[0]

    # Simulate every database net, with the biased sources set first
    logic = Logic(args.liberty)
    mask = logic.mask
    lanes = logic.WIDTH
    for pattern, values in design["bias"]:
        name, high, low = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern).groups()
        choice = [logic.random.choice(values + [None]) for _ in range(lanes)]
        for bit in range(int(low), int(high) + 1):
            leaf = ("pin", instance(f"{name}[{bit}]"), "QN")
            value = 0
            for lane, chosen in enumerate(choice):
                one = logic.random.getrandbits(1) if chosen is None else (chosen >> bit) & 1
                value |= (1 - one) << lane
            logic.leaves[leaf] = value
    values = {}
    for net in database.driver:
        logic.simulate(database, net, values)
    print(f"eco_spares: {len(values)} database nets simulated in {lanes} lanes")

    def reg(name):
        inst = instance(name)
        return ~values[database.instances[inst][1]["QN"]] & mask

    def port(name):
        return values.get(name, logic.leaf_value(("port", name)))

    def bits(name, width):
        return [reg(f"{name}[{bit}]") for bit in range(width)]

    def equals(vector, constant):
        result = mask
        for bit, value in enumerate(vector):
            result &= value if (constant >> bit) & 1 else ~value & mask
        return result

    def mux(select, choices):
        if isinstance(choices[0], list):
            return [mux(select, [choice[bit] for choice in choices]) for bit in range(len(choices[0]))]
        result = 0
        for index, choice in enumerate(choices):
            result |= equals(select, index) & choice
        return result

    scope = {"reg": reg, "port": port, "bits": bits, "equals": equals, "mux": mux, "mask": mask}
    for name, text in design["define"]:
        scope[name] = eval(text, scope)

    # Spare groups and their places
    spares = {}
    for name, (cell, pins) in database.instances.items():
        match = SPARE.match(name)
        if match:
            spares.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    centres = {}
    for group, cells in spares.items():
        points = [places[name] for kind in cells.values() for name in kind]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    chosen_groups = {}
    for label, near in design["group"].items():
        target = places[instance(near)]
        group = min(centres, key=lambda g: math.dist(centres[g], target))
        chosen_groups[label] = group
        print(f"eco_spares: group {label} is spare group {group}, "
              f"{math.dist(centres[group], target) / 1000:.1f} um from {near}")

    def distance(net, point):
        pins = [database.driver[net]] if net in database.driver else []
        pins += database.loads.get(net, [])
        return min((math.dist(places[name], point) for name, _ in pins if name in places), default=math.inf)

    def usable(net):
        return routing.get(net, set()) <= allowed

    # Find each signal in the database
    signals = {}
    lines = []
    missing = []
    for name, (how, text) in design["signal"].items():
        if how == "pin":
            inst, pin = text.split()
            net = database.instances[instance(inst)][1][pin]
            signals[name] = net
            lines.append(f"signal {name}: {net}, on pin {pin} of {instance(inst)}")
            continue
        if how == "clock":
            group = chosen_groups[text]
            candidates = [net for net in database.driver if re.match(r"^clknet_leaf_\d+_clk$", net)]
            net = min(candidates, key=lambda n: distance(n, centres[group]))
            signals[name] = net
            lines.append(f"signal {name}: {net}, the clock leaf net nearest group {group} "
                         f"({distance(net, centres[group]) / 1000:.1f} um)")
            continue
        target = eval(text, scope) & mask
        if target in (0, mask):
            sys.exit(f"eco_spares: {name} is constant in the simulation: {text}")
        group = chosen_groups[how]
        hits = [net for net, value in values.items() if value == target
                and (net not in database.driver or not eco_cones.TIE.match(database.cell(database.driver[net][0])))]
        good = hits
        if not good:
            complement = [net for net, value in values.items() if value == ~target & mask]
            print(f"eco_spares: no net of {args.layers} is {name}; on other layers {hits[:6]}, "
                  f"its complement {complement[:6]}")
            missing.append(name)
            continue
        net = min(good, key=lambda n: distance(n, centres[group]))
        signals[name] = net
        lines.append(f"signal {name}: {net}, one of {len(hits)} nets with its function, "
                     f"{distance(net, centres[group]) / 1000:.1f} um from group {group}")

    if missing:
        sys.exit(f"eco_spares: {len(missing)} signals missing: {' '.join(missing)}")

    # Take spares and join them
    edits = []
    used = {}

    def take(label, kind):
        group = chosen_groups[label]
        free = [name for name in spares[group].get(kind, []) if name not in used]
        if not free:
            sys.exit(f"eco_spares: group {group} has no {kind} left")
        return free[0]

    def source(word):
        if word in signals:
            return signals[word]
        return args.prefix + word

    for name, label, kind, pins in design["gate"]:
        cell = take(label, kind)
        used[cell] = name
        for pin, word in pins.items():
            edits.append((cell, pin, source(word)))
        edits.append((cell, OUTPUTS.get(kind, "Y"), args.prefix + name))
    renames = {}
    for name, label, pins in design["flop"]:
        cell = take(label, "dffhqn")
        used[cell] = name
        register = pins.pop("as")
        full = [inst for inst in netlist.instances if register_base(inst) == register]
        if len(full) != 1:
            sys.exit(f"eco_spares: the new netlist has {len(full)} registers {register}")
        renames[cell] = full[0]
        for pin, word in pins.items():
            edits.append((cell, pin, source(word)))
        edits.append((cell, "QN", args.prefix + name))
    for inst, pin, word in design["connect"]:
        edits.append((instance(inst), pin, source(word)))

    # A net that loses a pin is routed again, so it must lie on the free layers
    for inst, pin, net in edits:
        old = database.instances[inst][1].get(pin)
        if old is not None and old != net and old in routing and not usable(old):
            sys.exit(f"eco_spares: {inst}/{pin} leaves {old}, which is routed on {sorted(routing[old])}")

    # Apply the edits to a copy of the database and prove the changed registers
    changed = copy.copy(database)
    changed.instances = copy.deepcopy(database.instances)
    for inst, pin, net in edits:
        cell, pins = changed.instances[inst]
        pins[pin] = net
    for spare, register in renames.items():
        changed.instances[register] = changed.instances.pop(spare)
    changed.driver = {}
    changed.loads = {}
    for name, (cell, pins) in changed.instances.items():
        for pin, net in pins.items():
            direction = directions[cell][pin]
            if direction == "OUTPUT":
                changed.driver[net] = (name, pin)
            elif direction == "INPUT":
                changed.loads.setdefault(net, []).append((name, pin))
    proved = []
    for pattern in design["check"] + list(renames.values()):
        new_name = next((inst for inst in netlist.instances if register_base(inst) == register_base(pattern)), None)
        if new_name is None:
            sys.exit(f"eco_spares: the new netlist has no register {pattern}")
        old_name = pattern if pattern in changed.instances else instance(pattern)
        new_net = netlist.instances[new_name][1]["D"]
        old_net = changed.instances[old_name][1]["D"]
        if not logic.prove(netlist, new_net, changed, old_net):
            sys.exit(f"eco_spares: the next state of {register_base(pattern)} differs from the new netlist")
        proved.append(register_base(pattern))
        print(f"eco_spares: {register_base(pattern)} proved to take the new netlist's next state")

    # Every other register keeps its next state in the simulation
    after = {}
    for name, (cell, pins) in changed.instances.items():
        if changed.is_register(name) and "D" in pins and register_base(name) not in proved:
            before_net = database.instances.get(name, (None, {}))[1].get("D")
            logic.simulate(changed, pins["D"], after)
            if before_net is not None and after[pins["D"]] != values.get(before_net, after[pins["D"]]):
                sys.exit(f"eco_spares: {name} changes its next state")
    print("eco_spares: every other register keeps its next state in the simulation")

    # Write the edits and the record
    with open(args.out, "w") as target:
        target.write(f"# generated by scripts/eco_spares.py from {args.design}, {args.netlist} and {args.database}\n\n")
        for inst, pin, net in edits:
            target.write(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}\n")
    with open(args.record, "w") as target:
        target.write(f"# generated by scripts/eco_spares.py from {args.design}\n")
        for line in lines:
            target.write(line + "\n")
        for cell, name in sorted(used.items()):
            target.write(f"used {cell} {database.cell(cell) if cell in database.instances else ''} for {name}"
                         f"{' as ' + renames[cell] if cell in renames else ''}\n")
        for group in sorted(spares, key=int):
            left = [name for kind in spares[group].values() for name in kind
                    if name not in used and not name.split("_")[2].startswith("tie")]
            target.write(f"left group {group}: {len(left)}\n")
        for name in proved:
            target.write(f"proved {name}\n")
    print(f"eco_spares: {len(used)} spares used, {len(edits)} pins joined, written to {args.out}")


if __name__ == "__main__":
    main()
