#!/usr/bin/env python3
# Spare cells and decaps

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

# The kit has no 2:1 mux cell. An ECO builds one from ao22 with inv1 on its select.
SPARE_KINDS = {
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "dff0": "DFFHQNx1_ASAP7_75t_R",
    "dff1": "DFFHQNx1_ASAP7_75t_R",
}
TIE_KINDS = {
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
CLUSTER_KINDS = {**SPARE_KINDS, **TIE_KINDS}

MINIMUM_SPARE_SHARE = 0.01
MAXIMUM_DISTANCE = 30.0
HISTOGRAM_STEP = 5.0
MINIMUM_DECAP_SHARE = 0.50
EXAMPLES = 5

LEF_FILES = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
)

OUTPUT_PINS = {"Y", "QN", "H", "L"}
SPARE_NAME = re.compile(r"spare_c(\d{3})_([A-Za-z0-9]+)")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
DECAP = re.compile(r"^DECAPx")
FILLER = re.compile(r"^FILLER")
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fakeram")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
PLACEMENT = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            block = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    block = (words[0], words[1])
                elif block and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    table = sizes if block[0] == "MACRO" else sites
                    table[block[1]] = (float(words[1]), float(words[3].rstrip(";")))
                elif block and len(words) == 2 and words[0] == "END" and words[1] == block[1]:
                    block = None
    return sizes, sites


