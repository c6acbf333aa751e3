#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

KINDS = {
    "flop": "sg13g2_sdfrbpq_1",
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "mux2": "sg13g2_mux2_1",
    "xnor2": "sg13g2_xnor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "buf": "sg13g2_buf_8",
    "tie": "sg13g2_tielo",
}
# buffers that a cluster adds where no reset or scan enable net near it has room for its flops
SUPPORT = {
    "reset": "sg13g2_buf_1",
    "enable": "sg13g2_buf_1",
}
SPARE_NAME = re.compile(r"spare_(c\d+)_([a-z0-9]+)_(\d+)")
TIE_PREFIX = "sg13g2_tie"
TIE_LOADS = 8
CLOCK_SINKS = 8
WORST_SHOWN = 10

# layout files and the lockup master from the flow's settings, which are Tcl
SETTINGS_DUMP = r"""
source [lindex $argv 0]
puts "lockup_master $lockup_master"
foreach lef [list $tech_lef {*}$cell_lefs $pll_lef] {
    puts "lef $lef"
}
"""


class CheckError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} not found")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                                capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {"lefs": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key == "lef":
            settings["lefs"].append(value)
        elif key == "lockup_master":
            settings["lockup_master"] = value
        else:
            raise CheckError(f"settings of {path} not understood: {line}")
    if "lockup_master" not in settings or not settings["lefs"]:
        raise CheckError(f"settings of {path} name no LEF or no lockup master")
    return settings


