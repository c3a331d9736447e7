#!/usr/bin/env python3
"""Mask gates on a routed database's own next-state nets, as edits of it.

Where the new RTL writes a register as "the old next value, masked by the
stop", its new D input is one gate on the database's existing D net, and the
logic behind that net stays as it was routed. The gate's other input comes
from a small new cone: the stop's next value, from the new stop register and
the registers that set it, and where a module needs it the "nonzero" term,
the OR of some unchanged registers' D nets. Each masked register's new input
is proved equal to its input in the new synthesized netlist, registers being
matched by name without the mapper's suffix.

The edits of scripts/eco_cones.py for the other changed registers (--cones)
come first in the output, and the stop register is taken from them.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import Logic, Netlist, expand, matching, natural, read_directions, register_base, tcl_word  # noqa: E402

# Mask kinds, each one gate on the old D net and terms of the stop
# clear: D and not stop; set: D or stop; the *-if-nonzero kinds take the
# stop only where the module's nonzero term is high, and header-flag gives
# stop ? not nonzero : D.
KINDS = ("clear", "set", "clear-if-nonzero", "set-if-nonzero", "header-flag")
VT = "R"


def cell(function):
    return f"{function}_ASAP7_75t_{VT}"


class ByName(Netlist):
    """A netlist whose register leaves carry the register's name without the mapper's suffix."""

    def leaf(self, net):
        found = super().leaf(net)
        if found is not None and found[0] == "pin" and self.is_register(found[1]):
            return ("pin", register_base(found[1]), found[2])
        return found


class Patched(ByName):
    """The database with the mask gates in it, to prove the new inputs."""

    def __init__(self, database, instances):
        self.path = database.path + " with its mask gates"
        self.ports = database.ports
        self.instances = instances
        self.directions = database.directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_masks: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_masks: {net} has two drivers with the mask gates")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))


def stop_register_net(path, base):
    """The net that the cone edits give the new stop register's QN output."""
    with open(path) as source:
        for line in source:
            words = line.split(None, 3)
            if len(words) == 4 and words[0] == "eco_register" and register_base(words[1].strip("{}")) == base:
                outputs = words[3].strip().strip("{}").split()
                pins = dict(zip(outputs[::2], outputs[1::2]))
                if "QN" not in pins:
                    sys.exit(f"eco_masks: the stop register {base} has no QN output in {path}")
                return words[1].strip("{}"), words[2], pins["QN"]
    sys.exit(f"eco_masks: {path} makes no register {base}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, for the proofs")
    parser.add_argument("--cones", required=True, help="edits of scripts/eco_cones.py, which make the stop register")
    parser.add_argument("--mask", action="append", default=[],
                        help="KIND=REGISTER, NAME or NAME[HIGH:LOW], KIND one of " + ", ".join(KINDS))
    parser.add_argument("--stop", required=True, help="the new register that holds the stop")
    parser.add_argument("--stop-set", action="append", default=[], help="register whose output sets the stop")
    parser.add_argument("--nonzero", action="append", default=[],
                        help="unchanged registers whose D nets' OR is their module's nonzero term")
    parser.add_argument("--unchanged", action="append", default=[],
                        help="registers that must keep their next state")
    parser.add_argument("--prefix", default="eco_mask_")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco_masks: reading {args.netlist}")
    netlist = ByName(args.netlist, directions)
    print(f"eco_masks: reading {args.database}")
    database = ByName(args.database, directions)

    # Match registers by name without the mapper's suffix
    by_base = {}
    for name in database.instances:
        if database.is_register(name):
            by_base.setdefault(register_base(name), []).append(name)
    netlist_registers = [name for name in netlist.instances if netlist.is_register(name)]

    def database_register(name):
        found = by_base.get(register_base(name), [])
        if len(found) != 1:
            sys.exit(f"eco_masks: the database has {len(found)} registers named {register_base(name)}")
        return found[0]

    def registers_of(pattern):
        return matching(expand(pattern), netlist_registers)

    masks = []
    for entry in args.mask:
        kind, _, pattern = entry.partition("=")
        if kind not in KINDS or not pattern:
            sys.exit(f"eco_masks: cannot read the mask {entry}")
        masks.extend((kind, name, database_register(name)) for name in registers_of(pattern))
    if len({name for _, name, _ in masks}) != len(masks):
        sys.exit("eco_masks: a register has two masks")
    print(f"eco_masks: {len(masks)} masked registers")

    stop_name, stop_cell, stop_net = stop_register_net(args.cones, args.stop)
    stop_sources = [("net", stop_net)]
    for pattern in args.stop_set:
        for name in registers_of(pattern):
            old = database_register(name)
            if "QN" not in database.instances[old][1]:
                sys.exit(f"eco_masks: {old} has no QN output")
            stop_sources.append(("pin", old, "QN"))
    if len(stop_sources) not in (2, 3):
        sys.exit(f"eco_masks: the stop has {len(stop_sources)} sources; the gates take 2 or 3")
    print(f"eco_masks: stop from {stop_name} and {len(stop_sources) - 1} registers that set it")

    nonzero = {}
    for pattern in args.nonzero:
        for name in registers_of(pattern):
            old = database_register(name)
            nonzero.setdefault(old.split(".")[0], []).append(old)
    for module, names in nonzero.items():
        if len(names) not in (2, 3):
            sys.exit(f"eco_masks: the nonzero term of {module} has {len(names)} registers; the gates take 2 or 3")

    # Name the old D net of a database register by its driver
    def old_input(name):
        net = database.instances[name][1].get("D")
        if net is None:
            sys.exit(f"eco_masks: {name} has no D input")
        if net in database.driver:
            return net, ("pin",) + database.driver[net]
        if database.ports.get(net) == "INPUT":
            return net, ("port", net)
        sys.exit(f"eco_masks: {name}/D ({net}) has no driver in the database")

    # Build the gates, each as master, {pin: source}, output net, source text
    gates = []
    net_count = 0

    def gate(master, inputs, source):
        nonlocal net_count
        net_count += 1
        name = f"{args.prefix}{len(gates) + 1}"
        output = f"{args.prefix}net{net_count}"
        if master not in directions:
            sys.exit(f"eco_masks: no LEF macro for {master}")
        gates.append((name, master, inputs, output, source))
        return ("net", output)

    # Terms of the stop
    # One gate gives "not stop_next" to both modules, so that a single net
    # carries the stop from its sources to each module's registers; each
    # module makes "stop_next" from it with an inverter of its own. The
    # nonzero term's inverse takes one gate from the late D nets, and the
    # masks of transfers 1 to 4 read it directly.
    terms = {}

    def term(module, what):
        key = ("", what) if what == "hold" else (module, what)
        if key in terms:
            return terms[key]
        if what == "hold":
            width = len(stop_sources)
            made = gate(cell(f"AND{width}x{'2' if width == 2 else '1'}"), dict(zip("ABC", stop_sources)),
                        "not stop_next")
        elif what == "stop":
            made = gate(cell("INVx1"), {"A": term(module, "hold")}, f"stop_next of {module}")
        else:
            if module not in nonzero:
                sys.exit(f"eco_masks: a mask of {module} needs its nonzero term (--nonzero)")
            names = nonzero[module]
            inputs = {pin: old_input(name)[1] for pin, name in zip("ABC", names)}
            function = {"nonzero": "OR", "zero": "NOR"}[what]
            size = "2" if function == "OR" and len(names) == 2 else "1"
            made = gate(cell(f"{function}{len(names)}x{size}"), inputs, f"{what} term of {module}")
        terms[key] = made
        return made

    # Write each mask as one gate on the old D net
    inputs_of = {}
    for kind, name, old in masks:
        module = old.split(".")[0]
        _, source = old_input(old)
        text = f"{kind} mask of {old}"
        if kind == "clear":
            inputs_of[old] = gate(cell("AND2x2"), {"A": source, "B": term(module, "hold")}, text)
        elif kind == "set":
            inputs_of[old] = gate(cell("OR2x2"), {"A": source, "B": term(module, "stop")}, text)
        elif kind == "clear-if-nonzero":
            inputs_of[old] = gate(cell("OA21x2"), {"A1": term(module, "hold"), "A2": term(module, "zero"),
                                                  "B": source}, text)
        elif kind == "set-if-nonzero":
            inputs_of[old] = gate(cell("AO21x1"), {"A1": term(module, "stop"), "A2": term(module, "nonzero"),
                                                  "B": source}, text)
        else:
            inputs_of[old] = gate(cell("AO22x1"), {"A1": term(module, "stop"), "A2": term(module, "zero"),
                                                  "B1": term(module, "hold"), "B2": source}, text)
    print(f"eco_masks: {len(gates)} gates, {len(gates) - len(masks)} of them for the terms of the stop")

    # Model the database with the gates, for the proofs
    instances = dict(database.instances)

    def model_net(source):
        if source[0] == "net":
            return source[1]
        if source[0] == "port":
            return source[1]
        return database.instances[source[1]][1][source[2]]

    instances[stop_name] = (stop_cell, {"QN": stop_net})
    for name, master, inputs, output, _ in gates:
        pins = {pin: model_net(source) for pin, source in inputs.items()}
        pins["Y"] = output
        instances[name] = (master, pins)
    for _, _, old in masks:
        master, pins = instances[old]
        instances[old] = (master, dict(pins, D=inputs_of[old][1]))
    patched = Patched(database, instances)

    # Prove every masked input and every unchanged register
    logic = Logic(args.liberty)
    new_values, old_values, patched_values = {}, {}, {}

    def new_input(name):
        return netlist.instances[name][1]["D"]

    failed = []
    for index, (kind, name, old) in enumerate(masks, start=1):
        if logic.simulate(netlist, new_input(name), new_values) == logic.simulate(database, old_input(old)[0], old_values):
            failed.append(f"{register_base(name)} keeps its next state, so it needs no mask")
            continue
        if logic.simulate(netlist, new_input(name), new_values) != logic.simulate(patched, inputs_of[old][1], patched_values) \
                or not logic.prove(netlist, new_input(name), patched, inputs_of[old][1]):
            failed.append(f"{register_base(name)}: the {kind} mask differs from the new netlist")
        if index % 20 == 0 or index == len(masks):
            print(f"eco_masks: {index} of {len(masks)} masked inputs checked")
    for pattern in args.unchanged:
        for name in registers_of(pattern):
            old = database_register(name)
            if logic.simulate(netlist, new_input(name), new_values) != logic.simulate(database, old_input(old)[0], old_values) \
                    or not logic.prove(netlist, new_input(name), database, old_input(old)[0]):
                failed.append(f"{register_base(name)} is said to keep its next state, and does not")
    if failed:
        for line in failed:
            print(f"eco_masks: {line}")
        sys.exit(f"eco_masks: {len(failed)} registers failed their proofs")
    print(f"eco_masks: every masked input proved equal to the new netlist's")
    if args.unchanged:
        print(f"eco_masks: every register of {', '.join(args.unchanged)} proved to keep its next state")

    # Write the cone edits, then the gates, the inputs and the gates' start points
    with open(args.cones) as source:
        lines = source.read().rstrip("\n").split("\n")
    lines += ["", f"# mask gates, written by scripts/eco_masks.py from {args.netlist} and {args.database}"]
    for name, master, inputs, output, text in gates:
        lines.append(f"eco_cell {name} {master} {tcl_word(text)}")
        for pin, source in sorted(inputs.items()):
            lines.append(f"eco_pin {name} {pin} " + " ".join(tcl_word(word) for word in source))
        lines.append(f"eco_pin {name} Y net {output}")
    lines += ["", "# masked register inputs"]
    for _, _, old in sorted(masks, key=lambda mask: natural(mask[2])):
        lines.append(f"eco_input {tcl_word(old)} D net {inputs_of[old][1]}")
    lines += ["",
              "# Start each mask gate between its register and the old D net's driver",
              "# Nothing is swept behind a masked register, so the old cone's middle, where",
              "# the stage would start the gate, lies off the path.",
              "proc mask_start {register driver} {",
              "  set block [ord::get_db_block]",
              "  set points {}",
              "  foreach name [list $register $driver] {",
              "    set inst [$block findInst $name]",
              "    if {$inst ne \"NULL\"} {",
              "      lappend points [concat [list $name] [middle_of [$inst getBBox]]]",
              "    }",
              "  }",
              "  return $points",
              "}"]
    for _, _, old in sorted(masks, key=lambda mask: natural(mask[2])):
        source = old_input(old)[1]
        driver = source[1] if source[0] == "pin" else old
        lines.append(f"set {{old_cone({old})}} [mask_start {tcl_word(old)} {tcl_word(driver)}]")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"eco_masks: wrote {len(gates)} gates and {len(masks)} register inputs after the cone edits to {args.out}")


if __name__ == "__main__":
    main()
