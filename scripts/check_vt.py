#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import sys
from collections import Counter

from netlist import FLOP, KIT_CELL, PHYSICAL_ONLY, SPARE_PREFIX, read_design

MAXIMUM_SLVT_SHARE = 0.32
EXAMPLES = 5


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, and no SLVT flop or clock cell.")
    parser.add_argument("design", help="mapped flat Verilog netlist or DEF")
    arguments = parser.parse_args()

    # read the netlist or DEF
    print(f"check_vt: reading {arguments.design}")
    design = read_design(arguments.design)
    spares, used = design.spares()

    # sort instances into standard cells, idle spares and macros
    flavours = Counter()
    standard = []
    spare_flavours = Counter()
    for instance, cell in design.cells.items():
        match = KIT_CELL.search(cell)
        if match:
            if instance in spares:
                spare_flavours[match.group(1)] += 1
            elif not PHYSICAL_ONLY.match(cell):
                standard.append(instance)
                flavours[match.group(1)] += 1
        elif not cell.startswith("fakeram"):
            raise ValueError(f"{instance} is of unknown cell {cell}")
    others = len(design.cells) - len(standard) - len(spares)
    print(f"check_vt: {len(standard)} standard cells, {others} macros and physical cells")
    if not standard:
        raise ValueError("no standard cells found")
    for flavour in ("R", "L", "SL", "SRAM"):
        print(f"  {flavour:5} {flavours[flavour]:8d}")
    print(f"check_vt: {len(spares)} spare cells ({SPARE_PREFIX}*), {spare_flavours['SL']} SLVT, not counted")
    if used:
        print(f"check_vt: {len(used)} spare cells drive logic and are counted, such as {used[0]}")

    # find the clock tree from every flop, clock gate and macro clock pin
    clock_cells = set()
    for instance, pins in design.pins.items():
        if instance in spares:
            continue
        for pin in ("CLK", "clk"):
            if pin in pins:
                _, _, cells = design.trace_clock(design.input_net(instance, pin))
                clock_cells.update(cells)
    clock_cells.update(name for name in standard if design.cells[name].startswith(("ICG", "CKINV")))

    # list SLVT flops and clock cells
    failures = []
    flops = [name for name in standard if FLOP.match(design.cells[name])]
    for label, names in (("flops", flops), ("clock cells", sorted(clock_cells))):
        slvt = [name for name in names if design.cells[name].endswith("_SL")]
        print(f"check_vt: {len(names)} {label}, {len(slvt)} of them SLVT")
        for name in slvt[:EXAMPLES]:
            print(f"  {name} {design.cells[name]}")
        if slvt:
            failures.append(f"{len(slvt)} SLVT {label}")

    # judge the share
    share = flavours["SL"] / len(standard)
    print(f"check_vt: SLVT share {100 * share:.1f}% (at most {100 * MAXIMUM_SLVT_SHARE:.0f}%)")
    if share > MAXIMUM_SLVT_SHARE:
        failures.append(f"SLVT share {100 * share:.1f}%")
    if failures:
        print(f"check_vt: FAIL {', '.join(failures)}")
        return 1
    print(f"check_vt: PASS {flavours['SL']} of {len(standard)} cells SLVT, no SLVT flop or clock cell")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_vt: FAIL {error}")
        sys.exit(1)