def read_lef(paths):
    """Size and signal pins (direction, use) of every macro."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        macro = pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro_name = words[1]
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[macro_name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                    macro = None
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin][0] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin][1] = words[1].rstrip(";")
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros


def section(text, name, path, required=True):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"{path} has no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units, die, placed components, top-level pin directions and the connections of every net."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    design = {"units": int(units.group(1)), "die": tuple(map(int, die.groups())),
              "components": {}, "pins": {}, "nets": {}}

    count, body = section(text, "COMPONENTS", path)
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: component entry not understood: {entry.strip()[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}
    if len(design["components"]) != count:
        raise CheckError(f"{path}: {len(design['components'])} components read, the section gives {count}")

    count, body = section(text, "PINS", path, required=False)
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            raise CheckError(f"{path}: pin entry not understood: {entry.strip()[:80]}")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = direction.group(1) if direction else "INPUT"

    count, body = section(text, "NETS", path)
    for entry in re.split(r";\s*\n", body):
        if not entry.strip():
            continue
        match = re.fullmatch(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: net entry not understood: {entry.strip()[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if head.count("(") != len(connections):
            raise CheckError(f"{path}: connections of net {name} not understood")
        design["nets"][name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    if len(design["nets"]) != count:
        raise CheckError(f"{path}: {len(design['nets'])} nets read, the section gives {count}")
    return design


def read_chains(path):
    """chain -> [(position, instance, cell, clock)] in shift order"""
    if not os.path.isfile(path):
        raise CheckError(f"chain file {path} not found")
    chains = defaultdict(list)
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["chain", "position", "instance", "cell", "clock"]:
                    raise CheckError(f"{path}: unknown header {header}")
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or not all(fields[2:]):
                raise CheckError(f"{path} line {number} not understood")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3], fields[4]))
    if not chains:
        raise CheckError(f"{path} holds no chain")
    for entries in chains.values():
        entries.sort()
    return dict(chains)


class Netlist:
    """Drivers, loads and buffer trees of a parsed DEF."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for name, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = name
        self.roots = {}

    def pin(self, instance, pin):
        master = self.design["components"][instance]["master"]
        return self.macros[master]["pins"].get(pin)

    def is_driver(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.design["pins"].get(pin, "INPUT") == "INPUT"
        info = self.pin(instance, pin)
        return info is not None and info[0] == "OUTPUT"

    def driver(self, net):
        for connection in self.design["nets"].get(net, []):
            if self.is_driver(connection):
                return connection
        return None

    def loads(self, net):
        """Connections other than the driver, where antenna diodes do not count."""
        driver = self.driver(net)
        return [connection for connection in self.design["nets"].get(net, [])
                if connection != driver and not self.is_diode(connection[0])]

    def is_diode(self, instance):
        if instance == "PIN":
            return False
        return self.macros[self.design["components"][instance]["master"]]["class"] == "CORE ANTENNACELL"

    def through_pin(self, instance):
        """Input pin of a buffer, inverter, delay cell or clock gate, or None for any other cell."""
        master = self.design["components"][instance]["master"]
        if "lgcp" in master:
            return "CLK"
        pins = self.macros[master]["pins"]
        inputs = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]
        outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"]
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def root(self, net):
        """First net up the buffer tree whose driver is no buffer, and the count of inversions to it."""
        path = []
        seen = set()
        while net not in self.roots:
            seen.add(net)
            driver = self.driver(net)
            through = self.through_pin(driver[0]) if driver and driver[0] != "PIN" else None
            above = self.net_of.get((driver[0], through)) if through else None
            if above is None or above in seen:
                self.roots[net] = (net, 0)
                break
            path.append((net, "_inv_" in self.design["components"][driver[0]]["master"]))
            net = above
        base, parity = self.roots[net]
        for name, inverts in reversed(path):
            parity = (parity + inverts) % 2
            self.roots[name] = (base, parity)
        return self.roots[path[0][0]] if path else self.roots[net]

    def follow_down(self, connection):
        """Where a single load ends, past buffers that drive exactly one load."""
        seen = set()
        while connection[0] != "PIN" and connection not in seen:
            seen.add(connection)
            if self.through_pin(connection[0]) != connection[1]:
                break
            pins = self.macros[self.design["components"][connection[0]]["master"]]["pins"]
            output = next(pin for pin, (direction, _) in pins.items() if direction == "OUTPUT")
            net = self.net_of.get((connection[0], output))
            loads = self.loads(net) if net else []
            if len(loads) != 1:
                break
            connection = loads[0]
        return connection

    def follow_up(self, net):
        """Driver of a net, past buffers."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            through = self.through_pin(driver[0])
            if through is None:
                return driver
            net = self.net_of.get((driver[0], through))
        return None


def centre(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"] / units + width / 2, component["y"] / units + height / 2)


def find_spares(design, faults):
    """cluster -> kind -> [instance], for every spare cell with a good name and master"""
    clusters = defaultdict(lambda: defaultdict(list))
    misnamed = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in {**KINDS, **SUPPORT}:
            misnamed.append(name)
            continue
        cluster, kind, _ = match.groups()
        master = {**KINDS, **SUPPORT}[kind]
        if component["master"] != master:
            faults.append(f"{name} is a {component['master']}, not a {master}")
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        clusters[cluster][kind].append(name)
    if misnamed:
        faults.append(f"{len(misnamed)} cells are not named spare_<cluster>_<kind>_<n> with a kind of spare, "
                      f"such as {', '.join(sorted(misnamed)[:3])}")
    return clusters


def check_tied(netlist, instance, pin, cluster, faults):
    net = netlist.net_of.get((instance, pin))
    if net is None:
        faults.append(f"{instance} {pin} is floating")
        return
    driver = netlist.driver(net)
    match = SPARE_NAME.fullmatch(driver[0]) if driver else None
    if not match or match.group(1) != cluster or match.group(2) != "tie":
        source = f"{driver[0]} {driver[1]}" if driver else "nothing"
        faults.append(f"{instance} {pin} is on net {net}, driven by {source}, not by a tie of cluster {cluster}")


def check_connections(netlist, clusters, chains, lockup_master, registers, faults, used=frozenset(),
                      unloaded=frozenset(), live_resets=False):
    """The tie, gate and flop rules; returns the spare flops' domains."""
    components = netlist.design["components"]
    place = {}
    for chain, entries in chains.items():
        for index, entry in enumerate(entries):
            place[entry[1]] = (chain, index)

    # buffer trees of the registers' clock, reset and scan-enable pins
    clock_roots = defaultdict(Counter)
    tree_roots = {"RESET_B": set(), "SCE": set()}
    reset_domains = defaultdict(set)
    for register, domain in registers.items():
        net = netlist.net_of.get((register, "CLK"))
        if net:
            clock_roots[netlist.root(net)][domain] += 1
        for pin, roots in tree_roots.items():
            net = netlist.net_of.get((register, pin))
            if net:
                roots.add(netlist.root(net))
        net = netlist.net_of.get((register, "RESET_B"))
        if net:
            reset_domains[netlist.root(net)].add(domain)
    root_domain = {root: counts.most_common(1)[0][0] for root, counts in clock_roots.items()}

    domains = {}
    for cluster, kinds in sorted(clusters.items()):
        for tie in kinds.get("tie", []):
            net = netlist.net_of.get((tie, "L_LO"))
            loads = netlist.loads(net) if net else []
            if len(loads) > TIE_LOADS:
                faults.append(f"{tie} drives {len(loads)} loads, more than {TIE_LOADS}")
            strangers = [load for load in loads if not (SPARE_NAME.fullmatch(load[0])
                                                        and SPARE_NAME.fullmatch(load[0]).group(1) == cluster)
                         and load[0] not in unloaded]
            if strangers:
                faults.append(f"{tie} drives {strangers[0][0]} {strangers[0][1]}, which is no spare of cluster {cluster}")

        for kind, instances in sorted(kinds.items()):
            if kind in ("tie", "flop") or kind in SUPPORT:
                continue
            for instance in instances:
                if instance in used:
                    continue
                pins = netlist.macros[components[instance]["master"]]["pins"]
                for pin, (direction, use) in sorted(pins.items()):
                    if use != "SIGNAL":
                        continue
                    if direction == "INPUT":
                        check_tied(netlist, instance, pin, cluster, faults)
                    elif direction == "OUTPUT":
                        net = netlist.net_of.get((instance, pin))
                        loads = netlist.loads(net) if net else []
                        if loads:
                            faults.append(f"{instance} {pin} drives {loads[0][0]} {loads[0][1]} on net {net}")

        for flop in kinds.get("flop", []):
            if flop not in used:
                check_tied(netlist, flop, "D", cluster, faults)
            if flop not in place:
                faults.append(f"{flop} is in no scan chain")
                continue
            chain, index = place[flop]
            entries = chains[chain]
            domain = entries[index][3]
            domains[flop] = domain

            net = netlist.net_of.get((flop, "CLK"))
            driver = netlist.driver(net) if net else None
            if net is None:
                faults.append(f"{flop} has no clock net")
            elif driver is None or driver[0] == "PIN" or netlist.through_pin(driver[0]) is None:
                faults.append(f"{flop} CLK is on {net}, which no clock-tree buffer drives")
            else:
                tree = root_domain.get(netlist.root(net))
                if tree != domain:
                    faults.append(f"{flop} of {domain} is clocked by leaf net {net} of the {tree or 'no register'} tree")
                sinks = len(netlist.loads(net))
                if sinks > CLOCK_SINKS:
                    faults.append(f"{flop} is on clock net {net} with {sinks} sinks, more than {CLOCK_SINKS}")

            for pin, what in (("RESET_B", "reset"), ("SCE", "scan-enable")):
                net = netlist.net_of.get((flop, pin))
                if net is None:
                    faults.append(f"{flop} has no {what} net")
                elif netlist.root(net) not in tree_roots[pin]:
                    faults.append(f"{flop} {pin} is on {net}, which is no {what} net of the registers")
            if live_resets:
                check_live_reset(netlist, flop, domain, reset_domains, faults)

            net = netlist.net_of.get((flop, "Q"))
            loads = netlist.loads(net) if net else []
            if flop in used and len(loads) > 1:
                loads = [load for load in loads if load[1] == "SCD"]
            if len(loads) != 1:
                faults.append(f"{flop} Q drives {len(loads)} loads, not exactly the next scan element")
            elif index + 1 < len(entries):
                following = entries[index + 1]
                wanted = (following[1], "D" if following[2] == lockup_master else "SCD")
                reached = netlist.follow_down(loads[0])
                if reached != wanted:
                    faults.append(f"{flop} Q reaches {reached[0]} {reached[1]}, not {wanted[0]} {wanted[1]} "
                                  f"at chain {chain} position {following[0]}")
            if index > 0:
                previous = entries[index - 1]
                net = netlist.net_of.get((flop, "SCD"))
                source = netlist.follow_up(net) if net else None
                if source != (previous[1], "Q"):
                    faults.append(f"{flop} SCD is not fed by {previous[1]} Q, the element before it in chain {chain}")
    return domains


