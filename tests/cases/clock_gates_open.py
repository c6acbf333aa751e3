#!/usr/bin/env python3
"""Copy of a netlist with every clock gate held open, a bad input of the idle-power check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    gate = re.compile(r"(^\s*sg13g2_slgcp_1\s+\S+\s*\()(.*?)(\);)", re.S | re.M)
    count = 0

    def hold_open(match):
        nonlocal count
        pins, changed = re.subn(r"\.GATE\([^()]*\)", ".GATE(1'b1)", match.group(2))
        count += changed
        return match.group(1) + pins + match.group(3)

    text = gate.sub(hold_open, text)
    if count == 0:
        sys.exit("no clock gate in the netlist")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{count} clock gates held open")


if __name__ == "__main__":
    main()
