#!/usr/bin/env python3
# Idle and partial power against full load

import argparse
import re
import sys

LIMITS = {"idle": 0.15, "partial": 0.40}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def standard_cell_power(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line.strip())
            if match:
                if match.group(1) in rows:
                    raise ValueError(f"{path}: two {match.group(1)} rows, one report a file")
                rows[match.group(1)] = float(match.group(5))

    # insist on the whole group table
    unknown = set(rows) - set(STANDARD_GROUPS) - set(OTHER_GROUPS) - {"Total"}
    if unknown:
        raise ValueError(f"{path}: unknown power group {', '.join(sorted(unknown))}")
    missing = [name for name in STANDARD_GROUPS + OTHER_GROUPS + ("Total",) if name not in rows]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} row")
    groups = sum(rows[name] for name in STANDARD_GROUPS + OTHER_GROUPS)
    if abs(groups - rows["Total"]) > 0.01 * rows["Total"]:
        raise ValueError(f"{path}: groups add up to {groups:.3e} W, Total is {rows['Total']:.3e} W")

    # Take the macros out by their group row. A Macro row of zero means that
    # the fakeram Liberty was read without its memory group, so its power sits
    # in the standard-cell rows and the ratio would be wrong.
    if rows["Macro"] <= 0.0:
        raise ValueError(f"{path}: Macro row is zero, SRAM power is not separated")
    return sum(rows[name] for name in STANDARD_GROUPS), rows["Macro"]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of idle and partial load against full load.")
    parser.add_argument("idle", help="report_power text of the idle workload")
    parser.add_argument("partial", help="report_power text of the partial workload")
    parser.add_argument("full", help="report_power text of the full workload")
    arguments = parser.parse_args()

    # read the three reports
    power = {}
    for workload in ("idle", "partial", "full"):
        path = getattr(arguments, workload)
        print(f"check_power_ratio: reading {workload} from {path}")
        standard, macro = standard_cell_power(path)
        power[workload] = standard
        print(f"  standard cells {1e3 * standard:.4g} mW, macros {1e3 * macro:.4g} mW (left out)")
    if power["full"] <= 0.0:
        raise ValueError("full-load standard-cell power is zero")

    # compare against full load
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
    except (OSError, ValueError) as error:
        print(f"check_power_ratio: FAIL {error}")
        sys.exit(1)
