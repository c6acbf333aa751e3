#!/usr/bin/env python3
"""Copy of the integration notes with one fault in the pad tables, a bad input of the floorplan rule check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("cell", "order"),
                        help="cell: pix_clk is listed on an output pad; "
                             "order: the west side's VDD and VSS trade places")
    parser.add_argument("--notes", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.notes).read()

    if args.mode == "cell":
        pattern = r"(\* - 13\n\s+- pix_clk\n\s+- )sg13g2_IOPadIn"
        replacement = r"\1sg13g2_IOPadOut4mA"
    else:
        pattern = r"(\* - 14\n\s+- )VDD(\n\s+- )sg13g2_IOPadVdd(.*?\* - 15\n\s+- )VSS(\n\s+- )sg13g2_IOPadVss"
        replacement = r"\1VSS\2sg13g2_IOPadVss\3VDD\4sg13g2_IOPadVdd"
    faulty, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"the {args.mode} fault found no place in {args.notes}")
    open(args.output, "w").write(faulty)


if __name__ == "__main__":
    main()
