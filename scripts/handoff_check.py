#!/usr/bin/env python3

import argparse
import bisect
import difflib
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
# views that make handoff writes, with the file each copy is made from (None: written by a tool)
COPIES = {
    "wewak_chip.gds": "{layout}/final.gds",
    "wewak_chip.v": "{layout}/final.v",
    "wewak_chip.spef": "{layout}/final.spef",
    "wewak_func.sdc": "{constraints}/wewak_func.sdc",
    "wewak_shift.sdc": "{constraints}/wewak_shift.sdc",
    "wewak_common.sdc": "{constraints}/wewak_common.sdc",
    "wewak_grade.sdc": "{constraints}/wewak_grade.sdc",
    "wewak_capture.sdc": "{constraints}/wewak_capture.sdc",
    "pll/wewak_pll.lef": "views/pll/wewak_pll.lef",
    "pll/wewak_pll_slow.lib": "views/pll/wewak_pll_slow.lib",
    "pll/wewak_pll_typ.lib": "views/pll/wewak_pll_typ.lib",
    "pll/wewak_pll_fast.lib": "views/pll/wewak_pll_fast.lib",
    "pll/wewak_pll.cdl": "views/pll/wewak_pll.cdl",
    "pll/wewak_pll_stub.v": "views/pll/wewak_pll_stub.v",
    "pll/wewak_pll_model.sv": "views/pll/wewak_pll_model.sv",
}
WRITTEN = ["wewak_chip.lef", "wewak_chip_slow.lib", "wewak_chip_typ.lib", "wewak_chip_fast.lib",
           "wewak_scan_chains.txt", "model/wewak_func.sdc", "model/wewak_common.sdc", "model/wewak_grade.sdc"]
MODE_SDC = ("wewak_func.sdc", "wewak_shift.sdc", "wewak_capture.sdc")
MODEL_SDC = ("wewak_func.sdc", "wewak_common.sdc", "wewak_grade.sdc")
# the sign-off's name of each corner, for sets that carry its parasitics
PARASITIC_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SENSOR_INPUTS = [f"pix_data[{bit}]" for bit in range(10)] + ["pix_lval", "pix_fval"]
FLOW_OUTPUTS = [f"flow_data[{bit}]" for bit in range(8)] + ["flow_valid", "flow_sof"]
# The model and the flat timing come from one netlist, one SPEF and the same tables, read at a point
# of the model's own index; what differs is the model writer's rounding and its merging of the
# rise and fall paths of each port.
TOLERANCE_NS = 0.015
# The two changes allowed between a release's constraints and the model's (Wewak-OFP integration
# notes, Hand-off views): the board's driving cell dropped, and clk_core generated from ref_clk.
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\s")
CORE_CLOCK = re.compile(r"^create_clock -name clk_core -period \$core_period (.*)$")
MODEL_CORE_CLOCK = r"create_generated_clock -name clk_core -source [get_ports ref_clk] -multiply_by $pll_divider \1"
GENERATED_CORE_CLOCK = re.compile(r"^create_generated_clock -name clk_core -source \[get_ports ref_clk\] "
                                  r"-multiply_by \$pll_divider \S")
BOARD_LOAD_PF = 10.0
PAD_MASTERS = re.compile(r"^(sg13g2_IOPad\w+|bondpad_\w+)$")
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, passed, name, text):
        self.count += 1
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log_path, environment=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S,
                                    env=dict(os.environ, **(environment or {})))
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} still running after {TIMEOUT_S} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if line.startswith("CHECK-ERROR")]
    if errors or result.returncode != 0 or "CHECK-DONE" not in lines:
        raise CheckError(f"{' '.join(command[:1])} failed: {errors[0] if errors else 'no CHECK-DONE'} (log {log_path})")
    return lines


