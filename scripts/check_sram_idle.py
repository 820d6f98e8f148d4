#!/usr/bin/env python3
# SRAM enables and clocks in the idle window

import argparse
import sys
from fractions import Fraction

UNITS = {"s": 1, "ms": Fraction(1, 10**3), "us": Fraction(1, 10**6), "ns": Fraction(1, 10**9),
         "ps": Fraction(1, 10**12), "fs": Fraction(1, 10**15)}

# A VCD scope gives the instance name and not the module, so a macro is
# known by the fakeram pin set that only its scope holds.
MACRO_PINS = {"clk", "ce_in", "we_in", "addr_in"}
EXAMPLES = 5


def read_header(lines):
    scopes = {}
    path = []
    timescale = None
    words = []
    for line in lines:
        words.extend(line.split())
        if not words or words[-1] != "$end":
            continue
        keyword, body, words = words[0], words[1:-1], []
        if keyword == "$scope":
            path.append(body[1])
            scopes.setdefault(".".join(path), {})
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var":
            scopes.setdefault(".".join(path), {})[body[3]] = body[2]
        elif keyword == "$timescale":
            text = "".join(body)
            number = text.rstrip("munpfs")
            timescale = int(number) * UNITS[text[len(number):]]
        elif keyword == "$enddefinitions":
            if timescale is None:
                raise ValueError("no $timescale")
            return scopes, timescale
    raise ValueError("no $enddefinitions, not a VCD")


def replay(lines, watched, start, end, timescale):
    values = {}
    at_start = None
    toggles = []
    time = 0
    for line in lines:
        words = line.split()
        position = 0
        while position < len(words):
            word = words[position]
            position += 1
            if word[0] == "$":
                continue

            # open the window at the first timestamp inside it
            if word[0] == "#":
                time = int(word[1:])
                if at_start is None and time >= start:
                    at_start = dict(values)
                if time > end:
                    return at_start, toggles
                continue

            # record a change of a watched signal
            if word[0] in "bBrR":
                value, identifier = word[1:], words[position]
                position += 1
            else:
                value, identifier = word[0], word[1:]
            if identifier not in watched:
                continue
            if at_start is not None and values.get(identifier) != value:
                toggles.extend((time, name, value) for name in watched[identifier])
            values[identifier] = value
    raise ValueError(f"dump ends at {float(time * timescale * 10**9):g} ns, before the window end")


def main():
    parser = argparse.ArgumentParser(description="No SRAM enable or clock toggles in the idle window.")
    parser.add_argument("vcd", help="value change dump of the idle run")
    parser.add_argument("start_ns", type=float, help="idle window start")
    parser.add_argument("end_ns", type=float, help="idle window end")
    parser.add_argument("--macros", type=int, help="number of macros the dump must hold")
    arguments = parser.parse_args()
    if arguments.end_ns <= arguments.start_ns:
        raise ValueError("the window ends before it starts")

    with open(arguments.vcd) as lines:
        # find the macros and their wrappers
        print(f"check_sram_idle: reading {arguments.vcd}")
        scopes, timescale = read_header(lines)
        watched = {}
        macros = sorted(path for path, names in scopes.items() if MACRO_PINS <= names.keys())
        for path in macros:
            watched.setdefault(scopes[path]["ce_in"], []).append(f"{path}.ce_in")
            watched.setdefault(scopes[path]["clk"], []).append(f"{path}.clk")
            wrapper = path.rpartition(".")[0]
            if "ce_q" in scopes.get(wrapper, {}):
                watched.setdefault(scopes[wrapper]["ce_q"], []).append(f"{wrapper}.ce_q")
        print(f"check_sram_idle: {len(macros)} macros, {sum(map(len, watched.values()))} signals watched")
        for path in macros:
            print(f"  {path}")
        if not macros:
            raise ValueError("no macro found in the dump")
        if arguments.macros is not None and len(macros) != arguments.macros:
            raise ValueError(f"{len(macros)} macros found, {arguments.macros} expected")

        # replay the changes up to the window end
        start = Fraction(arguments.start_ns) * Fraction(1, 10**9) / timescale
        end = Fraction(arguments.end_ns) * Fraction(1, 10**9) / timescale
        at_start, toggles = replay(lines, watched, start, end, timescale)

    # check the values as the window opens
    failures = []
    for identifier, names in watched.items():
        value = at_start.get(identifier, "x")
        for name in names:
            allowed = "0" if name.endswith(("ce_in", "ce_q")) else "01"
            if value.lower() not in allowed:
                failures.append(f"{name} is {value} at the window start")

    # report the toggles in the window
    for time, name, value in toggles[:EXAMPLES]:
        print(f"  {float(time * timescale * 10**9):g} ns {name} -> {value}")
    if len(toggles) > EXAMPLES:
        print(f"  ... {len(toggles) - EXAMPLES} more")
    for failure in failures[:EXAMPLES]:
        print(f"  {failure}")
    window = f"{arguments.start_ns:g} to {arguments.end_ns:g} ns"
    if toggles or failures:
        print(f"check_sram_idle: FAIL {len(toggles)} toggles and {len(failures)} bad values from {window}")
        return 1
    print(f"check_sram_idle: PASS no enable or clock of {len(macros)} macros moves from {window}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_sram_idle: FAIL {error}")
        sys.exit(1)
