#!/usr/bin/env python3
# Scan chain report

import argparse
import re
import sys
from collections import Counter

from netlist import FLOP, SPARE_PREFIX, read_design

CHAINS_PER_CLOCK = {"clk": 14, "pclk": 2}
LENGTH_SPREAD = 0.10
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# The first stage of every owr_sync is its register meta. Reset synchronizers are never scanned.
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.meta(\[\d+\])?(\$|$)")


def trace_back(design, net, stop):
    """Follow a net back through buffers and inverters to the first other driver.

    Returns (net, driver, inverters), where driver is None once the net is stop or
    has no driver."""
    inverters = 0
    seen = set()
    while net is not None and net != stop and net in design.driver:
        instance, pin = design.driver[net]
        cell = design.cells[instance]
        if not (BUFFER.match(cell) or INVERTER.match(cell)) or instance in seen:
            return net, (instance, pin), inverters
        seen.add(instance)
        if INVERTER.match(cell):
            inverters += 1
        net = design.input_net(instance, "A")
    return net, None, inverters


def trace_chain(design, port, clocks):
    """Walk chain port from scan_out back to scan_in, one scan flop at a time."""
    chain = {"port": port, "flops": [], "inverters": 0, "faults": [], "broken": True}
    start = design.net(f"scan_in[{port}]")
    net = design.net(f"scan_out[{port}]")
    while True:
        net, driver, inverters = trace_back(design, net, start)
        chain["inverters"] += inverters
        if driver is None:
            if net != start:
                chain["faults"].append(f"breaks at net {net}, which has no driver")
            else:
                chain["broken"] = False
            break
        instance, pin = driver
        cell = design.cells[instance]
        if not (SCAN_FLOP.match(cell) and pin == "QN"):
            chain["faults"].append(f"breaks at {instance} ({cell} pin {pin})")
            break
        if instance in chain["flops"]:
            chain["faults"].append(f"loops through {instance}")
            break
        chain["flops"].append(instance)
        net = design.input_net(instance, "SI")
    chain["flops"].reverse()

    # count each flop's inversion and sort the flops by clock
    chain["length"] = len(chain["flops"])
    chain["inverts"] = (chain["length"] + chain["inverters"]) % 2 == 1
    chain["clocks"] = Counter(clocks[flop] for flop in chain["flops"])
    if len(chain["clocks"]) > 1:
        chain["faults"].append("crosses clocks " + ", ".join(
            f"{clock} ({count})" for clock, count in chain["clocks"].most_common()))
    chain["clock"] = chain["clocks"].most_common(1)[0][0] if chain["clocks"] else "none"
    chain["last"] = chain["flops"][-1] if chain["flops"] else ""
    chain["ends_on_sync"] = bool(SYNC_FIRST_STAGE.search(chain["last"]))
    if chain["ends_on_sync"]:
        chain["faults"].append(f"ends on the synchronizer first stage {chain['last']}")
    return chain