# Liberty groups as (kind, name, attributes, children)
def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[word] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 1:end] if item != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                else:
                    attributes[word] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"{path}: cannot read the Liberty near '{word} {tokens[position]}'")
        raise CheckError(f"{path}: the Liberty ends inside a group")

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 4 >= len(tokens):
        raise CheckError(f"{path} holds no library")
    name = tokens[position + 2].strip('"')
    position += 5
    return group("library", name)


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


class Table:
    def __init__(self, group, templates):
        _kind, template, attributes, _children = group
        variables, indexes = templates.get(template, ({}, {}))
        self.variables = [variables.get(key) for key in ("variable_1", "variable_2")]
        self.indexes = []
        for key in ("index_1", "index_2"):
            values = attributes.get(key, indexes.get(key))
            if values is not None:
                self.indexes.append([float(item) for item in values[0].split(",")])
        self.values = numbers(attributes["values"])

    def index_of(self, variable):
        return self.variables.index(variable) if variable in self.variables else None

    # value at the given point, linear between index points
    def at(self, point):
        def axis(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            right = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            share = (value - index[right - 1]) / (index[right] - index[right - 1])
            return [(right - 1, 1.0 - share), (right, share)]

        values = self.values
        if len(self.indexes) <= 1:
            row = values[0] if len(values) == 1 else [row[0] for row in values]
            return sum(row[i] * w for i, w in axis(self.indexes[0] if self.indexes else [0.0], point[0]))
        return sum(values[i][j] * wi * wj for i, wi in axis(self.indexes[0], point[0])
                   for j, wj in axis(self.indexes[1], point[1]))


def model_arcs(path):
    library = parse_liberty(path)
    templates = {}
    cells = [child for child in library[3] if child[0] == "cell"]
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1]] = ({key: value for key, value in child[2].items() if key.startswith("variable")},
                                   {key: value for key, value in child[2].items() if key.startswith("index")})
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(groups):
        for group in groups:
            if group[0] == "pin":
                pins[group[1]] = group
            elif group[0] == "bus":
                collect(group[3])

    collect(cells[0][3])
    arcs = {}
    for name, pin in pins.items():
        for timing in (child for child in pin[3] if child[0] == "timing"):
            attributes = timing[2]
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", ""),
                   "early" if "sdf_cond" in attributes else "late")
            arcs[key] = {child[0]: Table(child, templates) for child in timing[3]}
    return cells[0][1], arcs


# the load point of the output tables nearest the board's load that every flow arc has
def model_load(arcs):
    common = None
    for (pin, _related, kind, _side), tables in arcs.items():
        if pin in FLOW_OUTPUTS + ["flow_clk"] and kind == "rising_edge":
            for table in tables.values():
                position = table.index_of("total_output_net_capacitance")
                if position is not None:
                    points = set(table.indexes[position])
                    common = points if common is None else common & points
    if not common:
        raise CheckError("the model's flow outputs share no load point")
    return min(common, key=lambda value: abs(value - BOARD_LOAD_PF))


def model_value(tables, kinds, pick, load=0.0):
    values = []
    for kind in kinds:
        table = tables.get(kind)
        if table is None:
            continue
        point = []
        for variable in table.variables:
            point.append(load if variable == "total_output_net_capacitance" else 0.0)
        values.append(table.at(point))
    if not values:
        raise CheckError(f"no table of {', '.join(kinds)}")
    return pick(values)


# the timer's path report: clock edges, port delays, arrivals and slack
def read_path(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = {"edges": [], "ports": {}}
    for line in lines:
        match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            found["edges"].append(float(match.group(2)))
        match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*(input|output) external delay", line)
        if match:
            found["external"] = float(match.group(1))
        match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+) \((in|out)\)", line)
        if match:
            found["ports"].setdefault(match.group(3), []).append(float(match.group(2)))
        match = re.match(r"\s*(-?\d+\.\d+)\s+data arrival time", line)
        if match:
            found.setdefault("arrival", float(match.group(1)))
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            found["slack"] = float(match.group(1))
    if "slack" not in found or len(found["edges"]) != 2:
        raise CheckError(f"{path} holds no whole timed path")
    return found


