#!/usr/bin/env python3
"""Fan-in cones of changed registers, as edits of a routed database."""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
MACRO = re.compile(r"^(icc_bank|fakeram)")
CELL_NAME = re.compile(r"^([A-Z0-9]+?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^1'b([01])$")

# Functions whose inputs may all trade places
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
# Functions whose pins of one letter (A1, A2, ..) may trade places
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$|^A2O1A1O?1?I$|^O2A1O1I$")


def read_directions(paths):
    """Map each LEF macro to its pins' directions."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def tokens(text):
    """Split a flat netlist into names, constants and punctuation."""
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F]+|\[\d+(?::\d+)?\]|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    """Read a flat netlist: its ports {name: direction} and instances {name: (cell, {pin: net})}."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    words = list(tokens(text))
    ports = {}
    instances = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "inout"):
            index += 1
            high = low = None
            if words[index].startswith("["):
                high, low = (int(value) for value in words[index][1:-1].split(":"))
                index += 1
            while words[index] != ";":
                if words[index] != ",":
                    if high is None:
                        ports[words[index]] = word.upper()
                    else:
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{words[index]}[{bit}]"] = word.upper()
                index += 1
        elif word == "assign":
            sys.exit(f"eco_cones: {path} holds an assign, which this reader does not take")
        elif word in ("wire", "module"):
            while words[index] != ";":
                index += 1
        elif word not in ("endmodule", ";") and index + 2 < len(words) and words[index + 2] == "(":
            cell, name = word, words[index + 1]
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] != ".":
                    index += 1
                    continue
                pin = words[index + 1]
                index += 3
                if words[index] == "{":
                    # A bus pin's concatenation lists its nets from the top bit down.
                    index += 1
                    nets = []
                    while words[index] != "}":
                        if words[index] != ",":
                            nets.append(words[index])
                        index += 1
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                    index += 1
                elif words[index] != ")":
                    pins[pin] = words[index]
                    index += 1
                if words[index] != ")":
                    sys.exit(f"eco_cones: cannot read pin {pin} of {name} in {path}")
                index += 1
            instances[name] = (cell, pins)
        index += 1
    return ports, instances


def base_function(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


class Netlist:
    """A flat netlist with the drivers and loads of its nets."""

    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                sys.exit(f"eco_cones: no LEF macro for {cell} ({name} in {path})")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[cell][pin] == "INPUT"}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cell(name)))

    def leaf(self, net):
        """The source that ends a cone at this net, or None behind a gate."""
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant.group(1))
        if self.ports.get(net) == "INPUT":
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"eco_cones: {net} has no driver in {self.path}")
        name, pin = self.driver[net]
        cell = self.cell(name)
        if TIE.match(cell):
            return ("constant", "1" if cell.startswith("TIEHI") else "0")
        if self.is_register(name) or MACRO.match(cell):
            return ("pin", name, pin)
        return None


