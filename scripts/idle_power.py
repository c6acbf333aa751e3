#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from simulation import CheckError, kit_models, kit_path, require_files

BENCH_TOP = "wewak_power_window_tb"
BENCH_FILES = ["tb/wewak_power_window_tb.sv", "tb/wewak_tb_pkg.sv", "tb/wewak_tb.sv"]
CLOCK_GATE_MODEL = "tb/cells/sg13g2_slgcp_1.v"
PLL_MODEL = "views/pll/wewak_pll_model.sv"
SCOPE = ["wewak_power_window_tb", "bench", "dut"]
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "solve": ("solve_start_ns", "solve_end_ns")}
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
# the first corner is judged, the others are printed beside it
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C"}
LIMIT = 0.15
# share of pins that the activity must reach, as for the sign-off power figure
MIN_ANNOTATED = 0.95
# The bench opens its solve window 20 us after the last pixel and closes it 600 us after, which
# overruns a solve at a faster clk_core. With the core period given, the window ends as many
# clk_core cycles ahead of the framer's start as the bench's window leaves at 8.68 ns (44.4 us).
# The framer starts at the latency from the last pixel less its 1,728 points x 3 bytes at four
# clk_core cycles a byte. The steps ahead of the solve take under 900 cycles.
SOLVE_START_AFTER_LAST_PIXEL_NS = 20000.0
FRAMER_CYCLES = 1728 * 3 * 4
MAX_LEAD_CYCLES = 900
SOLVE_END_MARGIN_CYCLES = 5115
# The bench opens its capturing window 100 us after the frame's start. Where the solve and the
# framer of the frame before run on into the capture, the window opens 100 us after that frame's
# last flow byte instead, and the workload's own activity must then show no pass and no framer
# inside it. The probe below prints that activity from the RTL run.
IDLE_START_AFTER_FRAME_START_NS = 100000.0
CAPTURE_AFTER_FIELD_NS = 100000.0
EVENTS_TOP = "wewak_idle_events_tb"
EVENTS = ("frame_start", "last_pixel", "pass_start", "pass_end", "framer_start", "framer_end",
          "field_start", "field_end")
EVENTS_BENCH = """`timescale 1ns/1ps

module wewak_idle_events_tb;

  wewak_power_window_tb power ();

  realtime last_pixel_ns = 0.0;
  realtime byte_ns = 0.0;
  bit field_open = 1'b0;
  bit pass_on = 1'b0;

  // frames at the sensor pins
  always @(posedge power.bench.pix_clk) if (power.bench.pix_lval === 1'b1) last_pixel_ns = $realtime;
  always @(posedge power.bench.pix_fval) $display("EVENT frame_start %0.1f", $realtime);
  always @(negedge power.bench.pix_fval) $display("EVENT last_pixel %0.1f", last_pixel_ns);

  // passes and framer, as the sequencer starts and ends them
  always @(posedge power.bench.dut.u_core.u_solver.clk) begin
    if (power.bench.dut.u_core.u_solver.datapath_enable !== pass_on) begin
      pass_on = !pass_on;
      if (pass_on) $display("EVENT pass_start %0.1f", $realtime);
      else $display("EVENT pass_end %0.1f", $realtime);
    end
    if (power.bench.dut.u_core.u_solver.framer_start === 1'b1) $display("EVENT framer_start %0.1f", $realtime);
    if (power.bench.dut.u_core.u_solver.framer_done === 1'b1) $display("EVENT framer_end %0.1f", $realtime);
  end

  // flow bytes at the output pins, taken at the receiver's edge
  always @(posedge power.bench.flow_clk) begin
    if (power.bench.flow_valid === 1'b1) begin
      if (!field_open) $display("EVENT field_start %0.1f", $realtime);
      field_open = 1'b1;
      byte_ns = $realtime;
    end else if (field_open) begin
      field_open = 1'b0;
      $display("EVENT field_end %0.1f", byte_ns);
    end
  end

endmodule
"""

children = []


def run(command, log_path, timeout, cwd=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} still running after {timeout} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        return result.returncode, log.read().splitlines()


