#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
IR_NETS = ("VDD", "VSS", "VDDA", "VSSA")
# the idle-power check's corners, and the groups of standard-cell power that its ratio takes
IDLE_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C")
IDLE_WINDOWS = ("idle", "solve")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
INTERFACES = (
    ("sensor", re.compile(r"pix_(data\[\d+\]|lval|fval)$")),
    ("flow", re.compile(r"flow_(data\[\d+\]|valid|sof)$")),
    ("ring", re.compile(r"ring_(en|in|out|irq)$")),
    ("reset", re.compile(r"rst_n$")),
    ("test", re.compile(r"(scan_en|test_mode)$")),
    ("pll", re.compile(r"pll_lock$")),
)


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"no {path}")
    return path


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(need(source), target)


def check_items(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise ReportError(f"the sign-off run has no check {name}")
    return check


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        raise ReportError(f"the sign-off run has no figure {name}")
    return value


# the run and the layout that it judged
def run_summary(report, run_dir, layout_def, output):
    digest = sha256(layout_def)
    read = [path for path, value in report["inputs"].items() if path.endswith(".def") and value == digest]
    if not read:
        raise ReportError(f"the sign-off run in {run_dir} read no DEF equal to {layout_def}")
    lines = [
        f"sign-off run: {run_dir}",
        f"verdict: {report['verdict']}",
        f"layout: {layout_def} (sha256 {digest[:16]}), read by the run as {read[0]}",
        f"checks not run: {', '.join(report['not_run']) or 'none'}",
        "",
        f"{'check':14} {'status':8} seconds",
    ]
    for name, check in report["checks"].items():
        lines.append(f"{name:14} {check['status']:8} {check['seconds']:.0f}")
    write(os.path.join(output, "signoff_run.txt"), lines)


# worst slack of each path group in the sign-off's path reports
def group_slacks(path):
    slacks = {}
    group = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"Path Group:\s+(\S.*)$", line)
            if match:
                group = match.group(1).strip()
                continue
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match and group is not None:
                slacks[group] = min(slacks.get(group, float("inf")), float(match.group(1)))
                group = None
    if not slacks:
        raise ReportError(f"{path} holds no path")
    return slacks


def timing(report, run_dir, output):
    lines = ["worst setup and hold slack in ns by mode, corner and path group, from the sign-off's path",
             "reports beside this file (the five worst paths of each group)", ""]
    lines.append(f"{'mode':6} {'corner':16} {'group':14} {'setup':>9} {'hold':>9}")
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(run_dir, "timing", mode, corner)
            slacks = {}
            for check in ("setup", "hold"):
                source = os.path.join(folder, f"{check}.rpt")
                slacks[check] = group_slacks(source)
                copy(source, os.path.join(output, "timing", f"{mode}_{corner}_{check}.rpt"))
            for group in sorted(set(slacks["setup"]) | set(slacks["hold"])):
                values = [f"{slacks[check][group]:9.3f}" if group in slacks[check] else f"{'-':>9}"
                          for check in ("setup", "hold")]
                lines.append(f"{mode:6} {corner:16} {group:14} {values[0]} {values[1]}")
    lines += ["", "the sign-off's worst path of each check:"]
    for item in check_items(report, "slack")["items"]:
        lines.append(f"{item['status']:5} {item['name']}: {item['text']}")
    write(os.path.join(output, "timing.txt"), lines)


def sta_table(run_dir, mode, corner):
    path = need(os.path.join(run_dir, "timing", mode, corner, "sta.tsv"))
    ports, slacks, sinks = {}, [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) >= 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack" and len(fields) >= 7:
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 4:
                sinks.setdefault(fields[1], []).append(float(fields[3]))
    if not ports or not slacks:
        raise ReportError(f"{path} holds no ports or no slacks")
    return ports, slacks, sinks


