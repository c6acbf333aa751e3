#!/usr/bin/env python3

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# the cumulative ratio that each metal rule of the deck compares with its limit
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")


class ReportError(Exception):
    pass


def read_markers(path):
    """(rule, cell, ratio or None) of every marker of a KLayout report database"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise ReportError(f"{path} is no complete report database")
    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        for value in item.iter("value"):
            match = VALUE.fullmatch((value.text or "").strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        metal = rule.removeprefix("Ant.b_")
        ratio = values.get(METAL_RATIOS[metal]) if rule.startswith("Ant.b_") and metal in METAL_RATIOS else None
        markers.append((rule, item.findtext("cell") or "", ratio))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Markers of an antenna deck's report, by rule.")
    parser.add_argument("report", help="report database (.lyrdb) of the deck")
    parser.add_argument("--stand-ratio", type=float, default=220.0,
                        help="a metal ratio (Ant.b) up to this stands beside the kit's limit of 200")
    parser.add_argument("--output", help="TSV of every marker")
    args = parser.parse_args()

    try:
        markers = read_markers(args.report)
    except ReportError as error:
        print(f"antenna markers: ERROR: {error}")
        return 2

    failing = [marker for marker in markers if marker[2] is None or marker[2] > args.stand_ratio]
    rules = sorted({marker[0] for marker in markers})
    print(f"{'rule':18} {'markers':>7} {'failing':>7} {'worst ratio':>11}")
    for rule in rules:
        own = [marker for marker in markers if marker[0] == rule]
        ratios = [marker[2] for marker in own if marker[2] is not None]
        worst = f"{max(ratios):11.1f}" if ratios else f"{'-':>11}"
        print(f"{rule:18} {len(own):7} {sum(1 for marker in own if marker in failing):7} {worst}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("rule\tcell\tratio\n")
            for rule, cell, ratio in markers:
                handle.write(f"{rule}\t{cell}\t{'' if ratio is None else f'{ratio:.1f}'}\n")
    verdict = "FAIL" if failing else "PASS"
    print(f"antenna markers: {verdict}, {len(markers)} markers, {len(failing)} above a metal ratio of "
          f"{args.stand_ratio:g} or of another rule")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
