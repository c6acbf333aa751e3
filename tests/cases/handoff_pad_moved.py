#!/usr/bin/env python3
"""Copy of a hand-off pad list with flow_clk's pad one pad pitch south, a bad input of the list's read-back."""

import sys

PITCH_UM = 126.0


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pad_flow_clk":
            fields[6] = f"{float(fields[6]) - PITCH_UM:.3f}"
            lines[number] = "\t".join(fields) + "\n"
            break
    else:
        print(f"{source} lists no pad_flow_clk")
        return 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(fields[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
