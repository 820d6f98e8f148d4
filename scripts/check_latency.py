#!/usr/bin/env python3
# First stripe-buffer write latency

import argparse
import re
import sys

MAXIMUM_EDGES = 6
LATENCY = re.compile(r"^LATENCY\s+first_write_edges\b\s*(.*)$")


def main():
    parser = argparse.ArgumentParser(description="Edges from lf_valid at an idle block to the first SRAM write.")
    parser.add_argument("log", help="simulation log of the bench run")
    arguments = parser.parse_args()

    # collect the bench figures and verdict
    print(f"check_latency: reading {arguments.log}")
    figures = []
    verdicts = []
    with open(arguments.log) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(text)
            match = LATENCY.match(text)
            if not match:
                continue
            if not re.fullmatch(r"\d+", match.group(1)):
                raise ValueError(f"line {number}: cannot read '{text}'")
            figures.append(int(match.group(1)))

    # refuse a run that did not finish cleanly
    if not verdicts or "BENCH FAIL" in verdicts:
        raise ValueError(f"bench verdicts {verdicts or 'missing'}, only BENCH PASS accepted")
    if not figures:
        raise ValueError("no LATENCY first_write_edges line")

    # judge the worst figure
    worst = max(figures)
    print(f"check_latency: {len(figures)} measurements, {min(figures)} to {worst} edges")
    if worst > MAXIMUM_EDGES:
        print(f"check_latency: FAIL first write after {worst} edges (at most {MAXIMUM_EDGES})")
        return 1
    print(f"check_latency: PASS first write within {worst} edges (at most {MAXIMUM_EDGES})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_latency: FAIL {error}")
        sys.exit(1)
