#!/usr/bin/env python3

import argparse
import re
import sys

LOCKUP_PREFIX = "scan_lockup_"


def tcl_list(settings, name):
    with open(settings) as handle:
        text = handle.read()
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{settings} sets no {name}")
    return match.group(1).split()


def tcl_value(settings, name):
    with open(settings) as handle:
        text = handle.read()
    match = re.search(r"^set\s+" + name + r"\s+(\S+)\s*$", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{settings} sets no {name}")
    return match.group(1)


# the cell of each instance, and the port on the pad pin of each pad instance
def read_netlist(netlist):
    cells, ports = {}, {}
    with open(netlist) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", text, re.MULTILINE):
        cells[match.group(2)] = match.group(1)
    for match in re.finditer(r"\bsg13g2_IOPad\w+\s+(\S+)\s*\(([^;]*)\);", text):
        pad = re.search(r"\.pad\(([^()]*)\)", match.group(2))
        if pad:
            ports[match.group(1)] = pad.group(1).strip()
    return cells, ports


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "cell", "clock"]:
        raise ValueError(f"{path} has no header line chain, position, instance, cell, clock")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: line {number} has {len(fields)} fields")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, []).append((position, fields[2], fields[3], fields[4]))
    for chain, cells in chains.items():
        positions = [cell[0] for cell in cells]
        if positions != list(range(len(cells))):
            raise ValueError(f"{path}: chain {chain} does not count its positions from 0 without a gap")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan chain list of the die for hand-off.")
    parser.add_argument("--chains", required=True, help="chain file of the layout flow")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist, for the ports of the pads")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        scan_in_pins = tcl_list(args.settings, "scan_in_pins")
        scan_out_pins = tcl_list(args.settings, "scan_out_pads")
        expected = int(tcl_value(args.settings, "scan_chain_count"))
        chains = read_chains(args.chains)
        netlist_cells, ports = read_netlist(args.netlist)
        if sorted(chains) != list(range(expected)):
            raise ValueError(f"{args.chains} holds chains {sorted(chains)}, the settings {expected}")
        if len(scan_in_pins) != expected or len(scan_out_pins) != expected:
            raise ValueError(f"the settings give {len(scan_in_pins)} scan inputs and {len(scan_out_pins)} "
                             f"scan outputs for {expected} chains")
        ends = []
        for chain in range(expected):
            pins = (scan_in_pins[chain], scan_out_pins[chain])
            names = [ports.get(pin.split("/")[0]) for pin in pins]
            if None in names:
                raise ValueError(f"no port on the pad of {pins[names.index(None)]} in {args.netlist}")
            ends.append((names[0], pins[0], names[1], pins[1]))
        # Repair may resize a flip-flop after the chains are stitched, so the cells are taken from
        # the routed netlist.
        for chain, cells in chains.items():
            for index, (position, instance, _cell, clock) in enumerate(cells):
                if instance not in netlist_cells:
                    raise ValueError(f"chain {chain} names {instance}, which {args.netlist} lacks")
                cells[index] = (position, instance, netlist_cells[instance], clock)
    except (OSError, ValueError) as error:
        print(f"scan chain list: ERROR: {error}")
        return 2

    with open(args.output, "w") as handle:
        handle.write("# scan chains of wewak_chip in shift order from the scan input, written by make handoff\n")
        handle.write("# from the layout flow's chain file and the routed netlist; test_mode and scan_en high\n")
        handle.write("# shift them on clk_scan\n")
        for chain in range(expected):
            cells = chains[chain]
            latches = sum(1 for cell in cells if cell[1].startswith(LOCKUP_PREFIX))
            scan_in, in_pin, scan_out, out_pin = ends[chain]
            handle.write(f"# chain {chain}: {len(cells)} cells ({len(cells) - latches} flip-flops, "
                         f"{latches} lockup latches), in {scan_in} at {in_pin}, out {scan_out} at {out_pin}\n")
        handle.write("chain\tposition\tinstance\tcell\tclock\n")
        for chain in range(expected):
            for position, instance, cell, clock in chains[chain]:
                handle.write(f"{chain}\t{position}\t{instance}\t{cell}\t{clock}\n")
    for chain in range(expected):
        print(f"chain {chain}: {len(chains[chain])} cells, {ends[chain][0]} to {ends[chain][2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
