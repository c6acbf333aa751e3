#!/usr/bin/env python3

import argparse
import os
import random
import re
import sys

from simulation import CheckError, kit_models, require_files, run_simulator

REF_PERIOD_NS = 52.08
SCAN_INPUTS = "pix_data"
SCAN_OUTPUTS = "flow_data"
CHAIN_COUNT = 4
PLL_MASTER = "wewak_pll"
# shortest overlap of pattern and output that counts as a found chain length
MIN_OVERLAP = 32
# Every flop is read on this many shift cycles in a row, so that two flops swapped in a chain
# show even where their bits happen to agree on one cycle.
PEEKS = 8


def read_chains(path):
    """Chains as lists of (instance, cell, is_latch), in shift order."""
    require_files([path])
    chains = {}
    header_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["chain", "position", "instance", "cell", "clock"]:
                header_seen = True
                continue
            if not header_seen or len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: line not understood: {line}")
            chain, position, instance, cell, _clock = fields
            if re.match(r"sg13g2_dl", cell):
                latch = True
            elif re.match(r"sg13g2_s?df", cell):
                latch = False
            else:
                raise CheckError(f"{path}:{number}: {cell} is neither a flip-flop nor a latch")
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
            entries.append((instance, cell, latch))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, where 0 to {CHAIN_COUNT - 1} are expected")
    return [chains[index] for index in range(len(chains))]


def read_instances(path):
    """Instance names of a flat netlist, with the masters."""
    require_files([path])
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances


def reference(name):
    return f"dut.\\{name} "