def cell_models(work_dir, clock_gate_model):
    """Kit cells in two states, from the typical Liberty, with the clock gate that Liberty leaves out."""
    liberty = kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    require_files([liberty, clock_gate_model])
    models = os.path.join(work_dir, "sg13g2_cells.v")
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; write_verilog -noattr {models}"
    code, _lines = run(["yosys", "-q", "-p", script], os.path.join(work_dir, "cells.log"), 600)
    if code != 0 or not os.path.isfile(models):
        raise CheckError(f"cell models not written (log {work_dir}/cells.log)")
    return [models, clock_gate_model]


def build(template, sources, work_dir, name, timeout, top=BENCH_TOP):
    require_files(sources)
    build_dir = os.path.join(work_dir, name)
    os.makedirs(build_dir, exist_ok=True)
    file_list = os.path.join(build_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    fields = {"top": top, "files": file_list, "dir": os.path.join(build_dir, "obj"), "binary": name}
    for field in fields:
        if "{" + field + "}" not in template:
            raise CheckError(f"simulator build command '{template}' lacks {{{field}}}")
    command = [word.format(**fields) for word in shlex.split(template)]
    code, _lines = run(command, os.path.join(build_dir, "build.log"), timeout)
    binary = os.path.join(fields["dir"], name)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"simulator build failed (log {build_dir}/build.log)")
    return binary


def launch(command, log_path, environment=None):
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    children.append(process)
    return process, log


def start_run(binary, run, plusargs, log_path):
    return launch([binary] + run + plusargs, log_path)


def finish_run(process, log, log_path, deadline):
    try:
        process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"simulation still running at its time limit (log {log_path})")
    finally:
        log.close()
    with open(log_path, errors="replace") as handle:
        return process.returncode, handle.read().splitlines()


def figures(lines):
    values = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            values[words[1]] = float(words[2])
    return values


def scope_activity(source, target, scope, start_ps):
    """Copy the scope's part of a SAIF file as its only instance, over the window alone.

    The simulator counts DURATION from time zero though the dump starts at the
    window, so the window's start is taken off.
    """
    stack = []
    copying = 0
    header = []
    body = []
    duration = None
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            opens = text.startswith("(") and text.count("(") > text.count(")")
            if copying:
                body.append(line)
                if opens:
                    copying += 1
                elif text == ")":
                    copying -= 1
                    if copying == 0:
                        break
                continue
            if text.startswith("(SAIFILE") or text.startswith("//"):
                continue
            match = re.fullmatch(r"\(DURATION\s+(\d+)\)", text)
            if match and not stack:
                duration = int(match.group(1)) - start_ps
                header.append(f"(DURATION {duration})\n")
            elif opens:
                instance = re.fullmatch(r"\(INSTANCE\s+(\S+)", text)
                stack.append(instance.group(1) if instance else None)
                if stack == scope:
                    copying = 1
                    body.append(line)
            elif text == ")":
                if stack:
                    stack.pop()
            elif not stack and text:
                header.append(line)
    if not body or copying:
        raise CheckError(f"{source} has no complete instance {'/'.join(scope)}")
    if duration is None or duration <= 0:
        raise CheckError(f"{source} has no DURATION after the window's start")
    with open(target, "w") as handle:
        handle.write("(SAIFILE\n")
        handle.writelines(header)
        handle.writelines(body)
        handle.write(")\n")
    return duration


def framer_start(values, period_ns):
    """Time at which the framer starts, from the workload's figures and the core period."""
    missing = [name for name in ("solve_cycles", "latency_ns") if name not in values]
    if missing:
        raise CheckError(f"the workload prints no FIGURE {', '.join(missing)}")
    last_pixel = values["solve_start_ns"] - SOLVE_START_AFTER_LAST_PIXEL_NS
    framer_after = values["latency_ns"] - FRAMER_CYCLES * period_ns
    lead = framer_after - values["solve_cycles"] * period_ns
    if not 0.0 <= lead <= MAX_LEAD_CYCLES * period_ns:
        raise CheckError(f"the latency of {values['latency_ns']:.0f} ns leaves {lead:.0f} ns before the solve "
                         f"at a core period of {period_ns:g} ns, not 0 to {MAX_LEAD_CYCLES} cycles, "
                         f"so the workload ran at another clock")
    return last_pixel, last_pixel + framer_after


