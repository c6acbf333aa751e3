#!/usr/bin/env python3
"""Write the workload with one more solved frame ahead of the measured one, at four lanes."""

import argparse
import copy
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder with the derivative's make_cases.py")
    parser.add_argument("--previous", choices=("sent", "unsent"), required=True,
                        help="whether the added frame sends its field")
    parser.add_argument("--output", required=True, help="cases folder whose workload.*.hex are replaced")
    args = parser.parse_args()

    sys.path.insert(0, str(pathlib.Path(args.model).resolve()))
    import make_cases

    if getattr(make_cases, "LANES", 6) != 4:
        print(f"{args.model}/make_cases.py is not the four-lane model")
        return 2

    # With the field held back, the added frame's solve runs on into the next capture, and nothing
    # ahead of that capture sends a byte.
    first, solved, trailing = make_cases.workload()
    frames = [first]
    for number, output_en in ((1, int(args.previous == "sent")), (2, 1)):
        frame = copy.deepcopy(solved)
        frame["n"] = number
        frame["settings"]["output_en"] = output_en
        frames.append(frame)
    frames.append(dict(copy.deepcopy(trailing), n=3))
    make_cases.SCENARIOS["workload"] = lambda: frames

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    kinds, size = make_cases.write_case(output, "workload")
    print(f"workload: {size} bytes; {' '.join(kinds)}; the field of frame 1 {args.previous}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