def check_live_reset(netlist, flop, domain, reset_domains, faults):
    """The flop's reset is that of registers of its own domain, and no tie holds it."""
    net = netlist.net_of.get((flop, "RESET_B"))
    if net is None:
        return
    root = netlist.root(net)
    driver = netlist.driver(root[0])
    if driver is None:
        faults.append(f"{flop} of {domain} RESET_B is on {net}, which nothing drives")
        return
    if driver[0] != "PIN" and netlist.design["components"][driver[0]]["master"].startswith(TIE_PREFIX):
        faults.append(f"{flop} of {domain} RESET_B is on {net}, held by tie {driver[0]}")
    elif domain not in reset_domains.get(root, ()):
        others = " and ".join(sorted(reset_domains.get(root, ()))) or "no register"
        faults.append(f"{flop} of {domain} RESET_B is on {net}, the reset of {others}")


def nearest(point, places):
    best = (math.inf, None)
    for name, (x, y) in places:
        distance = math.hypot(point[0] - x, point[1] - y)
        if distance < best[0]:
            best = (distance, name)
    return best


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell clusters of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, before or after fill")
    parser.add_argument("--chains", required=True, help="scan chain order written by the layout flow")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings naming the LEF files")
    parser.add_argument("--max-cluster-um", type=float, default=200.0)
    parser.add_argument("--max-flop-um", type=float, default=300.0)
    parser.add_argument("--report", help="TSV of every register's distances")
    parser.add_argument("--used", help="changes of an ECO, whose rows 'used INSTANCE ...' name spares that it joined "
                                       "to its logic, and rows 'unloaded INSTANCE ...' the gates that it tied")
    parser.add_argument("--live-resets", action="store_true",
                        help="every spare flop takes the reset of registers of its own clock domain, not a tie")
    args = parser.parse_args()

    faults = []
    try:
        settings = read_settings(args.settings)
        lockup_master = settings["lockup_master"]
        macros = read_lef(settings["lefs"])
        design = read_def(args.def_path)
        chains = read_chains(args.chains)
        missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
        if missing:
            raise CheckError(f"no LEF for {len(missing)} masters, such as {missing[0]}")
        units = design["units"]
        components = design["components"]

        # registers: chained flops other than the lockups and the spares
        registers = {}
        for chain, entries in chains.items():
            for position, instance, cell, clock in entries:
                if instance not in components:
                    faults.append(f"chain {chain} position {position}: {instance} is not in the layout")
                elif cell != lockup_master and not instance.startswith("spare_"):
                    registers[instance] = clock
            if [entry[0] for entry in entries] != list(range(len(entries))):
                faults.append(f"chain {chain} has gaps in its positions")
        chain_domains = sorted({entry[3] for entries in chains.values() for entry in entries
                                if entry[2] != lockup_master})

        netlist = Netlist(design, macros)
        clusters = find_spares(design, faults)
        for cluster, kinds in sorted(clusters.items()):
            lacking = [kind for kind in KINDS if not kinds.get(kind)]
            if lacking:
                faults.append(f"cluster {cluster} has no {', '.join(lacking)}")
        used = set()
        unloaded = set()
        if args.used:
            with open(args.used) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] in ("used", "unloaded"):
                        if len(fields) < 2 or fields[1] not in design["components"]:
                            raise CheckError(f"{args.used}: no cell {fields[1:2]}")
                        (used if fields[0] == "used" else unloaded).add(fields[1])
            print(f"spares used by the ECO: {len(used)}")
        flop_domains = check_connections(netlist, clusters, chains, lockup_master, registers, faults, used, unloaded,
                                         args.live_resets)
    except CheckError as error:
        print(f"check_spares: cannot check: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_spares: cannot check: {type(error).__name__}: {error}")
        return 2

    def middle(name):
        return centre(components[name], macros[components[name]["master"]], units)

    centres = []
    for cluster, kinds in sorted(clusters.items()):
        points = [middle(name) for names in kinds.values() for name in names]
        centres.append((cluster, (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))))
    flops_by_domain = defaultdict(list)
    for flop, domain in flop_domains.items():
        flops_by_domain[domain].append((flop, middle(flop)))
    if not centres:
        faults.append("the layout has no spare cluster")
    for domain in chain_domains:
        if not flops_by_domain.get(domain):
            faults.append(f"no spare flop in clock domain {domain}")

    # counts
    by_kind = Counter(kind for kinds in clusters.values() for kind, names in kinds.items() for _ in names)
    print(f"spares: {sum(by_kind.values())} cells in {len(clusters)} clusters")
    print(f"{'kind':<8} {'cells':>6}")
    for kind in KINDS:
        print(f"{kind:<8} {by_kind.get(kind, 0):>6}")

    # distances of every register
    rows = []
    for register, domain in sorted(registers.items()):
        point = middle(register)
        cluster_um, cluster = nearest(point, centres)
        flop_um, flop = nearest(point, flops_by_domain.get(domain, []))
        rows.append((register, domain, point, cluster_um, cluster, flop_um, flop))
    print()
    print(f"{'domain':<10} {'registers':>9} {'spare flops':>11} {'clusters':>8} "
          f"{'cluster um mean':>15} {'max':>7} {'flop um mean':>12} {'max':>7}")
    for domain in chain_domains:
        own = [row for row in rows if row[1] == domain]
        flop_clusters = {SPARE_NAME.fullmatch(flop).group(1) for flop, _ in flops_by_domain.get(domain, [])}
        if own:
            cluster_mean = sum(row[3] for row in own) / len(own)
            flop_mean = sum(row[5] for row in own) / len(own)
            print(f"{domain:<10} {len(own):>9} {len(flops_by_domain.get(domain, [])):>11} {len(flop_clusters):>8} "
                  f"{cluster_mean:>15.1f} {max(row[3] for row in own):>7.1f} "
                  f"{flop_mean:>12.1f} {max(row[5] for row in own):>7.1f}")
        else:
            print(f"{domain:<10} {0:>9} {len(flops_by_domain.get(domain, [])):>11} {len(flop_clusters):>8}")

    # chain lengths with the spares in them
    print()
    lengths = {}
    for chain, entries in sorted(chains.items()):
        flops = [entry for entry in entries if entry[2] != lockup_master]
        lengths[chain] = len(flops)
        spares = sum(1 for entry in flops if entry[1].startswith("spare_"))
        print(f"chain {chain}: {len(flops)} flops, {spares} of them spares")
    print(f"chain spread: {max(lengths.values()) - min(lengths.values())} flops")

    far_cluster = sorted((row for row in rows if row[3] > args.max_cluster_um), key=lambda row: -row[3])
    far_flop = sorted((row for row in rows if row[5] > args.max_flop_um), key=lambda row: -row[5])
    if far_cluster:
        faults.append(f"{len(far_cluster)} registers lie farther than {args.max_cluster_um:g} um from every cluster")
    if far_flop:
        faults.append(f"{len(far_flop)} registers lie farther than {args.max_flop_um:g} um from every spare flop "
                      f"of their domain")
    worst = sorted({row[0]: row for row in far_cluster[:WORST_SHOWN] + far_flop[:WORST_SHOWN]}.values(),
                   key=lambda row: -max(row[3] / args.max_cluster_um, row[5] / args.max_flop_um))
    if worst:
        print()
        print(f"{'register':<60} {'domain':<9} {'x um':>8} {'y um':>8} {'cluster um':>10} {'flop um':>8}")
        for register, domain, point, cluster_um, cluster, flop_um, flop in worst[:WORST_SHOWN]:
            print(f"{register:<60} {domain:<9} {point[0]:>8.1f} {point[1]:>8.1f} "
                  f"{cluster_um:>10.1f} {flop_um:>8.1f}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("register\tdomain\tx_um\ty_um\tcluster\tcluster_um\tflop\tflop_um\n")
            for register, domain, point, cluster_um, cluster, flop_um, flop in rows:
                report.write(f"{register}\t{domain}\t{point[0]:.2f}\t{point[1]:.2f}\t{cluster}\t{cluster_um:.1f}\t"
                             f"{flop}\t{flop_um:.1f}\n")

    print()
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"check_spares: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