def read_events(lines, log_path):
    events = {name: [] for name in EVENTS}
    for line in lines:
        words = line.split()
        if not words or words[0] != "EVENT":
            continue
        if len(words) != 3 or words[1] not in events:
            raise CheckError(f"event line not understood: {line}")
        events[words[1]].append(float(words[2]))
    missing = [name for name, times in events.items() if not times]
    if missing:
        raise CheckError(f"the workload run shows no {', '.join(missing)} event (log {log_path})")
    return events


def intervals(starts, ends):
    """Each start with the first end after it. A run still going when the simulation stops has no end."""
    pairs = []
    for start in starts:
        later = [end for end in ends if end > start]
        pairs.append((start, min(later) if later else float("inf")))
    return pairs


def capture_after_field(values, events, log_path):
    """Opens the capturing window 100 us after the last flow byte ahead of the frame.

    The frame is the workload's, found again at the sensor pins, and its own
    field must end at the workload's latency, so that the events and the
    figures belong to one run.
    """
    # the figures are whole nanoseconds, cut short
    frame_start = values["idle_start_ns"] - IDLE_START_AFTER_FRAME_START_NS
    if not any(0.0 <= time - frame_start < 1.0 for time in events["frame_start"]):
        raise CheckError(f"no frame starts at the sensor pins at {frame_start:.0f} ns (log {log_path})")
    last_pixel = values["solve_start_ns"] - SOLVE_START_AFTER_LAST_PIXEL_NS
    last_pixel = next((time for time in events["last_pixel"] if 0.0 <= time - last_pixel < 1.0), None)
    if last_pixel is None:
        raise CheckError(f"no frame ends at the sensor pins with its last pixel at "
                         f"{values['solve_start_ns'] - SOLVE_START_AFTER_LAST_PIXEL_NS:.0f} ns (log {log_path})")
    if "latency_ns" not in values:
        raise CheckError(f"the workload prints no FIGURE latency_ns (log {log_path})")
    fields = intervals(events["field_start"], events["field_end"])
    own = [end for start, end in fields if start > last_pixel]
    if not own or not 0.0 <= own[0] - last_pixel - values["latency_ns"] < 1.0:
        raise CheckError(f"no field ends {values['latency_ns']:.0f} ns after the last pixel at {last_pixel:.0f} ns, "
                         f"as the workload's latency (log {log_path})")
    earlier = [end for start, end in fields if end < last_pixel]
    if earlier:
        values["idle_start_ns"] = max(values["idle_start_ns"], max(earlier) + CAPTURE_AFTER_FIELD_NS)
        print(f"the field before ends {max(earlier):.0f} ns, so the capturing window opens at "
              f"{values['idle_start_ns']:.0f} ns")
    else:
        print(f"no field before the frame, so the capturing window opens at {values['idle_start_ns']:.0f} ns, "
              f"100 us after the frame's start")


def window_faults(values, events):
    """Passes and framer runs inside the windows, and a solve window that no one pass covers."""
    passes = intervals(events["pass_start"], events["pass_end"])
    framers = intervals(events["framer_start"], events["framer_end"])
    for kind, runs in (("pass", passes), ("framer", framers)):
        for start, end in runs:
            print(f"{kind:6} from {start:9.0f} to {end:9.0f} ns")
    faults = []
    checked = {"idle": ("capturing", ("pass", "framer")), "solve": ("solve", ("framer",))}
    for name, (label, kinds) in checked.items():
        low, high = values[WINDOWS[name][0]], values[WINDOWS[name][1]]
        for kind, runs in (("pass", passes), ("framer", framers)):
            for start, end in runs:
                if kind in kinds and start < high and end > low:
                    faults.append(f"the {kind} from {start:.0f} to {end:.0f} ns runs inside the {label} window "
                                  f"({low:.0f} to {high:.0f} ns)")
    low, high = values["solve_start_ns"], values["solve_end_ns"]
    if not any(start <= low and end >= high for start, end in passes):
        faults.append(f"no pass runs through the whole solve window ({low:.0f} to {high:.0f} ns)")
    return faults


