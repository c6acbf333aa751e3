#!/usr/bin/env python3
"""Copy of a hand-off spare list with one cell moved, a bad input of the list's read-back."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("output")
    parser.add_argument("--dx-um", type=float, default=2.4)
    args = parser.parse_args()

    lines = open(args.list).readlines()
    header = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    if header + 1 >= len(lines):
        sys.exit(f"{args.list} lists no spare")
    fields = lines[header + 1].rstrip("\n").split("\t")
    fields[3] = f"{float(fields[3]) + args.dx_um:.3f}"
    lines[header + 1] = "\t".join(fields) + "\n"
    open(args.output, "w").writelines(lines)
    print(fields[0])


if __name__ == "__main__":
    main()
