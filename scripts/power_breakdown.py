#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import idle_power
from simulation import CheckError, kit_models, kit_path, require_files

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGE_COUNTER = os.path.join(REPOSITORY, "tb", "wewak_sram_edges.sv")
TCL_SCRIPT = os.path.join(REPOSITORY, "scripts", "power_breakdown.tcl")
CORNERS = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C"}
WINDOWS = ("capturing", "solve", "workload")
TOLERANCE = 0.005
ANALOG_PADS = ("pad_north_vdda", "pad_north_vssa")
SRAM_PORTS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": ("A", "B"), "RM_IHPSG13_1P_512x64_c2_bm_bist": ("A",)}
SRAM_KINDS = ("read", "write", "both", "idle", "stopped")
SRAM_NAMES = {"RM_IHPSG13_2P_512x32_c2_bm_bist": "flow SRAM", "RM_IHPSG13_1P_512x64_c2_bm_bist": "gradient SRAM"}
KINDS = ("registers", "logic", "clock network", "pads", "analog pads", "flow SRAM", "gradient SRAM", "PLL", "macros")

# units by name
UNIT_PATTERNS = (
    (r"^u_core\.u_solver\.lanes\[(\d+)\]\.", "lane {}"),
    (r"^u_core\.u_solver\.sequencer\.", "sequencer"),
    (r"^u_core\.u_solver\.framer\.", "framer"),
    (r"^u_core\.u_capture\.", "capture"),
    (r"^u_core\.u_fifo\.", "FIFO"),
    (r"^u_core\.u_ring\.", "ring"),
    (r"^u_core\.u_status\.", "status"),
    (r"^u_core\.u_clock_reset\.u_pll\.u_pll$", "PLL"),
    (r"^u_core\.u_clock_reset\.", "clock and reset"),
    (r"^(u_core\.g_scan_out|scan_lockup_)", "scan"),
    (r"^spare_", "spares"),
)
UNITS = (["capture", "FIFO"] + [f"lane {lane}" for lane in range(6)]
         + ["sequencer", "framer", "ring", "status", "clock and reset", "PLL", "scan", "spares", "pads",
            "analog pads", "clock trees", "unattributed"])
CLOCK_ROOTS = (("clk_core", None), ("clk_pix", "pix_clk"), ("clk_ring", "ring_clk"), ("flow_clk", "flow_clk"),
               ("ref", "ref_clk"))

# The bench ends on its own after the last field and the status reads. The
# workload's netlist run is given a window that closes this long after the
# RTL run's end, so that the bench rather than the window ends it.
WORKLOAD_MARGIN_NS = 100000.0
END_TOP = "wewak_workload_end_tb"
END_BENCH = """`timescale 1ns/1ps

module wewak_workload_end_tb;

  wewak_power_window_tb power ();

  final $display("WORKLOAD_END %0.3f", $realtime);

endmodule
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def workload_windows(lines, log_path, window_ns):
    values = idle_power.figures(lines)
    names = [name for pair in idle_power.WINDOWS.values() for name in pair]
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"the workload prints no FIGURE {', '.join(missing)} (log {log_path})")
    ends = [line.split() for line in lines if line.startswith("WORKLOAD_END")]
    if len(ends) != 1 or len(ends[0]) != 2:
        raise CheckError(f"the workload run prints no end time (log {log_path})")
    windows = {
        "capturing": [values["idle_start_ns"], values["idle_end_ns"]],
        "solve": [values["solve_start_ns"], values["solve_end_ns"]],
        "workload": [0.0, float(ends[0][1])],
    }
    for name, window in windows.items():
        if window_ns > 0.0:
            window[1] = min(window[1], window[0] + window_ns)
        if window[1] <= window[0]:
            raise CheckError(f"the {name} window from {window[0]:.0f} to {window[1]:.0f} ns is empty")
    return windows, float(ends[0][1])


def sram_edges(lines, log_path):
    """Edges of each SRAM port by enable state, as the bound counters print them at the run's end."""
    edges = {}
    for line in lines:
        if not line.startswith("SRAM_EDGES"):
            continue
        words = line.split()
        match = re.search(r"\.dut\.(.+)\.edges_[ab]\b", " ".join(words[4:]).replace("\\", ""))
        if not match or not words[1].isdigit() or not words[2].isdigit():
            raise CheckError(f"counter line not understood: {line} (log {log_path})")
        instance = match.group(1).replace(" ", "")
        port = edges.setdefault(instance, {}).setdefault(words[3], [0] * 8)
        port[int(words[1])] = int(words[2])
    return edges