def read_power(lines, log_path, corner):
    groups = {}
    leakage = {}
    annotated = unannotated = None
    done = False
    parasitics = None
    read_corner = None
    for line in lines:
        words = line.split()
        if len(words) >= 5 and words[0] in STANDARD_CELL_GROUPS + OTHER_GROUPS + ("Total",):
            try:
                groups[words[0]] = float(words[4])
                leakage[words[0]] = float(words[3])
            except ValueError:
                raise CheckError(f"power line not understood: {line}")
        elif len(words) == 2 and words[0] == "saif" and words[1].isdigit():
            annotated = int(words[1])
        elif len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
            unannotated = int(words[1])
        elif words[:2] == ["POWER", "CORNER"] and len(words) == 3:
            read_corner = words[2]
        elif words[:2] == ["POWER", "PARASITICS"]:
            parasitics = words[2]
        elif words == ["POWER", "DONE"]:
            done = True
    missing = [group for group in STANDARD_CELL_GROUPS + OTHER_GROUPS + ("Total",) if group not in groups]
    if not done or missing or annotated is None or unannotated is None or parasitics is None:
        raise CheckError(f"power report incomplete{', no ' + ' '.join(missing) if missing else ''} (log {log_path})")
    if read_corner != corner:
        raise CheckError(f"power report of corner {read_corner}, expected {corner} (log {log_path})")
    return groups, leakage, annotated, unannotated, parasitics


