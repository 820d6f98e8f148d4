#!/usr/bin/env python3
# Hand-off views against each other

import argparse
import fnmatch
import re
import sys

# Pin sides and layers of the floorplan
SIDES = [
    ("west", "M4", ["clk", "rst_n", "lf_*"]),
    ("east", "M4", ["axi_*"]),
    ("north", "M5", ["pclk", "presetn", "apb_*", "irq", "tck", "tap_*", "scan_*"]),
]
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
POWER_LAYERS = {"M8", "M9"}

# Arcs compared between corners
OUTPUT_ARC = "axi_awvalid"
INPUT_ARC = "lf_valid"
MODE_CLOCKS = {"func": 1000.0, "shift": 10000.0, "bist": 1000.0}
MODE_SCAN = {"func": "0", "shift": "1", "bist": "0"}


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f"unbalanced braces after offset {start}")


def read_lef(path, errors):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    power = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if re.search(r"USE (POWER|GROUND)", body):
            power[name] = layers
            continue
        rectangles = [[float(value) for value in rectangle]
                      for rectangle in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
        if not rectangles:
            errors.append(f"LEF pin {name} has no shape")
            continue
        left, bottom, right, top = rectangles[0]
        side = ("west" if left <= 0.001 else "east" if right >= width - 0.001
                else "north" if top >= height - 0.001 else "south" if bottom <= 0.001 else "inside")
        direction = re.search(r"DIRECTION (\S+) ;", body)
        pins[name] = (side, layers, direction.group(1).lower() if direction else None)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    covered = set()
    if obstruction:
        for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", obstruction.group(1)):
            for rectangle in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
                left, bottom, right, top = (float(value) for value in rectangle)
                if left <= 0.001 and bottom <= 0.001 and right >= width - 0.001 and top >= height - 0.001:
                    covered.add(layer)
    return width, height, pins, power, covered


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module owr\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module owr")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                             module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def first_value(group, table):
    match = re.search(table + r"\([^)]*\)\s*\{\s*values\(\s*\"([-\d.]+)", group)
    return float(match.group(1)) if match else None


def read_liberty(path):
    text = open(path).read()
    pins = {}
    arcs = {}
    for match in re.finditer(r"\bpin\(\"([^\"]+)\"\)\s*\{", text):
        name = match.group(1)
        body = block(text, match.start())
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = direction.group(1) if direction else None
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = block(body, timing.start())
            related = re.search(r"related_pin : \"(\w+)\";", group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not related or not kind or related.group(1) != "clk":
                continue
            # the group without sdf_cond holds the late times
            if kind.group(1) == "rising_edge" and "sdf_cond" not in group:
                values = [first_value(group, "cell_rise"), first_value(group, "cell_fall")]
                arcs[(name, "clock_to_output")] = max(value for value in values if value is not None)
            if kind.group(1) == "setup_rising":
                values = [first_value(group, "rise_constraint"), first_value(group, "fall_constraint")]
                arcs[(name, "setup")] = max(value for value in values if value is not None)
    return pins, arcs


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and arcs of the hand-off views.")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="Liberty views, slowest corner first")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    arguments = parser.parse_args()
    errors = []

    # outline, pins and obstructions of the LEF
    print(f"handoff_views: reading {arguments.lef}")
    width, height, lef_pins, power, covered = read_lef(arguments.lef, errors)
    if abs(width - arguments.outline[0]) > 0.001 or abs(height - arguments.outline[1]) > 0.001:
        errors.append(f"LEF outline {width} x {height} um, expected {arguments.outline[0]} x {arguments.outline[1]}")
    print(f"handoff_views: outline {width} x {height} um, {len(lef_pins)} signal pins")
    for side, layer, patterns in SIDES:
        names = [name for name in lef_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = [name for name in names if lef_pins[name][0] != side or lef_pins[name][1] != {layer}]
        print(f"handoff_views: {side} {layer}: {len(names)} pins, {len(wrong)} elsewhere")
        errors.extend(f"LEF pin {name} on {lef_pins[name][0]} {sorted(lef_pins[name][1])}, expected {side} {layer}"
                      for name in wrong)
    placed = {name for _, _, patterns in SIDES for name in lef_pins
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    errors.extend(f"LEF pin {name} belongs to no side" for name in sorted(set(lef_pins) - placed))
    missing = [layer for layer in OBSTRUCTED if layer not in covered]
    print(f"handoff_views: obstructions over the outline on {' '.join(sorted(covered)) or 'no layer'}")
    if missing:
        errors.append(f"LEF has no obstruction over the outline on {' '.join(missing)}")
    for net in ("VDD", "VSS"):
        layers = power.get(net, set())
        print(f"handoff_views: {net} pins on {' '.join(sorted(layers)) or 'no layer'}")
        if not layers or not layers <= POWER_LAYERS:
            errors.append(f"LEF power pin {net} on {sorted(layers)}, expected M8 or M9 only")

    # ports of the netlist against the LEF
    print(f"handoff_views: reading {arguments.netlist}")
    ports = read_netlist(arguments.netlist)
    signal_ports = {name: direction for name, direction in ports.items() if name not in power}
    if set(signal_ports) != set(lef_pins):
        errors.append(f"netlist and LEF differ: {sorted(set(signal_ports) ^ set(lef_pins))[:8]}")
    errors.extend(f"{name} is {direction} in the netlist, {lef_pins[name][2]} in the LEF"
                  for name, direction in signal_ports.items() if name in lef_pins and lef_pins[name][2] != direction)
    print(f"handoff_views: {len(signal_ports)} netlist ports")

    # ports and arcs of each Liberty view
    corners = []
    for entry in arguments.lib:
        corner, _, path = entry.partition("=")
        print(f"handoff_views: reading {path}")
        pins, arcs = read_liberty(path)
        if set(pins) != set(signal_ports):
            errors.append(f"{corner} Liberty and netlist differ: {sorted(set(pins) ^ set(signal_ports))[:8]}")
        errors.extend(f"{name} is {direction} in the {corner} Liberty, {signal_ports[name]} in the netlist"
                      for name, direction in pins.items() if name in signal_ports and signal_ports[name] != direction)
        corners.append((corner, arcs))

    # the same arcs at each corner, slowest first
    print("handoff_views: corner   clk to axi_awvalid (ps)   lf_valid setup (ps)")
    for corner, arcs in corners:
        output = arcs.get((OUTPUT_ARC, "clock_to_output"))
        setup = arcs.get((INPUT_ARC, "setup"))
        if output is None or setup is None:
            errors.append(f"{corner} Liberty lacks the clk arcs of {OUTPUT_ARC} or {INPUT_ARC}")
            continue
        print(f"handoff_views: {corner:8} {output:25.2f} {setup:21.2f}")
    outputs = sorted({name for _, arcs in corners for name, kind in arcs if kind == "clock_to_output"})
    for slower, faster in zip(corners, corners[1:]):
        late = [name for name in outputs
                if faster[1].get((name, "clock_to_output"), 0.0) >= slower[1].get((name, "clock_to_output"), 0.0)]
        print(f"handoff_views: {len(outputs) - len(late)} of {len(outputs)} outputs faster at {faster[0]} than at "
              f"{slower[0]}")
        errors.extend(f"clock to {name} not faster at {faster[0]} than at {slower[0]}" for name in late)

    # clocks and scan settings of each mode's constraints
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        text = open(path).read()
        clock = re.search(r"create_clock -name clk -period ([\d.]+)", text)
        scan = re.search(r"set_case_analysis (\d) \[get_ports \{scan_en\}\]", text)
        helper = re.search(r"^\s*(source|.*at_mean_arrival)", text, re.M)
        print(f"handoff_views: {mode} constraints, clk period {clock.group(1) if clock else 'missing'} ps, "
              f"scan_en {scan.group(1) if scan else 'free'}")
        if not clock or float(clock.group(1)) != MODE_CLOCKS[mode]:
            errors.append(f"{mode} constraints: clk period not {MODE_CLOCKS[mode]} ps")
        if not scan or scan.group(1) != MODE_SCAN[mode]:
            errors.append(f"{mode} constraints: scan_en not held at {MODE_SCAN[mode]}")
        if helper:
            errors.append(f"{mode} constraints still call {helper.group(0).strip()}")

    for error in errors[:40]:
        print(f"handoff_views: FAIL {error}")
    if errors:
        print(f"handoff_views: FAIL, {len(errors)} faults")
        return 1
    print("handoff_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
