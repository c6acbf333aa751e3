#!/usr/bin/env python3

import argparse
import glob
import json
import os
import sys
import tomllib

from simulation import CheckError, kit_models, run_simulator

PLL_MODEL = "views/pll/wewak_pll_model.sv"


def run_name(words):
    return ",".join(word.lstrip("+") for word in words)


def bench_runs(config):
    """The main bench's runs, and those of the extra benches as extra/NAME."""
    with open("design.json") as handle:
        bench = json.load(handle)["bench"]
    with open(config, "rb") as handle:
        extra = tomllib.load(handle).get("extra_bench", [])
    runs = {}
    for entry in bench["plusargs"]:
        runs[run_name(entry.split())] = (bench["top"], bench["files"], entry.split())
    for other in extra:
        for entry in other["plusargs"]:
            runs["extra/" + run_name(entry.split())] = (other["top"], other["files"], entry.split())
    return runs


def main():
    parser = argparse.ArgumentParser(description="Runs of the chip testbench in the simulator, with its bound checks.")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--config", default="signoff/wewak.toml", help="sign-off configuration with the extra benches")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, one module a file")
    parser.add_argument("--run", action="append", help="name of a run to make, such as extra/test=pll (default: all)")
    parser.add_argument("--work", default="build/bench_sim")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failed = []
    try:
        runs = bench_runs(args.config)
        design = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
        if not design:
            raise CheckError(f"no RTL in {args.rtl}")
        chosen = args.run or list(runs)
        for name in chosen:
            if name not in runs:
                raise CheckError(f"no run {name} in the benches")
            top, files, plusargs = runs[name]
            work = os.path.join(args.work, name.replace("=", "_").replace(",", "_").replace("/", "_"))
            code, lines, log = run_simulator(args.simulator, top, design + [PLL_MODEL] + kit_models() + files,
                                             work, args.timeout, plusargs)
            passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
            misses = [line for line in lines if "BENCH FAIL" in line or "_check" in line]
            if code == 0 and passed:
                print(f"{name}: PASS")
            elif misses:
                print(f"{name}: FAIL (log {log})")
                for line in misses[:5]:
                    print(f"  {line.strip()}")
                failed.append(name)
            else:
                raise CheckError(f"run {name} ended with code {code} and no verdict (log {log})")
    except CheckError as error:
        print(f"bench simulation: ERROR: {error}")
        return 2

    print(f"{len(chosen) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
