#!/usr/bin/env python3
# Picture of the spare clusters

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draws the die, the macros and the spare clusters.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spare_map", help="spare map CSV")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF (repeatable)")
    parser.add_argument("--reach", type=float, default=30.0, help="radius drawn around each cluster, um")
    arguments = parser.parse_args()

    # read the die and the macros
    sizes = read_macro_sizes(arguments.lef)
    die, macros, dbu = None, [], 1000
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / dbu for value in numbers[:4]]
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not macros:
        raise ValueError(f"{arguments.def_file}: no die area or no macros")
    print(f"spare_picture: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(macros)} macros")

    # read the clusters and their cells
    clusters = {}
    cells = []
    with open(arguments.spare_map, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            clusters[row["cluster"]] = (float(row["cluster_x_um"]), float(row["cluster_y_um"]))
            cells.append((float(row["x_um"]), float(row["y_um"])))
    if not clusters:
        raise ValueError(f"{arguments.spare_map}: no spare cells")
    print(f"spare_picture: {len(clusters)} clusters, {len(cells)} cells")

    # draw one layer for each kind of shape
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "macro", "reach", "cluster"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macros:
        top.shapes(layers["macro"]).insert(db.DBox(*box))
    for x, y in clusters.values():
        top.shapes(layers["reach"]).insert(db.DPolygon.ellipse(db.DBox(x - arguments.reach, y - arguments.reach,
                                                                      x + arguments.reach, y + arguments.reach), 64))
        top.shapes(layers["cluster"]).insert(db.DBox(x - 2.5, y - 1.2, x + 2.5, y + 1.2))

    # render with a colour for each layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, dither) in {"die": ("#ffffff", "#000000", 1), "macro": ("#c8c8c8", "#606060", 0),
                                        "reach": ("#4080ff", "#4080ff", 1), "cluster": ("#d02020", "#d02020", 0)}.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    view.save_image(arguments.out, 1600, 820)
    print(f"spare_picture: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"spare_picture: FAIL {error}")
        sys.exit(1)