def simulate(args, netlist, work):
    """Windows from the RTL run, then the activity and SRAM edges of each window on the netlist."""
    started = time.time()
    deadline = started + args.timeout
    bench_files = [os.path.join(args.sources, path) for path in idle_power.BENCH_FILES]
    others = ([os.path.join(args.sources, idle_power.PLL_MODEL)]
              + idle_power.cell_models(work, os.path.join(args.sources, idle_power.CLOCK_GATE_MODEL))
              + [path for path in kit_models() if "sg13g2_stdcell" not in path])
    rtl = sorted(glob.glob(os.path.join(args.sources, "rtl", "*.sv")))
    if not rtl:
        raise CheckError(f"no RTL in {os.path.join(args.sources, 'rtl')}")
    cases = [f"+cases={os.path.join(os.path.abspath(args.sources), 'tests', 'cases')}"]
    workload = shlex.split(args.run)
    if not workload:
        raise CheckError("no plusargs select the workload run")

    # windows from the workload on the RTL
    probe = os.path.join(work, "workload_end_tb.sv")
    with open(probe, "w") as handle:
        handle.write(END_BENCH)
    rtl_binary = idle_power.build(args.simulator, bench_files + rtl + others + [probe], work, "rtl",
                                  args.timeout, END_TOP)
    rtl_log = os.path.join(work, "rtl_workload.log")
    process, log = idle_power.start_run(rtl_binary, workload, cases, rtl_log)
    netlist_binary = idle_power.build(args.simulator, bench_files + [netlist] + others + [EDGE_COUNTER], work,
                                      "netlist", args.timeout)
    code, lines = idle_power.finish_run(process, log, rtl_log, deadline)
    if code != 0 or "BENCH PASS" not in lines:
        raise CheckError(f"the workload does not pass on the RTL (log {rtl_log})")
    windows, workload_end = workload_windows(lines, rtl_log, args.window_ns)
    windows = {name: windows[name] for name in args.windows}
    for name, (start, end) in windows.items():
        print(f"{name} window from {start:.0f} to {end:.0f} ns, {(end - start) / 1000:.1f} us")
    print(f"windows from the workload run {args.run} on the RTL, {time.time() - started:.0f} s")

    # activity of the windows on the netlist, side by side
    runs = {}
    for name, (start, end) in windows.items():
        saif = os.path.join(work, f"{name}_full.saif")
        closes = end + WORKLOAD_MARGIN_NS if end >= workload_end else end
        plusargs = [f"+activity_file={saif}", f"+activity_start_ns={start:.0f}", f"+activity_end_ns={closes:.0f}"]
        log_path = os.path.join(work, f"{name}_netlist.log")
        runs[name] = (idle_power.start_run(netlist_binary, workload, plusargs + cases, log_path), log_path, saif)
    activity = {}
    for name, ((process, log), log_path, saif) in runs.items():
        code, lines = idle_power.finish_run(process, log, log_path, deadline)
        start, end = windows[name]
        to_the_end = end >= workload_end
        if any(line.startswith("BENCH FAIL") for line in lines):
            raise CheckError(f"the workload fails on the netlist in the {name} run (log {log_path})")
        ended = "BENCH PASS" in lines if to_the_end else any(line.startswith("POWER WINDOW_END") for line in lines)
        if code != 0 or not ended:
            raise CheckError(f"the {name} window did not end on the netlist (log {log_path})")
        scoped = os.path.join(work, f"{name}.saif")
        duration = idle_power.scope_activity(saif, scoped, idle_power.SCOPE, round(start * 1000))
        expected = round((end - start) * 1000)
        if abs(duration - expected) > 1000:
            if not to_the_end or abs(duration - expected) > 0.001 * expected:
                raise CheckError(f"{saif} lasts {duration} ps, the {name} window {expected} ps")
            print(f"the workload ends {(duration - expected) / 1000:+.1f} ns from the RTL run's end on the netlist")
        windows[name][1] = start + duration / 1000.0
        os.remove(saif)
        activity[name] = {"saif": scoped, "window": windows[name], "edges": sram_edges(lines, log_path)}
    print(f"activity of {len(windows)} windows on the netlist, {time.time() - started:.0f} s")
    return activity


def unit_of_name(name):
    for pattern, unit in UNIT_PATTERNS:
        match = re.search(pattern, name)
        if match:
            return unit.format(*match.groups())
    return ""


class Netlist:
    """Leaf instances, their pins and nets, as the power session wrote them."""

    def __init__(self, path):
        self.master = {}
        self.kinds = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "I" and len(words) == 4:
                    name = words[1].replace("\\", "")
                    self.master[name] = words[2]
                    self.kinds[name] = set(filter(None, words[3].split(",")))
                    self.pins[name] = []
                elif words[0] == "P" and len(words) == 6 and name is not None:
                    pin, direction, net, register_clock, clock = words[1:]
                    net = net.replace("\\", "")
                    self.pins[name].append((pin, direction, net, register_clock == "1"))
                    if net == "-":
                        continue
                    if direction in ("output", "bidirect"):
                        self.drivers.setdefault(net, []).append((name, pin))
                    if direction in ("input", "bidirect"):
                        self.loads.setdefault(net, []).append((name, pin, register_clock == "1", clock == "1"))
                else:
                    raise CheckError(f"connectivity line not understood: {line.strip()} ({path})")
        if not self.master:
            raise CheckError(f"no instances in {path}")

    def outputs(self, name):
        return [net for pin, direction, net, clock in self.pins[name] if direction == "output" and net != "-"]

    def inputs(self, name):
        return [net for pin, direction, net, clock in self.pins[name] if direction == "input" and net != "-"]

    def pin_net(self, name, wanted):
        return next((net for pin, direction, net, clock in self.pins[name] if pin == wanted and net != "-"), None)

    def is_register(self, name):
        kinds = self.kinds[name]
        if kinds & {"memory", "macro", "clock_gate", "pad", "unmodelled"}:
            return False
        return any(clock for pin, direction, net, clock in self.pins[name] if direction == "input")

    def is_sink(self, name, register_clock):
        """A pin that ends a clock tree: a register's or macro's clock pin."""
        return register_clock and not ({"clock_gate", "buffer", "inverter"} & self.kinds[name])

    def pad_of_port(self, port):
        connected = [entry[0] for entry in self.loads.get(port, []) + self.drivers.get(port, [])]
        return next((name for name in connected if "pad" in self.kinds[name]), None)


