#!/usr/bin/env python3
# Idle and partial standard-cell power against full load
#
# Reads the report.json of three sign-off power runs on one routed layout: the
# workload run (full load), the partial run and the idle run, each over the
# window that its bench run prints. Standard-cell power is the total less the
# macro and pad power, since the SRAMs' power is a fixed estimate a macro.

import argparse
import json
import re
import sys
import tomllib

LIMITS = {"idle": 0.15, "partial": 0.40}
RUNS = {"idle": "test=idle", "partial": "test=partial", "full": "test=workload"}
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


def frozen_start_of(config):
    """The DEF or netlist that a [frozen] section compares the layout with, if the configuration has one."""
    with open(config, "rb") as handle:
        return tomllib.load(handle).get("frozen", {}).get("start")


def read_power(path, run, frozen_start):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or "power" not in checks:
        raise ValueError(f"{path}: no power check in the report")
    power = checks["power"]
    if power.get("status") != "pass":
        raise ValueError(f"{path}: the power check says {power.get('status')}, not pass")

    # the run that gave the activity must be the one asked for
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise ValueError(f"{path}: expected one total item in the power check, found {len(totals)}")
    match = re.search(r" on the run ([^,\s]+)", totals[0])
    if not match:
        raise ValueError(f"{path}: cannot read the run from '{totals[0]}'")
    if match.group(1) != run:
        raise ValueError(f"{path}: power comes from {match.group(1)}, not {run}")

    figures = power.get("figures", {})
    values = {}
    for name in FIGURES:
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
        values[name] = float(figures[name]["value"])
    standard = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if standard <= 0.0:
        raise ValueError(f"{path}: standard-cell power {standard:.4g} mW is not positive")

    # the layout that was measured, which is not the start of a [frozen] comparison
    layouts = [digest for name, digest in report.get("inputs", {}).items()
               if name.endswith(".def") and name != frozen_start]
    if len(layouts) != 1:
        raise ValueError(f"{path}: expected one DEF among the inputs, found {len(layouts)}")
    return standard, values["macro_power_mw"], layouts[0], totals[0]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of idle and partial load against full load.")
    for workload in RUNS:
        parser.add_argument(workload, help=f"report.json of the sign-off power run on the {workload} workload")
    parser.add_argument("--config", default="signoff/owr.toml", help="sign-off configuration, for its [frozen] start")
    arguments = parser.parse_args()
    frozen_start = frozen_start_of(arguments.config)

    power = {}
    layouts = set()
    for workload, run in RUNS.items():
        path = getattr(arguments, workload)
        standard, macro, layout, total = read_power(path, run, frozen_start)
        power[workload] = standard
        layouts.add(layout)
        print(f"check_power_ratio: {workload}: {total}")
        print(f"  standard cells {standard:.4g} mW, macros {macro:.4g} mW (an estimate, left out)")
    if len(layouts) != 1:
        raise ValueError("the three runs measured different layouts")

    failures = []
    for workload, limit in LIMITS.items():
        ratio = power[workload] / power["full"]
        verdict = "ok" if ratio <= limit else "over"
        print(f"check_power_ratio: {workload}/full {100 * ratio:.1f}% (at most {100 * limit:.0f}%) {verdict}")
        if ratio > limit:
            failures.append(f"{workload} {100 * ratio:.1f}% of full")
    if failures:
        print(f"check_power_ratio: FAIL {', '.join(failures)}")
        return 1
    print("check_power_ratio: PASS idle and partial within their shares of full load")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"check_power_ratio: FAIL {error}")
        sys.exit(1)
