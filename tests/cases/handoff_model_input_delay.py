#!/usr/bin/env python3
"""Copy of the model's func constraints with the sensor's setup input delay raised, a bad input of the hand-off check."""

import re
import sys

RAISE_NS = 0.5


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        match = re.match(r"(set_input_delay -clock clk_pix -max )(\d+(?:\.\d+)?)( .*)$", line.rstrip("\n"))
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + RAISE_NS:.1f}{match.group(3)}\n"
            break
    else:
        print(f"{source} sets no input delay against clk_pix")
        return 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"line {number + 1} now reads: {lines[number].rstrip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