# port budgets: the worst slack of the paths that start or end at each port
def interfaces(report, run_dir, output):
    lines = ["slack in ns of the port paths at each interface, against the port budgets of each mode's",
             "constraints; a port shows only where some endpoint's worst path starts or ends at it", ""]
    lines.append(f"{'mode':6} {'corner':16} {'interface':9} {'port':13} {'check':14} {'slack':>9}  other end")
    for mode in MODES:
        for corner in CORNERS:
            ports, slacks, _sinks = sta_table(run_dir, mode, corner)
            worst = {}
            for _delay, kind, slack, end, start in slacks:
                for port in (end, start):
                    if port in ports:
                        key = (port, kind)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, start if port == end else end)
            for interface, pattern in INTERFACES:
                for (port, kind), (slack, other) in sorted(worst.items()):
                    if pattern.match(port):
                        lines.append(f"{mode:6} {corner:16} {interface:9} {port:13} {kind:14} {slack:9.3f}  {other}")
    lines += ["", "skew of the registers at the ports of each clock, from the sign-off's clocks check:"]
    for item in check_items(report, "clocks")["items"]:
        if item["name"].startswith("port_skew"):
            lines.append(f"{item['status']:5} {item['name']}: {item['text']}")
    write(os.path.join(output, "interfaces.txt"), lines)


