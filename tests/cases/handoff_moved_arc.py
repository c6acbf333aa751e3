#!/usr/bin/env python3
"""Copy of the die's timing view with the setup arc of pix_data[3] moved, a bad input of the hand-off check."""

import re
import sys

SHIFT_NS = 0.1


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    pin = None
    arc = None
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            arc = re.match(r"\s*timing_type\s*:\s*(\w+)", line).group(1)
        if pin == "pix_data[3]" and arc == "setup_rising" and "values(" in line.replace(" ", ""):
            # the table's rows run on until the line that closes it
            row = number
            while True:
                lines[row] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + SHIFT_NS:.5f}", lines[row])
                moved += 1
                if lines[row].rstrip().endswith(");"):
                    break
                row += 1
    if moved == 0:
        print(f"{source} has no setup arc of pix_data[3]")
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"moved {moved} rows of the setup arc of pix_data[3] by {SHIFT_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
