#!/usr/bin/env python3
"""Spare clusters written into a routed DEF of release 1.1, a test input of the spare cell check.

The clusters are placed over the registers and wired by the naming and connection rules, with
one fault where asked. The cells are laid over the routed ones and their nets are not routed, so
the DEF serves the checks and the pictures and nothing else.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# master, width in um, signal inputs that a tie holds
KINDS = {
    "flop": ("sg13g2_sdfrbpq_1", 16.8, ["D"]),
    "inv": ("sg13g2_inv_1", 1.44, ["A"]),
    "nand2": ("sg13g2_nand2_1", 1.92, ["A", "B"]),
    "nor2": ("sg13g2_nor2_1", 1.92, ["A", "B"]),
    "mux2": ("sg13g2_mux2_1", 4.8, ["A0", "A1", "S"]),
    "xnor2": ("sg13g2_xnor2_1", 3.84, ["A", "B"]),
    "a21oi": ("sg13g2_a21oi_1", 2.4, ["A1", "A2", "B1"]),
    "o21ai": ("sg13g2_o21ai_1", 2.4, ["A1", "A2", "B1"]),
    "buf": ("sg13g2_buf_8", 6.24, ["A"]),
    "tie": ("sg13g2_tielo", 1.92, []),
}
GATES = ["inv", "nand2", "nor2", "mux2", "xnor2", "a21oi", "o21ai", "buf"]
OUTPUTS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "mux2": "X", "xnor2": "Y", "a21oi": "Y", "o21ai": "Y", "buf": "X"}
# what the check must name for each fault, where the fault names no register
NAMED = {
    "floating": "spare_c01_nand2_1",
    "tie9": "spare_c01_tie_1",
    "loaded": "spare_c01_inv_1",
    "clock9": "spare_c01_flop_1",
    "unchained": "spare_c01_flop_1",
    "reset": "spare_c01_flop_1",
    "nokind": "cluster c02",
    "nodomain": "clk_ring",
}
LOCKUP = "sg13g2_dllrq_1"
ROW_HEIGHT = 3.78
FLOP_WIDTH = KINDS["flop"][1]
TIE_LOADS = 8
FAULTS = {
    "none": "no fault",
    "far": "one register moved 400 um or more from every cluster",
    "floating": "one spare gate input left off its tie",
    "tie9": "one tie drives nine loads",
    "loaded": "one spare gate output drives another spare's input",
    "clock9": "one spare flop on a leaf net that already has eight sinks",
    "unchained": "one spare flop left out of the chain list",
    "reset": "one spare flop with its reset pin unconnected",
    "nokind": "one cluster without its xnor2",
    "nodomain": "no spare flop in clk_ring",
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = row.groups()
        rows.append((int(y), int(x), orient, int(x) + int(count) * int(step)))
    rows.sort()
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)(?=^END COMPONENTS)", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.M):
        components[match.group(1).replace("\\", "")] = (match.group(1), int(match.group(3)), int(match.group(4)))
    nets = re.search(r"^NETS \d+ ;\n(.*?)(?=^END NETS)", text, re.M | re.S)
    entries = [entry + ";\n" for entry in re.split(r";\s*\n", nets.group(1)) if entry.strip()]
    return text, units, rows, components, nets, entries


def read_chains(path):
    header = []
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "chain":
                continue
            chains[int(fields[0])].append([fields[2], fields[3], fields[4]])
    return header, chains


def connections(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def with_connections(entry, pairs):
    match = re.match(r"(\s*- \S+)([^+;]*)(.*)", entry, re.S)
    listed = "".join(f" ( {instance} {pin} )" for instance, pin in pairs)
    return f"{match.group(1)}{listed} {match.group(3).lstrip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 1.1")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="none")
    parser.add_argument("--max-cluster-um", type=float, default=200.0)
    parser.add_argument("--max-flop-um", type=float, default=300.0)
    parser.add_argument("--output", required=True, help="folder for 12_eco.def, scan_chains.tsv and spares.tsv")
    args = parser.parse_args()

    text, units, rows, components, nets_match, entries = read_def(args.def_path)
    chain_header, chains = read_chains(args.chains)

    # registers and the nets on their pins
    registers = {}
    for chain, entries_of_chain in chains.items():
        for instance, cell, clock in entries_of_chain:
            if cell != LOCKUP:
                x, y = components[instance][1:]
                registers[instance] = (x / units + FLOP_WIDTH / 2, y / units + ROW_HEIGHT / 2, clock)
    raw = {components[name][0]: name for name in registers}
    pin_nets = {}
    for index, entry in enumerate(entries):
        for instance, pin in connections(entry):
            if instance in raw and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                pin_nets[(raw[instance], pin)] = index

    # clusters: a coarse grid of register centroids, then one more wherever a register is left out
    reach = 0.7 * args.max_cluster_um
    pitch = reach * math.sqrt(2)
    cells = defaultdict(list)
    for x, y, _ in registers.values():
        cells[(int(x // pitch), int(y // pitch))].append((x, y))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for _, points in sorted(cells.items())]
    points = list(registers.values())
    gap = [min(math.hypot(x - cx, y - cy) for cx, cy in centres) for x, y, _ in points]
    while max(gap) > reach:
        worst = points[gap.index(max(gap))]
        near = [(x, y) for x, y, _ in points if math.hypot(x - worst[0], y - worst[1]) <= reach]
        centre = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        centres.append(centre)
        gap = [min(g, math.hypot(x - centre[0], y - centre[1])) for g, (x, y, _) in zip(gap, points)]
    centres.sort(key=lambda c: (int(c[1] // 250), c[0]))
    names = [f"c{number:02d}" for number in range(1, len(centres) + 1)]

    # flops: the main domain of each cluster, then more wherever a register has none in reach
    domains = {name: [] for name in names}
    for name, (cx, cy) in zip(names, centres):
        counts = defaultdict(int)
        for x, y, clock in points:
            if math.hypot(x - cx, y - cy) <= reach:
                counts[clock] += 1
        domains[name].append(max(sorted(counts), key=lambda clock: counts[clock]))
    flop_reach = 0.7 * args.max_flop_um
    for clock in sorted({p[2] for p in points}):
        own = [p for p in points if p[2] == clock]
        while True:
            holders = [c for name, c in zip(names, centres) if clock in domains[name]]
            far = [(min((math.hypot(x - cx, y - cy) for cx, cy in holders), default=math.inf), x, y)
                   for x, y, _ in own]
            distance, x, y = max(far)
            if distance <= flop_reach:
                break
            nearest = min(range(len(centres)), key=lambda i: math.hypot(x - centres[i][0], y - centres[i][1]))
            domains[names[nearest]].append(clock)
    if args.fault == "nodomain":
        for name in names:
            domains[name] = [clock for clock in domains[name] if clock != "clk_ring"] or ["clk_core"]

    # cells in one row round each centre
    spares = []
    for name, (cx, cy) in zip(names, centres):
        members = [("flop", number) for number in range(1, len(domains[name]) + 1)]
        members += [(kind, 1) for kind in GATES if not (args.fault == "nokind" and name == "c02" and kind == "xnor2")]
        loads = sum(len(KINDS[kind][2]) for kind, _ in members)
        members += [("tie", number) for number in range(1, (loads + TIE_LOADS - 1) // TIE_LOADS + 1)]
        width = sum(KINDS[kind][1] for kind, _ in members)
        row = min(rows, key=lambda r: abs(r[0] / units - cy))
        x = row[1] / units + round((cx - width / 2 - row[1] / units) / 0.48) * 0.48
        for kind, number in members:
            spares.append({"cluster": name, "kind": kind, "name": f"spare_{name}_{kind}_{number}",
                           "x": round(x * units), "y": row[0], "orient": row[2],
                           "domain": domains[name][number - 1] if kind == "flop" else ",".join(sorted(set(domains[name])))})
            x += KINDS[kind][1]
    by_name = {spare["name"]: spare for spare in spares}
    new_nets = {}

    # ties: eight loads each, or nine on the first tie of c01
    for name in names:
        ties = [s["name"] for s in spares if s["cluster"] == name and s["kind"] == "tie"]
        loads = [(s["name"], pin) for s in spares if s["cluster"] == name for pin in KINDS[s["kind"]][2]]
        if args.fault == "floating" and name == "c01":
            loads.remove(("spare_c01_nand2_1", "B"))
        if args.fault == "loaded" and name == "c01":
            loads.remove(("spare_c01_buf_1", "A"))
            new_nets["spare_c01_inv_1_y"] = [("spare_c01_inv_1", "Y"), ("spare_c01_buf_1", "A")]
        first = TIE_LOADS + 1 if args.fault == "tie9" and name == "c01" else TIE_LOADS
        groups = [loads[:first]] + [loads[first + i:first + i + TIE_LOADS] for i in range(0, len(loads) - first, TIE_LOADS)]
        if len(groups) > len(ties):
            sys.exit(f"cluster {name} has {len(ties)} ties for {len(loads)} loads")
        for tie, group in zip(ties, groups):
            new_nets[f"{tie}_lo"] = [(tie, "L_LO")] + group

    # flops: a leaf with room, the nearest register's reset and scan enable, and a place in its chain
    leaf_sinks = {}
    for index, entry in enumerate(entries):
        if re.match(r"\s*- clknet_leaf", entry):
            pairs = connections(entry)
            sinks = [(i, p) for i, p in pairs if p == "CLK" and i in raw]
            if len(sinks) == len(pairs) - 1:
                clocks = {registers[raw[i]][2] for i, _ in sinks}
                if len(clocks) == 1:
                    place = (sum(registers[raw[i]][0] for i, _ in sinks) / len(sinks),
                             sum(registers[raw[i]][1] for i, _ in sinks) / len(sinks))
                    leaf_sinks[index] = [clocks.pop(), len(sinks), place]
    additions = defaultdict(list)
    removals = defaultdict(list)
    position = {}
    for chain, members in chains.items():
        for index, (instance, _, _) in enumerate(members):
            position[instance] = (chain, index)
    taken = set()
    after = {}
    for spare in (s for s in spares if s["kind"] == "flop"):
        flop = spare["name"]
        centre = (spare["x"] / units + FLOP_WIDTH / 2, spare["y"] / units + ROW_HEIGHT / 2)
        clock = spare["domain"]
        wanted = 8 if args.fault == "clock9" and flop == "spare_c01_flop_1" else None
        leaf = min((index for index, (leaf_clock, count, _) in leaf_sinks.items()
                    if leaf_clock == clock and (count == wanted if wanted else count < 8)),
                   key=lambda index: math.dist(centre, leaf_sinks[index][2]))
        leaf_sinks[leaf][1] += 1
        additions[leaf].append((flop, "CLK"))
        near = sorted((r for r, (x, y, c) in registers.items() if c == clock),
                      key=lambda r: math.dist(centre, registers[r][:2]))
        if not (args.fault == "reset" and flop == "spare_c01_flop_1"):
            additions[pin_nets[(near[0], "RESET_B")]].append((flop, "RESET_B"))
        additions[pin_nets[(near[0], "SCE")]].append((flop, "SCE"))
        for register in near:
            chain, index = position[register]
            members = chains[chain]
            if (register not in taken and index + 1 < len(members) and members[index + 1][1] != LOCKUP
                    and members[index + 1][2] == clock):
                break
        following = members[index + 1][0]
        taken.add(register)
        after[register] = spare
        scan = pin_nets[(following, "SCD")]
        additions[scan].append((flop, "SCD"))
        removals[scan].append((components[following][0], "SCD"))
        new_nets[f"{flop}_q"] = [(flop, "Q"), (components[following][0], "SCD")]

    # the far register moves toward the die corner farthest from every cluster, until it is 400 um from all
    moved = None
    if args.fault == "far":
        die = [int(value) / units for value in
               re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
        corners = [(die[0] + 60, die[1] + 60), (die[2] - 80, die[1] + 60), (die[0] + 60, die[3] - 60),
                   (die[2] - 80, die[3] - 60)]
        cluster_points = defaultdict(list)
        for spare in spares:
            cluster_points[spare["cluster"]].append((spare["x"] / units + KINDS[spare["kind"]][1] / 2,
                                                     spare["y"] / units + ROW_HEIGHT / 2))
        means = [(sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps)) for ps in cluster_points.values()]
        corner = max(corners, key=lambda c: min(math.dist(c, m) for m in means))
        moved = min((r for r, (_, _, clock) in registers.items() if clock == "clk_core"),
                    key=lambda r: math.dist(corner, registers[r][:2]))
        start = registers[moved][:2]
        steps = math.ceil(math.dist(start, corner))
        for step in range(steps + 1):
            point = (start[0] + (corner[0] - start[0]) * step / steps, start[1] + (corner[1] - start[1]) * step / steps)
            reached = min(math.dist(point, m) for m in means)
            if reached >= 400:
                break
        else:
            sys.exit(f"no place lies 400 um from every cluster, the best {reached:.0f} um")
        target = (point[0] - FLOP_WIDTH / 2, point[1] - ROW_HEIGHT / 2)
        print(f"{moved} moved to {point[0]:.0f} {point[1]:.0f} um, {reached:.0f} um from the nearest cluster")

    # the new DEF
    out = []
    for index, entry in enumerate(entries):
        if index in additions or index in removals:
            pairs = [pair for pair in connections(entry) if pair not in removals[index]] + additions[index]
            entry = with_connections(entry, pairs)
        out.append(entry)
    for net, pairs in new_nets.items():
        out.append(f"    - {net}" + "".join(f" ( {i} {p} )" for i, p in pairs) + " + USE SIGNAL ;\n")
    nets_text = f"NETS {len(out)} ;\n" + "".join(out)

    placed = "".join(f"    - {s['name']} {KINDS[s['kind']][0]} + PLACED ( {s['x']} {s['y']} ) {s['orient']} ;\n"
                     for s in spares)
    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)(?=^END COMPONENTS)", text, re.M | re.S)
    components_body = body.group(2)
    if moved:
        raw_name = re.escape(components[moved][0])
        components_body, count = re.subn(rf"(- {raw_name} \S+ .*?\+ PLACED \( )-?\d+ -?\d+( \))",
                                         rf"\g<1>{round(target[0] * units)} {round(target[1] * units)}\2",
                                         components_body, count=1)
        if count != 1:
            sys.exit(f"{moved} not found in the components")
    result = (text[:body.start()] + f"COMPONENTS {int(body.group(1)) + len(spares)} ;\n" + components_body + placed
              + text[body.end():nets_match.start()] + nets_text + text[nets_match.end():])

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "12_eco.def"), "w") as handle:
        handle.write(result)

    # chain list with each spare flop after its register
    with open(os.path.join(args.output, "scan_chains.tsv"), "w") as handle:
        handle.writelines(chain_header)
        handle.write("chain\tposition\tinstance\tcell\tclock\n")
        for chain in sorted(chains):
            listed = []
            for instance, cell, clock in chains[chain]:
                listed.append((instance, cell, clock))
                if instance in after:
                    spare = after[instance]
                    if not (args.fault == "unchained" and spare["name"] == "spare_c01_flop_1"):
                        listed.append((spare["name"], KINDS["flop"][0], spare["domain"]))
            for index, (instance, cell, clock) in enumerate(listed):
                handle.write(f"{chain}\t{index}\t{instance}\t{cell}\t{clock}\n")

    with open(os.path.join(args.output, "spares.tsv"), "w") as handle:
        handle.write(f"# spare cells with the fault '{args.fault}'; written by tests/cases/spare_clusters.py\n")
        handle.write("cluster\tinstance\tcell\tdomain\tx_um\ty_um\n")
        for spare in spares:
            width = KINDS[spare["kind"]][1]
            handle.write(f"{spare['cluster']}\t{spare['name']}\t{KINDS[spare['kind']][0]}\t{spare['domain']}\t"
                         f"{spare['x'] / units + width / 2:.2f}\t{spare['y'] / units + ROW_HEIGHT / 2:.2f}\n")
    with open(os.path.join(args.output, "named.txt"), "w") as handle:
        if args.fault != "none":
            handle.write((moved or NAMED[args.fault]) + "\n")
    print(f"{len(spares)} spares in {len(names)} clusters, fault: {FAULTS[args.fault]}")


if __name__ == "__main__":
    main()