def read_def(path):
    layout = {"dbu": None, "die": None, "rows": [], "components": [], "declared": None}
    section = None
    pending = []
    pending_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # read the header statements ahead of the components
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    if len(points) < 4 or len(points) % 2:
                        raise ValueError(f"line {number}: cannot parse DIEAREA")
                    xs, ys = points[0::2], points[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        raise ValueError(f"line {number}: cannot parse ROW")
                    name, site, x, y, orient, columns, lines, step_x, step_y = match.groups()
                    layout["rows"].append((name, site, int(x), int(y), int(columns or 1), int(lines or 1),
                                           int(step_x or 0), int(step_y or 0)))
                elif words[0] == "COMPONENTS":
                    layout["declared"] = int(words[1])
                    section = "COMPONENTS"
                continue

            # stop at the end of the components, because the nets may still name removed cells
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                if pending:
                    raise ValueError(f"line {pending_line}: unterminated component statement")
                section = "done"
                break

            # gather one statement, which may span lines
            if not pending:
                pending_line = number
            closed = words[-1].endswith(";")
            if closed:
                words[-1] = words[-1][:-1]
            pending.extend(word for word in words if word)
            if not closed:
                continue
            statement, pending = pending, []
            layout["components"].append(parse_component(statement, pending_line))

    if section != "done":
        raise ValueError("no complete COMPONENTS section")
    if layout["dbu"] is None:
        raise ValueError("no UNITS DISTANCE MICRONS statement")
    if layout["die"] is None:
        raise ValueError("no DIEAREA statement")
    return layout


def read_spare_pins(path):
    """Net on each pin of each spare cell, from the connections at the head of every NETS entry."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise ValueError("no NETS section")
    pins = defaultdict(dict)
    for entry in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", match.group(1), re.M):
        net = unescape(entry.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2)):
            instance = unescape(instance)
            if instance.startswith("spare_"):
                pins[instance][pin] = net
    return pins


def parse_component(words, number):
    if len(words) < 3 or words[0] != "-":
        raise ValueError(f"line {number}: cannot parse component: {' '.join(words)[:80]}")
    name, master = unescape(words[1]), words[2]
    for index in range(3, len(words)):
        if words[index] in PLACEMENT:
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise ValueError(f"line {number}: cannot parse the placement of {name}")
            try:
                return name, master, int(place[1]), int(place[2]), place[4]
            except ValueError:
                raise ValueError(f"line {number}: cannot parse the placement of {name}") from None
    return name, master, None, None, None


def read_capacitance(path, corner):
    table = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["corner"] == corner:
                table[row["cell"]] = float(row["capacitance_ff"])
    if not table:
        raise ValueError(f"{path}: no rows for corner {corner}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters, their coverage, and decap share by region.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (repeatable)")
    parser.add_argument("--map", metavar="OUT", help="write the spare map as CSV")
    parser.add_argument("--capacitance", metavar="CSV", help="decap capacitance table, to sum the decaps by region")
    parser.add_argument("--corner", default="SS", help="corner of the capacitance table (default SS)")
    arguments = parser.parse_args()
    started = time.time()

    # read the cell and macro sizes
    lef_files = arguments.lef
    if not lef_files:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lef_files = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in LEF_FILES]
    sizes, sites = read_lef(lef_files)
    print(f"check_spares: {len(sizes)} masters and {len(sites)} sites from {len(lef_files)} LEF files")

    # read the layout
    print(f"check_spares: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    components = layout["components"]
    left, bottom, right, top = (value / dbu for value in layout["die"])
    print(f"check_spares: die {right - left:.2f} x {top - bottom:.2f} um, {len(components)} components, "
          f"{len(layout['rows'])} rows, read in {time.time() - started:.1f} s")
    if layout["declared"] != len(components):
        print(f"check_spares: note the COMPONENTS header declares {layout['declared']}")
    if not layout["rows"]:
        raise ValueError("no ROW statements")

    # check that every component has a size and a location
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {len(missing)} masters: {', '.join(missing[:EXAMPLES])}")
    unplaced = [name for name, _, x, _, _ in components if x is None]
    if unplaced:
        raise ValueError(f"{len(unplaced)} components are not placed: {', '.join(unplaced[:EXAMPLES])}")

    # sort the components by class
    macros, functional, spares, decaps, fillers, taps = [], [], [], [], [], []
    odd_names = []
    for component in components:
        name, master = component[0], component[1]
        if name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if match:
                spares.append(component + (match.group(1), match.group(2)))
            else:
                odd_names.append(name)
        elif MACRO.match(master):
            macros.append(component)
        elif not KIT_CELL.search(master):
            raise ValueError(f"{name} is of unknown master {master}")
        elif DECAP.match(master):
            decaps.append(component)
        elif FILLER.match(master):
            fillers.append(component)
        elif TAP.match(master):
            taps.append(component)
        else:
            functional.append(component)
    print(f"check_spares: {len(macros)} macros, {len(functional)} functional cells, {len(spares)} spare cluster cells, "
          f"{len(decaps)} decaps, {len(fillers)} fillers, {len(taps)} taps")
    if odd_names:
        raise ValueError(f"{len(odd_names)} spare names out of pattern: {', '.join(odd_names[:EXAMPLES])}")
    if not spares:
        raise ValueError("no spare cells")
    if not macros:
        raise ValueError("no macros")
    if not functional:
        raise ValueError("no functional standard cells")

    def box(component):
        _, master, x, y, orient = component[:5]
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        return x / dbu, y / dbu, width, height

    def center(component):
        x, y, width, height = box(component)
        return x + width / 2, y + height / 2

    failures = []

    # find the spares that a metal change has taken: an input off the cluster's tie-low net, or an output in use
    # A tie cell whose net also reaches a logic cell is noted, and still counts as a tie.
    spare_pins = read_spare_pins(arguments.def_file)
    used = set()
    shared_ties = set()
    for component in spares:
        name, number, kind = component[0], component[5], component[6]
        pins = spare_pins.get(name, {})
        if kind in TIE_KINDS:
            continue
        low = f"spare_c{number}_lo"
        if any(net != low for pin, net in pins.items() if pin not in OUTPUT_PINS) or \
                any(pin in OUTPUT_PINS for pin in pins):
            used.add(name)
    for instance, pins in spare_pins.items():
        for net in pins.values():
            if re.fullmatch(r"spare_c\d{3}_(lo|hi)", net):
                shared_ties.add(net)
    print(f"spares in use: {len(used)}{': ' + ', '.join(sorted(used)) if used else ''}")

    # group the spares into clusters and check each one
    # A cluster with a spare in use is partly used: it stays in the map, but only its free kinds cover the logic.
    clusters = defaultdict(dict)
    for component in spares:
        clusters[component[5]][component[6]] = component
    complete = []
    faults = []
    for number in sorted(clusters):
        members = clusters[number]
        problems = [f"no {kind}" for kind in CLUSTER_KINDS if kind not in members]
        for kind, component in sorted(members.items()):
            if kind not in CLUSTER_KINDS:
                problems.append(f"unknown kind {kind}")
            elif component[1] != CLUSTER_KINDS[kind]:
                problems.append(f"{kind} is {component[1]}")
        if problems:
            faults.append(f"c{number}: {', '.join(problems)}")
        elif not any(component[0] in used for component in members.values()):
            complete.append(number)
    spare_cells = sum(1 for component in spares if component[6] not in TIE_KINDS and component[0] not in used)
    tie_cells = sum(1 for component in spares if component[6] in TIE_KINDS)
    print(f"clusters: {len(clusters)}, complete and unused {len(complete)}, partly used {len(clusters) - len(faults) - len(complete)}")
    for fault in faults[:EXAMPLES]:
        print(f"  incomplete {fault}")
    if len(faults) > EXAMPLES:
        print(f"  ... {len(faults) - EXAMPLES} more")
    if faults:
        failures.append(f"{len(faults)} incomplete clusters")
    print(f"spare cells: {spare_cells} free gates and flops, {len(used)} in use")
    print(f"tie cells: {tie_cells}")
    functional += [component[:5] for component in spares if component[0] in used]
    print(f"functional cells: {len(functional)}, of which {len(used)} are spares in use")

    # judge the spare share
    share = spare_cells / len(functional)
    print(f"spare share: {100 * share:.3f}% (at least {100 * MINIMUM_SPARE_SHARE:.0f}%)")
    if share < MINIMUM_SPARE_SHARE:
        failures.append(f"spare share {100 * share:.3f}%")

    # measure each functional cell against its nearest complete cluster
    coverage_started = time.time()
    cells = np.array([center(component) for component in functional])
    nearest = np.full(len(cells), np.inf)
    nearest_cluster = np.full(len(cells), -1)
    for index, number in enumerate(complete):
        members = np.array([center(component) for component in clusters[number].values()])
        reach = np.zeros(len(cells))
        for member in members:
            np.maximum(reach, (cells[:, 0] - member[0]) ** 2 + (cells[:, 1] - member[1]) ** 2, out=reach)
        closer = reach < nearest
        nearest[closer] = reach[closer]
        nearest_cluster[closer] = index
    nearest = np.sqrt(nearest)
    print(f"check_spares: coverage of {len(cells)} cells by {len(complete)} clusters in "
          f"{time.time() - coverage_started:.1f} s")
    if not complete:
        print("coverage: no complete cluster")
        failures.append("no complete cluster")
    else:
        worst = int(np.argmax(nearest))
        over = int(np.count_nonzero(nearest > MAXIMUM_DISTANCE))
        worst_x, worst_y = cells[worst]
        print(f"coverage worst: {nearest[worst]:.2f} um, {functional[worst][0]} ({functional[worst][1]}) "
              f"at ({worst_x:.2f}, {worst_y:.2f}) to c{complete[nearest_cluster[worst]]}")
        print(f"coverage over {MAXIMUM_DISTANCE:.0f} um: {over} cells")
        edges = np.arange(0.0, nearest[worst] + HISTOGRAM_STEP, HISTOGRAM_STEP)
        counts, _ = np.histogram(nearest, bins=edges)
        for low, count in zip(edges, counts):
            print(f"  {low:5.0f} to {low + HISTOGRAM_STEP:3.0f} um {count:8d}")
        if over:
            failures.append(f"{over} cells over {MAXIMUM_DISTANCE:.0f} um from a complete cluster, "
                            f"worst {nearest[worst]:.2f} um")

    # measure each functional cell against the nearest free spare of every kind, partly used clusters included
    groups = defaultdict(list)
    for component in spares:
        kind = component[6]
        if kind in SPARE_KINDS and component[0] not in used:
            groups[re.sub(r"(inv|dff)\d$", r"\1", kind)].append(center(component))
    kind_worst = {}
    for group, points in sorted(groups.items()):
        points = np.array(points)
        reach = np.full(len(cells), np.inf)
        for point in points:
            np.minimum(reach, (cells[:, 0] - point[0]) ** 2 + (cells[:, 1] - point[1]) ** 2, out=reach)
        kind_worst[group] = float(np.sqrt(reach.max()))
    missing_groups = sorted({re.sub(r"(inv|dff)\d$", r"\1", kind) for kind in SPARE_KINDS} - set(groups))
    print("coverage by kind (worst distance to a free spare of the kind): "
          + ", ".join(f"{group} {worst:.2f} um" for group, worst in sorted(kind_worst.items())))
    if missing_groups:
        failures.append(f"no free spare of kind {', '.join(missing_groups)}")

    # add up row area on either side of the top edge of the south macro row
    # Only the macros whose bottom lies within one row of the lowest bottom make up the row. The offset store
    # stands in the logic band and must not move the edge.
    for name, site, *_ in layout["rows"]:
        if site not in sites:
            raise ValueError(f"row {name} is of unknown site {site}")
    row_height = min(sites[site][1] for _, site, *_ in layout["rows"])
    macro_boxes = [(component[0], component[1]) + box(component) for component in macros]
    lowest = min(y for _, _, _, y, _, _ in macro_boxes)
    south = [item for item in macro_boxes if item[3] - lowest < row_height]
    edge = max(y + height for _, _, _, y, _, height in south)
    print(f"macro row: {len(south)} macros, top edge at {edge:.3f} um")
    for name, master, _, y, _, _ in macro_boxes:
        if y - lowest >= row_height:
            print(f"  {name} ({master}) stands above the row at {y:.3f} um")
    regions = ("logic band", "channels")
    row_area = Counter()
    for name, site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        site_width, site_height = sites[site]
        for line in range(lines):
            bottom = (y + line * step_y) / dbu
            region = regions[0] if bottom >= edge - 1e-6 else regions[1]
            row_area[region] += columns * site_width * site_height

    # add up cell, decap and filler area by region
    cell_area, decap_area, filler_area = Counter(), Counter(), Counter()
    for table, group in ((cell_area, functional), (cell_area, spares), (cell_area, taps),
                         (decap_area, decaps), (filler_area, fillers)):
        for component in group:
            _, y, width, height = box(component)
            table[regions[0] if y >= edge - 1e-6 else regions[1]] += width * height

    # report decap area against free area
    print(f"{'region':12} {'rows um2':>10} {'cells um2':>10} {'free um2':>10} {'decap um2':>10} "
          f"{'filler um2':>10} {'decap/free':>10}")
    shares = {}
    for region in regions:
        free = row_area[region] - cell_area[region]
        shares[region] = decap_area[region] / free if free > 0 else 0.0
        print(f"{region:12} {row_area[region]:10.1f} {cell_area[region]:10.1f} {free:10.1f} "
              f"{decap_area[region]:10.1f} {filler_area[region]:10.1f} {100 * shares[region]:9.1f}%")
    band_share = shares[regions[0]]
    if row_area[regions[0]] - cell_area[regions[0]] <= 0:
        failures.append("no free area in the logic band")
    elif band_share < MINIMUM_DECAP_SHARE:
        failures.append(f"logic band decap {100 * band_share:.1f}% of free area")
    print(f"logic band decap share: {100 * band_share:.1f}% of free area (at least {100 * MINIMUM_DECAP_SHARE:.0f}%)")
    decap_masters = Counter(component[1] for component in decaps)
    print(f"decaps: {len(decaps)}")
    for master, count in sorted(decap_masters.items()):
        print(f"  {master:24} {count:8d}")

    # add up the decap capacitance by region
    if arguments.capacitance:
        capacitance = read_capacitance(arguments.capacitance, arguments.corner)
        missing = sorted(set(decap_masters) - set(capacitance))
        if missing:
            raise ValueError(f"no {arguments.corner} capacitance for {', '.join(missing)}")
        totals = Counter()
        for component in decaps:
            _, y, _, _ = box(component)
            totals[regions[0] if y >= edge - 1e-6 else regions[1]] += capacitance[component[1]]
        for region in regions:
            print(f"decap capacitance {region}: {totals[region] / 1000:.1f} pF at {arguments.corner}")
        print(f"decap capacitance: {sum(totals.values()) / 1000:.1f} pF at {arguments.corner}")

    # write the spare map
    if arguments.map:
        with open(arguments.map, "w", newline="") as handle:
            handle.write(f"# generated by scripts/check_spares.py --map from "
                         f"{os.path.basename(arguments.def_file)}; do not edit\n")
            writer = csv.writer(handle)
            writer.writerow(["cluster", "cluster_x_um", "cluster_y_um", "instance", "master", "kind",
                             "x_um", "y_um", "orient", "state"])
            for number in sorted(clusters):
                members = clusters[number]
                middle = np.mean([center(component) for component in members.values()], axis=0)
                for kind in sorted(members):
                    name, master, x, y, orient = members[kind][:5]
                    if name in used:
                        state = "used"
                    elif kind in TIE_KINDS and f"{name.rsplit('_', 1)[0]}_{'lo' if kind == 'tielo' else 'hi'}" in shared_ties:
                        state = "tie"
                    else:
                        state = "free"
                    writer.writerow([f"c{number}", f"{middle[0]:.3f}", f"{middle[1]:.3f}", name, master, kind,
                                     f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient, state])
        print(f"check_spares: wrote {len(spares)} cells of {len(clusters)} clusters to {arguments.map}")

    # judge
    print(f"check_spares: finished in {time.time() - started:.1f} s")
    if failures:
        print(f"check_spares: FAIL {'; '.join(failures)}")
        return 1
    print(f"check_spares: PASS {len(complete)} complete clusters, spare share {100 * share:.2f}%, "
          f"every cell within {nearest.max():.1f} um, logic band decap {100 * band_share:.1f}% of free area")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_spares: FAIL {error}")
        sys.exit(1)