# insertion delay and skew of each tree, over the latencies of its sinks
def clock_trees(report, run_dir, output):
    lines = ["insertion delay and skew in ns of each clock tree, over the clock latencies that the sign-off",
             "lists for the sinks of the tree", ""]
    lines.append(f"{'mode':6} {'corner':16} {'clock':9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for mode in MODES:
        for corner in CORNERS:
            _ports, _slacks, sinks = sta_table(run_dir, mode, corner)
            if not sinks:
                raise ReportError(f"the sign-off's timing of {mode} at {corner} lists no clock sinks")
            for clock, latencies in sorted(sinks.items()):
                mean = sum(latencies) / len(latencies)
                lines.append(f"{mode:6} {corner:16} {clock:9} {len(latencies):6} {min(latencies):7.3f} "
                             f"{mean:7.3f} {max(latencies):7.3f} {max(latencies) - min(latencies):7.3f}")
    lines += ["", f"clock latency {figure(report, 'clock_latency_ns'):.3f} ns, skew {figure(report, 'clock_skew_ns'):.3f} ns, "
              f"slew {figure(report, 'clock_slew_ps'):.1f} ps (sign-off figures)"]
    for item in check_items(report, "clocks")["items"]:
        if not item["name"].startswith("port_skew"):
            lines.append(f"{item['status']:5} {item['name']}: {item['text']}")
    write(os.path.join(output, "clock_trees.txt"), lines)


def electrical(report, run_dir, output):
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("max_slew", "max_capacitance", "max_fanout"):
                copy(os.path.join(run_dir, "timing", mode, corner, f"{kind}.rpt"),
                     os.path.join(output, "electrical", f"{mode}_{corner}_{kind}.rpt"))
    check = check_items(report, "electrical")
    lines = ["slew, capacitance and fanout at each mode and corner, from the sign-off's electrical check;",
             "the timer's own reports stand beside this file", ""]
    lines += [f"{item['status']:5} {item['name']}: {item['text']}" for item in check["items"]]
    lines += [f"note: {note}" for note in check["notes"]]
    write(os.path.join(output, "electrical.txt"), lines)


def power(report, config, output):
    check = check_items(report, "power")
    settings = config.get("power", {})
    start = settings.get("from_ns", 0.0)
    end = settings.get("to_ns", figure(report, "workload_ns"))
    total = figure(report, "power_mw")
    lines = [f"workload: {settings.get('workload', 'the first bench run')}, "
             f"window {start:.0f} to {end:.0f} ns of a run of {figure(report, 'workload_ns'):.0f} ns",
             f"energy over the run: {figure(report, 'workload_energy_nj'):.1f} nJ", "",
             f"{'group':14} {'mW':>9} {'share':>7}"]
    for group in ("sequential", "combinational", "clock", "macro", "pad"):
        value = figure(report, f"{group}_power_mw")
        lines.append(f"{group:14} {value:9.3f} {value / total:7.1%}")
    lines.append(f"{'total':14} {total:9.3f}")
    lines += ["", f"{'kind':14} {'mW':>9}"]
    for kind in ("internal", "switching", "leakage"):
        lines.append(f"{kind:14} {figure(report, f'{kind}_power_mw'):9.3f}")
    lines.append("")
    lines += [f"{item['status']:5} {item['name']}: {item['text']}" for item in check["items"]]
    lines += [f"note: {note}" for note in check["notes"]]
    write(os.path.join(output, "power.txt"), lines)


def read_idle_log(path):
    corner = None
    groups = {}
    done = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["POWER", "CORNER"] and len(words) == 3:
                corner = words[2]
            elif words[:2] == ["POWER", "DONE"]:
                done = True
            elif len(words) >= 5 and words[0] in CELL_GROUPS:
                groups[words[0]] = float(words[4])
    if corner is None or not done or set(groups) != set(CELL_GROUPS):
        raise ReportError(f"{path} names no corner, or its power report is incomplete")
    return corner, sum(groups.values())


# idle-power ratio at each corner, from the power reports of the idle-power check
def idle_power(folder, netlist, output):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_power_*.log"))):
        window = os.path.basename(path).split("_power_")[0]
        if window in IDLE_WINDOWS:
            corner, value = read_idle_log(path)
            found[corner, window] = (value, path)
    missing = [f"{window} at {corner}" for corner in IDLE_CORNERS for window in IDLE_WINDOWS
               if (corner, window) not in found]
    if missing:
        raise ReportError(f"the idle-power check in {folder} reports no power of {', '.join(missing)}")
    measured = os.path.join(folder, "inputs", os.path.basename(netlist))
    same = os.path.isfile(measured) and sha256(measured) == sha256(netlist)
    lines = [f"idle-power check: {folder}",
             f"netlist: {'the hand-off netlist' if same else 'ANOTHER netlist than the hand-off one'} "
             f"({measured})", "",
             f"{'corner':16} {'idle mW':>9} {'solve mW':>9} {'ratio':>7}"]
    for corner in IDLE_CORNERS:
        idle, solve = found[corner, "idle"][0], found[corner, "solve"][0]
        if solve <= 0.0:
            raise ReportError(f"no standard-cell power during the solve at {corner}")
        lines.append(f"{corner:16} {idle * 1e3:9.3f} {solve * 1e3:9.3f} {idle / solve:7.1%}")
        for window in IDLE_WINDOWS:
            path = found[corner, window][1]
            copy(path, os.path.join(output, "idle_power", os.path.basename(path)))
    lines.append("")
    lines.append("standard-cell power (sequential, combinational and clock) of the workload's idle and")
    lines.append("solve windows; the check's limit is 15% at the slow corner")
    write(os.path.join(output, "idle_power.txt"), lines)
    return same


def ir_drop(report, run_dir, output):
    items = {item["name"]: item for item in check_items(report, "ir")["items"]}
    lines = ["static IR drop of each rail, from the sign-off's ir check; the solver's reports stand beside", ""]
    for net in IR_NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise ReportError(f"the sign-off run reports no IR drop of {net}")
        lines.append(f"{item['status']:5} {net}: {item['text']}")
        copy(os.path.join(run_dir, "ir", f"{net}.log"), os.path.join(output, "ir", f"{net}.log"))
    lines += [f"note: {note}" for note in check_items(report, "ir")["notes"]]
    write(os.path.join(output, "ir_drop.txt"), lines)


def main():
    parser = argparse.ArgumentParser(description="Reports of the sign-off run for hand-off.")
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--config", required=True, help="the run's configuration")
    parser.add_argument("--layout-def", required=True, help="the layout handed off")
    parser.add_argument("--netlist", required=True, help="the netlist handed off")
    parser.add_argument("--idle-power", required=True, help="work folder of the idle-power check")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(need(os.path.join(args.signoff, "report.json"))) as handle:
            report = json.load(handle)
        with open(need(args.config), "rb") as handle:
            config = tomllib.load(handle)
        os.makedirs(args.output, exist_ok=True)
        copy(os.path.join(args.signoff, "report.json"), os.path.join(args.output, "report.json"))
        run_summary(report, args.signoff, args.layout_def, args.output)
        timing(report, args.signoff, args.output)
        interfaces(report, args.signoff, args.output)
        clock_trees(report, args.signoff, args.output)
        electrical(report, args.signoff, args.output)
        power(report, config, args.output)
        ir_drop(report, args.signoff, args.output)
        same_netlist = idle_power(args.idle_power, args.netlist, args.output)
    except (ReportError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"hand-off reports: ERROR: {error}")
        return 2
    if not same_netlist:
        print("hand-off reports: note: the idle-power figures were measured on another netlist")
    print(f"hand-off reports: written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
