#!/usr/bin/env python3
# Standard-cell power by class and by unit

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

from netlist import SPARE_PREFIX, is_spare

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "pclk", "tck")
CLASSES = ("clock", "registers", "logic")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SPARE_UNIT = "spare cells"

# A net with more loads than this (scan enable, resets) says nothing about where a cell belongs
WIDE_NET = 64

# A clock-tree cell goes to a unit when at least this share of the registers below it are in that unit
CLOCK_SHARE = 0.9


class InputError(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, internal, switching, leakage, total = (fields[i] for i in index)
            try:
                values = [float(internal), float(switching), float(leakage), float(total)]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the power figures of {name}")
            if any(value != value or value < 0.0 for value in values):
                raise InputError(f"{path}:{number}: a power figure of {name} is negative or not a number")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(values[3], 1e-9) + 1e-15:
                raise InputError(f"{path}:{number}: total of {name} is not the sum of its parts")
            if name in rows:
                raise InputError(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power:
        raise InputError(f"{path}: no power check")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: no figure {name}")
        figures[name] = float(value)
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise InputError(f"{path}: expected one total item in the power check")
    match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", totals[0])
    if not match:
        raise InputError(f"{path}: cannot read the run from '{totals[0]}'")
    window = [note for note in power.get("notes", []) if note.startswith("activity is counted")]
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(layouts) != 1:
        raise InputError(f"{path}: expected one DEF among the inputs, found {len(layouts)}")
    return {"layout": layouts[0], "status": power.get("status"), "run": match.group(1), "mode": match.group(2),
            "corner": match.group(3), "window": window[0] if window else "", **figures}


def read_directions(lefs):
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        raise InputError("no cell found in the LEF files")
    return outputs


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat netlist."""
    statement = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    declaration = re.compile(r"^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\b")
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # endmodule has no semicolon
    text = text.replace("endmodule", ";")
    for number, part in enumerate(text.split(";")):
        part = part.strip()
        if not part or declaration.match(part):
            continue
        match = statement.match(part)
        if not match:
            raise InputError(f"{path}: cannot read the statement '{part[:80]}'")
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in connection.findall(body) if net.strip()}
        if body.strip() and not connection.search(body):
            raise InputError(f"{path}: cannot read the connections of {name}")
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def unit_of(name, units):
    parts = name.split(".")
    if len(parts) > 1:
        if parts[0].startswith("g_") and len(parts) > 2:
            return f"{parts[0]}.{parts[1]}"
        return parts[0]
    if PORT_BUFFER.match(name):
        return "ports"
    # names that the layout flattened, such as u_tmpl_g_bank0_u_bank_u_macro_clock_buffer
    for unit in sorted(units, key=len, reverse=True):
        flat = re.sub(r"[.\[\]]", "_", unit)
        if name.startswith(flat + "_"):
            return unit
    return None


def classify(cell):
    if MACRO.match(cell):
        return "sram"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "clock"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def clock_network(instances, outputs):
    """Cells on the clock paths from the clock ports, and the registers each one drives."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    network = set()
    others = set()
    frontier = [port for port in CLOCK_PORTS if port in loads]
    if len(frontier) != len(CLOCK_PORTS):
        raise InputError(f"clock ports {', '.join(CLOCK_PORTS)} not all found in the netlist")
    seen = set(frontier)
    children = collections.defaultdict(set)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            kind = classify(cell)
            if kind in ("registers", "sram"):
                continue
            if kind == "clock" and pin != "CLK":
                continue
            if kind == "logic" and not BUFFER.match(cell):
                others.add(name)
            network.add(name)
            for output, driven in pins.items():
                if output in outputs.get(cell, ()) and driven not in seen:
                    seen.add(driven)
                    frontier.append(driven)
                    children[name].add(driven)

    # registers reached below each clock cell
    below = {}

    def registers_below(name):
        if name in below:
            return below[name]
        found = collections.Counter()
        below[name] = found
        for net in children[name]:
            for load, pin in loads[net]:
                cell = instances[load][0]
                if load in network:
                    found.update(registers_below(load))
                elif classify(cell) in ("registers", "sram"):
                    found[load] += 1
        return found

    sys.setrecursionlimit(100000)
    for name in network:
        registers_below(name)
    return network, others, below, loads


def attribute(instances, rows, units, network, below, loads):
    # Spare cells form a unit of their own, and lend it to no neighbour below, since their
    # leakage belongs in the totals but not in the unit of the logic round them.
    label = {}
    for name in rows:
        if name in network:
            continue
        unit = SPARE_UNIT if is_spare(name) else unit_of(name, units)
        if unit:
            label[name] = unit

    # a clock cell belongs to the unit of nearly all registers below it
    for name in network:
        owners = collections.Counter()
        for register in below.get(name, ()):
            owner = unit_of(register, units)
            owners[owner or "unattributed"] += 1
        if owners:
            owner, count = owners.most_common(1)[0]
            label[name] = owner if count >= CLOCK_SHARE * sum(owners.values()) else "clock tree, several units"
        else:
            label[name] = "clock tree, no load"

    # other generated names take the unit of the cells and named nets around them
    net_units = {}
    for net in loads:
        unit = unit_of(net, units) if "." in net else None
        if unit:
            net_units[net] = unit
    pending = [name for name in rows if name not in label and name in instances
               and classify(instances[name][0]) not in ("physical",)]
    for round_number in range(200):
        changed = {}
        for name in pending:
            votes = collections.Counter()
            for pin, net in instances[name][1].items():
                if net in net_units:
                    votes[net_units[net]] += 2
                if len(loads.get(net, ())) > WIDE_NET:
                    continue
                for other, _ in loads.get(net, ()):
                    if other != name and other in label and other not in network and label[other] != SPARE_UNIT:
                        votes[label[other]] += 1
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        label.update(changed)
        pending = [name for name in pending if name not in changed]
    progress(f"attributed by connection in {round_number + 1} rounds, {len(pending)} left")
    return label


def breakdown(rows, instances, label, network):
    classes = {kind: [0.0, 0.0] for kind in CLASSES}
    units = collections.defaultdict(lambda: {"clock": 0.0, "registers": 0.0, "logic": 0.0, "leakage": 0.0,
                                             "total": 0.0, "cells": 0})
    srams = []
    unattributed = []
    unknown_power = 0.0
    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        kind = classify(cell)
        if kind == "physical":
            if total > 0.0:
                raise InputError(f"{name} ({cell}) is a filler or tap with {total} W")
            continue
        if kind == "sram":
            srams.append({"instance": name, "cell": cell, "liberty_mw": 1e3 * total})
            continue
        if name not in instances:
            unknown_power += total
            unattributed.append(name)
            unit = "not in the netlist"
        else:
            unit = label.get(name, "unattributed")
            if unit == "unattributed":
                unattributed.append(name)
        if name in network:
            kind = "clock"
        dynamic = 1e3 * (internal + switching)
        classes[kind][0] += dynamic
        classes[kind][1] += 1e3 * leakage
        row = units[unit]
        row[kind] += dynamic
        row["leakage"] += 1e3 * leakage
        row["total"] += 1e3 * total
        row["cells"] += 1
    return classes, units, srams, unattributed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a power run by class and by unit.")
    parser.add_argument("folder", help="folder of a power run, with power/instances.tsv and report.json")
    parser.add_argument("--netlist", help="flat netlist of the layout (default: FOLDER/layout/final.v)")
    parser.add_argument("--lef", nargs="*", help="LEF files of the cells (default: the platform's)")
    parser.add_argument("--without-report", action="store_true",
                        help="an own run with no report.json; totals are then not cross-checked")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="estimated power added to each macro of a cell, as the sign-off configuration gives it")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives the estimates")
    parser.add_argument("--json", help="write the breakdown here")
    parser.add_argument("--label", default="", help="name of the run in the output")
    arguments = parser.parse_args()

    table = os.path.join(arguments.folder, "power", "instances.tsv")
    progress(f"reading {table}")
    rows = read_instances(table)

    report = None
    report_path = os.path.join(arguments.folder, "report.json")
    if not arguments.without_report:
        report = read_report(report_path)
        if report["status"] != "pass":
            raise InputError(f"{report_path}: the power check says {report['status']}")

    netlist = arguments.netlist or os.path.join(arguments.folder, "layout", "final.v")
    progress(f"reading {netlist}")
    instances = read_netlist(netlist)
    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                  "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    outputs = read_directions(lefs)
    missing = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    if missing:
        raise InputError(f"no LEF for the cells {', '.join(missing[:5])}")

    # units named in the netlist's hierarchy
    units = set()
    for name in instances:
        if "." in name:
            units.add(unit_of(name, ()))

    progress("tracing the clock network")
    network, others, below, loads = clock_network(instances, outputs)
    progress(f"{len(network)} cells on clock paths, {len(others)} of them neither buffers nor gates")
    label = attribute(instances, rows, units, network, below, loads)
    classes, unit_table, srams, unattributed = breakdown(rows, instances, label, network)

    estimates = {}
    if arguments.limits:
        with open(arguments.limits, "rb") as handle:
            estimates.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
        if not estimates:
            raise InputError(f"{arguments.limits}: no [power] macro_mw")
    for entry in arguments.macro_mw:
        cell, _, value = entry.partition("=")
        estimates[cell] = float(value)
    for sram in srams:
        sram["estimate_mw"] = estimates.get(sram["cell"], 0.0)

    standard = sum(sum(pair) for pair in classes.values())
    liberty_macros = sum(sram["liberty_mw"] for sram in srams)
    result = {"label": arguments.label, "folder": arguments.folder, "netlist": netlist,
              "standard_mw": standard, "classes": {kind: {"dynamic": pair[0], "leakage": pair[1]}
                                                   for kind, pair in classes.items()},
              "units": dict(unit_table), "srams": srams, "unattributed": sorted(unattributed),
              "clock_cells": len(network), "clock_other_cells": sorted(others)}
    if report:
        expected = report["power_mw"] - report["macro_power_mw"] - report["pad_power_mw"]
        if abs(expected - standard) > 0.005 * expected:
            raise InputError(f"standard cells add up to {standard:.4f} mW, the report gives {expected:.4f} mW")
        result["report"] = report
        result["sram_estimate_mw"] = report["macro_power_mw"] - liberty_macros
        for sram in srams:
            if sram["estimate_mw"] == 0.0 and estimates:
                raise InputError(f"no --macro-mw for {sram['cell']}")

    # print the tables
    name = arguments.label or (report["run"] if report else arguments.folder)
    print(f"power_breakdown: {name}")
    if report:
        print(f"  run {report['run']}, mode {report['mode']}, corner {report['corner']}; {report['window']}")
    print(f"  standard cells {standard:.3f} mW")
    print(f"  {'class':22s} {'dynamic mW':>11s} {'leakage mW':>11s}")
    for kind, (dynamic, leakage) in classes.items():
        print(f"  {kind:22s} {dynamic:11.3f} {leakage:11.3f}")
    print(f"  {'unit':22s} {'cells':>6s} {'clock':>8s} {'registers':>9s} {'logic':>8s} {'leakage':>8s} {'total':>8s}")
    for unit, row in sorted(unit_table.items(), key=lambda item: -item[1]["total"]):
        print(f"  {unit:22s} {row['cells']:6d} {row['clock']:8.3f} {row['registers']:9.3f} {row['logic']:8.3f} "
              f"{row['leakage']:8.3f} {row['total']:8.3f}")
    print("  SRAMs (estimates: Liberty's figure plus the configured power of an access every cycle)")
    for sram in sorted(srams, key=lambda entry: entry["instance"]):
        print(f"  {sram['instance']:40s} {sram['cell']:16s} Liberty {sram['liberty_mw']:.3f} mW, "
              f"added {sram['estimate_mw']:.3f} mW")
    spare = unit_table.get(SPARE_UNIT, {"cells": 0, "total": 0.0})
    print(f"  {spare['cells']} spare cells ({SPARE_PREFIX}*), {spare['total']:.3f} mW, "
          f"in the totals as a unit of their own")
    if unattributed:
        print(f"  {len(unattributed)} cells not attributed to a unit, for example {', '.join(sorted(unattributed)[:5])}")
    if others:
        print(f"  {len(others)} cells on clock paths are neither buffers nor gates, for example "
              f"{', '.join(sorted(others)[:5])}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
        progress(f"wrote {arguments.json}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, InputError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL {error}")
        sys.exit(1)
