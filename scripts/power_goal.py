#!/usr/bin/env python3
"""Workload power of a release against a share of a reference release's, both from reports of
scripts/power_breakdown.py, at each corner asked for.

The figure taken from each report is the workload window's total with the analog pads left out and
the SRAM clock pins counted from their edges at Liberty's energy for each access kind. The PLL must
appear once in the group table. Exit 0 when every corner is within the bound, 1 when one is over it,
and 2 when a report lacks a section, a line or a figure."""

import argparse
import re
import sys


class ReportError(Exception):
    pass


NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"


def workload_figures(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    header = f"Workload window at {corner}"
    starts = [i for i, line in enumerate(lines) if line.strip() == header]
    if len(starts) != 1:
        raise ReportError(f"{path}: {len(starts)} sections '{header}'")
    section = []
    for line in lines[starts[0] + 2:]:
        if re.match(r"^[A-Z][a-z]+ window( at \S+)?$", line):
            break
        section.append(line)

    activity = [re.search(r"activity reaches " + NUMBER + r"% of the pins", line) for line in section]
    activity = [float(m.group(1)) for m in activity if m]
    if len(activity) != 1:
        raise ReportError(f"{path}: {header}: no line with the activity's reach")
    if activity[0] < 99.9:
        raise ReportError(f"{path}: {header}: activity reaches only {activity[0]}% of the pins")

    pads = [re.search(r"The analog pads \(([^)]*)\) take " + NUMBER + r" mW", line) for line in section]
    pads = [m for m in pads if m]
    if len(pads) != 1:
        raise ReportError(f"{path}: {header}: no line with the analog pads' power")

    pll = [re.match(r"^PLL\s+([0-9]+)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r"\s",
                    line) for line in section]
    pll = [m for m in pll if m and m.group(1) == "1"]
    if len(pll) != 1:
        raise ReportError(f"{path}: {header}: {len(pll)} rows of one PLL in the group table, not one")

    counted = [re.search(r"^With the SRAM clock pins from the counted edges in place of the timer's weighting, "
                         r"the window takes " + NUMBER + r" mW, or " + NUMBER + r" mW without the analog pads\.$",
                         line) for line in section]
    counted = [m for m in counted if m]
    if len(counted) != 1:
        raise ReportError(f"{path}: {header}: no total with the SRAM clock pins from the counted edges")
    return {"mw": float(counted[0].group(2)), "pads": pads[0].group(1), "pads_mw": float(pads[0].group(2)),
            "pll_mw": float(pll[0].group(5)), "activity": activity[0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--measured", required=True, help="the release's power breakdown report")
    parser.add_argument("--reference", required=True, help="the reference release's power breakdown report")
    parser.add_argument("--reference-run", default="", help="the run that made the reference, for the output")
    parser.add_argument("--share", type=float, required=True, help="largest share of the reference, such as 0.9")
    parser.add_argument("--corners", default="typ_1p20V_25C,slow_1p08V_125C")
    args = parser.parse_args()

    failed = False
    try:
        for corner in args.corners.split(","):
            measured = workload_figures(args.measured, corner)
            reference = workload_figures(args.reference, corner)
            bound = args.share * reference["mw"]
            verdict = "PASS" if measured["mw"] <= bound else "FAIL"
            failed |= verdict == "FAIL"
            run = f", {args.reference_run}" if args.reference_run else ""
            print(f"{verdict}: workload at {corner}: {measured['mw']:.3f} mW against at most {bound:.3f} mW "
                  f"({args.share:.0%} of {reference['mw']:.3f} mW{run}), {measured['mw'] / reference['mw']:.1%} "
                  f"of it; PLL {measured['pll_mw']:.3f} mW once, analog pads ({measured['pads']}) "
                  f"{measured['pads_mw']:.3f} mW and left out, SRAM clock pins from counted edges")
    except ReportError as error:
        print(f"power goal: ERROR: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
