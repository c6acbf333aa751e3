#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

# DEF orientation of each orientation name that the settings use
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE", "MX90": "FE", "MY90": "FW"}
SIDES = ("west", "east", "south", "north")

# the settings as JSON, from a Tcl interpreter, since the flow's settings are Tcl
SETTINGS_DUMP = r"""
source [lindex $argv 0]
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n { } \t { }} $text]\""
}
proc words {value} {
    return "\[[join [lmap word $value {quote $word}] ,]\]"
}
set entries {}
foreach name {utilization growth_allowance derived_cell_area core_side_step signal_layers pll_master pll_keepout pll_pin_window_margin
              sram_flow_master sram_gradient_master sram_flow_orient sram_gradient_orient lane_band lane_gap
              scan_chain_count lockup_master tech_lef pll_lef lane_count} {
    lappend entries "[quote $name]: [quote [set $name]]"
}
if {[info exists clock_root_column]} {
    lappend entries "\"clock_root_column\": [quote $clock_root_column]"
}
foreach name {pads_west pads_east pads_south pads_north cell_lefs scan_twins} {
    lappend entries "[quote $name]: [words [set $name]]"
}
lappend entries "\"lane_rows\": \[[join [lmap row $lane_rows {format {[%s, %s]} [quote [lindex $row 0]] [words [lindex $row 1]]}] ,]\]"
puts "{[join $entries {, }]}"
"""


class CheckError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} not found")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                                capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()}")
    try:
        settings = json.loads(result.stdout)
    except json.JSONDecodeError as error:
        raise CheckError(f"settings of {path} not understood: {error}")
    for name in ("utilization", "growth_allowance", "derived_cell_area", "core_side_step", "pll_keepout",
                 "pll_pin_window_margin",
                 "lane_band", "lane_gap"):
        settings[name] = float(settings[name])
    settings["scan_chain_count"] = int(settings["scan_chain_count"])
    settings["lane_count"] = int(settings["lane_count"])
    if "clock_root_column" in settings:
        settings["clock_root_column"] = float(settings["clock_root_column"])
    return settings