def main():
    parser = argparse.ArgumentParser(description="Idle-power ratio from the workload's activity on a netlist.")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--spef", default="", help="extracted parasitics of the netlist")
    parser.add_argument("--def", dest="def_file", default="",
                        help="placed layout of the netlist, for estimated parasitics where no SPEF exists")
    parser.add_argument("--simulator", required=True, help="build command with {top}, {files}, {dir} and {binary}")
    parser.add_argument("--sources", default=".", help="folder with the rtl/, tb/, views/ and tests/cases of the design")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--window-ns", type=float, default=0.0,
                        help="longest window, from the start of each; the whole window by default")
    parser.add_argument("--run", default="+test=workload", help="plusargs that select the workload run")
    parser.add_argument("--core-period-ns", type=float, default=0.0,
                        help="clk_core period of the run; the solve window then ends inside the solve, ahead of the framer")
    parser.add_argument("--capture-after-field", action="store_true",
                        help="open the capturing window 100 us after the last flow byte ahead of the frame, and fail "
                             "where a pass or the framer runs inside it or the framer inside the solve window")
    parser.add_argument("--windows-only", action="store_true",
                        help="stop once the windows are found, with no netlist")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        if not args.windows_only:
            if not args.netlist:
                raise CheckError("no netlist")
            if not args.spef and not args.def_file:
                raise CheckError("neither a SPEF nor a placed DEF gives parasitics")
            require_files([args.netlist] + [path for path in (args.spef, args.def_file) if path])

            # The layout may be rebuilt during the run, so every step reads one copy of it.
            inputs = os.path.join(args.work, "inputs")
            os.makedirs(inputs, exist_ok=True)
            netlist, spef, def_file = [shutil.copy(path, inputs) if path else ""
                                       for path in (args.netlist, args.spef, args.def_file)]
        deadline = time.time() + args.timeout
        started = time.time()

        # windows from the workload on the RTL
        bench_files = [os.path.join(args.sources, path) for path in BENCH_FILES]
        others = ([os.path.join(args.sources, PLL_MODEL)]
                  + cell_models(args.work, os.path.join(args.sources, CLOCK_GATE_MODEL))
                  + [path for path in kit_models() if "sg13g2_stdcell" not in path])
        rtl = sorted(glob.glob(os.path.join(args.sources, "rtl", "*.sv")))
        if not rtl:
            raise CheckError(f"no RTL in {os.path.join(args.sources, 'rtl')}")
        # the bench reads its cases from tests/cases below the working folder unless told otherwise
        cases = [] if args.sources == "." else [f"+cases={os.path.join(args.sources, 'tests', 'cases')}"]
        workload = shlex.split(args.run)
        if not workload:
            raise CheckError("no plusargs select the workload run")
        if args.capture_after_field:
            probe = os.path.join(args.work, "idle_events_tb.sv")
            with open(probe, "w") as handle:
                handle.write(EVENTS_BENCH)
            rtl_binary = build(args.simulator, bench_files + rtl + others + [probe], args.work, "rtl",
                               args.timeout, EVENTS_TOP)
        else:
            rtl_binary = build(args.simulator, bench_files + rtl + others, args.work, "rtl", args.timeout)
        rtl_log = os.path.join(args.work, "rtl_workload.log")
        process, log = start_run(rtl_binary, workload, cases, rtl_log)
        if not args.windows_only:
            netlist_binary = build(args.simulator, bench_files + [netlist] + others, args.work, "netlist",
                                   args.timeout)
        code, lines = finish_run(process, log, rtl_log, deadline)
        values = figures(lines)
        if code != 0 or "BENCH PASS" not in lines:
            raise CheckError(f"the workload does not pass on the RTL (log {rtl_log})")
        missing = [name for window in WINDOWS.values() for name in window if name not in values]
        if missing:
            raise CheckError(f"the workload prints no FIGURE {', '.join(missing)} (log {rtl_log})")
        print(f"windows from the workload run {args.run} on the RTL, {time.time() - started:.0f} s")
        if args.core_period_ns > 0.0:
            last_pixel, framer = framer_start(values, args.core_period_ns)
            print(f"framer starts {framer - last_pixel:.0f} ns after the last pixel at a core period of "
                  f"{args.core_period_ns:g} ns")
            values["solve_end_ns"] = min(values["solve_end_ns"], framer - SOLVE_END_MARGIN_CYCLES * args.core_period_ns)
        if args.capture_after_field:
            events = read_events(lines, rtl_log)
            capture_after_field(values, events, rtl_log)
        if args.window_ns > 0.0:
            for start, end in WINDOWS.values():
                values[end] = min(values[end], values[start] + args.window_ns)
        for start, end in WINDOWS.values():
            if values[end] <= values[start]:
                raise CheckError(f"the window from {start} {values[start]:.0f} ns to {end} {values[end]:.0f} ns is empty")
        if args.capture_after_field or args.windows_only:
            for name, (start, end) in WINDOWS.items():
                print(f"{name} window from {values[start]:.0f} to {values[end]:.0f} ns, "
                      f"{(values[end] - values[start]) / 1000:.1f} us")
        if args.capture_after_field:
            faults = window_faults(values, events)
            if faults:
                for fault in faults:
                    print(f"{fault}: FAIL")
                print("idle power: FAIL")
                return 1
        if args.windows_only:
            print("idle power: windows only, no ratio measured")
            return 0

        # activity of each window on the netlist, side by side
        runs = {}
        for name, (start, end) in WINDOWS.items():
            saif = os.path.join(args.work, f"{name}_full.saif")
            plusargs = [f"+activity_file={saif}", f"+activity_start_ns={values[start]:.0f}",
                        f"+activity_end_ns={values[end]:.0f}"]
            log_path = os.path.join(args.work, f"{name}_netlist.log")
            runs[name] = (start_run(netlist_binary, workload, plusargs + cases, log_path), log_path, saif)
        scopes = {}
        for name, ((process, log), log_path, saif) in runs.items():
            code, lines = finish_run(process, log, log_path, deadline)
            if code != 0 or not any(line.startswith("POWER WINDOW_END") for line in lines):
                raise CheckError(f"the {name} window did not end on the netlist (log {log_path})")
            if any(line.startswith("BENCH FAIL") for line in lines):
                raise CheckError(f"the workload fails on the netlist before the {name} window ends (log {log_path})")
            start_ps = round(values[WINDOWS[name][0]] * 1000)
            scopes[name] = os.path.join(args.work, f"{name}.saif")
            duration = scope_activity(saif, scopes[name], SCOPE, start_ps)
            expected = round((values[WINDOWS[name][1]] - values[WINDOWS[name][0]]) * 1000)
            if abs(duration - expected) > 1000:
                raise CheckError(f"{saif} lasts {duration} ps, the window {expected} ps")
        print(f"activity of both windows on {args.netlist}, {time.time() - started:.0f} s")

        # power of each window at each corner
        sessions = {}
        for corner in CORNERS:
            for name, saif in scopes.items():
                environment = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_DEF=def_file,
                                   POWER_SAIF=saif, POWER_SCOPE="dut", POWER_CORNER=corner)
                log_path = os.path.join(args.work, f"{name}_power_{corner}.log")
                command = ["openroad", "-no_splash", "-exit", "scripts/idle_power.tcl"]
                process, log = launch(command, log_path, environment)
                sessions[corner, name] = (process, log, log_path)
        reports = {}
        for (corner, name), (process, log, log_path) in sessions.items():
            code, lines = finish_run(process, log, log_path, deadline)
            if code != 0:
                raise CheckError(f"power of the {name} window at {CORNERS[corner]} failed (log {log_path})")
            reports[corner, name] = read_power(lines, log_path, CORNERS[corner])
        print(f"power at {' and '.join(CORNERS.values())}, {time.time() - started:.0f} s")
    except (CheckError, OSError) as error:
        for process in children:
            if process.poll() is None:
                process.kill()
        print(f"idle power: ERROR: {error}")
        return 2

    failed = False
    kinds = {report[4] for report in reports.values()}
    if kinds == {"extracted"}:
        print(f"parasitics: {args.spef}, extracted once by the flow at nominal RC, the same at every corner")
    elif kinds == {"estimated"}:
        print(f"parasitics: estimated from the placement in {args.def_file} with the platform's layer RC, "
              f"the same at every corner")
    else:
        print(f"idle power: ERROR: parasitics differ between sessions ({', '.join(sorted(kinds))})")
        return 2

    print(f"{'corner':16} {'window':6} {'from ns':>9} {'to ns':>9} {'seq mW':>8} {'comb mW':>8} {'clock mW':>8} "
          f"{'leak mW':>8} {'cells mW':>9} {'macros mW':>9} {'pads mW':>8} {'pins':>7}")
    power = {}
    for (corner, name), (groups, leakage, annotated, unannotated, _parasitics) in reports.items():
        power[corner, name] = sum(groups[group] for group in STANDARD_CELL_GROUPS)
        cell_leakage = sum(leakage[group] for group in STANDARD_CELL_GROUPS)
        start, end = WINDOWS[name]
        share = annotated / max(1, annotated + unannotated)
        print(f"{CORNERS[corner]:16} {name:6} {values[start]:9.0f} {values[end]:9.0f} "
              f"{groups['Sequential'] * 1e3:8.3f} {groups['Combinational'] * 1e3:8.3f} {groups['Clock'] * 1e3:8.3f} "
              f"{cell_leakage * 1e3:8.3f} {power[corner, name] * 1e3:9.3f} {groups['Macro'] * 1e3:9.3f} "
              f"{groups['Pad'] * 1e3:8.3f} {share:7.1%}")
        if share < MIN_ANNOTATED:
            print(f"{CORNERS[corner]} {name}: activity reaches {share:.1%} of the pins, under {MIN_ANNOTATED:.0%}: FAIL")
            failed = True

    judged = next(iter(CORNERS))
    verdict = None
    for corner, corner_name in CORNERS.items():
        if power[corner, "solve"] <= 0.0:
            print(f"idle power: ERROR: no standard-cell power during the solve at {corner_name}")
            return 2
        ratio = power[corner, "idle"] / power[corner, "solve"]
        figures_line = (f"{corner_name}: standard-cell power {power[corner, 'idle'] * 1e3:.3f} mW idle, "
                        f"{power[corner, 'solve'] * 1e3:.3f} mW solving, ratio {ratio:.1%}")
        if corner == judged:
            verdict = "PASS" if ratio <= LIMIT and not failed else "FAIL"
            print(f"{figures_line} against {LIMIT:.0%}: {verdict}")
        else:
            print(f"{figures_line}, for information")
    print(f"idle power: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # a crash must not read as a miss, which exits with 1
    try:
        sys.exit(main())
    except Exception as error:
        print(f"idle power: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