def clock_network(netlist):
    """Cells between each clock root and the register and macro clock pins, with the gate they sit behind.

    Each root's net is followed forward through any cell other than a register, macro or pad, and
    only the cells from which a clock pin can be reached are kept. Roots are taken in turn, so a
    test clock mux belongs to the functional clock that reaches it first. flow_clk leaves the core
    as data, so its tree is the chain of buffers from the divider's register to its pad.
    """
    network = {}
    for clock, port in CLOCK_ROOTS:
        if clock == "flow_clk":
            pad = netlist.pad_of_port(port)
            net = netlist.pin_net(pad, "c2p") if pad else None
            chain = []
            while net:
                driver = next(iter(netlist.drivers.get(net, [])), None)
                if driver is None:
                    net = None
                elif {"buffer", "inverter"} & netlist.kinds[driver[0]]:
                    chain.append(driver[0])
                    net = next(iter(netlist.inputs(driver[0])), None)
                else:
                    break
            if not net or not netlist.is_register(driver[0]):
                raise CheckError(f"no register drives the pad of {port} through buffers")
            for name in chain:
                network[name] = (clock, None)
            continue
        if clock == "clk_core":
            pll = next((name for name in netlist.master if "macro" in netlist.kinds[name]), None)
            root = netlist.pin_net(pll, "CLK") if pll else None
        else:
            pad = netlist.pad_of_port(port)
            root = netlist.pin_net(pad, "p2c") if pad else None
        if root is None:
            raise CheckError(f"no root of {clock} found in the netlist")

        reached = {}
        frontier = [(root, None)]
        while frontier:
            following = []
            for net, gate in frontier:
                for name, pin, _register_clock, clock_pin in netlist.loads.get(net, []):
                    kinds = netlist.kinds[name]
                    if name in reached or name in network or netlist.is_register(name) \
                            or kinds & {"memory", "macro", "pad", "unmodelled"}:
                        continue
                    if "clock_gate" in kinds and not clock_pin:
                        continue
                    reached[name] = gate
                    behind = name if "clock_gate" in kinds else gate
                    following += [(output, behind) for output in netlist.outputs(name)]
            frontier = following

        # keep the cells that lead to a clock pin or to a tree already kept
        leads = set()
        changed = True
        while changed:
            changed = False
            for name in reached:
                if name in leads:
                    continue
                for net in netlist.outputs(name):
                    if any(netlist.is_sink(load, register_clock) or load in network or load in leads
                           for load, pin, register_clock, _clock_pin in netlist.loads.get(net, [])):
                        leads.add(name)
                        changed = True
                        break
        for name, gate in reached.items():
            if name in leads:
                network[name] = (clock, gate)
    return network


def group_cells(netlist):
    """Unit and kind of every instance."""
    network = clock_network(netlist)
    unit = {}
    for name in netlist.master:
        kinds = netlist.kinds[name]
        if name in ANALOG_PADS:
            unit[name] = "analog pads"
        elif "pad" in kinds:
            unit[name] = "pads"
        elif name in network:
            unit[name] = "clock trees"
        else:
            unit[name] = unit_of_name(name)
    named = {name for name, found in unit.items() if found and found not in ("pads", "analog pads", "clock trees")}
    # clock gates that keep their unit's name still mark the logic of their enables
    terminals = named | {name for name in network if unit_of_name(name)}

    def owner(name):
        return unit_of_name(name) if name in network else unit[name]

    base = dict(unit)

    def reach(name, forward):
        seen = {name}
        frontier = [name]
        found = {}
        while frontier:
            following = []
            for current in frontier:
                nets = netlist.outputs(current) if forward else netlist.inputs(current)
                # an antenna diode has no output, so the loads beside it on its net are taken
                if forward and current == name and not nets:
                    nets = netlist.inputs(current)
                for net in nets:
                    others = netlist.loads.get(net, []) if forward else netlist.drivers.get(net, [])
                    for other in (entry[0] for entry in others):
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in terminals:
                            found[other] = owner(other)
                        elif not base[other] and other not in network:
                            following.append(other)
            frontier = following
        counts = {}
        for found_unit in found.values():
            counts[found_unit] = counts.get(found_unit, 0) + 1
        return min(counts, key=lambda key: (-counts[key], key)) if counts else ""

    # unnamed logic: the registers that its outputs reach, else those that drive it
    unnamed = [name for name, found in unit.items() if not found]
    decided = {name: reach(name, True) for name in unnamed}
    for name in unnamed:
        unit[name] = decided[name] or reach(name, False) or "unattributed"

    kind = {}
    for name in netlist.master:
        kinds = netlist.kinds[name]
        master = netlist.master[name]
        if name in ANALOG_PADS:
            kind[name] = "analog pads"
        elif "pad" in kinds:
            kind[name] = "pads"
        elif "memory" in kinds:
            kind[name] = SRAM_NAMES.get(master, master)
        elif "macro" in kinds:
            kind[name] = "PLL" if unit[name] == "PLL" else "macros"
        elif name in network:
            kind[name] = "clock network"
        elif netlist.is_register(name):
            kind[name] = "registers"
        else:
            kind[name] = "logic"
    return unit, kind, network