def write_testbench(path, chains, patterns, total, checked, pll_path):
    lanes = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for index, pattern in enumerate(patterns):
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    localparam bit [{len(pattern) - 1}:0] PATTERN_{index} = {len(pattern)}'b{bits};")
    lines += [
        f"    localparam int TOTAL = {total};",
        "",
        "    logic ref_clk = 1'b0;",
        "    logic rst_n = 1'b0;",
        "    logic [9:0] pix_data = 10'd0;",
        "    wire [7:0] flow_data;",
        "    wire flow_clk;",
        "    wire flow_valid;",
        "    wire flow_sof;",
        "    wire ring_out;",
        "    wire ring_irq;",
        "    wire pll_lock;",
        "    bit shifting = 1'b0;",
        "",
        "    wewak_chip dut (",
        "        .pix_clk(1'b0), .pix_data(pix_data), .pix_fval(1'b0), .pix_lval(1'b0),",
        "        .flow_clk(flow_clk), .flow_data(flow_data), .flow_valid(flow_valid), .flow_sof(flow_sof),",
        "        .rst_n(rst_n), .ring_clk(1'b0), .ring_en(1'b0), .ring_in(1'b0),",
        "        .ring_out(ring_out), .ring_irq(ring_irq), .scan_en(1'b1), .test_mode(1'b1),",
        "        .ref_clk(ref_clk), .pll_lock(pll_lock)",
        "    );",
        "",
        f"    always #{REF_PERIOD_NS / 2:.2f} ref_clk = ~ref_clk;",
        "",
        "    // pll pins from the first shift edge on",
        f"    always @({reference(pll_path)}.EN or {reference(pll_path)}.DIV) begin",
        "        if (shifting) begin",
        f"            $display(\"SCAN PLL %0.1f %b %b\", $realtime, {reference(pll_path)}.EN, {reference(pll_path)}.DIV);",
        "        end",
        "    end",
        "",
        "    task automatic show_flops(int peek);",
    ]
    for index, entries in enumerate(chains):
        flop = 0
        for instance, _cell, latch in entries:
            if not latch:
                lines.append(f"        $display(\"SCAN FLOP {index} {flop} %0d %b\", peek, {reference(instance)}.Q);")
                flop += 1
    lines += [
        "    endtask",
        "",
        "    initial begin",
        "        repeat (3) @(negedge ref_clk);",
        "        rst_n = 1'b1;",
        "        repeat (2) @(negedge ref_clk);",
        f"        $display(\"SCAN PLL START %b %b\", {reference(pll_path)}.EN, {reference(pll_path)}.DIV);",
        "        shifting = 1'b1;",
        "        for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        f"            $display(\"SCAN OUT %0d %b\", cycle, {SCAN_OUTPUTS}[{lanes - 1}:0]);",
        f"            if (cycle >= {checked} && cycle < {checked + PEEKS}) begin",
        f"                show_flops(cycle - {checked});",
        "            end",
    ]
    for index in range(lanes):
        lines.append(f"            {SCAN_INPUTS}[{index}] = PATTERN_{index}[cycle];")
    lines += [
        "            @(negedge ref_clk);",
        "        end",
        "        shifting = 1'b0;",
        f"        $display(\"SCAN PLL END %b %b\", {reference(pll_path)}.EN, {reference(pll_path)}.DIV);",
        "        $display(\"SCAN DONE\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def found_length(pattern, outputs, expected, checked):
    """The delay at which the output repeats the pattern, trying the expected one first."""
    def mismatches(delay):
        compared = 0
        wrong = 0
        for cycle in range(delay, len(outputs)):
            if cycle - delay >= checked:
                break
            compared += 1
            if outputs[cycle] != str(pattern[cycle - delay]):
                wrong += 1
        return compared, wrong

    compared, wrong = mismatches(expected)
    if compared > 0 and wrong == 0:
        return expected, 0
    for delay in range(1, len(outputs) - MIN_OVERLAP):
        if delay == expected:
            continue
        overlap, bad = mismatches(delay)
        if overlap >= MIN_OVERLAP and bad == 0:
            return delay, wrong
    return None, wrong


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        instances = read_instances(args.netlist)
        missing = [name for entries in chains for name, _cell, _latch in entries if name not in instances]
        if missing:
            raise CheckError(f"{len(missing)} chain instances are not in {args.netlist}, first {missing[0]}")
        plls = [name for name, master in instances.items() if master == PLL_MASTER]
        if len(plls) != 1:
            raise CheckError(f"{args.netlist} has {len(plls)} instances of {PLL_MASTER}")

        flops = [sum(1 for _name, _cell, latch in entries if not latch) for entries in chains]
        longest = max(flops)
        checked = longest + args.margin
        total = checked + longest + 2
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(total)] for _ in chains]

        os.makedirs(args.work, exist_ok=True)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_testbench(bench, chains, patterns, total, checked, plls[0])
        sources = [bench, args.netlist, "views/pll/wewak_pll_model.sv"] + kit_models()
        code, lines, log = run_simulator(args.simulator, "scan_shift_tb", sources, args.work, args.timeout)
    except CheckError as error:
        print(f"scan shift: ERROR: {error}")
        return 2

    outputs = {}
    peeks = {}
    pll_changes = []
    pll_ends = {}
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["SCAN", "OUT"] and len(words) == 4:
            outputs[int(words[2])] = words[3]
        elif words[:2] == ["SCAN", "FLOP"] and len(words) == 6:
            peeks[(int(words[2]), int(words[3]), int(words[4]))] = words[5]
        elif words[:3] in (["SCAN", "PLL", "START"], ["SCAN", "PLL", "END"]) and len(words) == 5:
            pll_ends[words[2]] = (words[3], words[4])
        elif words[:2] == ["SCAN", "PLL"] and len(words) == 5:
            pll_changes.append((words[2], words[3], words[4]))
        elif words == ["SCAN", "DONE"]:
            done = True
    if code != 0 or not done or len(outputs) != total or len(pll_ends) != 2:
        print(f"scan shift: ERROR: the simulation ended with code {code} before its end (log {log})")
        return 2

    failed = False
    for index, entries in enumerate(chains):
        # bit lanes print MSB first, so chain 0 is the last character
        stream = [outputs[cycle][-1 - index] for cycle in range(total)]
        latches = len(entries) - flops[index]
        delay, wrong = found_length(patterns[index], stream, flops[index], checked)
        bad_flops = [(position, peek, peeks.get((index, position, peek)))
                     for position in range(flops[index]) for peek in range(PEEKS)
                     if peeks.get((index, position, peek)) != str(patterns[index][checked + peek - 1 - position])]
        names = [name for name, _cell, latch in entries if not latch]
        summary = f"chain {index}: {flops[index]} flip-flops, {latches} lockup latches"
        if delay == flops[index] and not bad_flops:
            print(f"{summary}, pattern out after {delay} cycles, every flop holds its bit: PASS")
            continue
        failed = True
        if delay is None:
            print(f"{summary}, the pattern does not reach {SCAN_OUTPUTS}[{index}] "
                  f"({wrong} of {checked} bits wrong at {flops[index]} cycles): FAIL")
        elif delay != flops[index]:
            print(f"{summary}, pattern out after {delay} cycles instead of {flops[index]}: FAIL")
        else:
            print(f"{summary}, pattern out after {delay} cycles: PASS")
        if bad_flops:
            print(f"chain {index}: {len({position for position, _peek, _value in bad_flops})} flops do not hold "
                  f"their bit on shifts {checked} to {checked + PEEKS - 1}: FAIL")
            for position, peek, value in bad_flops[:4]:
                expected = patterns[index][checked + peek - 1 - position]
                print(f"    position {position} {names[position]} after {checked + peek} shifts: {value}, "
                      f"expected {expected}")

    enable, divider = pll_ends["START"]
    if enable != "0":
        print(f"PLL EN is {enable} in test mode: FAIL")
        failed = True
    if pll_changes:
        print(f"PLL EN and DIV changed {len(pll_changes)} times during shift, "
              f"first at {pll_changes[0][0]} ns to EN {pll_changes[0][1]} DIV {pll_changes[0][2]}: FAIL")
        failed = True
    else:
        print(f"PLL EN {enable} and DIV {divider} held through {total} shift cycles: PASS")

    print("scan shift: FAIL" if failed else "scan shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    # a crash must not read as a miss, which exits with 1
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan shift: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