def write_include(path, source, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inverts"] else "1'b0" for chain in chains)
    on_pclk = ", ".join("1'b1" if chain["clock"] == "pclk" else "1'b0" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains of {source}, written by scripts/scan_chains.py\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam bit CHAIN_ON_PCLK [SCAN_CHAINS] = '{{{on_pclk}}};\n")


def listed_misses(path="signoff/pending"):
    """Return the project's own keys (no colon) that the pending list holds."""
    try:
        with open(path) as pending:
            keys = [line.split()[0] for line in pending if line.strip() and not line.startswith("#")]
    except FileNotFoundError:
        return set()
    return {key for key in keys if ":" not in key}


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a flat netlist and check its length, clock and end.")
    parser.add_argument("netlist", help="mapped flat Verilog netlist or DEF")
    parser.add_argument("--include", help="write the chain lengths and inversions as a SystemVerilog include")
    arguments = parser.parse_args()

    # read the netlist
    print(f"scan_chains: reading {arguments.netlist}")
    design = read_design(arguments.netlist)
    spares, used = design.spares()
    scan_flops = sorted(name for name, cell in design.cells.items()
                        if SCAN_FLOP.match(cell) and name not in spares)
    print(f"scan_chains: {len(design.cells) - len(spares)} instances, {len(scan_flops)} scan flops")
    if not scan_flops:
        raise ValueError("no scan flops found")

    # leave out the idle spare flops, which have no clock and join no chain
    spare_flops = [name for name in spares if FLOP.match(design.cells[name])]
    print(f"scan_chains: {len(spare_flops)} spare flops ({SPARE_PREFIX}*), not counted")
    if used:
        print(f"scan_chains: {len(used)} spare cells drive logic and are counted, such as {used[0]}")

    # find each scan flop's clock and scan enable
    failures = []
    clocks = {}
    for flop in scan_flops:
        _, source, _ = design.trace_clock(design.input_net(flop, "CLK"))
        clocks[flop] = source
    wrong_enable = []
    for flop in scan_flops:
        net, driver, inverters = trace_back(design, design.input_net(flop, "SE"), design.net("scan_en"))
        if driver is not None or net != design.net("scan_en") or inverters % 2:
            wrong_enable.append(flop)
    if wrong_enable:
        failures.append(f"{len(wrong_enable)} scan flops do not take scan_en, such as {wrong_enable[0]}")

    # find clock gates on scan clocks whose test enable is tied, since they stop the shift clock
    gates = set()
    for flop in scan_flops:
        _, _, cells = design.trace_clock(design.input_net(flop, "CLK"))
        gates.update(cell for cell in cells if design.cells[cell].startswith("ICG"))
    tied = []
    for gate in sorted(gates):
        net, driver, _ = trace_back(design, design.input_net(gate, "SE"), design.net("scan_en"))
        if net is None or (driver is not None and design.cells[driver[0]].startswith("TIE")):
            tied.append(gate)
    print(f"scan_chains: {len(gates)} clock gates on scan clocks, {len(tied)} with a tied test enable")
    if tied:
        failures.append(f"{len(tied)} clock gates on scan clocks have a tied test enable, such as {tied[0]}")

    # refuse to judge chain ends when no synchronizer is found by name
    syncs = [flop for flop in scan_flops if SYNC_FIRST_STAGE.search(flop)]
    print(f"scan_chains: {len(syncs)} scan flops are a synchronizer's first stage")
    if not syncs:
        failures.append("no synchronizer first stage found by name, so chain ends cannot be judged")

    # trace every chain
    count = sum(CHAINS_PER_CLOCK.values())
    chains = [trace_chain(design, port, clocks) for port in range(count)]

    # report each chain
    print(f"{'chain':>5} {'length':>7} {'inverts':>8} {'clock':>6}  {'sync end':>8}  last flop")
    for chain in chains:
        print(f"{chain['port']:5d} {chain['length']:7d} {'yes' if chain['inverts'] else 'no':>8} "
              f"{chain['clock']:>6}  {'yes' if chain['ends_on_sync'] else 'no':>8}  {chain['last']}")
        for fault in chain["faults"]:
            failures.append(f"chain {chain['port']} {fault}")

    # check the chain count of each clock
    per_clock = Counter(chain["clock"] for chain in chains)
    for clock, expected in CHAINS_PER_CLOCK.items():
        if per_clock[clock] != expected:
            failures.append(f"{per_clock[clock]} chains on {clock}, expected {expected}")

    # check that every scan flop is on exactly one chain
    on_chains = Counter(flop for chain in chains for flop in chain["flops"])
    shared = [flop for flop, uses in on_chains.items() if uses > 1]
    if shared:
        failures.append(f"{len(shared)} scan flops are on two chains, such as {shared[0]}")
    loose = [flop for flop in scan_flops if flop not in on_chains]
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")

    # list flops left out of scan by clock
    plain = Counter()
    for name, cell in design.cells.items():
        if FLOP.match(cell) and not SCAN_FLOP.match(cell) and name not in spares:
            _, source, _ = design.trace_clock(design.input_net(name, "CLK"))
            plain[source] += 1
    for source, number in sorted(plain.items()):
        print(f"scan_chains: {number} flops on {source} are not scanned")

    # hold the longest chain to 10% above all scan flops spread over the chains
    lengths = [chain["length"] for chain in chains if not chain["broken"]]
    shortest = min(lengths, default=0)
    longest = max(lengths, default=0)
    mean = len(scan_flops) / count
    print(f"scan_chains: {len(lengths)} whole chains of {shortest} to {longest} flops, {sum(lengths)} in all, "
          f"{mean:.1f} a chain on average")
    if longest > (1 + LENGTH_SPREAD) * mean:
        spread = (f"the longest chain of {longest} flops is more than {100 * LENGTH_SPREAD:.0f}% above "
                  f"the mean of {mean:.1f}")
        if "scan_chain_balance" in listed_misses():
            print(f"scan_chains: LISTED scan_chain_balance: {spread}")
        else:
            failures.append(spread)

    # write the include only when every chain reaches its own scan_in
    if arguments.include:
        if any(chain["broken"] for chain in chains):
            print(f"scan_chains: {arguments.include} not written, since a chain is broken")
        else:
            write_include(arguments.include, arguments.netlist, chains)
            print(f"scan_chains: wrote {arguments.include}")

    # judge
    for failure in failures:
        print(f"scan_chains: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_chains: {verdict} {len(chains)} chains, {len(failures)} faults")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
