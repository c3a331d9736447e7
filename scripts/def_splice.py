#!/usr/bin/env python3
"""Splice the routed changed nets and taps of a metal-only ECO into its DEF."""
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def net_name(line):
    return line.split()[1]


def split_statement(lines):
    """The connection part (tokens up to the first wiring keyword) and
    whether the statement has wiring."""
    tokens = " ".join(line.strip() for line in lines).split()
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRING:
            return tokens[:index], True
    if tokens and tokens[-1] == ";":
        tokens = tokens[:-1]
    return tokens, False


def read_statements(path, names):
    """NETS statements of the named nets, as lists of lines."""
    found = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if current is None and line.lstrip().startswith("- "):
                name = net_name(line)
                current = [] if name in names else False
                if current is not False:
                    found[name] = current
            if current is not None:
                if current is not False:
                    current.append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return found


def off_old_wire(element, window):
    """A wire or patch of the tap with the part on the tapped net's old wire taken off.

    The old wire is the shape of the window's layer that held the window. A
    patch inside it, or a segment along it, duplicates old metal, so the
    patch is dropped and the segment is cut back to the old wire's end
    point, where the two meet as any two segments of a net do. Vias and
    shapes of other layers are kept, since they join the tap to the old
    wire. Returns the elements to keep.
    """
    layer, x1, y1, x2, y2 = window
    text = element.strip()
    segment = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text)
    patch = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", text)
    if patch and patch.group(1) == layer:
        px, py = int(patch.group(2)), int(patch.group(3))
        xs = (px + int(patch.group(4)), px + int(patch.group(6)))
        ys = (py + int(patch.group(5)), py + int(patch.group(7)))
        inside = min(xs) >= x1 and max(xs) <= x2 and min(ys) >= y1 and max(ys) <= y2
        return [] if inside else [text]
    if not (segment and segment.group(1) == layer):
        return [text]
    ax, ay = int(segment.group(2)), int(segment.group(3))
    bx = ax if segment.group(4) == "*" else int(segment.group(4))
    by = ay if segment.group(5) == "*" else int(segment.group(5))
    horizontal = (x2 - x1) >= (y2 - y1)
    if horizontal and ay == by and y1 <= ay <= y2:
        half = (y2 - y1) // 2
        low, high = sorted((ax, bx))
        ends = (x1 + half, x2 - half)
        pieces = [(low, min(high, ends[0])), (max(low, ends[1]), high)]
        return [f"{layer} ( {a} {ay} ) ( {b} * )" for a, b in pieces if b > a]
    if not horizontal and ax == bx and x1 <= ax <= x2:
        half = (x2 - x1) // 2
        low, high = sorted((ay, by))
        ends = (y1 + half, y2 - half)
        pieces = [(low, min(high, ends[0])), (max(low, ends[1]), high)]
        return [f"{layer} ( {ax} {a} ) ( * {b} )" for a, b in pieces if b > a]
    return [text]


def tap_wiring(lines, window):
    """The wiring of a routed tap as NEW elements, without those that lie on
    the old wire at the window, or None without wiring."""
    text = " ".join(line.strip() for line in lines)
    start = text.find("+ ROUTED ")
    if start < 0:
        return None
    wiring = text[start + len("+ ROUTED "):]
    end = wiring.find(" + ")
    wiring = wiring[:end] if end >= 0 else wiring
    wiring = wiring.rstrip().rstrip(";").rstrip()
    kept = [piece for element in wiring.split(" NEW ") for piece in off_old_wire(element, window)]
    if not kept:
        return None
    return "".join(f"      NEW {element}\n" for element in kept)


def main(argv):
    if len(argv) not in (5, 6):
        sys.exit(__doc__)
    patched, routed, nets_file, output = argv[1:5]
    names = []
    tapped = set()
    with open(nets_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "net":
                names.append(fields[1])
            elif fields and fields[0] == "tap":
                tapped.add(fields[1])
    scratch = {}
    windows = {}
    if tapped:
        if len(argv) != 6:
            sys.exit(f"def_splice: {nets_file} has tapped nets and no taps file is given")
        with open(argv[5]) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    scratch.setdefault(fields[1], []).append(fields[0])
                    windows[fields[0]] = (fields[2], *(int(value) for value in fields[8:12]))
        if set(scratch) != tapped:
            sys.exit(f"def_splice: the taps file does not cover the tapped nets of {nets_file}")
    names_set = set(names)
    taps = read_statements(routed, {name for names_of in scratch.values() for name in names_of})
    additions = {}
    for name, scratch_names in scratch.items():
        additions[name] = ""
        for scratch_name in scratch_names:
            wiring = tap_wiring(taps.get(scratch_name, []), windows[scratch_name])
            if wiring is None:
                sys.exit(f"def_splice: the tap {scratch_name} of {name} has no wiring in {routed}")
            additions[name] += wiring
    new = read_statements(routed, names_set)
    missing = names_set - set(new)
    if missing:
        sys.exit(f"def_splice: {routed} lacks {len(missing)} changed nets, first {sorted(missing)[0]}")

    replaced = set()
    in_nets = False
    current = None
    with open(patched) as source, open(output, "w") as out:
        for line in source:
            if not in_nets:
                out.write(line)
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                out.write(line)
                continue
            if current is None and line.lstrip().startswith("- ") and net_name(line) in tapped:
                current = [line]
                tap_name = net_name(line)
            elif current is None and line.lstrip().startswith("- ") and net_name(line) in names_set:
                current = [line]
                tap_name = None
            elif current is not None:
                current.append(line)
            else:
                out.write(line)
                continue
            if line.rstrip().endswith(";") and tap_name is not None:
                if not split_statement(current)[1]:
                    sys.exit(f"def_splice: the tapped net {tap_name} has no wiring in {patched}")
                last = current[-1].rstrip()
                current[-1] = last[:-1].rstrip() + "\n"
                out.writelines(current)
                out.write(additions[tap_name].rstrip("\n") + " ;\n")
                replaced.add(tap_name)
                current = None
                continue
            if line.rstrip().endswith(";"):
                name = net_name(current[0])
                old_pins, old_wired = split_statement(current)
                new_pins, new_wired = split_statement(new[name])
                if old_wired:
                    sys.exit(f"def_splice: {name} still has wiring in {patched}")
                if old_pins != new_pins:
                    sys.exit(f"def_splice: {name} has other connections in {routed}")
                out.writelines(new[name])
                replaced.add(name)
                current = None
    if replaced != names_set | tapped:
        sys.exit(f"def_splice: {patched} lacks {len(names_set | tapped - replaced)} changed nets")
    unrouted = sorted(name for name in names if not split_statement(new[name])[1])
    print(f"def_splice: {len(replaced) - len(tapped)} nets spliced and {len(tapped)} tapped into {output}"
          + (f", {len(unrouted)} without wiring: {' '.join(unrouted)}" if unrouted else ""))


if __name__ == "__main__":
    main(sys.argv)
