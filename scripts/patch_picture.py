#!/usr/bin/env python3
# Picture of a metal patch

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_diff  # noqa: E402
from spare_picture import COMPONENT, read_macro_sizes  # noqa: E402

COLOURS = {
    "die": ("#ffffff", "#000000", 1),
    "macro": ("#d8d8d8", "#707070", 0),
    "cluster": ("#a0b8ff", "#4060c0", 0),
    "partly used": ("#ffc080", "#d06000", 0),
    "wire": ("#00a040", "#00a040", 0),
    "used spare": ("#e00000", "#800000", 0),
    "register": ("#8000c0", "#8000c0", 0),
}


def make_view(layout, names):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, name in enumerate(names):
        fill, frame, dither = COLOURS[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    return view


def render(view, box, out, width, height):
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"patch_picture: wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Draws the used spares and the rerouted nets of a metal patch.")
    parser.add_argument("start", help="DEF before the patch")
    parser.add_argument("final", help="DEF after the patch")
    parser.add_argument("spare_map", help="spare map CSV of the patched layout")
    parser.add_argument("out", help="PNG of the whole die; each zoom gets _zoomN before .png")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF (repeatable)")
    parser.add_argument("--register", action="append", default=[], help="instance to mark (repeatable)")
    parser.add_argument("--zoom", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"))
    arguments = parser.parse_args()

    # read the die, macros and marked registers of the patched layout
    sizes = read_macro_sizes(arguments.lef)
    die, macros, registers, dbu = None, [], [], 1000
    with open(arguments.final) as handle:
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
            elif match and match.group(1).replace("\\", "") in arguments.register:
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                registers.append((match.group(1).replace("\\", ""), x, y))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not macros:
        raise ValueError(f"{arguments.final}: no die area or no macros")
    missing = set(arguments.register) - {name for name, _, _ in registers}
    if missing:
        raise ValueError(f"registers not found: {', '.join(sorted(missing))}")

    # find the nets whose wiring differs, and their segments in the patched layout
    texts = [open(path).read() for path in (arguments.start, arguments.final)]
    nets = [def_diff.entries(text, "NETS") for text in texts]
    defined = [def_diff.via_layers(text) for text in texts]
    segments = []
    changed = []
    for name in sorted(nets[1]):
        before = def_diff.wiring(nets[0][name], defined[0])[1] if name in nets[0] else set()
        after = def_diff.wiring(nets[1][name], defined[1])[1]
        if before != after:
            changed.append(name)
            for shape in after:
                if shape[1] == "wire":
                    (x0, y0, *_), (x1, y1, *_) = shape[2]
                    segments.append((int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu))
    print(f"patch_picture: {len(changed)} rerouted nets, {len(segments)} wire segments")

    # read the clusters and the used spares
    clusters, used = {}, []
    with open(arguments.spare_map, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            cluster = clusters.setdefault(row["cluster"], [float(row["cluster_x_um"]), float(row["cluster_y_um"]), False])
            if row["state"] == "used":
                cluster[2] = True
                used.append((row["instance"], float(row["x_um"]), float(row["y_um"])))
    print(f"patch_picture: {len(clusters)} clusters, {len(used)} used spares")

    # draw one layer for each kind of shape
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    names = list(COLOURS)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macros:
        top.shapes(layers["macro"]).insert(db.DBox(*box))
    for x, y, partly in clusters.values():
        top.shapes(layers["partly used" if partly else "cluster"]).insert(db.DBox(x - 2.5, y - 1.2, x + 2.5, y + 1.2))
    for x0, y0, x1, y1 in segments:
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.4))
    for name, x, y in used:
        top.shapes(layers["used spare"]).insert(db.DBox(x, y, x + 1.0, y + 0.27))
        top.shapes(layers["used spare"]).insert(db.DText(name.replace("spare_", ""), x, y + 0.5))
    for name, x, y in registers:
        top.shapes(layers["register"]).insert(db.DBox(x, y, x + 1.2, y + 0.27))
        top.shapes(layers["register"]).insert(db.DText(name.split("$")[0], x, y - 0.6))

    # render the die and each zoom
    view = make_view(layout, names)
    render(view, db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2), arguments.out, 1600, 820)
    for index, (x0, y0, x1, y1) in enumerate(arguments.zoom, 1):
        render(view, db.DBox(x0, y0, x1, y1), arguments.out.replace(".png", f"_zoom{index}.png"), 1000, 700)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"patch_picture: FAIL {error}")
        sys.exit(1)
