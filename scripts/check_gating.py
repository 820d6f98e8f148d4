#!/usr/bin/env python3
# Clock gating coverage

import argparse
import sys
from collections import defaultdict

from netlist import FLOP, SPARE_PREFIX, read_design

MINIMUM_SHARE = 0.92
EXAMPLES = 5


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes a clock gate.")
    parser.add_argument("netlist", help="mapped flat Verilog netlist or DEF")
    parser.add_argument("--all", action="store_true", help="list every ungated flop")
    arguments = parser.parse_args()

    # read the netlist
    print(f"check_gating: reading {arguments.netlist}")
    design = read_design(arguments.netlist)
    spares, used = design.spares()
    flops = sorted(name for name, cell in design.cells.items() if FLOP.match(cell) and name not in spares)
    print(f"check_gating: {len(design.cells) - len(spares)} instances, {len(flops)} flops")
    if not flops:
        raise ValueError("no flops found")

    # leave out the idle spare flops, whose clock is tied low
    spare_flops = [name for name in spares if FLOP.match(design.cells[name])]
    print(f"check_gating: {len(spare_flops)} spare flops ({SPARE_PREFIX}*), not counted")
    if used:
        print(f"check_gating: {len(used)} spare cells drive logic and are counted, such as {used[0]}")

    # trace every flop clock to its source
    gated_by_source = defaultdict(int)
    ungated_by_source = defaultdict(list)
    for flop in flops:
        gated, source, _ = design.trace_clock(design.input_net(flop, "CLK"))
        if gated:
            gated_by_source[source] += 1
        else:
            ungated_by_source[source].append(flop)

    # report each clock source
    print(f"{'clock source':40} {'flops':>7} {'gated':>7}")
    for source in sorted(set(gated_by_source) | set(ungated_by_source)):
        gated = gated_by_source[source]
        total = gated + len(ungated_by_source[source])
        print(f"{source:40} {total:7d} {gated:7d}")

    # list ungated flops by source
    for source, names in sorted(ungated_by_source.items()):
        print(f"ungated on {source}: {len(names)}")
        shown = names if arguments.all else names[:EXAMPLES]
        for name in shown:
            print(f"  {name}")
        if len(names) > len(shown):
            print(f"  ... {len(names) - len(shown)} more")

    # judge the share
    gated_total = sum(gated_by_source.values())
    share = gated_total / len(flops)
    verdict = "PASS" if share >= MINIMUM_SHARE else "FAIL"
    print(f"check_gating: {verdict} {gated_total} of {len(flops)} flops gated, "
          f"{100 * share:.1f}% (at least {100 * MINIMUM_SHARE:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_gating: FAIL {error}")
        sys.exit(1)