def spef_name(corner, parasitics):
    return f"wewak_chip_{corner}.spef" if parasitics else "wewak_chip.spef"


def check_model_constraints(results, views, constraints):
    with open(os.path.join(views, "model", "wewak_func.sdc")) as handle:
        lines = handle.read().splitlines()
    generated = [number for number, line in enumerate(lines, 1) if GENERATED_CORE_CLOCK.match(line)]
    created = [number for number, line in enumerate(lines, 1) if re.match(r"\s*create_clock\s.*-name clk_core\s", line)]
    if len(generated) == 1 and not created:
        text = f"line {generated[0]} of model/wewak_func.sdc generates clk_core from ref_clk at $pll_divider"
    else:
        text = (f"model/wewak_func.sdc generates clk_core from ref_clk on {len(generated)} lines and creates it "
                f"on {len(created)}, where one line must generate it")
    results.item(len(generated) == 1 and not created, "model/clk_core", text)

    # each file against the release's own, with the two allowed changes made to the latter
    for name in MODEL_SDC:
        with open(os.path.join(constraints, name)) as handle:
            release = handle.read().splitlines()
        with open(os.path.join(views, "model", name)) as handle:
            model = handle.read().splitlines()
        expected = []
        dropped = generated = 0
        for line in release:
            if DRIVING_CELL.match(line):
                dropped += 1
                continue
            changed, count = CORE_CLOCK.subn(MODEL_CORE_CLOCK, line)
            generated += count
            expected.append(changed)
        matcher = difflib.SequenceMatcher(None, expected, model, autojunk=False)
        differing = [opcode[1:] for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
        if differing:
            first, last, model_first, model_last = differing[0]
            shown = f"'{model[model_first]}'" if model_first < model_last else "nothing"
            wanted = f"'{expected[first]}'" if first < last else "nothing"
            text = (f"differs from the release's {name} beyond the allowed changes in {len(differing)} "
                    f"place{'' if len(differing) == 1 else 's'}, first at line {model_first + 1}: {shown} "
                    f"where the release's file gives {wanted}")
        else:
            text = (f"the release's {name} less {dropped} set_driving_cell line{'' if dropped == 1 else 's'}, "
                    f"with {generated} create_clock of clk_core made generated, and no other change")
        results.item(not differing, f"model/{name}", text)


def compare_corner(results, corner, views, work, parasitics):
    model_path = os.path.join(views, f"wewak_chip_{corner}.lib")
    cell, arcs = model_arcs(model_path)
    if cell != "wewak_chip":
        raise CheckError(f"{model_path} models {cell}")
    load = model_load(arcs)

    # The flat timing reads the constraints that the models were written with, which the set carries.
    # Timed from the PLL's output instead, as the release's own constraints have it, the flow paths
    # would lack the early and late spread of ref_clk's tree and the PLL arc, which the model's data
    # and flow_clk arcs each carry.
    spef = os.path.join(views, spef_name(corner, parasitics))
    reports = os.path.join(work, corner)
    os.makedirs(reports, exist_ok=True)
    lines = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", "scripts/handoff_check_timing.tcl"],
                os.path.join(work, f"timing_{corner}.log"),
                {"CHECK_STEP": "timing", "CHECK_CORNER": corner, "CHECK_VIEWS": views, "CHECK_WORK": reports,
                 "CHECK_SDC": os.path.join(views, "model", "wewak_func.sdc"), "CHECK_SPEF": spef,
                 "CHECK_LOAD": f"{load:.7f}",
                 "CHECK_MODEL": model_path, "CHECK_INPUTS": " ".join(SENSOR_INPUTS),
                 "CHECK_OUTPUTS": " ".join(FLOW_OUTPUTS)})
    floating = [line.split()[1] for line in lines if line.startswith("CHECK-SPEF")]
    results.item(bool(floating), f"spef/{corner}",
                 f"every driven net with a load has parasitics in {os.path.basename(spef)}; "
                 f"{floating[0] if floating else '?'} drivers without a load have none")

    def report(port, delay):
        return read_path(os.path.join(reports, f"{corner}.{port}.{delay}.rpt"))

    def judge(name, model, flat):
        results.item(abs(model - flat) <= TOLERANCE_NS, name,
                     f"model {model:.4f} ns, flat {flat:.4f} ns, apart {abs(model - flat) * 1e3:.1f} ps "
                     f"(at most {TOLERANCE_NS * 1e3:.0f} ps)")

    # setup and hold at the sensor port against pix_clk, at zero transition on both
    for port in SENSOR_INPUTS:
        for check, delay in (("setup", "max"), ("hold", "min")):
            tables = arcs.get((port, "pix_clk", f"{check}_rising", "late"))
            if tables is None:
                results.item(False, f"liberty/{corner}/{port}/{check}", "the model has no arc against pix_clk")
                continue
            model = model_value(tables, ("rise_constraint", "fall_constraint"), max)
            path = report(port, delay)
            launch, capture = path["edges"]
            if check == "setup":
                flat = capture - launch - path["external"] - path["slack"]
            else:
                flat = launch - capture + path["external"] - path["slack"]
            judge(f"liberty/{corner}/{port}/{check}", model, flat)

    # Each flow output against flow_clk. The model gives both as arcs from ref_clk, through the
    # PLL's REF to CLK arc, which the difference takes out again but for its early and late spread.
    clock = {side: arcs.get(("flow_clk", "ref_clk", "rising_edge", side)) for side in ("early", "late")}
    if None in clock.values():
        results.item(False, f"liberty/{corner}/flow_clk", "the model has no arc from ref_clk to flow_clk")
        return load
    clock_early = model_value(clock["early"], ("cell_rise",), min, load)
    clock_late = model_value(clock["late"], ("cell_rise",), max, load)
    for port in FLOW_OUTPUTS:
        data = {side: arcs.get((port, "ref_clk", "rising_edge", side)) for side in ("early", "late")}
        if None in data.values():
            results.item(False, f"liberty/{corner}/{port}", "the model has no arc from ref_clk")
            continue
        late = report(port, "max")
        early = report(port, "min")
        for name, model, path, clock_side, flat_clock in (
                ("late", model_value(data["late"], ("cell_rise", "cell_fall"), max, load) - clock_early,
                 late, "early", late),
                ("early", model_value(data["early"], ("cell_rise", "cell_fall"), min, load) - clock_late,
                 early, "late", early)):
            launch, capture = path["edges"]
            arrival = path["arrival"] - launch
            clock_arrivals = path["ports"].get("flow_clk")
            if not clock_arrivals:
                raise CheckError(f"the {name} path to {port} at {corner} does not show flow_clk")
            flat = arrival - (clock_arrivals[-1] - capture)
            judge(f"liberty/{corner}/{port}/{name}_after_flow_clk", model, flat)
    return load


