#!/usr/bin/env python3

import argparse
import json
import math
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "tech/drc/rule_decks/density.drc"
TECH_JSON = "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
DEFAULT_JSON = "tech/drc/rule_decks/sg13g2_tech_default.json"

# window minimums raised to 100% in the copy of the rule table, so that the deck reports every window
OPEN_WINDOW_RULES = ("AFil_g2", "MFil_h")

# rule, layer of the density report, bound in the rule table, kind of bound
GLOBAL_RULES = [
    ("AFil.g", "Activ", "AFil_g", "min"),
    ("AFil.g1", "Activ", "AFil_g1", "max"),
    ("GFil.g", "GatPoly", "GFil_g", "min"),
    ("M1.j", "Metal1", "M1_j", "min"),
    ("M1.k", "Metal1", "M1_k", "max"),
] + [
    (f"M{number}.{letter}", f"Metal{number}", f"Mn_{letter}", kind)
    for number in range(2, 6) for letter, kind in (("j", "min"), ("k", "max"))
] + [
    ("TM1.c", "TopMetal1", "TM1_c", "min"),
    ("TM1.d", "TopMetal1", "TM1_d", "max"),
    ("TM2.c", "TopMetal2", "TM2_c", "min"),
    ("TM2.d", "TopMetal2", "TM2_d", "max"),
    ("LBE.i", "LBE", "LBE_i", "max"),
]
REPORT_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# window rule, the rule whose windows give its figures, bound, window size in the rule table, kind
WINDOW_RULES = [
    ("AFil.g2", "AFil.g2", "AFil_g2", "AFil_g_w", "min"),
    ("AFil.g3", "AFil.g2", "AFil_g3", "AFil_g_w", "max"),
] + [
    (f"M{number}Fil.{letter}", f"M{number}Fil.h", bound, "MFil_h_w", kind)
    for number in range(1, 6) for letter, bound, kind in (("h", "MFil_h", "min"), ("k", "MFil_k", "max"))
]
SLIT_RULES = [f"Slt.i_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]
KNOWN_RULES = {rule[0] for rule in GLOBAL_RULES + WINDOW_RULES} | set(SLIT_RULES)

# the deck prints a global figure to two decimals and a window ratio to three
GLOBAL_TOLERANCE = 0.006
WINDOW_TOLERANCE = 0.0006

MESSAGE = re.compile(r"^\S+ \S+ \S+: Memory Usage \(\d+K\) : (.*)$")
BBOX = re.compile(r"^Using bbox \((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\) for density window origin\.$")
TOTAL = re.compile(r"^Total Area\s+= ([\d.]+) um\^2$")
AREA = re.compile(r"^(\w+)\s+Area\s+=\s+([\d.]+) µm²$")
DENSITY = re.compile(r"^(\w+)\s+Density % =\s+([\d.]+)%\s+\[(.*)\]$")
LIMIT = re.compile(r"^(Min|Max) = ([\d.]+)%$")
HEADING = re.compile(r"^\s*Density Report\s*#$")
REPORT_RULES = re.compile(r"^(#+|\s*Density Report\s*#|Layer areas and percentages \(units: um\^2\)|-+|)$")
DONE = re.compile(r"^KLayout DRC run for density table completed in [\d.]+ seconds$")
WINDOW_BOX = re.compile(r"^window_bbox_um\s*: \((-?[\d.]+),(-?[\d.]+)\) - \((-?[\d.]+),(-?[\d.]+)\)$")
RATIO = re.compile(r"^ratio_percent\s*: (-?[\d.]+)$")


class ReadError(Exception):
    pass


def rule_table(kit):
    tables = []
    for name in (TECH_JSON, DEFAULT_JSON):
        path = kit / name
        try:
            tables.append(json.loads(path.read_text()))
        except (OSError, ValueError) as error:
            raise ReadError(f"cannot read the kit's rule table {path}: {error}")
        if not isinstance(tables[-1].get("drc_rules"), dict):
            raise ReadError(f"{path} has no drc_rules")
    tech, default = tables
    return tech, {**default["drc_rules"], **tech["drc_rules"]}


def run_deck(args, kit, tech):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the kit's rule table with every window reported
    opened = json.loads(json.dumps(tech))
    for name in OPEN_WINDOW_RULES:
        opened["drc_rules"][name] = 1.0
    rules_path = work / "density_rules.json"
    rules_path.write_text(json.dumps(opened, indent=4) + "\n")

    # the kit's deck with the options of the sign-off's density run
    report = work / "density.lyrdb"
    log = work / "density.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(kit / DECK), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"report={report.resolve()}", "-rd", f"top_cell={args.top}", "-rd", f"topcell={args.top}",
               "-rd", f"thr={args.threads}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", "log=/dev/null", "-rd", f"drc_json={rules_path.resolve()}",
               "-rd", f"drc_json_default={kit / DEFAULT_JSON}"]
    (work / "density.log.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout)
    except FileNotFoundError:
        raise ReadError("klayout is not on the path")
    except subprocess.TimeoutExpired:
        raise ReadError(f"the density deck ran past {args.timeout} s and was stopped ({log})")
    if result.returncode != 0:
        raise ReadError(f"the density deck exited with {result.returncode} ({log})")
    return report, log, time.monotonic() - start


def read_log(path):
    messages = []
    for line in path.read_text(encoding="utf-8", errors="replace").splitlines():
        match = MESSAGE.match(line)
        if match:
            messages.append(match.group(1).rstrip())
    bbox = None
    for message in messages:
        match = BBOX.match(message)
        if match:
            bbox = tuple(float(value) for value in match.groups())
    if bbox is None:
        raise ReadError(f"{path} names no bounding box of the density windows")

    starts = [index for index, message in enumerate(messages) if HEADING.match(message)]
    if len(starts) != 1:
        raise ReadError(f"{path} has {len(starts)} density reports")
    total = None
    areas = {}
    printed = {}
    limits = {}
    finished = False
    for message in messages[starts[0] - 1:]:
        if DONE.match(message):
            finished = True
            break
        if REPORT_RULES.match(message):
            continue
        match = TOTAL.match(message)
        if match:
            total = float(match.group(1))
            continue
        match = AREA.match(message)
        if match:
            areas[match.group(1)] = float(match.group(2))
            continue
        match = DENSITY.match(message)
        if match:
            printed[match.group(1)] = float(match.group(2))
            limits[match.group(1)] = {}
            for part in match.group(3).split(","):
                limit = LIMIT.match(part.strip())
                if not limit:
                    raise ReadError(f"{path}: unparsed limit '{part.strip()}' in '{message}'")
                limits[match.group(1)][limit.group(1).lower()] = float(limit.group(2))
            continue
        raise ReadError(f"{path}: unparsed line in the density report: '{message}'")
    if not finished:
        raise ReadError(f"{path} ends before the deck's closing line")
    if not total:
        raise ReadError(f"{path} gives no total area")
    for layer in REPORT_LAYERS:
        if layer not in areas or layer not in printed:
            raise ReadError(f"{path} gives no area or density of {layer}")
        figure = 100.0 * areas[layer] / total
        if abs(figure - printed[layer]) > GLOBAL_TOLERANCE:
            raise ReadError(f"{path}: {layer} has {areas[layer]:.2f} um2 of {total:.2f}, which is not the printed "
                            f"{printed[layer]:.2f}%")
    return bbox, {layer: 100.0 * areas[layer] / total for layer in REPORT_LAYERS}, limits


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise ReadError(f"{path} is no complete report database")
    categories = [category.findtext("name") for category in root.find("categories")]
    windows = {}
    markers = {}
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories or rule not in KNOWN_RULES:
            raise ReadError(f"{path}: marker of unknown rule '{rule}'")
        markers[rule] = markers.get(rule, 0) + 1
        texts = [value.text[len("text: "):].strip("'") for value in item.iter("value")
                 if (value.text or "").startswith("text: ")]
        if not texts or texts[0] != "Local Density Window Violation":
            continue
        box = ratio = None
        for text in texts[1:]:
            match = WINDOW_BOX.match(text)
            if match:
                box = tuple(round(float(value), 3) for value in match.groups())
            match = RATIO.match(text)
            if match:
                ratio = float(match.group(1))
        if box is None or ratio is None:
            raise ReadError(f"{path}: a window marker of {rule} gives no window or ratio")
        if box in windows.setdefault(rule, {}):
            raise ReadError(f"{path}: {rule} reports window {format_window(box)} twice")
        windows[rule][box] = ratio
    return categories, windows, markers


# windows stepped by half their size from the lower left corner, and a last row and column that end
# on the top and right edges
def window_grid(bbox, size):
    left, bottom, right, top = bbox
    if right - left < size or top - bottom < size:
        raise ReadError(f"the chip ({right - left:.1f} by {top - bottom:.1f} um) is smaller than a window of {size} um")
    step = size / 2

    def starts(low, high):
        count = 1 + math.floor((high - low - size) / step)
        values = [low + index * step for index in range(count)]
        if high > values[-1] + size:
            values.append(high - size)
        return values

    return {tuple(round(value, 3) for value in (x, y, x + size, y + size))
            for x in starts(left, right) for y in starts(bottom, top)}


def format_window(box):
    return f"({box[0]:g},{box[1]:g})-({box[2]:g},{box[3]:g})"


def figures(rules, bbox, globals_, limits, categories, windows, markers):
    rows = []

    # global rules
    for rule, layer, bound_name, kind in GLOBAL_RULES:
        if bound_name not in rules:
            raise ReadError(f"the kit's rule table has no {bound_name}")
        bound = 100.0 * float(rules[bound_name])
        if abs(limits[layer].get(kind, math.nan) - bound) > GLOBAL_TOLERANCE:
            raise ReadError(f"the density report gives {layer} a {kind} of {limits[layer].get(kind)}%, "
                            f"the rule table {bound:.2f}%")
        figure = globals_[layer]
        violated = figure < bound if kind == "min" else figure > bound
        if abs(figure - bound) > GLOBAL_TOLERANCE and violated != bool(markers.get(rule)):
            raise ReadError(f"the deck's {rule} gives {markers.get(rule, 0)} markers at {figure:.3f}% "
                            f"against {bound:.2f}%")
        rows.append((rule, "global", figure, bound, kind, None, {}))

    # window rules, whose maximums keep the kit's bounds and must flag the windows that the figures put over them
    for rule, source, bound_name, size_name, kind in WINDOW_RULES:
        for name in (bound_name, size_name):
            if name not in rules:
                raise ReadError(f"the kit's rule table has no {name}")
        expected = window_grid(bbox, float(rules[size_name]))
        found = windows.get(source, {})
        missing = sorted(expected - set(found))
        if missing or len(found) != len(expected):
            first = format_window(missing[0]) if missing else "none"
            raise ReadError(f"{source} reports {len(found)} windows, of which {len(expected & set(found))} lie on "
                            f"the grid of {len(expected)} (first missing: {first})")
        bound = 100.0 * float(rules[bound_name])
        pick = min if kind == "min" else max
        window = pick(found, key=lambda box: (found[box], box))
        if rule != source:
            flagged = set(windows.get(rule, {}))
            beyond = {box for box, ratio in found.items() if ratio > bound + WINDOW_TOLERANCE}
            within = {box for box, ratio in found.items() if ratio < bound - WINDOW_TOLERANCE}
            if not beyond <= flagged or flagged & within or markers.get(rule, 0) != len(flagged):
                raise ReadError(f"the deck's {rule} flags {len(flagged)} windows, but {len(beyond)} lie over "
                                f"{bound:.2f}% by the figures of {source}")
        rows.append((rule, "window", found[window], bound, kind, window, found))

    # slits of wide metal
    for rule in SLIT_RULES:
        if rule not in categories:
            raise ReadError(f"the report has no rule {rule}")
        rows.append((rule, "slits", float(markers.get(rule, 0)), 0.0, "markers", None, {}))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Figures and margins of the rules of the kit's density deck on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--kit", required=True, help="the kit's KLayout folder (libs.tech/klayout)")
    parser.add_argument("--work", required=True, help="folder for the rule table, log and report of the run")
    parser.add_argument("--top", default="wewak_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=1.0,
                        help="points that a minimum-density figure must keep above its bound")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds")
    parser.add_argument("--output", help="TSV of the table")
    args = parser.parse_args()

    kit = Path(args.kit)
    try:
        if not Path(args.gds).is_file():
            raise ReadError(f"no GDS {args.gds}")
        tech, rules = rule_table(kit)
        report, log, seconds = run_deck(args, kit, tech)
        bbox, globals_, limits = read_log(log)
        categories, windows, markers = read_report(report)
        rows = figures(rules, bbox, globals_, limits, categories, windows, markers)
    except ReadError as error:
        print(f"density margins: ERROR: {error}")
        return 2

    failures = []
    lines = [f"{'rule':10} {'kind':6} {'figure':>8} {'bound':>12} {'margin':>7}  window"]
    table = ["rule\tkind\tfigure\tbound\tkind_of_bound\tmargin\twindow"]
    for rule, kind, figure, bound, bound_kind, window, found in rows:
        where = format_window(window) if window else ""
        if bound_kind == "markers":
            lines.append(f"{rule:10} {kind:6} {int(figure):8d} {'no marker':>12} {'':>7}")
            table.append(f"{rule}\t{kind}\t{int(figure)}\t0\tmarkers\t\t")
            if figure:
                failures.append(f"FAIL: {rule} has {int(figure)} markers")
            continue
        margin = figure - bound if bound_kind == "min" else bound - figure
        lines.append(f"{rule:10} {kind:6} {figure:7.2f}% {bound_kind:>4} {bound:6.2f}% {margin:7.2f}  {where}")
        table.append(f"{rule}\t{kind}\t{figure:.3f}\t{bound:.2f}\t{bound_kind}\t{margin:.3f}\t{where}")
        for box, ratio in sorted(found.items(), key=lambda pair: (pair[1], pair[0])) or [(None, figure)]:
            place = f" window {format_window(box)}" if box else ""
            if bound_kind == "min" and ratio - bound < args.margin:
                failures.append(f"FAIL: {rule}{place} at {ratio:.3f}%, {ratio - bound:.3f} points from its "
                                f"minimum of {bound:.2f}% (at least {args.margin:g} needed)")
            if bound_kind == "max" and ratio > bound:
                failures.append(f"FAIL: {rule}{place} at {ratio:.3f}% is over its maximum of {bound:.2f}%")

    print("\n".join(lines))
    print(f"density deck on {args.gds}: {seconds:.0f} s with {args.threads} threads")
    if args.output:
        Path(args.output).write_text("\n".join(table) + "\n")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    print(f"PASS: every minimum-density rule keeps a margin of {args.margin:g} or more points, and no maximum "
          f"is exceeded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