def liberty_block(text, start):
    """Text of the group whose opening brace follows position start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced braces in a Liberty file")


def when_holds(condition, values):
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", condition)) - set(values)
    if names or re.search(r"[^A-Za-z0-9_!&|*+()\s]", condition):
        raise CheckError(f"when-condition '{condition}' not understood")
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: str(values[match.group(0)]), condition)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}})


def sram_energies(master, corner):
    """Energy in pJ of one clock cycle of each port, by state (memory, write, read enable)."""
    path = kit_path("sg13g2_sram", "lib", f"{master}_{corner}.lib")
    require_files([path])
    with open(path) as handle:
        text = handle.read()
    energies = {}
    for port in SRAM_PORTS[master]:
        match = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)", text)
        if not match:
            raise CheckError(f"no pin {port}_CLK in {path}")
        block = liberty_block(text, match.end())
        groups = []
        for group in re.finditer(r"internal_power\s*\(\s*\)", block):
            body = liberty_block(block, group.end())
            when = re.search(r'when\s*:\s*"([^"]*)"', body)
            parts = [re.search(rf'{edge}_power\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"?\s*([-0-9.eE+]+)', body)
                     for edge in ("rise", "fall")]
            if not when or not all(parts):
                raise CheckError(f"internal power of {port}_CLK not understood in {path}")
            groups.append((when.group(1), sum(float(part.group(1)) for part in parts)))
        energies[port] = []
        for state in range(8):
            values = {f"{port}_MEN": state >> 2 & 1, f"{port}_WEN": state >> 1 & 1, f"{port}_REN": state & 1}
            matched = [energy for when, energy in groups if when_holds(when, values)]
            if len(matched) != 1:
                raise CheckError(f"{len(matched)} internal power groups of {port}_CLK hold in state "
                                 f"{values} in {path}")
            energies[port].append(matched[0])
    return energies


def access_kind(state):
    memory, write, read = state >> 2 & 1, state >> 1 & 1, state & 1
    if memory and write and read:
        return "both"
    if memory and write:
        return "write"
    if memory and read:
        return "read"
    return "idle"


def clock_pin_energy(corner, cell="sg13g2_sdfrbpq_1", slew_ns=0.1):
    """Energy in pJ of a clock cycle at the register's clock pin: lowest and highest over the when-conditions,
    and that of the group without a condition."""
    path = kit_path("sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
    require_files([path])
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', text)
    if not match:
        raise CheckError(f"no cell {cell} in {path}")
    block = liberty_block(text, match.end())
    match = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', block)
    if not match:
        raise CheckError(f"no pin CLK of {cell} in {path}")
    block = liberty_block(block, match.end())
    energies = []
    default = 0.0
    for group in re.finditer(r"internal_power\s*\(\s*\)", block):
        body = liberty_block(block, group.end())
        conditional = re.search(r"\bwhen\s*:", body) is not None
        energy = 0.0
        for edge in ("rise", "fall"):
            table = re.search(rf'{edge}_power\s*\([^)]*\)\s*\{{(.*?)\}}', body, re.S)
            if not table:
                continue
            numbers = [[float(value) for value in re.findall(r"[-0-9.eE+]+", found)]
                       for found in re.findall(r'(?:index_1|values)\s*\(([^;]*)\)', table.group(1))]
            if len(numbers) == 1:
                energy += numbers[0][0]
                continue
            index, values = numbers
            lower = max([position for position, point in enumerate(index) if point <= slew_ns] or [0])
            upper = min(lower + 1, len(index) - 1)
            span = index[upper] - index[lower]
            weight = (slew_ns - index[lower]) / span if span > 0 else 0.0
            energy += values[lower] + weight * (values[upper] - values[lower])
        if conditional:
            energies.append(energy)
        else:
            default = energy
    if not energies:
        raise CheckError(f"no internal power on the clock pin of {cell} in {path}")
    return min(energies), max(energies), default


def read_session(log_path, corner):
    """Totals, annotation, SRAM pins and the instance table of one power session."""
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    groups, _leakage, annotated, unannotated, _parasitics = idle_power.read_power(lines, log_path, CORNERS[corner])
    pins = {}
    for line in lines:
        if not line.startswith("POWER SRAM_PIN"):
            continue
        words = line.split()
        if len(words) == 5 and words[4] == "open":
            pins[words[2].replace("\\", ""), words[3]] = None
        elif len(words) == 8:
            pins[words[2].replace("\\", ""), words[3]] = (float(words[5]), float(words[6]), words[7])
        else:
            raise CheckError(f"SRAM pin line not understood: {line} (log {log_path})")
    return groups["Total"], annotated, unannotated, pins


def read_instances(path):
    power = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise CheckError(f"instance line not understood: {line.strip()} ({path})")
            try:
                power[words[0].replace("\\", "")] = (words[1], *[float(value) for value in words[2:]])
            except ValueError:
                raise CheckError(f"instance line not understood: {line.strip()} ({path})")
    if not power:
        raise CheckError(f"no instances in {path}")
    return power


def rst_table(headers, rows, numeric_from=1):
    """Plain-text table in reStructuredText's simple form."""
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if column >= numeric_from else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def power_sessions(args, netlist, spef, work, activity):
    """One power session per window and corner, at most args.sessions at once."""
    jobs = []
    for name in activity:
        for corner in CORNERS:
            jobs.append((corner, name))
    connectivity = os.path.join(work, "connectivity.tsv")
    started = time.time()
    deadline = started + args.timeout
    running = []
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < max(1, args.sessions):
            corner, name = pending.pop(0)
            instances = os.path.join(work, f"{name}_{corner}_instances.raw")
            environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_SAIF=activity[name]["saif"],
                               POWER_SCOPE="dut", POWER_CORNER=corner, POWER_INSTANCES=instances,
                               POWER_SOURCES=os.path.abspath(args.sources),
                               LAYOUT_SDC_FUNC=os.path.join(os.path.abspath(args.sources), "constraints", "wewak_func.sdc"),
                               LAYOUT_PLL_LEF=os.path.join(os.path.abspath(args.sources), "views", "pll", "wewak_pll.lef"),
                               POWER_CONNECTIVITY=connectivity if (corner, name) == jobs[0] else "")
            log_path = os.path.join(work, f"{name}_power_{corner}.log")
            command = ["openroad", "-no_splash", "-threads", "1", "-exit", TCL_SCRIPT]
            log = open(log_path, "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=REPOSITORY)
            idle_power.children.append(process)
            running.append((process, log, log_path, corner, name, instances))
        time.sleep(2)
        for entry in list(running):
            process, log, log_path, corner, name, instances = entry
            if process.poll() is None:
                if time.time() > deadline:
                    raise CheckError(f"power session still running at its time limit (log {log_path})")
                continue
            log.close()
            running.remove(entry)
            if process.returncode != 0:
                raise CheckError(f"power of the {name} window at {CORNERS[corner]} failed (log {log_path})")
            total, annotated, unannotated, pins = read_session(log_path, corner)
            results[corner, name] = (total, annotated, unannotated, pins, read_instances(instances), log_path)
    print(f"{len(jobs)} power sessions, {time.time() - started:.0f} s")
    return results, connectivity


def check_srams(netlist, activity, results, period_ns):
    """Every SRAM port has its counts, a connected clock pin, and as many edges as the SAIF has rising toggles."""
    srams = sorted(name for name in netlist.master if "memory" in netlist.kinds[name])
    if not srams:
        raise CheckError("no SRAM in the netlist")
    for name in srams:
        master = netlist.master[name]
        if master not in SRAM_PORTS:
            raise CheckError(f"SRAM {name} is a {master}, which the counter is not bound to")
        for port in SRAM_PORTS[master]:
            for (corner, window), (_total, _annotated, _unannotated, pins, _table, log_path) in results.items():
                if (name, f"{port}_CLK") not in pins:
                    raise CheckError(f"the power session gives no clock pin {port}_CLK of {name} (log {log_path})")
                if pins[name, f"{port}_CLK"] is None:
                    raise CheckError(f"the clock pin {port}_CLK of {name} is open in the netlist, so the access "
                                     f"counts of its port {port} are missing")
                edges = activity[window]["edges"].get(name, {}).get(port)
                if edges is None:
                    raise CheckError(f"the {window} run counted no edges on port {port} of {name}")
                density, _duty, origin = pins[name, f"{port}_CLK"]
                start, end = activity[window]["window"]
                rising = density * (end - start) * 1e-9 / 2
                if origin != "saif" or abs(sum(edges) - rising) > 1 + 1e-5 * rising:
                    raise CheckError(f"{sum(edges)} counted edges on {port}_CLK of {name} in the {window} window, "
                                     f"against {rising:.0f} rising edges from its {origin} activity (log {log_path})")
                if sum(edges) > (end - start) / period_ns + 1:
                    raise CheckError(f"{sum(edges)} edges on {port}_CLK of {name} in the {window} window, more "
                                     f"than clk_core gives at {period_ns:g} ns")
    return srams


def breakdown(args, netlist_path, spef, work, activity, started):
    results, connectivity = power_sessions(args, netlist_path, spef, work, activity)
    netlist = Netlist(connectivity)
    unit, kind, network = group_cells(netlist)
    srams = check_srams(netlist, activity, results, args.core_period_ns)
    energies = {corner: {master: sram_energies(master, corner_name) for master in SRAM_PORTS}
                for corner, corner_name in CORNERS.items()}
    registers = {name for name in netlist.master if kind[name] == "registers"}
    masters = {}
    for name in registers:
        masters[netlist.master[name]] = masters.get(netlist.master[name], 0) + 1

    report = []
    summary = []
    out = report.append
    out("Power by unit and group")
    out("=======================")
    out("")
    out(f"Netlist {args.netlist}, parasitics {args.spef}, sources {args.sources}, run {args.run}.")
    out(f"{len(netlist.master)} leaf instances, {len(registers)} registers "
        f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items(), key=lambda item: -item[1]))}), "
        f"{len(network)} clock network cells, {len(srams)} SRAMs.")
    for corner, corner_name in CORNERS.items():
        low, high, default = clock_pin_energy(corner_name)
        out(f"Clock pin of sg13g2_sdfrbpq_1 at {corner_name} and a 0.1 ns slew: {low:.4f} to {high:.4f} pJ a "
            f"cycle by when-condition ({low * 115.2:.2f} to {high * 115.2:.2f} uW at 115.2 MHz), and {default:.4f} pJ "
            f"({default * 115.2:.2f} uW) in the group without a condition.")
    out("")

    for window in activity:
        start, end = activity[window]["window"]
        seconds = (end - start) * 1e-9
        out(f"{window[0].upper()}{window[1:]} window")
        out("-" * len(f"{window} window"))
        out("")
        out(f"From {start:.0f} to {end:.0f} ns ({(end - start) / 1000:.1f} us).")
        out("")

        # edges of each SRAM port
        rows = []
        for name in srams:
            for port in SRAM_PORTS[netlist.master[name]]:
                edges = activity[window]["edges"][name][port]
                counted = {kind_name: 0 for kind_name in SRAM_KINDS}
                for state in range(8):
                    counted[access_kind(state)] += edges[state]
                counted["stopped"] = max(0, round((end - start) / args.core_period_ns) - sum(edges))
                rows.append([name.replace("u_core.u_solver.", ""), port] + [counted[kind_name] for kind_name in SRAM_KINDS])
        out("Clock edges of each SRAM port by its enables (stopped: clk_core cycles without an edge):")
        out("")
        out(rst_table(["SRAM", "port"] + list(SRAM_KINDS), rows, 2))
        out("")

        for corner, corner_name in CORNERS.items():
            total, annotated, unannotated, pins, table, log_path = results[corner, window]
            missing = set(netlist.master) ^ set(table)
            if missing:
                raise CheckError(f"{len(missing)} instances differ between the power table and the netlist, "
                                 f"such as {sorted(missing)[0]} (log {log_path})")
            summed = sum(row[4] for row in table.values())
            if total <= 0.0 or abs(summed - total) > TOLERANCE * total:
                raise CheckError(f"the instances of the {window} window at {corner_name} add up to {mw(summed)} mW, "
                                 f"report_power gives {mw(total)} mW (log {log_path})")
            share = annotated / max(1, annotated + unannotated)
            if share < idle_power.MIN_ANNOTATED:
                raise CheckError(f"activity reaches {share:.1%} of the pins in the {window} window at {corner_name} "
                                 f"(log {log_path})")
            analog = sum(table[name][4] for name in ANALOG_PADS if name in table)
            without = summed - analog

            tsv = os.path.join(work, f"{window}_{corner_name}.tsv")
            with open(tsv, "w") as handle:
                handle.write("instance\tmaster\tunit\tkind\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
                for name in sorted(table):
                    clock = network[name][0] if name in network else ""
                    handle.write("\t".join([name, table[name][0], unit[name], kind[name], clock]
                                           + [f"{value:.6e}" for value in table[name][1:]]) + "\n")

            title = f"{window} window at {corner_name}"
            out(title[0].upper() + title[1:])
            out("~" * len(title))
            out("")
            out(f"report_power gives {mw(total)} mW and the instances add up to {mw(summed)} mW "
                f"({(summed - total) / total:+.3%}); activity reaches {share:.1%} of the pins. The analog pads "
                f"({', '.join(ANALOG_PADS)}) take {mw(analog)} mW, which leaves {mw(without)} mW. Shares below are "
                f"of that figure.")
            out("")

            # by unit
            sums = {}
            for name, row in table.items():
                entry = sums.setdefault(unit[name], [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                entry[2:6] = [entry[2 + index] + row[1 + index] for index in range(4)]
                if name in registers:
                    entry[1] += 1
                    entry[6] += row[4]
            rows = []
            for found in UNITS + sorted(set(sums) - set(UNITS)):
                if found not in sums:
                    continue
                cells, count, internal, switching, leakage, power, register_power = sums[found]
                rows.append([found, cells, count, mw(internal), mw(switching), mw(leakage), mw(power),
                             f"{power / without:.1%}" if without > 0 else "-",
                             mw(register_power) if count else "-",
                             f"{register_power / count * 1e6:.2f}" if count else "-"])
            totals = [sum(entry[index] for entry in sums.values()) for index in range(7)]
            rows.append(["total", totals[0], totals[1]] + [mw(value) for value in totals[2:6]] + ["", mw(totals[6]),
                        f"{totals[6] / max(1, totals[1]) * 1e6:.2f}"])
            analog_rows = [table[name] for name in ANALOG_PADS if name in table]
            rows.append(["total without analog pads", totals[0] - len(analog_rows), totals[1]]
                        + [mw(totals[2 + index] - sum(row[1 + index] for row in analog_rows)) for index in range(4)]
                        + ["100.0%", mw(totals[6]), f"{totals[6] / max(1, totals[1]) * 1e6:.2f}"])
            out("Power by unit in mW, with the registers (flip-flops and latches) of each unit:")
            out("")
            out(rst_table(["unit", "cells", "registers", "internal", "switching", "leakage", "total", "share",
                           "registers mW", "uW a register"], rows))
            out("")

            # by group
            sums = {}
            for name, row in table.items():
                entry = sums.setdefault(kind[name], [0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                entry[1:] = [entry[1 + index] + row[1 + index] for index in range(4)]
            rows = [[found, sums[found][0]] + [mw(value) for value in sums[found][1:]]
                    + [f"{sums[found][4] / without:.1%}" if without > 0 else "-"]
                    for found in KINDS if found in sums]
            totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
            rows.append(["total", totals[0]] + [mw(value) for value in totals[1:]] + [""])
            rows.append(["total without analog pads", totals[0] - len(analog_rows)]
                        + [mw(totals[1 + index] - sum(row[1 + index] for row in analog_rows)) for index in range(4)]
                        + ["100.0%"])
            out("Power by group in mW:")
            out("")
            out(rst_table(["group", "cells", "internal", "switching", "leakage", "total", "share"], rows))
            out("")

            # clock trees
            parts = {}
            for name, (clock, gate) in network.items():
                if gate is None:
                    part = "above the gates, gates included"
                else:
                    part = f"behind the gates of {unit_of_name(gate) or 'no unit'}"
                entry = parts.setdefault((clock, part), [0, 0.0])
                entry[0] += 1
                entry[1] += table[name][4]
            trees = sum(entry[1] for entry in parts.values())
            rows = []
            for clock, _port in CLOCK_ROOTS:
                for (found, part), (cells, power) in sorted(parts.items(), key=lambda item: item[0][1]):
                    if found == clock:
                        rows.append([clock, part, cells, mw(power), f"{power / trees:.1%}" if trees > 0 else "-",
                                     f"{power / without:.2%}" if without > 0 else "-"])
            rows.append(["total", "", len(network), mw(trees), "100.0%", f"{trees / without:.2%}" if without > 0 else "-"])
            out("Clock trees in mW, by clock and by the gates they sit behind:")
            out("")
            out(rst_table(["clock", "part", "cells", "total", "of the trees", "of the total"], rows, 2))
            out("")

            # SRAM access kinds
            rows = []
            comparison = []
            counted_all = 0.0
            weighted_all = 0.0
            for master, label in SRAM_NAMES.items():
                instances = [name for name in srams if netlist.master[name] == master]
                counted_total = 0.0
                weighted_total = 0.0
                for port in SRAM_PORTS[master]:
                    energy = energies[corner][master][port]
                    by_kind = {kind_name: [0, 0.0] for kind_name in SRAM_KINDS}
                    for name in instances:
                        edges = activity[window]["edges"][name][port]
                        for state in range(8):
                            by_kind[access_kind(state)][0] += edges[state]
                            by_kind[access_kind(state)][1] += edges[state] * energy[state]
                        density, _duty, _origin = pins[name, f"{port}_CLK"]
                        duties = [pins[name, f"{port}_{pin}"][1] if pins.get((name, f"{port}_{pin}")) else 0.0
                                  for pin in ("MEN", "WEN", "REN")]
                        weights = [1.0] * 8
                        for state in range(8):
                            for bit, duty in enumerate(duties):
                                weights[state] *= duty if state >> (2 - bit) & 1 else 1.0 - duty
                        weighted_total += density / 2 * sum(weight * value for weight, value in zip(weights, energy)) * 1e-12
                    for kind_name in SRAM_KINDS:
                        count, picojoules = by_kind[kind_name]
                        if kind_name == "stopped":
                            count = sum(max(0, round((end - start) / args.core_period_ns)
                                              - sum(activity[window]["edges"][name][port])) for name in instances)
                        counted_total += picojoules * 1e-12 / seconds
                        rows.append([label, port, kind_name, count, f"{picojoules / count:.2f}" if count and picojoules else "0",
                                     mw(picojoules * 1e-12 / seconds)])
                counted_all += counted_total
                weighted_all += weighted_total
                internal = sum(table[name][1] for name in instances)
                power = sum(table[name][4] for name in instances)
                comparison.append([label, len(instances), mw(counted_total), mw(weighted_total),
                                   f"{(weighted_total - counted_total) / counted_total:+.1%}" if counted_total > 0 else "-",
                                   mw(internal), mw(power)])
            out("SRAM clock edges by access kind, with the energy that Liberty states for each (A_CLK and B_CLK "
                "internal power by when-condition), over the window:")
            out("")
            out(rst_table(["SRAM", "port", "kind", "edges", "pJ an edge", "mW"], rows, 3))
            out("")
            out("Clock pin power from the counted edges, and as the timer weighs the when-conditions with the "
                "enables taken as independent, beside the timer's internal and total power of the SRAMs (mW):")
            out("")
            out(rst_table(["SRAM", "instances", "counted", "independent enables", "difference", "internal", "total"],
                          comparison))
            out("")
            out(f"With the SRAM clock pins from the counted edges in place of the timer's weighting, the window "
                f"takes {mw(summed - weighted_all + counted_all)} mW, or {mw(without - weighted_all + counted_all)} mW "
                f"without the analog pads.")
            out("")

            # top ten
            ranked = sorted(table, key=lambda name: -table[name][4])[:10]
            rows = [[name, table[name][0], unit[name], mw(table[name][4]),
                     f"{table[name][4] / without:.1%}" if without > 0 else "-"] for name in ranked]
            out("Ten largest consumers:")
            out("")
            out(rst_table(["instance", "master", "unit", "mW", "share"], rows, 3))
            out("")
            summary.append(f"{window:9} {corner_name:16} {mw(summed):>8} mW, {mw(without):>8} mW without the analog "
                           f"pads, report_power {(total - summed) / summed:+.3%}")

    path = os.path.join(work, "power_breakdown.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in summary:
        print(line)
    print(f"report {path}, instance tables {work}/<window>_<corner>.tsv")
    print(f"power breakdown: done in {time.time() - started:.0f} s")
    return 0


def reusable(stamp_path, stamp):
    """Activity of an earlier run with the same netlist, sources, run and windows, or None."""
    if not os.path.isfile(stamp_path):
        print("no earlier activity in the work folder, so the netlist is simulated")
        return None
    with open(stamp_path) as handle:
        earlier = json.load(handle)
    for key, value in stamp.items():
        if earlier.get(key) != value:
            print(f"the earlier activity differs in {key}, so the netlist is simulated again")
            return None
    if not all(os.path.isfile(entry["saif"]) for entry in earlier["activity"].values()):
        print("a SAIF of the earlier activity is missing, so the netlist is simulated again")
        return None
    print(f"activity of the earlier run, simulated in {earlier['seconds']:.0f} s, is reused")
    return earlier["activity"]


def main():
    parser = argparse.ArgumentParser(description="Power of a routed netlist by unit and by group, per window and corner.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics of the netlist")
    parser.add_argument("--simulator", required=True, help="build command with {top}, {files}, {dir} and {binary}")
    parser.add_argument("--sources", default=".", help="folder with the rtl/, tb/, views/, constraints/ and tests/cases")
    parser.add_argument("--work", default="build/power_breakdown")
    parser.add_argument("--windows", default=",".join(WINDOWS), help="comma-separated subset of " + ", ".join(WINDOWS))
    parser.add_argument("--window-ns", type=float, default=0.0, help="longest window, from the start of each")
    parser.add_argument("--run", default="+test=workload", help="plusargs that select the workload run")
    parser.add_argument("--core-period-ns", type=float, default=8.68,
                        help="clk_core period, against which stopped SRAM clocks are counted")
    parser.add_argument("--sessions", type=int, default=4, help="power sessions at once, one thread each")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the activity of an earlier run in the work folder where netlist and windows match")
    parser.add_argument("--timeout", type=int, default=10800)
    args = parser.parse_args()

    try:
        args.windows = [name.strip() for name in args.windows.split(",") if name.strip()]
        unknown = [name for name in args.windows if name not in WINDOWS]
        if unknown or not args.windows:
            raise CheckError(f"no window named {', '.join(unknown) or 'at all'}; the windows are {', '.join(WINDOWS)}")
        require_files([args.netlist, args.spef, TCL_SCRIPT, EDGE_COUNTER])
        if not os.path.isdir(args.sources):
            raise CheckError(f"no sources folder {args.sources}")
        started = time.time()
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        # The layout may be rebuilt during the run, so every step reads one copy of it.
        inputs = os.path.join(work, "inputs")
        os.makedirs(inputs, exist_ok=True)
        netlist, spef = [shutil.copy(path, inputs) for path in (args.netlist, args.spef)]

        stamp = {"netlist": sha256(netlist), "counter": sha256(EDGE_COUNTER), "sources": os.path.abspath(args.sources),
                 "run": args.run, "window_ns": args.window_ns, "windows": args.windows}
        stamp_path = os.path.join(work, "activity.json")
        activity = reusable(stamp_path, stamp) if args.reuse_activity else None
        if activity is None:
            if os.path.isfile(stamp_path):
                os.remove(stamp_path)
            activity = simulate(args, netlist, work)
            with open(stamp_path, "w") as handle:
                json.dump(dict(stamp, activity=activity, seconds=time.time() - started), handle, indent=1)

        return breakdown(args, netlist, spef, work, activity, started)
    except (CheckError, OSError) as error:
        for process in idle_power.children:
            if process.poll() is None:
                process.kill()
        print(f"power breakdown: ERROR: {error}")
        return 2


if __name__ == "__main__":
    # a crash must read as a check that could not run
    try:
        sys.exit(main())
    except Exception as error:
        for process in idle_power.children:
            if process.poll() is None:
                process.kill()
        print(f"power breakdown: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