def read_def(path):
    design, die, pins, pads = None, None, {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "DIEAREA":
                numbers_found = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = numbers_found
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and PAD_MASTERS.match(words[2]):
                pads[words[2]] = pads.get(words[2], 0) + 1
            elif section == "PINS" and words[0] == "-":
                pins[words[1]] = {}
            if section == "PINS" and pins:
                last = list(pins)[-1]
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pins[last][key] = words[words.index(key) + 1]
    if design is None or die is None or not pins:
        raise CheckError(f"{path} has no design name, die area or pins")
    with open(path) as handle:
        head = handle.read(4096)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    scale = float(units.group(1)) if units else 1000.0
    return design, [value / scale for value in die], pins, pads


def check_abstract(results, views, work, def_info):
    design, die, def_pins, _pads = def_info
    lines = run(["openroad", "-no_splash", "-exit", "scripts/handoff_check_abstract.tcl"],
                os.path.join(work, "abstract.log"), {"CHECK_STEP": "abstract", "CHECK_VIEWS": views})
    macro = [line.split() for line in lines if line.startswith("CHECK-MACRO")]
    pins = {words[1]: words[2:] for words in (line.split() for line in lines if line.startswith("CHECK-PIN"))}
    if len(macro) != 1:
        raise CheckError("the abstract step named no macro")
    _, name, kind, width, height = macro[0]
    size = (float(width), float(height))
    results.item(name == design and kind == "BLOCK", "lef/macro", f"{name} of class {kind}, the DEF's design {design}")
    die_size = (die[2] - die[0], die[3] - die[1])
    results.item(all(abs(a - b) < 0.001 for a, b in zip(size, die_size)), "lef/size",
                 f"{size[0]:.3f} x {size[1]:.3f} um, the DEF's die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    results.item(not missing and not extra, "lef/pins",
                 f"{len(pins)} pins, {len(def_pins)} in the DEF; missing {missing or 'none'}, extra {extra or 'none'}")
    wrong = [pin for pin in set(pins) & set(def_pins)
             if pins[pin][0] != def_pins[pin].get("DIRECTION") or pins[pin][1] != def_pins[pin].get("USE")]
    results.item(not wrong, "lef/directions", f"{len(wrong)} pins differ from the DEF in direction or use"
                 + (f", such as {sorted(wrong)[0]}" if wrong else ""))
    bare = [pin for pin, words in pins.items() if int(words[2]) == 0]
    results.item(not bare, "lef/shapes", f"{len(bare)} pins have no shape" + (f", such as {bare[0]}" if bare else ""))
    return pins


def check_netlist(results, views, work, lef_pins, chain_lengths):
    lines = run(["openroad", "-no_splash", "-threads", "4", "-exit", "scripts/handoff_check_abstract.tcl"],
                os.path.join(work, "netlist.log"), {"CHECK_STEP": "netlist", "CHECK_VIEWS": views})
    link = [line.split() for line in lines if line.startswith("CHECK-LINK")]
    results.item(len(link) == 1, "netlist/link", f"{link[0][1]} instances linked against the kit and PLL views"
                 if link else "the netlist did not link")
    ports = {words[1]: words[2] for words in (line.split() for line in lines if line.startswith("CHECK-PORT"))}
    signal_pins = {pin: words[0] for pin, words in lef_pins.items() if words[1] == "SIGNAL"}
    results.item(ports == signal_pins, "netlist/ports",
                 f"{len(ports)} ports, {len(signal_pins)} signal pins in the abstract"
                 + ("" if ports == signal_pins else f"; differing: {sorted(set(ports.items()) ^ set(signal_pins.items()))[:3]}"))
    chains = {}
    for line in lines:
        if line.startswith("CHECK-CHAIN"):
            words = line.split(maxsplit=4)
            chains[int(words[1])] = (int(words[2]), int(words[3]), words[4] if len(words) > 4 else "")
    if sorted(chains) != sorted(chain_lengths):
        results.item(False, "scan/chains", f"the list holds chains {sorted(chains)}, the layout {sorted(chain_lengths)}")
    for chain, (length, faults, first) in sorted(chains.items()):
        expected = chain_lengths.get(chain)
        results.item(faults == 0 and length == expected, f"scan/chain{chain}",
                     f"{length} cells traced through the netlist ({expected} in the layout's chain file), "
                     f"{faults} faults" + (f", first: {first}" if first else ""))


def check_constraints(results, views, work):
    for name in MODE_SDC:
        lines = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_check_timing.tcl"],
                    os.path.join(work, f"sdc_{name}.log"),
                    {"CHECK_STEP": "constraints", "CHECK_CORNER": "slow", "CHECK_VIEWS": views,
                     "CHECK_SDC": os.path.join(views, name)})
        clocks = [line.split()[1:] for line in lines if line.startswith("CHECK-CLOCKS")]
        results.item(bool(clocks and clocks[0]), f"sdc/{name}",
                     f"read on the netlist without an unmatched name, clocks {' '.join(clocks[0]) if clocks else 'none'}")


