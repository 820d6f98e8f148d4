#!/usr/bin/env python3
"""Compare two DEF files of one design: cells, pins and the wiring of each net, by layer.

For a metal-only change: it lists every component whose master, place or orientation differs or that is on one
side only, the nets whose connections differ, and the nets whose wiring differs, with the layers and cut layers on
which their shapes differ. A net's wiring is split into its segments, vias and patches, each keyed by layer, and
compared as a set, so the order in which a writer lists them does not count.

    def_diff.py START.def FINAL.def [--held M5 M6 ... V5 ...] [--list N]

Exit 0 when the comparison ran, 1 when a file can't be read or a held layer changed (with 'def_diff: FAIL').
"""

import argparse
import re
import sys

SECTION = r"^\s*{0}\s+\d+\s*;(.*?)^\s*END\s+{0}"


def entries(text, section):
    match = re.search(SECTION.format(section), text, re.M | re.S)
    if not match:
        raise ValueError(f"no {section} section")
    result = {}
    for entry in re.split(r";\s*\n", match.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ValueError(f"cannot read {section} entry '{entry[:60]}'")
        name = entry.split()[1]
        if name in result:
            raise ValueError(f"{section} lists {name} twice")
        result[name] = entry
    return result


def via_layers(text):
    """Cut layer of each via defined in the DEF, from its LAYERS or RECT lines."""
    layers = {}
    match = re.search(SECTION.format("VIAS"), text, re.M | re.S)
    if match:
        for entry in re.split(r";\s*\n", match.group(1)):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                cuts = re.findall(r"\b(V\d)\b", entry)
                layers[words[1]] = cuts[0] if cuts else "via"
    return layers


def cut_of(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"^V(\d)", via) or re.match(r"^M(\d)_M\d", via) or re.match(r"^VIA(\d)", via)
    return f"V{match.group(1)}" if match else f"via:{via}"


def wiring(entry, defined):
    """The shapes of a net as a set of (layer, text) items, and its connections."""
    head, _, rest = entry.partition("+ ROUTED")
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
    shapes = set()
    if not rest:
        return connections, shapes
    for part in re.split(r"\bNEW\b", rest):
        part = re.sub(r"\+\s*USE\s+\S+|\+\s*WEIGHT\s+\S+|\+\s*SOURCE\s+\S+", "", part).strip()
        if not part:
            continue
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        position = 1
        points = []
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                coords = words[position + 1:close]
                if last is not None:
                    coords = [last[i] if value == "*" else value for i, value in enumerate(coords[:2])] + coords[2:]
                last = coords[:2]
                points.append(tuple(coords))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                shapes.add((layer, "rect", tuple(points[-1]) if points else (), tuple(words[position + 2:close])))
                position = close + 1
            elif word in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                position += 2
            else:
                # a via at the last point
                shapes.add((cut_of(word, defined), "via", word, tuple(points[-1]) if points else ()))
                position += 1
        for first, second in zip(points, points[1:]):
            shapes.add((layer, "wire", tuple(sorted([first, second]))))
        if len(points) == 1 and not any(shape[2:] == (tuple(points[0]),) for shape in shapes):
            shapes.add((layer, "point", tuple(points[0])))
    return connections, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", nargs="*", default=[], help="layers and cut layers that must not change")
    parser.add_argument("--list", type=int, default=40, help="most nets to list")
    args = parser.parse_args()
    try:
        texts = [open(path).read() for path in (args.start, args.final)]
        components = [entries(text, "COMPONENTS") for text in texts]
        nets = [entries(text, "NETS") for text in texts]
        special = [entries(text, "SPECIALNETS") for text in texts]
        pins = [entries(text, "PINS") for text in texts]
        defined = [via_layers(text) for text in texts]
    except (OSError, ValueError) as error:
        print(f"def_diff: FAIL: {error}")
        return 1

    # cells: added, removed, moved, resized
    start, final = components
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    moved = resized = 0
    for name in set(start) & set(final):
        first, second = start[name].split(), final[name].split()
        if first[2] != second[2]:
            resized += 1
        if first[3:] != second[3:]:
            moved += 1
    print(f"def_diff: cells added {len(added)}, removed {len(removed)}, moved {moved}, resized {resized}")
    pin_changes = sum(1 for name in set(pins[0]) | set(pins[1]) if pins[0].get(name) != pins[1].get(name))
    special_changes = sum(1 for name in set(special[0]) | set(special[1]) if special[0].get(name) != special[1].get(name))
    print(f"def_diff: pins changed {pin_changes}, special nets changed {special_changes}")

    # nets: connections and wiring by layer
    rewired, rerouted, by_layer = [], [], {}
    for name in sorted(set(nets[0]) | set(nets[1])):
        first = wiring(nets[0][name], defined[0]) if name in nets[0] else ((), set())
        second = wiring(nets[1][name], defined[1]) if name in nets[1] else ((), set())
        if first[0] != second[0]:
            rewired.append(name)
        if first[1] != second[1]:
            layers = sorted({shape[0] for shape in first[1] ^ second[1]})
            rerouted.append((name, layers))
            for layer in layers:
                by_layer[layer] = by_layer.get(layer, 0) + 1
    print(f"def_diff: nets with other connections {len(rewired)}: {' '.join(rewired[:args.list])}")
    print(f"def_diff: nets with other wiring {len(rerouted)}")
    for name, layers in rerouted[:args.list]:
        print(f"  {name}: {' '.join(layers)}")
    print("def_diff: layers changed (nets): " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    changed_held = sorted(set(by_layer) & set(args.held))
    if changed_held or (args.held and special_changes):
        print(f"def_diff: FAIL: held layers changed: {' '.join(changed_held) or 'special nets'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