def read_lef(paths):
    """Size, class and pin rectangles of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        macro = pin = layer = site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": defaultdict(list)}
                    macros[words[1]] = macro
                    macro_name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro["pins"][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros, sites


def parse_points(text):
    """Points of a DEF path, where * repeats the coordinate before."""
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return points


def read_def(path, sites):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    design = {"units": None, "die": None, "rows": [], "components": {}, "blockages": [],
              "vias": {}, "special": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    design["units"] = int(units.group(1))
    design["die"] = tuple(map(int, die.groups()))

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site = row.group(1)
        if site not in sites:
            raise CheckError(f"no LEF for site {site}")
        x, y, columns, rows, step_x, step_y = map(int, row.groups()[1:])
        height = int(round(sites[site][1] * design["units"]))
        design["rows"].append((x, y, x + columns * step_x, y + (rows - 1) * step_y + height))

    sections = {}
    for name in ("VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if match:
            sections[name] = match.group(1)
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")

    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}

    for entry in sections.get("BLOCKAGES", "").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        placement = re.search(r"-\s+PLACEMENT", entry)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append((layer.group(1) if layer else ("PLACEMENT" if placement else "?"),
                                        tuple(map(int, rect))))

    for entry in sections.get("VIAS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        half = 0
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if cut and spacing and enclosure:
            rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
            width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
            height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
            bottom_x, bottom_y, top_x, top_y = map(int, enclosure.groups())
            half = (width // 2 + max(bottom_x, top_x), height // 2 + max(bottom_y, top_y))
        else:
            corners = [tuple(map(int, rect)) for rect in
                       re.findall(r"RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
            if corners:
                half = (max(max(abs(c[0]), abs(c[2])) for c in corners),
                        max(max(abs(c[1]), abs(c[3])) for c in corners))
        design["vias"][name] = half

    for section in ("SPECIALNETS", "NETS"):
        for entry in sections.get(section, "").split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, body = match.groups()
            wiring = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD \S+)\s", body, maxsplit=1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", wiring[0])
            shapes = []
            if len(wiring) > 1:
                for piece in re.split(r"\bNEW\s", wiring[1]):
                    shapes.extend(wiring_shapes(piece, design["vias"], section == "SPECIALNETS"))
            design["special" if section == "SPECIALNETS" else "nets"][name.replace("\\", "")] = {
                "connections": [(inst.replace("\\", ""), pin) for inst, pin in connections],
                "shapes": shapes}
    return design


def wiring_shapes(piece, vias, special):
    """Rectangles of one DEF wiring segment: its path, widened, and the via at its end."""
    words = piece.split()
    if not words:
        return []
    layer = words[0]
    width = int(words[1]) if special and len(words) > 1 and words[1].isdigit() else 0
    points = parse_points(piece)
    shapes = []
    half = width // 2
    # special wires end at their end points, and regular ones half a width beyond
    end = 0 if special else half
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            shapes.append((layer, x1 - half, min(y1, y2) - end, x1 + half, max(y1, y2) + end))
        elif y1 == y2:
            shapes.append((layer, min(x1, x2) - end, y1 - half, max(x1, x2) + end, y1 + half))
        else:
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if len(points) == 1 and width == 0:
        shapes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
    via = re.search(r"\)\s+([A-Za-z_]\S*)\s*$", piece.strip())
    if via and points and via.group(1) in vias:
        extent = vias[via.group(1)] or (0, 0)
        x, y = points[-1]
        shapes.append(("via", x - extent[0], y - extent[1], x + extent[0], y + extent[1]))
    return shapes


def component_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def expand_positions(text):
    positions = []
    for part in text.split(","):
        part = part.strip()
        span = re.fullmatch(r"(\d+) to (\d+)", part)
        if span:
            positions.extend(range(int(span.group(1)), int(span.group(2)) + 1))
        elif part.isdigit():
            positions.append(int(part))
        else:
            raise CheckError(f"pad list position '{text}' is not understood")
    return positions


def expand_signals(text):
    span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", text)
    if span:
        if span.group(1) != span.group(3):
            raise CheckError(f"pad list signals '{text}' span two buses")
        first, last = int(span.group(2)), int(span.group(4))
        step = 1 if last >= first else -1
        return [f"{span.group(1)}[{index}]" for index in range(first, last + step, step)]
    if not re.fullmatch(r"\w+(\[\d+\])?", text):
        raise CheckError(f"pad list signal '{text}' is not understood")
    return [text]


def read_pad_list(path):
    """pads of the integration notes' tables: side -> {position: (signal, cell)}"""
    text = open(path).read()
    pads = {}
    for table in re.finditer(r"^\.\. list-table:: (West|East|South|North)\b.*\n((?:[ \t]+.*\n|[ \t]*\n)+)", text, re.M):
        side = table.group(1).lower()
        rows = re.split(r"^\s*\* - ", table.group(2), flags=re.M)[1:]
        listed = pads.setdefault(side, {})
        for row in rows:
            cells = [" ".join(cell.split()) for cell in re.split(r"\n\s+- ", row.strip())]
            if cells[0] == "pos":
                continue
            if len(cells) < 3:
                raise CheckError(f"pad list row '{cells[0]}' on the {side} side has no cell column")
            positions = expand_positions(cells[0])
            signals = expand_signals(cells[1])
            if len(signals) == 1:
                signals = signals * len(positions)
            if len(signals) != len(positions):
                raise CheckError(f"pad list row '{cells[0]}' on the {side} side lists {len(signals)} signals")
            for position, signal in zip(positions, signals):
                if position in listed:
                    raise CheckError(f"pad list gives position {position} on the {side} side twice")
                listed[position] = (signal, cells[2])
    if sorted(pads) != sorted(SIDES):
        raise CheckError(f"pad list has tables for {sorted(pads)}, not for all four sides")
    return pads


