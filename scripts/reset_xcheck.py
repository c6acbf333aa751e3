#!/usr/bin/env python3

import argparse
import glob
import os
import sys

from simulation import CheckError, kit_models, run_simulator

BENCH = "tb/wewak_reset_xcheck_tb.sv"
BENCH_TOP = "wewak_reset_xcheck_tb"
PLL_MODEL = "views/pll/wewak_pll_model.sv"


def rtl_sources(rtl_dir):
    files = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    if not files:
        raise CheckError(f"no RTL in {rtl_dir}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--sources", default=".", help="folder with the tb/ and views/ of the design")
    parser.add_argument("--rtl", help="folder of the RTL, one module a file (default: rtl/ in --sources)")
    parser.add_argument("--netlist", help="a netlist of the chip in place of the RTL")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.rtl:
        args.rtl = os.path.normpath(os.path.join(args.sources, "rtl"))
    try:
        if args.netlist:
            design = [args.netlist]
        else:
            design = rtl_sources(args.rtl)
        bench, pll_model = [os.path.join(args.sources, path) for path in (BENCH, PLL_MODEL)]
        sources = [bench] + design + [pll_model] + kit_models()
        code, lines, log = run_simulator(args.simulator, BENCH_TOP, sources, args.work, args.timeout)
    except CheckError as error:
        print(f"reset x-check: ERROR: {error}")
        return 2

    marks = {}
    unknown = []
    for line in lines:
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] == "XCHECK":
            if words[1] == "UNKNOWN":
                unknown.append(words[2] if len(words) > 2 else "")
            else:
                marks[words[1]] = words[2].split()[0] if len(words) > 2 else ""
    needed = ("RESET_END", "WINDOW_START", "WINDOW_END", "FLOW_CLK_EDGES", "UNKNOWN_EVENTS", "DONE")
    if code != 0 or any(mark not in marks for mark in needed):
        print(f"reset x-check: ERROR: the simulation ended with code {code} before its end (log {log})")
        return 2

    source = args.netlist or args.rtl
    print(f"reset x-check on {source}: rst_n released at {marks['RESET_END']} ns, "
          f"outputs watched from {marks['WINDOW_START']} to {marks['WINDOW_END']} ns")
    failed = False
    if "LOCK" in marks:
        print(f"PLL locked at {marks['LOCK']} ns, flow_clk rose {marks['FLOW_CLK_EDGES']} times after it")
    else:
        print(f"PLL did not lock by {marks['WINDOW_END']} ns: FAIL")
        failed = True
    if "LOCK" in marks and int(marks["FLOW_CLK_EDGES"]) == 0:
        print("flow_clk never rose, so the core domain was not seen out of reset: FAIL")
        failed = True
    events = int(marks["UNKNOWN_EVENTS"])
    if events:
        print(f"control outputs unknown at {events} moments in the window: FAIL")
        for text in unknown:
            print(f"    {text}")
        failed = True
    else:
        print("every control output known throughout: PASS")

    print("reset x-check: FAIL" if failed else "reset x-check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    # a crash must not read as a miss, which exits with 1
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset x-check: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
