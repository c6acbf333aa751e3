#!/usr/bin/env python3

import argparse
import re
import sys

# the checker reads every pad cell as a box, so a constant on a top input
# stops at its pad. The input pads of held ports become plain wires
# (p2c = pad, the pad's own function) in every copy alike.
PAD_CELL = "sg13g2_IOPadIn"
PAD_MODULE = "equiv_pad_in"
PAD_BODY = f"""
module {PAD_MODULE} (input pad, output p2c);
  assign p2c = pad;
endmodule
"""

instance_pattern = re.compile(rf"\b{PAD_CELL}(\s+(\\\S+\s|\w+)\s*\(([^;]*?)\)\s*;)")


def held_ports(constants):
    return re.findall(r"'?([\w\[\]]+)'?\s*:", constants)


def rewrite(path, ports, required):
    text = open(path).read()
    found = {port: 0 for port in ports}

    def replace(match):
        for port in ports:
            if re.search(rf"\.pad\(\s*{re.escape(port)}\s*\)", match.group(3)):
                found[port] += 1
                return PAD_MODULE + match.group(1)
        return match.group(0)

    text = instance_pattern.sub(replace, text)
    wrong = {port: count for port, count in found.items() if count != 1 and (required or count > 1)}
    if wrong:
        sys.exit(f"{path}: input pads on held ports, expected one each: {wrong}")
    if any(found.values()):
        with open(path, "w") as out:
            out.write(text + PAD_BODY)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constants", required=True, help="the job's map of held inputs, such as 'scan_en: 0'")
    parser.add_argument("--hints", nargs="*", default=[], help="stage netlists, which may lack the pads")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    ports = held_ports(args.constants)
    if not ports:
        sys.exit(f"no port in '{args.constants}'")
    for path in args.netlists:
        rewrite(path, ports, required=True)
    for path in args.hints:
        rewrite(path, ports, required=False)


if __name__ == "__main__":
    main()
