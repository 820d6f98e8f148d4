#!/usr/bin/env python3
# BIST results read through the TAP

import argparse
import re
import sys

DONE = 1 << 1
PASS = 1 << 2
FAIL_MASK = 0x3FF8

MACRO_BITS = {f"u_stripe_buf.g_bank[{bank}].u_sram.u_macro": 3 + bank for bank in range(6)}
MACRO_BITS.update({f"u_tmpl.g_bank[{bank}].u_bank.u_macro": 9 + bank for bank in range(4)})
MACRO_BITS["u_offset.u_store.u_macro"] = 13

REGISTER = re.compile(r"^\[\s*([\d.]+) ns\] (.*): BIST register 0x([0-9a-fA-F]{4})\b")
PLANTED = re.compile(r"^(\S+): bit \d+ of word \d+ stuck at 1$")


def main():
    parser = argparse.ArgumentParser(description="Every BIST result of a bench log against the planted fault.")
    parser.add_argument("log", help="log of the bench's bist test")
    parser.add_argument("macro", nargs="?", help="instance path of the macro given to +sram_stuck")
    arguments = parser.parse_args()

    # work out the expected register
    if arguments.macro is None:
        expected = DONE | PASS
    elif arguments.macro in MACRO_BITS:
        expected = DONE | (1 << MACRO_BITS[arguments.macro])
    else:
        print(f"handoff_bist: {arguments.macro} is none of the 11 macros")
        return 1
    print(f"handoff_bist: reading {arguments.log}, expecting 0x{expected:04x} in every run")

    # collect the planted faults, the results and the verdict
    planted = []
    results = []
    verdict = None
    with open(arguments.log) as handle:
        for line in handle:
            text = line.strip()
            if text in ("BENCH PASS", "BENCH FAIL"):
                verdict = text
            match = PLANTED.match(text)
            if match:
                planted.append(match.group(1))
            match = REGISTER.match(text)
            if match:
                results.append((match.group(2), int(match.group(3), 16)))

    # judge them
    errors = []
    if verdict != "BENCH PASS":
        errors.append(f"bench verdict {verdict or 'missing'}")
    if arguments.macro is None and planted:
        errors.append(f"a fault is planted in {planted[0]}")
    if arguments.macro is not None:
        if len(planted) != 1 or not re.sub(r"[\\ ]", "", planted[0]).endswith(arguments.macro):
            errors.append(f"planted faults {planted or 'none'}, expected one in {arguments.macro}")
    if not results:
        errors.append("no BIST result in the log")
    for run, value in results:
        fails = [bit for bit in range(3, 14) if value >> bit & 1]
        line = f"{run}: 0x{value:04x}, fail bits {fails or 'none'}"
        if value != expected:
            errors.append(line)
        else:
            print(f"handoff_bist: {line}")

    for error in errors:
        print(f"handoff_bist: FAIL {error}")
    if errors:
        return 1
    print(f"handoff_bist: PASS, {len(results)} runs read 0x{expected:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