def read_pad_centres(path):
    """centre of each pad position along its side, from the die's west or south edge, in um"""
    text = open(path).read()
    table = re.search(r"^\.\. list-table:: Pad centres\b.*\n((?:[ \t]+.*\n|[ \t]*\n)+)", text, re.M)
    if not table:
        raise CheckError(f"{path} has no table of pad centres")
    centres = {}
    for row in re.split(r"^\s*\* - ", table.group(1), flags=re.M)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n\s+- ", row.strip())]
        if cells[0] == "pos":
            continue
        if len(cells) < 2 or not cells[0].isdigit():
            raise CheckError(f"pad centre row '{cells[0]}' is not understood")
        try:
            centres[int(cells[0])] = float(cells[1].replace(",", ""))
        except ValueError:
            raise CheckError(f"pad centre row '{cells[0]}' gives no number: '{cells[1]}'")
    if sorted(centres) != list(range(1, 17)):
        raise CheckError(f"the table of pad centres gives positions {sorted(centres)}")
    return centres


def check_pad_centres(design, settings, centres, box_of):
    faults = []
    units = design["units"]
    die = design["die"]
    for side in SIDES:
        placed = [name for name in settings[f"pads_{side}"] if name in design["components"]]
        along = 1 if side in ("west", "east") else 0
        placed.sort(key=lambda name: box_of(name)[along] + box_of(name)[along + 2])
        for position, name in enumerate(placed, start=1):
            box = box_of(name)
            centre = ((box[along] + box[along + 2]) / 2.0 - die[along]) / units
            if abs(centre - centres[position]) > 1.0:
                faults.append(f"{side} pad {position} ({name}) is centred at {centre:.1f} um, "
                              f"{centres[position]:.1f} um in the table")
    return faults


def pad_signal(instance, buses):
    name = instance[len("pad_"):] if instance.startswith("pad_") else instance
    supply = re.fullmatch(r"(?:west|east|south|north)_([a-z]+?)\d*", name)
    if supply:
        return supply.group(1).upper()
    bit = re.fullmatch(r"(\w+)_(\d+)", name)
    if bit and bit.group(1) in buses:
        return f"{bit.group(1)}[{bit.group(2)}]"
    return name


