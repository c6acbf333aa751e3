#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain broken, a bad input of the scan shift check."""

import argparse
import re
import sys


def scan_input(text, name):
    block = re.compile(r"(^\s*\w+\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S | re.M)
    match = block.search(text)
    if not match:
        sys.exit(f"{name} not found in the netlist")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(2))
    if not pin:
        sys.exit(f"{name} has no SCD pin")
    return match, pin


def set_scan_input(text, name, net):
    match, pin = scan_input(text, name)
    start = match.start(2) + pin.start(1)
    return text[:start] + net + text[match.start(2) + pin.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("swap", "cut", "pll"),
                        help="swap: two neighbouring flops trade places, and the chain keeps its length; "
                             "cut: one flop's scan input is tied low; "
                             "pll: the PLL's EN follows a flop of the chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--flop", type=int, default=100, help="index of the flop among the chain's flops")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = []
    with open(args.chains) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0] == str(args.chain):
                flops.append((fields[2], "sg13g2_dl" in fields[3]))
    index = [position for position, (_name, latch) in enumerate(flops) if not latch][args.flop]
    names = [name for name, _latch in flops[index - 1:index + 3]]
    if len(names) != 4 or any(latch for _name, latch in flops[index - 1:index + 3]):
        sys.exit(f"chain {args.chain} has no four neighbouring flops at flop {args.flop}")

    with open(args.netlist) as handle:
        text = handle.read()
    _previous, first, second, following = names
    if args.mode == "swap":
        from_previous = scan_input(text, first)[1].group(1)
        from_first = scan_input(text, second)[1].group(1)
        from_second = scan_input(text, following)[1].group(1)
        text = set_scan_input(text, second, from_previous)
        text = set_scan_input(text, first, from_second)
        text = set_scan_input(text, following, from_first)
        print(f"chain {args.chain}: {first} and {second} swapped")
    elif args.mode == "cut":
        text = set_scan_input(text, first, "1'b0")
        print(f"chain {args.chain}: scan input of {first} tied low")
    else:
        pll = re.search(r"^\s*wewak_pll\s+\S+\s*\((.*?)\);", text, re.S | re.M)
        enable = re.search(r"\.EN\(([^()]*)\)", pll.group(1)) if pll else None
        if not enable:
            sys.exit("no EN pin of the PLL in the netlist")
        start = pll.start(1) + enable.start(1)
        text = text[:start] + scan_input(text, second)[1].group(1) + text[pll.start(1) + enable.end(1):]
        print(f"PLL EN driven by {first}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