def check_gds(results, views, def_info):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout module is missing")
    design, die, _pins, pads = def_info
    layout = kdb.Layout()
    layout.read(os.path.join(views, "wewak_chip.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    results.item(tops == [design], "gds/top", f"top cells {tops}, the DEF's design {design}")
    top = layout.cell(design) if design in tops else layout.top_cell()
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    results.item(all(abs(a - b) < 0.001 for a, b in zip(outline, die)), "gds/outline",
                 f"({outline[0]:.3f}, {outline[1]:.3f}) to ({outline[2]:.3f}, {outline[3]:.3f}) um, "
                 f"the DEF's die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if PAD_MASTERS.match(name):
            counts[name] = counts.get(name, 0) + instance.size()
    pad_total = sum(count for name, count in counts.items() if name.startswith("sg13g2_IOPad"))
    def_total = sum(count for name, count in pads.items() if name.startswith("sg13g2_IOPad"))
    results.item(counts == pads, "gds/pads",
                 f"{pad_total} pads and {sum(counts.values()) - pad_total} bond pads, the DEF {def_total} and "
                 f"{sum(pads.values()) - def_total}" + ("" if counts == pads else f"; by cell {counts} against {pads}"))


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if fields[0].isdigit():
                lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back with other tools.")
    parser.add_argument("--views", required=True, help="folder of make handoff")
    parser.add_argument("--layout", required=True, help="layout folder that the views were made from")
    parser.add_argument("--constraints", default="constraints", help="folder of the release's constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="VIEW=PATH",
                        help="read PATH in place of one view")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--parasitics", help="the sign-off run's parasitics, when the set carries a SPEF per corner")
    args = parser.parse_args()

    copies = dict(COPIES)
    if args.parasitics:
        del copies["wewak_chip.spef"]
        for corner, name in PARASITIC_CORNERS.items():
            copies[spef_name(corner, True)] = os.path.join(args.parasitics, f"{name}.spef")

    results = Results()
    try:
        # the views as read: links to the hand-off folder, with any replacement
        replaced = dict(item.split("=", 1) for item in args.replace)
        unknown = set(replaced) - set(copies) - set(WRITTEN)
        if unknown:
            raise CheckError(f"no view {sorted(unknown)}")
        if os.path.isdir(args.work):
            shutil.rmtree(args.work)
        views = os.path.join(args.work, "views")
        os.makedirs(os.path.join(views, "pll"))
        os.makedirs(os.path.join(views, "model"))
        for name in list(copies) + WRITTEN:
            source = os.path.abspath(replaced.get(name, os.path.join(args.views, name)))
            if not os.path.isfile(source):
                raise CheckError(f"no view {source}")
            os.symlink(source, os.path.join(views, name))

        for name, original in copies.items():
            original = os.path.normpath(original.format(layout=args.layout, constraints=args.constraints))
            if not os.path.isfile(original):
                raise CheckError(f"no {original}")
            results.item(sha256(os.path.join(views, name)) == sha256(original), f"copy/{name}", f"equal to {original}")

        def_info = read_def(os.path.join(args.layout, "final.def"))
        lef_pins = check_abstract(results, views, args.work, def_info)
        check_netlist(results, views, args.work, lef_pins, chain_lengths(os.path.join(args.layout, "scan_chains.tsv")))
        check_constraints(results, views, args.work)
        check_model_constraints(results, views, args.constraints)
        for corner in args.corners:
            load = compare_corner(results, corner, views, args.work, args.parasitics)
            print(f"note: {corner} outputs compared at {load:.3f} pF, the model's load point nearest "
                  f"{BOARD_LOAD_PF:.0f} pF", flush=True)
        check_gds(results, views, def_info)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        kind = "" if isinstance(error, CheckError) else f"{type(error).__name__}: "
        print(f"hand-off check: ERROR: {kind}{error}")
        return 2
    print(f"{results.count - results.failed} passed, {results.failed} failed")
    print(f"hand-off check: {'FAIL' if results.failed else 'PASS'}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