def check_pad_list(design, settings, pad_list, box_of):
    faults = []
    buses = Counter()
    for side in SIDES:
        for pad in settings[f"pads_{side}"]:
            bit = re.fullmatch(r"pad_(\w+)_(\d+)", pad)
            if bit:
                buses[bit.group(1)] += 1
    buses = {base for base, count in buses.items() if count > 1}
    for side in SIDES:
        placed = [name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_IOPad") and name in settings[f"pads_{side}"]]
        along = 1 if side in ("west", "east") else 0
        placed.sort(key=lambda name: box_of(name)[along] + box_of(name)[along + 2])
        listed = pad_list[side]
        if sorted(listed) != list(range(1, len(placed) + 1)):
            faults.append(f"pad list gives positions {sorted(listed)} on the {side} side, the DEF {len(placed)} pads")
            continue
        for position, name in enumerate(placed, start=1):
            signal, cell = listed[position]
            found = (pad_signal(name, buses), design["components"][name]["master"])
            if found != (signal, cell):
                faults.append(f"{side} pad {position} is {found[0]} on {found[1]} in the DEF, {signal} on {cell} in the pad list")
    return faults


def check(design, settings, macros, chains_path, chain_spread=1):
    faults = []
    units = design["units"]

    def dbu(value):
        return int(round(value * units))

    def box_of(name):
        component = design["components"][name]
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        size = (dbu(macro["size"][0]), dbu(macro["size"][1]))
        return component_box(component, {"size": size})

    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
    if faults:
        return faults

    # core outline from the rows, which reach all four core edges
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    if abs(core_width - core_height) > 0.5:
        faults.append(f"core is {core_width:.2f} by {core_height:.2f} um, not square")

    # The outline against its derivation (Wewak-OFP floorplan plan, Floorplan): the cells after synthesis
    # and the scan swap, grown by the allowance for the tree, hold buffers and repair, and the macros
    # fill the target utilization of the exact side, which is then taken to a whole core step. The
    # core must lie within half a step of that side. Its utilization must lie within what the die's
    # state allows: no lower than the exact side's target less the growth still to come and half a
    # step, and no higher than that target and half a step.
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("CORE") and macro["class"] != "CORE SPACER":
            cell_area += area
        elif macro["class"].startswith("BLOCK"):
            macro_area += area
    target = settings["utilization"]
    growth = settings["growth_allowance"]
    derived = settings["derived_cell_area"]
    half_step = settings["core_side_step"] / 2.0
    exact_side = math.sqrt((derived * (1.0 + growth) + macro_area) / target)
    side = math.sqrt(core_width * core_height)
    print(f"core {core_width:.2f} x {core_height:.2f} um against the derived {exact_side:.2f} um "
          f"(cells {derived:.0f} um2 + {100 * growth:.0f}% and macros {macro_area:.0f} um2 at {100 * target:.0f}%), "
          f"allowed within {half_step:.2f} um")
    if abs(side - exact_side) > half_step:
        faults.append(f"core side {side:.2f} um is {side - exact_side:+.2f} um off the derived {exact_side:.2f} um, "
                      f"more than half a core step ({half_step:.2f} um)")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    final = 100.0 * target * exact_side ** 2 / side ** 2
    growth_points = 100.0 * target * growth * derived / (derived * (1.0 + growth) + macro_area) * exact_side ** 2 / side ** 2
    step_points = final * ((side / (side - half_step)) ** 2 - 1.0)
    low, high = final - growth_points - step_points, final + step_points
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), allowed "
          f"{low:.1f} to {high:.1f}%: the derived {final:.2f}% less the growth allowance {growth_points:.2f} points, "
          f"and half a step {step_points:.2f} points either way")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% is outside {low:.1f} to {high:.1f}%")

    # pll keep-out: no other cell, no other net, routing blockages but for the pin window
    plls = [name for name, c in design["components"].items() if c["master"] == settings["pll_master"]]
    keepout_east = None
    if len(plls) != 1:
        faults.append(f"{len(plls)} instances of {settings['pll_master']}")
    else:
        pll = plls[0]
        body = box_of(pll)
        margin = dbu(settings["pll_keepout"])
        keepout = (body[0] - margin, body[1] - margin, body[2] + margin, body[3] + margin)
        keepout_east = keepout[2]
        if not (core[0] <= keepout[0] and core[1] <= keepout[1] and keepout[2] <= core[2] and keepout[3] <= core[3]):
            faults.append("the pll keep-out reaches outside the core, where the core ring runs")
        for name in design["components"]:
            if name != pll and overlaps(box_of(name), keepout):
                faults.append(f"{name} lies in the pll keep-out")
        pll_pins = set(macros[settings["pll_master"]]["pins"])
        for kind in ("special", "nets"):
            for net_name, net in design[kind].items():
                own = any(inst == pll or (inst == "*" and pin in pll_pins) for inst, pin in net["connections"])
                if own:
                    continue
                for shape in net["shapes"]:
                    if overlaps(shape[1:], keepout):
                        faults.append(f"net {net_name} has a wire on {shape[0]} in the pll keep-out")
                        break
        if not any(layer == "PLACEMENT" and rect[0] <= keepout[0] and rect[1] <= keepout[1]
                   and rect[2] >= keepout[2] and rect[3] >= keepout[3] for layer, rect in design["blockages"]):
            faults.append("no placement blockage covers the pll keep-out")
        signal_pins = [rect for pin, rects in macros[settings["pll_master"]]["pins"].items()
                       if pin not in ("VDDA", "VSSA") for rect in rects]
        window_low = body[1] + dbu(min(r[2] for r in signal_pins) - settings["pll_pin_window_margin"])
        window_high = body[1] + dbu(max(r[4] for r in signal_pins) + settings["pll_pin_window_margin"])
        step = dbu(5.0)
        for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            rects = [rect for name, rect in design["blockages"] if name == layer]
            open_points = 0
            for x in range(keepout[0] + step // 2, keepout[2], step):
                for y in range(keepout[1] + step // 2, keepout[3], step):
                    if body[0] <= x <= body[2] and body[1] <= y <= body[3]:
                        continue
                    if x > body[2] and window_low <= y <= window_high:
                        continue
                    if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                        open_points += 1
            if open_points:
                faults.append(f"{layer} is open to routing at {open_points} points of the pll keep-out")

    # pads on their planned sides, sixteen a side
    die = design["die"]
    for side in SIDES:
        pads = settings[f"pads_{side}"]
        if len(pads) != 16:
            faults.append(f"{len(pads)} pads planned on the {side} side")
        for pad in pads:
            if pad not in design["components"]:
                faults.append(f"pad {pad} is missing")
                continue
            x1, y1, x2, y2 = box_of(pad)
            distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
            found = min(distances, key=distances.get)
            if found != side:
                faults.append(f"pad {pad} is on the {found} side, planned {side}")

    # srams: orientation, lanes and rows
    lanes = defaultdict(dict)
    for name, component in design["components"].items():
        for kind in ("flow", "gradient"):
            if component["master"] == settings[f"sram_{kind}_master"]:
                number = re.search(r"lane[^0-9.]*([0-9]+)", name)
                if not number:
                    faults.append(f"no lane number in {name}")
                    continue
                lanes[number.group(1)][kind] = name
                expected = ORIENTATIONS.get(settings[f"sram_{kind}_orient"])
                if component["orient"] != expected:
                    faults.append(f"{name} is turned {component['orient']}, planned {expected}")
    row_boxes = {}
    for row_name, row_lanes in settings["lane_rows"]:
        previous = None
        for lane in row_lanes:
            if set(lanes.get(lane, {})) != {"flow", "gradient"}:
                faults.append(f"lane {lane} lacks an sram")
                continue
            flow = box_of(lanes[lane]["flow"])
            gradient = box_of(lanes[lane]["gradient"])
            band = (gradient[0] - flow[2]) / units
            if abs(band - settings["lane_band"]) > 1.0:
                faults.append(f"lane {lane} has a band of {band:.2f} um between its srams, planned {settings['lane_band']}")
            if flow[3] <= gradient[1] or gradient[3] <= flow[1]:
                faults.append(f"the srams of lane {lane} do not stand side by side")
            if previous is not None:
                gap = (flow[0] - previous[2]) / units
                if abs(gap - settings["lane_gap"]) > 1.0:
                    faults.append(f"lane {lane} stands {gap:.2f} um from the lane west of it, planned {settings['lane_gap']}")
            previous = gradient
            for box in (flow, gradient):
                if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
                    faults.append(f"lane {lane} reaches outside the core")
            row_boxes.setdefault(row_name, []).append((min(flow[1], gradient[1]), max(flow[3], gradient[3])))
    if "clock_root_column" in settings and keepout_east is not None:
        for row_name, row_lanes in settings["lane_rows"]:
            lane = row_lanes[0]
            if "flow" in lanes.get(lane, {}):
                column = (box_of(lanes[lane]["flow"])[0] - keepout_east) / units
                if column < settings["clock_root_column"] - 1.0:
                    faults.append(f"lane {lane} stands {column:.2f} um east of the pll keep-out, "
                                  f"planned {settings['clock_root_column']} for the clock root")
    if "top" in row_boxes and "bottom" in row_boxes:
        if min(b[0] for b in row_boxes["top"]) < max(b[1] for b in row_boxes["bottom"]):
            faults.append("the top lane row is not above the bottom one")
    extra = set(lanes) - {lane for _, row_lanes in settings["lane_rows"] for lane in row_lanes}
    if extra:
        faults.append(f"srams of unplanned lanes {sorted(extra)}")

    # scan chains
    if not os.path.isfile(chains_path):
        raise CheckError(f"chain file {chains_path} not found")
    chains = defaultdict(list)
    with open(chains_path) as handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["chain", "position", "instance", "cell", "clock"]:
                    raise CheckError(f"{chains_path}: unknown header {header}")
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{chains_path} line {number} not understood")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3], fields[4]))
    if header is None:
        raise CheckError(f"{chains_path} holds no chain")
    if sorted(chains) != list(range(settings["scan_chain_count"])):
        faults.append(f"chains {sorted(chains)}, planned {settings['scan_chain_count']}")
    scan_cells = set(settings["scan_twins"][1::2])
    lengths = {}
    seen = Counter()
    for chain, entries in sorted(chains.items()):
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            faults.append(f"chain {chain} has gaps in its positions")
        flops = 0
        for index, (position, instance, cell, clock) in enumerate(entries):
            component = design["components"].get(instance)
            # repair may resize a flop after stitching, so any scan flop counts
            if component is None or (component["master"] != cell
                                     and not {component["master"], cell} <= scan_cells):
                faults.append(f"chain {chain} position {position}: {instance} ({cell}) is not in the layout")
                continue
            seen[instance] += 1
            if cell == settings["lockup_master"]:
                if index == 0 or index == len(entries) - 1 or entries[index + 1][3] == clock:
                    faults.append(f"chain {chain}: lockup latch {instance} is not at a change of clock")
            elif cell in scan_cells:
                flops += 1
                if index > 0 and entries[index - 1][3] != clock and entries[index - 1][2] != settings["lockup_master"]:
                    faults.append(f"chain {chain}: no lockup latch before {instance}, where {entries[index - 1][3]} "
                                  f"changes to {clock}")
            else:
                faults.append(f"chain {chain}: {instance} is a {cell}, no scan flop")
        lengths[chain] = flops
    if lengths and max(lengths.values()) - min(lengths.values()) > chain_spread:
        faults.append(f"chains are not balanced within {chain_spread} flops: {lengths}")
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        faults.append(f"{len(twice)} cells in more than one place of the chains, such as {twice[0]}")
    unchained = [name for name, c in design["components"].items() if c["master"] in scan_cells and name not in seen]
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    print(f"chains: {', '.join(f'{chain}: {length} flops' for chain, length in sorted(lengths.items()))}")

    # signals on Metal1 to Metal5
    layers = re.fullmatch(r"(\w+)-(\w+)", settings["signal_layers"])
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    if not layers or layers.group(1) not in allowed or layers.group(2) not in allowed:
        faults.append(f"signal layers {settings['signal_layers']} go beyond Metal1 to Metal5")
    for net_name, net in design["nets"].items():
        high = [shape[0] for shape in net["shapes"] if shape[0].startswith("TopMetal")]
        if high:
            faults.append(f"signal net {net_name} is routed on {high[0]}")
            break
    return faults


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the layout flow's settings (Tcl)")
    parser.add_argument("--chains", required=True, help="scan chain order written by the flow")
    parser.add_argument("--pad-list", help="integration notes whose pad tables must match the DEF")
    parser.add_argument("--pad-centres", help="notes with the table of pad centres that the DEF must match")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference in flip-flops between two chains")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        macros, sites = read_lef([settings["tech_lef"], *settings["cell_lefs"], settings["pll_lef"]])
        design = read_def(args.def_path, sites)
        faults = check(design, settings, macros, args.chains, args.chain_spread)
        if args.pad_list:
            pad_list = read_pad_list(args.pad_list)
            print(f"pad list: {sum(len(listed) for listed in pad_list.values())} pads in {args.pad_list}")
            faults += check_pad_list(design, settings, pad_list, lambda name: component_box(
                design["components"][name],
                {"size": [round(side * design["units"]) for side in macros[design["components"][name]["master"]]["size"]]}))
        if args.pad_centres:
            centres = read_pad_centres(args.pad_centres)
            print(f"pad centres: {len(centres)} positions a side in {args.pad_centres}")
            faults += check_pad_centres(design, settings, centres, lambda name: component_box(
                design["components"][name],
                {"size": [round(side * design["units"]) for side in macros[design["components"][name]["master"]]["size"]]}))
    except CheckError as error:
        print(f"check_floorplan: cannot check: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {type(error).__name__}: {error}")
        return 2
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
