#!/usr/bin/env python3
# Static IR drop of a power run, own solver run or sign-off figures

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

SUPPLY_V = 0.63
NETS = ("VDD", "VSS")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
SIGNOFF_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")


class InputError(Exception):
    pass


def progress(text):
    print(f"ir_report: {text}", file=sys.stderr, flush=True)


def read_sources(config, net):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    sources = settings.get("power", {}).get("sources", {}).get(net)
    if not sources:
        raise InputError(f"{config}: no [power] sources for {net}")
    return sources


def worst_point(path, net):
    worst = None
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: cannot read the row {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            # name a logic cell rather than a filler or tap on the same node
            if worst is None or drop > worst[0] or (drop == worst[0] and PHYSICAL.match(worst[1])
                                                    and not PHYSICAL.match(name)):
                worst = (drop, name, x, y)
    if worst is None:
        raise InputError(f"{path}: no voltages")
    return worst


def own_run(arguments):
    results = {}
    macro_mw = ""
    if arguments.limits:
        with open(arguments.limits, "rb") as handle:
            estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not estimates:
            raise InputError(f"{arguments.limits}: no [power] macro_mw")
        macro_mw = " ".join(f"{cell}={value}" for cell, value in estimates.items())
    for net in NETS:
        sources = read_sources(arguments.config, net)
        flat = " ".join(f"{layer} {x} {y}" for layer, x, y in sources)
        environment = dict(os.environ, IR_OUT=arguments.out, IR_NET=net, IR_DEF=arguments.layout_def,
                           IR_POWER=arguments.power_table, IR_SOURCES=flat, IR_MACRO_MW=macro_mw)
        environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        log = os.path.join(arguments.out, f"{net}.log")
        progress(f"solving {net} from {len(sources)} sources, log in {log}")
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads),
                                     "-exit", arguments.script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        with open(log) as handle:
            text = handle.read()
        if status != 0 or "Error" in text:
            raise InputError(f"the solver failed on {net} (exit {status}), see {log}")
        figures = {}
        for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("worst_v", r"Worstcase IR drop:\s*(\S+) V"),
                             ("percent", r"Percentage drop\s*:\s*(\S+) %"),
                             ("power_mw", r"ir: ([\d.]+) mW over")):
            match = re.search(pattern, text)
            if not match:
                raise InputError(f"{log}: no '{key}' in the solver's report")
            figures[key] = float(match.group(1))
        drop, where, x, y = worst_point(os.path.join(arguments.out, f"{net}.voltage.csv"), net)
        results[net] = {"drop_pct": figures["percent"], "drop_mv": 1e3 * figures["worst_v"],
                        "at": where, "x": x, "y": y, "power_mw": figures["power_mw"], "source": "own solver run"}
        progress(f"{net} {figures['percent']:.3f} % ({1e3 * figures['worst_v']:.2f} mV) at {where} ({x}, {y})")
    return results


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise InputError(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check says {check.get('status')}")
    results = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = SIGNOFF_ITEM.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: cannot read the item {name}: '{item.get('text')}'")
        percent, limit, millivolts, where, x, y = match.groups()
        results[name[5:]] = {"drop_pct": float(percent), "limit_pct": float(limit), "drop_mv": float(millivolts),
                             "at": where, "x": float(x), "y": float(y), "status": item.get("status"),
                             "source": "sign-off ir check"}
    missing = [net for net in NETS if net not in results]
    if missing:
        raise InputError(f"{path}: no drop item for {', '.join(missing)}")
    power = report["checks"].get("power", {})
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    for net in results:
        results[net]["run"] = totals[0] if totals else ""
    return results


def main():
    parser = argparse.ArgumentParser(description="Static IR drop for each supply net.")
    parser.add_argument("--signoff", help="sign-off folder whose ir check is read")
    parser.add_argument("--power-table", help="instances.tsv of a power run, for an own solver run")
    parser.add_argument("--layout-def", help="routed DEF for an own solver run")
    parser.add_argument("--config", default="signoff/owr.toml", help="configuration with the bump sources")
    parser.add_argument("--script", default="flow/ir_static.tcl")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro")
    parser.add_argument("--out", required=True, help="folder of the run, and of ir.json")
    parser.add_argument("--label", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.signoff:
        results = signoff_figures(arguments.signoff)
    elif arguments.power_table and arguments.layout_def:
        results = own_run(arguments)
    else:
        raise InputError("give --signoff, or --power-table with --layout-def")

    for net, figures in results.items():
        print(f"ir_report: {arguments.label} {net} {figures['drop_pct']:.3f} % {figures['drop_mv']:.2f} mV "
              f"at {figures['at']} ({figures['x']:.2f}, {figures['y']:.2f}) from the {figures['source']}")
    with open(os.path.join(arguments.out, "ir.json"), "w") as handle:
        json.dump({"label": arguments.label, "nets": results}, handle, indent=1)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, InputError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError,
            subprocess.TimeoutExpired) as error:
        print(f"ir_report: FAIL {error}")
        sys.exit(1)