class Signatures:
    """Structural keys of nets: equal keys, equal functions of the same sources.

    Buffers are transparent, and pins that a function lets trade places are
    sorted, since repair may size, buffer and swap such pins.
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.keys = {}
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.keys[current] = self.intern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.cell(name)
            inputs = self.netlist.inputs(name)
            waiting = [input_net for input_net in inputs.values() if input_net not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = base_function(cell)
            if BUFFER.match(function):
                self.keys[current] = self.keys[next(iter(inputs.values()))]
                continue
            if SYMMETRIC.match(function):
                groups = (("", tuple(sorted(self.keys[input_net] for input_net in inputs.values()))),)
            elif GROUPED.match(function):
                grouped = {}
                for input_pin, input_net in inputs.items():
                    grouped.setdefault(input_pin.rstrip("0123456789"), []).append(self.keys[input_net])
                groups = tuple(sorted((letter, tuple(sorted(keys))) for letter, keys in grouped.items()))
            else:
                groups = tuple(sorted((input_pin, (self.keys[input_net],)) for input_pin, input_net in inputs.items()))
            self.keys[current] = self.intern(("gate", function, pin, groups))
        return self.keys[net]


class Logic:
    """Functions of the library's cells, to simulate cones and to prove relations between them."""

    WIDTH = 1024

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as source:
                for line in source:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, {})[pin] = self.parse(match.group(1))
        self.mask = (1 << self.WIDTH) - 1
        self.random = random.Random(11)
        self.leaves = {}

    @staticmethod
    def parse(text):
        """Read a Liberty function into nested tuples: ('or', ..), ('and', ..), ('not', x), a pin, 0 or 1."""
        words = re.findall(r"\w+|[!*+()&|']", text)
        position = 0

        def either():
            nonlocal position
            terms = [both()]
            while position < len(words) and words[position] in "+|":
                position += 1
                terms.append(both())
            return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

        def both():
            nonlocal position
            factors = [single()]
            while position < len(words) and words[position] not in "+|)":
                if words[position] in "*&":
                    position += 1
                factors.append(single())
            return factors[0] if len(factors) == 1 else ("and",) + tuple(factors)

        def single():
            nonlocal position
            word = words[position]
            position += 1
            if word == "!":
                return ("not", single())
            if word == "(":
                inner = either()
                position += 1
                return inner
            if word in ("0", "1"):
                return int(word)
            return word

        tree = either()
        if position != len(words):
            sys.exit(f"eco_cones: cannot read the function {text}")
        return tree

    def evaluate(self, tree, values):
        if isinstance(tree, int):
            return self.mask if tree else 0
        if isinstance(tree, str):
            return values[tree]
        if tree[0] == "not":
            return ~self.evaluate(tree[1], values) & self.mask
        result = self.mask if tree[0] == "and" else 0
        for term in tree[1:]:
            value = self.evaluate(term, values)
            result = result & value if tree[0] == "and" else result | value
        return result

    def smt(self, tree, names):
        if isinstance(tree, int):
            return "true" if tree else "false"
        if isinstance(tree, str):
            return names[tree]
        return "(" + tree[0] + " " + " ".join(self.smt(term, names) for term in tree[1:]) + ")"

    def leaf_value(self, leaf):
        if leaf[0] == "constant":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.leaves:
            self.leaves[leaf] = self.random.getrandbits(self.WIDTH)
        return self.leaves[leaf]

    def simulate(self, netlist, net, values):
        """Random values of a net, from the same random values at the same leaves in every netlist."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.inputs(name)
            waiting = [input_net for input_net in inputs.values() if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            tree = self.functions[netlist.cell(name)][pin]
            values[current] = self.evaluate(tree, {input_pin: values[input_net] for input_pin, input_net in inputs.items()})
        return values[net]

    def define(self, netlist, net, prefix, lines, names, leaves):
        """Write SMT definitions of a net's cone, inputs first, and return the net's name there."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    names[current] = "true" if leaf[1] == "1" else "false"
                else:
                    if leaf not in leaves:
                        leaves[leaf] = f"leaf{len(leaves)}"
                        lines.append(f"(declare-const {leaves[leaf]} Bool)")
                    names[current] = leaves[leaf]
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.inputs(name)
            waiting = [input_net for input_net in inputs.values() if input_net not in names]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            tree = self.functions[netlist.cell(name)][pin]
            names[current] = f"{prefix}{len(names)}"
            lines.append(f"(define-fun {names[current]} () Bool "
                         f"{self.smt(tree, {p: names[n] for p, n in inputs.items()})})")
        return names[net]

    def prove(self, netlist, new_net, database, old_net):
        """Prove that a net of the new netlist equals one of the database."""
        lines = []
        leaves = {}
        new = self.define(netlist, new_net, "n", lines, {}, leaves)
        old = self.define(database, old_net, "o", lines, {}, leaves)
        lines.append(f"(assert (not (= {new} {old})))")
        lines.append("(check-sat)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as query:
            query.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["z3", "-smt2", query.name], capture_output=True, text=True, timeout=300)
        finally:
            os.unlink(query.name)
        answer = result.stdout.strip().split("\n")[0] if result.stdout else ""
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_cones: the solver gave no answer ({result.stderr.strip() or answer})")
        return answer == "unsat"


def register_base(name):
    """A register's name as the RTL gives it, without the mapper's suffix."""
    return name.split("$", 1)[0]


def expand(pattern):
    match = RANGE.match(pattern)
    if not match:
        return [pattern]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def matching(patterns, names):
    found = set()
    for pattern in patterns:
        hits = [name for name in names if fnmatch.fnmatchcase(register_base(name), pattern.replace("[", "[[]"))]
        if not hits:
            sys.exit(f"eco_cones: no register of the netlist matches {pattern}")
        found.update(hits)
    return sorted(found, key=natural)


