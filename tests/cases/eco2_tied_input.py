#!/usr/bin/env python3
"""Copy of ECO 2's patched netlist with one input of a used spare moved to a spare tie.

The input is the first of the named pin on a used spare of the named cell, as the changes list
of the patch stage gives them. The equivalence proof of the patch must reject the copy.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--cell", default="sg13g2_o21ai_1")
    parser.add_argument("--pin", default="B1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spare = None
    with open(args.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "used" and fields[2] == args.cell:
                spare = fields[1]
                break
    if spare is None:
        sys.exit(f"{args.changes}: no used {args.cell}")

    text = open(args.netlist).read()
    ties = re.findall(r"\.L_LO\((spare_c\d+_tie_\d+_lo)\)", text)
    if not ties:
        sys.exit(f"{args.netlist}: no spare tie")
    cell = re.compile(r"(\b" + re.escape(args.cell) + r"\s+" + re.escape(spare) + r"\s*\(.*?\);)", re.S)
    match = cell.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no {args.cell} {spare}")
    body, count = re.subn(r"\." + args.pin + r"\([^()]*\)", f".{args.pin}({ties[0]})", match.group(1))
    if count != 1:
        sys.exit(f"{spare} has {count} {args.pin} pins")
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + body + text[match.end():])
    print(f"{spare} {args.pin} moved to {ties[0]}")


if __name__ == "__main__":
    main()
