#!/usr/bin/env python3
"""Compare the wiring of two DEFs layer by layer, held layers strictly."""
import argparse
import re
import sys
from collections import Counter, defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_WORDS = {"MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "NEW", "(", ")", ";", "+"}


class Layers:
    """Layer types and the layers of each via, from LEF and DEF."""

    def __init__(self):
        self.cut = set()
        self.routing = set()
        self.via_layers = {}

    def read_lef(self, path):
        layer = via = None
        definitions = False
        with open(path) as handle:
            for raw in handle:
                tokens = raw.split("#")[0].split()
                if not tokens:
                    continue
                if tokens[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif tokens[0] == "LAYER" and via is None and len(tokens) == 2 and layer is None:
                    layer = tokens[1]
                elif tokens[0] == "TYPE" and layer is not None and len(tokens) >= 2:
                    (self.cut if tokens[1] == "CUT" else self.routing if tokens[1] == "ROUTING" else set()).add(layer)
                elif tokens[0] == "END" and layer is not None and len(tokens) >= 2 and tokens[1] == layer:
                    layer = None
                elif tokens[0] == "VIA" and len(tokens) >= 2 and layer is None:
                    via = tokens[1]
                    self.via_layers[via] = []
                elif tokens[0] == "LAYER" and via is not None and len(tokens) >= 2:
                    self.via_layers[via].append(tokens[1])
                elif tokens[0] == "END" and via is not None and len(tokens) >= 2 and tokens[1] == via:
                    via = None

    def add_def_via(self, tokens):
        name = tokens[1]
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers = tokens[index + 1:index + 4]
                break
            if token == "RECT" and tokens[index - 1] == "+":
                if tokens[index + 1] not in layers:
                    layers.append(tokens[index + 1])
        self.via_layers[name] = layers

    def is_cut(self, layer):
        return layer in self.cut or (not self.cut and re.fullmatch(r"V\d+", layer) is not None)

    def cut_of(self, via):
        layers = self.via_layers.get(via)
        if layers:
            cuts = [layer for layer in layers if self.is_cut(layer)]
            if cuts:
                return cuts[0]
            if len(layers) == 3:
                return layers[1]
        match = re.fullmatch(r"VIA(\d)(\d)", via)
        if match:
            return f"V{match.group(1)}"
        raise ValueError(f"no layers known for via {via}; give the tech LEF with --lef")

    def metals_of(self, via):
        layers = self.via_layers.get(via)
        if layers:
            return [layer for layer in layers if not self.is_cut(layer)]
        match = re.fullmatch(r"VIA(\d)(\d)", via)
        if match:
            return [f"M{match.group(1)}", f"M{match.group(2)}"]
        return []


def statements(path):
    """Yield (section, tokens) for each statement of the sections compared."""
    wanted = {"NETS", "SPECIALNETS", "FILLS", "COMPONENTS", "PINS", "VIAS"}
    section = None
    tokens = []
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section and not tokens:
                section = None
                continue
            tokens.extend(words)
            if words[-1] == ";":
                yield section, tokens
                tokens = []
    if section is not None:
        raise ValueError(f"{path}: section {section} does not end")


def read_point(tokens, index, last):
    """Parse '( x y [ext] )' from tokens[index] == '('."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = values[2] if len(values) > 2 else None
    return (x, y), ext, end + 1


def wiring_elements(section, tokens, layers, out):
    """Add the elements of one net's wiring to out: (layer, kind, key) -> n."""
    net = tokens[1]
    special = section == "SPECIALNETS"
    ndr = None
    index = 2
    layer = None
    attrs = ()
    last = None
    last_ext = None
    in_wiring = False
    length = len(tokens)

    def start_path(at):
        nonlocal layer, attrs, last, last_ext
        layer = tokens[at]
        at += 1
        width = None
        if special and at < length and re.fullmatch(r"-?\d+", tokens[at]):
            width = tokens[at]
            at += 1
        attrs = (width, ndr)
        last = None
        last_ext = None
        return at

    while index < length:
        token = tokens[index]
        if token == "+" and index + 1 < length:
            word = tokens[index + 1]
            if word in WIRING:
                in_wiring = True
                index += 2
                if word == "SHIELD":
                    index += 1
                index = start_path(index)
                continue
            if not in_wiring and word == "NONDEFAULTRULE":
                ndr = tokens[index + 2]
                index += 3
                continue
            if in_wiring and word in {"SHAPE", "STYLE", "MASK"}:
                attrs = attrs + ((word, tokens[index + 2]),)
                index += 3
                continue
            if in_wiring and word == "RECT":
                rect_layer = tokens[index + 2]
                p1, _, after = read_point(tokens, index + 3, (0, 0))
                p2, _, after = read_point(tokens, after, p1)
                box = (min(p1[0], p2[0]), min(p1[1], p2[1]), max(p1[0], p2[0]), max(p1[1], p2[1]))
                out[(rect_layer, "segment", (section, net, "rect", box, attrs))] += 1
                index = after
                continue
            if in_wiring and word == "POLYGON":
                poly_layer = tokens[index + 2]
                points = []
                after = index + 3
                point = (0, 0)
                while after < length and tokens[after] == "(":
                    point, _, after = read_point(tokens, after, point)
                    points.append(point)
                out[(poly_layer, "segment", (section, net, "polygon", tuple(points), attrs))] += 1
                index = after
                continue
            if in_wiring and word == "VIA":
                via = tokens[index + 2]
                after = index + 3
                orient = None
                if tokens[after] in ORIENTS:
                    orient = tokens[after]
                    after += 1
                point = (0, 0)
                while after < length and tokens[after] == "(":
                    point, _, after = read_point(tokens, after, point)
                    out[(layers.cut_of(via), "via", (section, net, via, point, orient, attrs))] += 1
                index = after
                continue
            in_wiring = False
            index += 2
            continue
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            index = start_path(index + 1)
        elif token == "(":
            point, ext, after = read_point(tokens, index, last if last else (0, 0))
            if last is not None:
                ends = sorted([(last, last_ext), (point, ext)])
                out[(layer, "segment", (section, net, "wire", tuple(ends), attrs))] += 1
            last, last_ext = point, ext
            index = after
        elif token == "RECT":
            p1, _, after = read_point(tokens, index + 1, (0, 0))
            box = (last[0] + p1[0], last[1] + p1[1], last[0] + int(tokens[index + 4]), last[1] + int(tokens[index + 5]))
            out[(layer, "segment", (section, net, "patch", box, attrs))] += 1
            index = index + 7
        elif token == "VIRTUAL":
            point, ext, after = read_point(tokens, index + 1, last)
            last, last_ext = point, ext
            index = after
        elif token in {"MASK", "STYLE", "TAPERRULE"}:
            attrs = attrs + ((token, tokens[index + 1]),)
            index += 2
        elif token == "TAPER":
            attrs = attrs + (("TAPER",),)
            index += 1
        elif token == ";":
            index += 1
        else:
            via = token
            after = index + 1
            orient = None
            if after < length and tokens[after] in ORIENTS:
                orient = tokens[after]
                after += 1
            array = None
            if after < length and tokens[after] == "DO":
                array = tuple(tokens[after + 1:after + 7])
                after += 7
            if last is None:
                raise ValueError(f"net {net}: via {via} without a point")
            out[(layers.cut_of(via), "via", (section, net, via, last, orient, array, attrs))] += 1
            # The path goes on from the via on its other metal layer
            metals = layers.metals_of(via)
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            last_ext = None
            index = after


def fill_elements(tokens, layers, out):
    if tokens[1] == "LAYER":
        layer = tokens[2]
        index = 3
        attrs = ()
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                attrs = attrs + (tuple(tokens[index + 1:index + 3]) if tokens[index + 1] == "MASK" else (tokens[index + 1],),)
                index += 3 if tokens[index + 1] == "MASK" else 2
            elif token in {"RECT", "POLYGON"}:
                points = []
                index += 1
                point = (0, 0)
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = read_point(tokens, index, point)
                    points.append(point)
                out[(layer, "fill", ("FILLS", token, tuple(points), attrs))] += 1
            else:
                index += 1
    elif tokens[1] == "VIA":
        via = tokens[2]
        points = []
        index = 3
        point = (0, 0)
        while index < len(tokens):
            if tokens[index] == "(":
                point, _, index = read_point(tokens, index, point)
                points.append(point)
            else:
                index += 1
        for point in points:
            out[(layers.cut_of(via), "fill", ("FILLS", via, point))] += 1


def connections(tokens):
    """The (instance, pin) pairs of a net statement, before its first '+'."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            pairs.append(tuple(tokens[index + 1:end]))
            index = end + 1
        else:
            index += 1
    return tuple(sorted(pairs))


def read_def(path, layers):
    elements = Counter()
    others = {"COMPONENTS": {}, "PINS": {}, "VIAS": {}, "CONNECTIONS": {}}
    pending = []
    for section, tokens in statements(path):
        if section == "VIAS":
            layers.add_def_via(tokens)
            others["VIAS"][tokens[1]] = tuple(tokens)
        elif section in ("COMPONENTS", "PINS"):
            others[section][tokens[1]] = tuple(tokens)
        else:
            pending.append((section, tokens))
    for section, tokens in pending:
        if section == "FILLS":
            fill_elements(tokens, layers, elements)
        else:
            others["CONNECTIONS"][(section, tokens[1])] = connections(tokens)
            wiring_elements(section, tokens, layers, elements)
    return elements, others


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    if match:
        return (int(match.group(2)), 0 if match.group(1).upper().startswith("M") else 1, name)
    return (99, 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the tech vias (repeatable)")
    parser.add_argument("--free", default="M1,M2,M3,M4,V1,V2,V3", help="layers that may change")
    parser.add_argument("--show", type=int, default=5, help="differences listed per held layer")
    parser.add_argument("--changed", help="file of the nets that may change (session A's "
                        "eco_metal_nets.txt, or one name a line): any other net whose wiring "
                        "or connections differ fails")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    free = set(args.free.split(","))
    try:
        layers = Layers()
        for lef in args.lef:
            layers.read_lef(lef)
        before, before_other = read_def(args.before, layers)
        after, after_other = read_def(args.after, layers)
    except (OSError, ValueError, IndexError) as error:
        print(f"compare_layers: {error}", file=sys.stderr)
        return 2

    removed = before - after
    added = after - before
    table = defaultdict(lambda: Counter())
    totals = defaultdict(lambda: Counter())
    examples = defaultdict(list)
    for sign, diff in (("removed", removed), ("added", added)):
        for (layer, kind, key), count in diff.items():
            table[layer][(kind, sign)] += count
            if len(examples[layer]) < args.show:
                examples[layer].append(f"{sign} {kind} {key}")
    for (layer, kind, key), count in after.items():
        totals[layer][kind] += count
    for (layer, kind, key), count in before.items():
        totals[layer][kind + "_before"] += count

    all_layers = sorted(set(totals) | set(table) | layers.routing | (layers.cut - {"V0"}), key=layer_order)
    print(f"compare_layers: {args.before} -> {args.after}")
    header = f"{'layer':6} {'held':4} {'segments':>9} {'-seg':>7} {'+seg':>7} {'vias':>8} {'-via':>6} {'+via':>6} {'fill':>6} {'-fill':>6} {'+fill':>6}"
    print(header)
    failed = []
    for layer in all_layers:
        held = layer not in free
        row = table[layer]
        count = totals[layer]
        changed = sum(row.values())
        print(f"{layer:6} {'yes' if held else 'no':4} {count['segment']:9d} {row[('segment', 'removed')]:7d} "
              f"{row[('segment', 'added')]:7d} {count['via']:8d} {row[('via', 'removed')]:6d} {row[('via', 'added')]:6d} "
              f"{count['fill']:6d} {row[('fill', 'removed')]:6d} {row[('fill', 'added')]:6d}")
        if held and changed:
            failed.append(layer)
    # Nets whose wiring or connections differ, on any layer
    wired = {key[1] for (layer, kind, key) in list(removed) + list(added) if kind != "fill"}
    old_conn, new_conn = before_other["CONNECTIONS"], after_other["CONNECTIONS"]
    connected = {name for (section, name) in set(old_conn) | set(new_conn)
                 if old_conn.get((section, name)) != new_conn.get((section, name))}
    print(f"nets: {len(wired)} with other wiring, {len(connected)} with other connections")
    if args.changed:
        allowed = set()
        with open(args.changed) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                allowed.add(fields[1] if fields[0] in ("net", "removed", "tap") and len(fields) > 1 else fields[0])
        strays = sorted((wired | connected) - allowed)
        print(f"nets: {len(allowed)} allowed to change, {len(strays)} others changed"
              + (f", first {' '.join(strays[:args.show])}" if strays else ""))
        if strays:
            failed.append("NETS")
    for layer in failed:
        if layer == "NETS":
            continue
        print(f"held layer {layer} differs:")
        for line in examples[layer]:
            print(f"  {line}")

    for section in ("COMPONENTS", "PINS", "VIAS"):
        old, new = before_other[section], after_other[section]
        gone = sorted(set(old) - set(new))
        came = sorted(set(new) - set(old))
        differ = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        print(f"{section}: {len(old)} before, {len(new)} after, {len(gone)} removed, {len(came)} added, {len(differ)} changed")
        for name in (gone + came + differ)[:args.show]:
            print(f"  {name}: {' '.join(old.get(name, ('-',)))} -> {' '.join(new.get(name, ('-',)))}")
        if gone or came or differ:
            failed.append(section)

    if failed:
        print(f"compare_layers: FAIL, held layers or sections differ: {' '.join(failed)}")
        return 1
    free_changes = sum(sum(table[layer].values()) for layer in all_layers if layer in free)
    print(f"compare_layers: PASS, every held layer unchanged; {free_changes} element changes on {','.join(sorted(free, key=layer_order))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