def database_sources(database, signatures, gates):
    """For each key, the database net where new loads should join it.

    A gate's or register's own output is taken first, ahead of the repair
    buffers behind it. A port is joined where its buffer chain first fans out
    or meets logic, so that no new load sits ahead of the port's buffer.
    """
    sources = {}
    for net, (name, pin) in database.driver.items():
        function = base_function(database.cell(name))
        if BUFFER.match(function) or TIE.match(database.cell(name)):
            continue
        if not gates and not database.is_register(name) and not MACRO.match(database.cell(name)):
            continue
        key = signatures.of(net)
        if key not in sources or database.is_register(name):
            sources[key] = ("pin", name, pin)
    for net, (name, pin) in database.driver.items():
        if TIE.match(database.cell(name)):
            sources.setdefault(signatures.of(net), ("pin", name, pin))
    for port, direction in database.ports.items():
        if direction != "INPUT":
            continue
        net = port
        while True:
            loads = database.loads.get(net, [])
            if len(loads) != 1 or not BUFFER.match(base_function(database.cell(loads[0][0]))):
                break
            name = loads[0][0]
            net = database.instances[name][1]["Y"]
        key = signatures.of(port)
        if net == port:
            sources[key] = ("port", port)
        else:
            sources[key] = ("pin",) + database.driver[net]
    return sources


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--register", action="append", default=[],
                        help="changed register, NAME or NAME[HIGH:LOW], * allowed")
    parser.add_argument("--new", action="append", default=[], help="register that the database lacks")
    parser.add_argument("--reuse-gates", action="store_true",
                        help="join gate outputs of the database that have the same structure")
    parser.add_argument("--liberty", action="append", default=[],
                        help="cell library, to prove which registers keep their next state")
    parser.add_argument("--unchanged", action="append", default=[],
                        help="registers that must keep their next state, as --register names them")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()
    if args.unchanged and not args.liberty:
        parser.error("--unchanged needs --liberty, for the proofs")

    directions = read_directions(args.lef)
    print(f"eco_cones: reading {args.netlist}")
    netlist = Netlist(args.netlist, directions)
    print(f"eco_cones: reading {args.database}")
    database = Netlist(args.database, directions)
    registers = [name for name in netlist.instances if netlist.is_register(name)]
    print(f"eco_cones: new netlist {len(netlist.instances)} instances, {len(registers)} registers; "
          f"database {len(database.instances)} instances")

    new_registers = matching([bit for pattern in args.new for bit in expand(pattern)], registers)
    changed = [name for name in matching([bit for pattern in args.register for bit in expand(pattern)], registers)
               if name not in new_registers]
    for name in new_registers:
        if name in database.instances:
            sys.exit(f"eco_cones: {name} is new, but the database has it")
    for name in changed:
        if name not in database.instances:
            sys.exit(f"eco_cones: {name} is missing from the database")
    print(f"eco_cones: {len(changed)} changed registers, {len(new_registers)} new")

    # Key every database net, and the new netlist's nets in the same table
    database_keys = Signatures(database)
    sources = database_sources(database, database_keys, args.reuse_gates)
    netlist_keys = Signatures(netlist)
    netlist_keys.table = database_keys.table
    print(f"eco_cones: {len(sources)} database nets keyed")

    # Walk back from a net to nets that the database already has
    def cone_gates(net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if netlist_keys.of(current) in sources or netlist.leaf(current) is not None:
                continue
            gate = netlist.driver[current][0]
            if gate in gates:
                continue
            gates[gate] = None
            stack.extend(netlist.inputs(gate).values())
        return gates

    # Leave alone the registers whose next state the solver proves unchanged
    gates = {}
    kept = []
    roots = {}
    if args.liberty:
        logic = Logic(args.liberty)
        new_values = {}
        old_values = {}

        def unchanged(name):
            new_net = netlist.instances[name][1]["D"]
            old_net = database.instances[name][1]["D"]
            if logic.simulate(netlist, new_net, new_values) != logic.simulate(database, old_net, old_values):
                return False
            return logic.prove(netlist, new_net, database, old_net)

        kept = [name for name in changed if unchanged(name)]

        # Prove the registers said to keep their next state
        for name in matching([bit for pattern in args.unchanged for bit in expand(pattern)], registers):
            if name not in database.instances or not unchanged(name):
                sys.exit(f"eco_cones: {register_base(name)} is said to keep its next state, and does not")
        if args.unchanged:
            print(f"eco_cones: every register of {', '.join(args.unchanged)} proved to keep its next state")

    for name in new_registers + changed:
        cell, pins = netlist.instances[name]
        if "D" not in pins:
            sys.exit(f"eco_cones: {name} ({cell}) has no D input")
        if name in kept:
            continue
        roots[name] = pins["D"]
        if name in changed:
            key = netlist_keys.of(pins["D"])
            old = database.instances[name][1].get("D")
            if old is not None and database_keys.of(old) == key:
                kept.append(name)
                continue
        before = len(gates)
        cone_gates(roots[name], gates)
        print(f"eco_cones: {register_base(name)}: {len(gates) - before} new gates")
    for name in kept:
        print(f"eco_cones: {register_base(name)}: next state as in the database, left alone")
    changed = [name for name in changed if name not in kept]

    # Order the gates inputs first and name them
    order = []
    placed = set()
    for gate in gates:
        stack = [(gate, False)]
        while stack:
            current, ready = stack.pop()
            if current in placed:
                continue
            if ready:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            for net in netlist.inputs(current).values():
                driver = netlist.driver.get(net)
                if driver and driver[0] in gates and driver[0] not in placed:
                    stack.append((driver[0], False))
    cell_names = {gate: f"{args.prefix}{index}" for index, gate in enumerate(order, start=1)}
    net_names = {}
    for gate in new_registers + order:
        cell, pins = netlist.instances[gate]
        for pin, net in pins.items():
            if directions[cell][pin] == "OUTPUT":
                net_names[net] = f"{args.prefix}net{len(net_names) + 1}"

    counts = {}

    def reference(net, counted=True):
        if net in net_names:
            if counted:
                counts["new net"] = counts.get("new net", 0) + 1
            return ("net", net_names[net])
        leaf = netlist.leaf(net)
        key = netlist_keys.of(net)
        if key in sources:
            source = sources[key]
            kind = "port" if source[0] == "port" else (
                "register" if database.is_register(source[1]) else
                "macro" if MACRO.match(database.cell(source[1])) else
                "constant" if TIE.match(database.cell(source[1])) else
                "buffered port" if BUFFER.match(base_function(database.cell(source[1]))) else "gate")
            if counted:
                counts[kind] = counts.get(kind, 0) + 1
            return source
        if leaf is not None and leaf[0] == "constant":
            if counted:
                counts["new constant"] = counts.get("new constant", 0) + 1
            return leaf
        if leaf is not None:
            sys.exit(f"eco_cones: {net} comes from {leaf}, which the database lacks")
        sys.exit(f"eco_cones: {net} is neither a new net nor in the database")

    lines = [f"# generated by scripts/eco_cones.py from {args.netlist} and {args.database}", ""]
    lines.append("# new registers")
    for name in new_registers:
        cell, pins = netlist.instances[name]
        outputs = " ".join(f"{pin} {net_names[net]}" for pin, net in sorted(pins.items())
                           if directions[cell][pin] == "OUTPUT")
        lines.append(f"eco_register {tcl_word(name)} {cell} {{{outputs}}}")
    lines.append("")
    lines.append("# new cells, with the gate of the new netlist that each copies")
    for gate in order:
        cell, pins = netlist.instances[gate]
        lines.append(f"eco_cell {cell_names[gate]} {cell} {tcl_word(gate)}")
        for pin, net in sorted(pins.items()):
            words = " ".join(tcl_word(word) for word in reference(net, directions[cell][pin] == "INPUT"))
            lines.append(f"eco_pin {cell_names[gate]} {pin} {words}")
    lines.append("")
    lines.append("# register inputs")
    for name in new_registers + changed:
        words = " ".join(tcl_word(word) for word in reference(roots[name], False))
        lines.append(f"eco_input {tcl_word(name)} D {words}")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")

    print("eco_cones: gate inputs joined to " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    print(f"eco_cones: wrote {len(order)} cells, {len(net_names)} nets, {len(new_registers)} new registers "
          f"and {len(new_registers) + len(changed)} register inputs to {args.out}")


if __name__ == "__main__":
    main()
