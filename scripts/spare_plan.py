#!/usr/bin/env python3
"""Spare cell clusters for a routed layout: where they go and which clock domains their flip-flops take.

Writes Tcl data for the spare stage (spare_clusters: name, x and y in um, flop domains) and a
short report. The cluster centres are picked greedily from the registers' own places, so that
every register lies within the cover radius of a centre, and each centre takes the domains of
the registers around it.
"""

import argparse
import math
import re
import sys

import numpy


def read_chains(path, lockup):
    domains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}: cannot read line: {line.rstrip()}")
            if fields[3] != lockup:
                domains[fields[2]] = fields[4]
    if not domains:
        sys.exit(f"{path}: no registers")
    return domains


def read_places(path, names):
    places = {}
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif line.startswith("END COMPONENTS"):
                break
    missing = [name for name in names if name not in places]
    if missing:
        sys.exit(f"{path}: {len(missing)} registers of the chain list are not placed, such as {missing[0]}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lockup", default="sg13g2_dllrq_1")
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um")
    parser.add_argument("--flop-radius", type=float, required=True,
                        help="distance in um within which a register needs a spare flip-flop of its domain")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    domains = read_chains(args.chains, args.lockup)
    places = read_places(args.def_path, domains)
    names = sorted(domains)
    points = numpy.array([places[name] for name in names])
    register_domain = numpy.array([domains[name] for name in names])

    # greedy cover, candidates at the registers' places
    distance = numpy.sqrt(((points[:, None, :] - points[None, :, :]) ** 2).sum(axis=2))
    reach = distance <= args.radius
    uncovered = numpy.ones(len(names), dtype=bool)
    centres = []
    while uncovered.any():
        gain = (reach & uncovered[None, :]).sum(axis=1)
        best = int(gain.argmax())
        centres.append(best)
        uncovered &= ~reach[best]
    del reach

    # each centre moves to the middle of the registers nearest to it, where that keeps the cover
    centre_points = points[centres].copy()
    for _ in range(20):
        to_centres = numpy.sqrt(((points[:, None, :] - centre_points[None, :, :]) ** 2).sum(axis=2))
        nearest = to_centres.argmin(axis=1)
        moved = centre_points.copy()
        for index in range(len(centre_points)):
            members = points[nearest == index]
            if len(members):
                moved[index] = members.mean(axis=0)
        to_moved = numpy.sqrt(((points[:, None, :] - moved[None, :, :]) ** 2).sum(axis=2))
        if to_moved.min(axis=1).max() > args.radius:
            break
        centre_points = moved

    # A centre takes the domain of most registers within the radius, and its second flip-flop the
    # domain of the most registers there that no flip-flop of their own domain yet reaches.
    to_centres = numpy.sqrt(((points[:, None, :] - centre_points[None, :, :]) ** 2).sum(axis=2))
    flop_domains = []
    for index in range(len(centre_points)):
        near = register_domain[to_centres[:, index] <= args.radius]
        counts = {}
        for domain in near:
            counts[domain] = counts.get(domain, 0) + 1
        ranked = sorted(counts, key=lambda domain: (-counts[domain], domain))
        flop_domains.append([ranked[0]])
    order = numpy.argsort([centre_points[index][1] * 1e4 + centre_points[index][0] for index in range(len(centre_points))])
    for index in order:
        near = to_centres[:, index] <= args.radius
        reached = numpy.zeros(len(names), dtype=bool)
        for other, chosen in enumerate(flop_domains):
            for domain in chosen:
                reached |= (register_domain == domain) & (to_centres[:, other] <= args.flop_radius)
        counts = {}
        for domain in register_domain[near & ~reached]:
            counts[domain] = counts.get(domain, 0) + 1
        if counts:
            flop_domains[index].append(max(sorted(counts), key=lambda domain: counts[domain]))
        else:
            flop_domains[index].append(flop_domains[index][0])

    # clusters numbered from the bottom left, row by row of 250 um
    keyed = sorted(range(len(centre_points)),
                   key=lambda index: (int(centre_points[index][1] // 250), centre_points[index][0]))
    clusters = []
    for number, index in enumerate(keyed, start=1):
        x, y = centre_points[index]
        clusters.append((f"c{number:02d}", x, y, flop_domains[index]))

    # the cover as planned
    to_centres = numpy.sqrt(((points[:, None, :] - centre_points[None, :, :]) ** 2).sum(axis=2))
    worst_cluster = to_centres.min(axis=1).max()
    worst_flop = {}
    for domain in sorted(set(register_domain)):
        columns = [index for index in range(len(centre_points)) if domain in flop_domains[index]]
        rows = register_domain == domain
        worst_flop[domain] = to_centres[numpy.ix_(rows, columns)].min(axis=1).max() if columns else math.inf

    with open(args.output, "w") as handle:
        handle.write("# spare clusters: name, centre x and y in um, domains of the two flip-flops;"
                     " written by scripts/spare_plan.py\n")
        handle.write("set spare_clusters {\n")
        for name, x, y, chosen in clusters:
            handle.write(f"    {{{name} {x:.2f} {y:.2f} {{{' '.join(chosen)}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers {len(names)}, clusters {len(clusters)}, cover radius {args.radius} um\n")
        handle.write(f"farthest register from a cluster centre: {worst_cluster:.1f} um\n")
        for domain, value in worst_flop.items():
            count = sum(chosen.count(domain) for _, _, _, chosen in clusters)
            handle.write(f"{domain}: {count} spare flip-flops, farthest register {value:.1f} um\n")
        for name, x, y, chosen in clusters:
            handle.write(f"{name} {x:9.2f} {y:9.2f} {' '.join(chosen)}\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    if worst_cluster > args.radius:
        sys.exit(f"the plan leaves a register {worst_cluster:.1f} um from every cluster")


if __name__ == "__main__":
    main()
