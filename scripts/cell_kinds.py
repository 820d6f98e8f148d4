#!/usr/bin/env python3
# Cells by kind and utilization with and without spares and decap, from a placed or routed DEF

import argparse
import os
import sys

from check_spares import (DECAP, FILLER, KIT_CELL, LEF_FILES, MACRO, TAP, TURNED, read_def, read_lef)

KINDS = ("functional", "spare", "decap", "tap", "end cap", "filler", "macro")

# The floorplan places the end caps with the tap master and names them by their row edge
END_CAP_PREFIX = "PHY_EDGE_"


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if MACRO.match(master):
        return "macro"
    if not KIT_CELL.search(master):
        raise ValueError(f"{name} is of unknown master {master}")
    if DECAP.match(master):
        return "decap"
    if FILLER.match(master):
        return "filler"
    if TAP.match(master):
        return "end cap" if name.startswith(END_CAP_PREFIX) else "tap"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description="Cells by kind, their area, and utilization with and "
                                                 "without spares and decap.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (repeatable)")
    parser.add_argument("--label", default="", help="name of the layout, printed on each line")
    arguments = parser.parse_args()
    label = f"{arguments.label}: " if arguments.label else ""

    lef_files = arguments.lef
    if not lef_files:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lef_files = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in LEF_FILES]
    sizes, sites = read_lef(lef_files)
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    if not layout["rows"]:
        raise ValueError("no ROW statements")
    if not layout["components"]:
        raise ValueError("no components")

    # the core is the extent of the rows, as the floorplan made it
    left = bottom = float("inf")
    right = top = float("-inf")
    row_area = 0.0
    for name, site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise ValueError(f"row {name} is of unknown site {site}")
        site_width, site_height = sites[site]
        left, bottom = min(left, x / dbu), min(bottom, y / dbu)
        right = max(right, x / dbu + (columns - 1) * step_x / dbu + site_width)
        top = max(top, y / dbu + (lines - 1) * step_y / dbu + site_height)
        row_area += columns * lines * site_width * site_height
    core_area = (right - left) * (top - bottom)

    counts = dict.fromkeys(KINDS, 0)
    areas = dict.fromkeys(KINDS, 0.0)
    for name, master, x, _, orient in layout["components"]:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} of {name}")
        if x is None:
            raise ValueError(f"{name} is not placed")
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        kind = kind_of(name, master)
        counts[kind] += 1
        areas[kind] += width * height
    if not counts["functional"]:
        raise ValueError("no functional standard cells")

    print(f"{label}core {right - left:.2f} x {top - bottom:.2f} um = {core_area:.1f} um2, "
          f"rows {row_area:.1f} um2")
    print(f"{label}{'kind':12} {'cells':>8} {'area um2':>10} {'of core':>8}")
    for kind in KINDS:
        print(f"{label}{kind:12} {counts[kind]:8d} {areas[kind]:10.1f} {100 * areas[kind] / core_area:7.1f}%")

    # utilization as the floorplan counts it: standard cells, taps, end caps and macros over the core
    base = areas["functional"] + areas["tap"] + areas["end cap"] + areas["macro"]
    steps = (("functional cells, taps, end caps and macros", base),
             ("with spares", base + areas["spare"]),
             ("with spares and decap", base + areas["spare"] + areas["decap"]),
             ("with spares, decap and filler", base + areas["spare"] + areas["decap"] + areas["filler"]))
    for text, area in steps:
        print(f"{label}utilization {text}: {100 * area / core_area:.1f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"cell_kinds: FAIL {error}")
        sys.exit(1)
