#!/usr/bin/env python3
# Clock gates by open share and the power behind them

import argparse
import collections
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            # the table ends with the loop that applies it
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise breakdown.InputError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise breakdown.InputError(f"{path}: no activity")
    return activity


def domains(instances, outputs):
    """For each clock gate, and for each clock port, the registers whose nearest gate it is."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                loads[net].append((name, pin))

    def walk(net):
        registers, buffers, gates = [], [], []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for name, pin in loads[current]:
                cell, pins = instances[name]
                kind = breakdown.classify(cell)
                if kind in ("registers", "sram"):
                    registers.append(name)
                elif kind == "clock" and pin == "CLK":
                    gates.append(name)
                elif kind == "logic" and breakdown.BUFFER.match(cell):
                    buffers.append(name)
                    for output, driven in pins.items():
                        if output in outputs.get(cell, ()) and driven not in seen:
                            seen.add(driven)
                            frontier.append(driven)
        return registers, buffers, gates

    result = {}
    for port in breakdown.CLOCK_PORTS:
        result[f"{port} (no gate)"] = {"net": port, "cell": "", "pins": {}, **dict(zip(("registers", "buffers", "gates"),
                                                                                         walk(port)))}
    for name, (cell, pins) in instances.items():
        if breakdown.classify(cell) == "clock" and "GCLK" in pins:
            registers, buffers, gates = walk(pins["GCLK"])
            result[name] = {"net": pins["GCLK"], "cell": cell, "pins": pins, "registers": registers,
                            "buffers": buffers, "gates": gates}
    return result


def main():
    parser = argparse.ArgumentParser(description="Open share of every clock gate and the power behind it.")
    parser.add_argument("folders", nargs="+", metavar="LABEL=FOLDER",
                        help="sign-off power folders with activity/activity.tcl and power/instances.tsv")
    parser.add_argument("--netlist", help="flat netlist (default: the first folder's layout/final.v)")
    parser.add_argument("--json", help="write the table here")
    parser.add_argument("--top", type=int, default=25, help="rows to print")
    parser.add_argument("--groups", type=int, default=3, help="gates whose register groups are printed")
    arguments = parser.parse_args()

    runs = {}
    for entry in arguments.folders:
        label, _, folder = entry.partition("=")
        if not folder:
            raise breakdown.InputError(f"'{entry}' is not LABEL=FOLDER")
        breakdown.progress(f"reading {folder}")
        runs[label] = {"activity": read_activity(os.path.join(folder, "activity", "activity.tcl")),
                       "power": breakdown.read_instances(os.path.join(folder, "power", "instances.tsv"))}
    first = arguments.folders[0].partition("=")[2]
    netlist = arguments.netlist or os.path.join(first, "layout", "final.v")
    instances = breakdown.read_netlist(netlist)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    outputs = breakdown.read_directions(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))
    units = {breakdown.unit_of(name, ()) for name in instances if "." in name}
    table = domains(instances, outputs)

    rows = []
    for gate, domain in table.items():
        owners = collections.Counter(breakdown.unit_of(name, units) or "unattributed" for name in domain["registers"])
        row = {"gate": gate, "cell": domain["cell"], "enable": domain["pins"].get("ENA", ""),
               "registers": len(domain["registers"]), "buffers": len(domain["buffers"]),
               "nested_gates": len(domain["gates"]), "units": dict(owners.most_common(3)), "runs": {}}
        for label, run in runs.items():
            activity = run["activity"]
            power = run["power"]
            if domain["cell"]:
                clock_in = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
                clock_out = activity.get(f"{gate}.GCLK")
                if clock_out is None:
                    raise breakdown.InputError(f"{label}: no activity for {gate}.GCLK")
                open_share = clock_out[0] / clock_in if clock_in > 0 else 0.0
                edges = clock_out[0] / 2.0
            else:
                edges = activity.get(domain["net"], (0.0, 0.0))[0] / 2.0
                open_share = 1.0 if edges > 0 else 0.0
            # data toggles per clock edge that reaches the registers
            changes = sum(activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
                          for name in domain["registers"])
            useful = changes / (edges * len(domain["registers"])) if edges > 0 and domain["registers"] else 0.0
            milliwatts = 1e3 * sum(power[name][1][3] for name in domain["buffers"] + domain["registers"]
                                   + ([gate] if domain["cell"] else []) if name in power
                                   and breakdown.classify(power[name][0]) != "sram")
            row["runs"][label] = {"open": open_share, "toggles_per_edge": useful, "mw": milliwatts}
        rows.append(row)

    order = list(runs)[0]
    rows.sort(key=lambda row: -row["runs"][order]["mw"])
    heading = "  ".join(f"{label:>22s}" for label in runs)
    print(f"power_gates: clock gates by the power behind them in {order} "
          f"(open share, Q toggles per edge, mW of gate, clock buffers and registers)")
    print(f"  {'gate':42s} {'regs':>5s}  {heading}  units")
    for row in rows[:arguments.top]:
        figures = "  ".join(f"{run['open']:6.1%} {run['toggles_per_edge']:6.3f} {run['mw']:7.3f}"
                            for run in row["runs"].values())
        units_text = ", ".join(f"{unit} {count}" for unit, count in row["units"].items())
        print(f"  {row['gate'][:42]:42s} {row['registers']:5d}  {figures}  {units_text}")
    # register groups of the costliest gates, by name without bit indices
    for row in rows[:arguments.groups]:
        domain = table[row["gate"]]
        run = runs[order]
        edges = row["runs"][order]["open"] * (run["activity"].get(f"{row['gate']}.CLK", (0.0, 0.0))[0]
                                              if domain["cell"] else run["activity"].get(domain["net"], (0.0, 0.0))[0]) / 2
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name in domain["registers"]:
            if name not in run["power"] or breakdown.classify(run["power"][name][0]) == "sram":
                continue
            group = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", name))
            groups[group][0] += 1
            groups[group][1] += 1e3 * run["power"][name][1][3]
            groups[group][2] += run["activity"].get(f"{name}.QN", run["activity"].get(f"{name}.Q", (0.0, 0.0)))[0]
        row["groups"] = {group: {"flops": count, "mw": milliwatts,
                                 "toggles_per_edge": changes / (edges * count) if edges > 0 else 0.0}
                         for group, (count, milliwatts, changes) in groups.items()}
        print(f"power_gates: register groups behind {row['gate']} in {order}, "
              f"{sum(count for count, _, _ in groups.values())} flops")
        for group, figures in sorted(row["groups"].items(), key=lambda item: -item[1]["mw"])[:12]:
            print(f"  {group:48s} {figures['flops']:5d} flops {figures['mw']:7.3f} mW "
                  f"{figures['toggles_per_edge']:8.5f} toggles per edge")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(rows, handle, indent=1)
        breakdown.progress(f"wrote {arguments.json}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, breakdown.InputError, json.JSONDecodeError) as error:
        print(f"power_gates: FAIL {error}")
        sys.exit(1)
