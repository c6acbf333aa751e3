#!/usr/bin/env python3
"""Copy of a routed DEF with one spare flop's reset moved, a bad input of the spare check's live resets.

With the fault tie the flop's RESET_B goes onto the tie that holds registers out of reset, or onto
a new tie-high cell beside it where no register is tied, and with the fault domain onto the reset
net of a register of another clock domain. The moved pin keeps no wire, so
the DEF serves the spare check and nothing else. The flop's name is printed.
"""

import argparse
import re
import sys

TIE_NAME = "bad_reset_tie"
TIE_MASTER = "sg13g2_tiehi"


def read_chains(path):
    """instance -> (cell, clock) of every chained element"""
    elements = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "chain" or len(fields) != 5:
                continue
            elements[fields[2]] = (fields[3], fields[4])
    return elements


def connections(entry):
    """(instance, pin) pairs of a net statement, with the DEF's escapes taken off"""
    head = entry.split("+", 1)[0]
    return [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def without(entry, instance, pin):
    head, plus, rest = entry.partition("+")
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if (match.group(1).replace("\\", ""), match.group(2)) == (instance, pin):
            return head[:match.start()] + head[match.end():] + plus + rest
    raise ValueError(f"{instance} {pin} is not on the net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=["tie", "domain"], required=True)
    parser.add_argument("--domain", default="clk_core", help="clock domain of the spare flop")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    elements = read_chains(args.chains)
    flops = sorted(name for name, (_, clock) in elements.items()
                   if clock == args.domain and re.fullmatch(r"spare_c\d+_flop_\d+", name))
    if not flops:
        sys.exit(f"no spare flop of {args.domain} in {args.chains}")
    flop = flops[0]

    nets = re.search(r"^NETS (\d+) ;\n(.*?)(?=^END NETS)", text, re.M | re.S)
    entries = [entry for entry in re.split(r"(?<=;\n)", nets.group(2)) if entry.strip()]
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
    found = [index for index, entry in enumerate(entries) if (flop, "RESET_B") in connections(entry)]
    if len(found) != 1:
        sys.exit(f"{flop} RESET_B is on {len(found)} nets")
    entries[found[0]] = without(entries[found[0]], flop, "RESET_B")
    count = int(nets.group(1))

    registers = {name for name, (cell, _) in elements.items()
                 if cell.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    net_pairs = [connections(entry) for entry in entries]
    net_of = {pair: index for index, pairs in enumerate(net_pairs) for pair in pairs}

    def tied(index):
        """whether a tie-high drives the net, through single-input cells"""
        seen = set()
        while index is not None and index not in seen:
            seen.add(index)
            pairs = net_pairs[index]
            if any(masters.get(name, "").startswith("sg13g2_tiehi") for name, _ in pairs):
                return True
            buffers = [name for name, pin in pairs if pin in ("X", "Y") and (name, "A") in net_of]
            index = net_of.get((buffers[0], "A")) if buffers else None
        return False

    reset_nets = {name: (net_of[name, "RESET_B"], tied(net_of[name, "RESET_B"]))
                  for name in registers if (name, "RESET_B") in net_of}

    tie = ""
    if args.fault == "tie":
        # the tie that holds registers out of reset, where there is one, else a tie of its own
        target = next((index for index, tied in reset_nets.values() if tied), None)
        if target is None:
            component = re.search(rf"^\s*- {re.escape(flop)} \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)",
                                  text, re.M)
            if not component:
                sys.exit(f"{flop} is not placed")
            tie = f"    - {TIE_NAME} {TIE_MASTER} + PLACED ( {component.group(1)} {component.group(2)} ) " \
                  f"{component.group(3)} ;\n"
            entries.append(f"    - {TIE_NAME}_hi ( {TIE_NAME} L_HI ) ( {flop} RESET_B ) + USE SIGNAL ;\n")
            count += 1
    else:
        others = sorted(name for name in registers if elements[name][1] != args.domain)
        target = next((reset_nets[name][0] for name in others if name in reset_nets and not reset_nets[name][1]), None)
        if target is None:
            sys.exit(f"no register outside {args.domain} has a reset net without a tie")
    if target is not None:
        head, plus, rest = entries[target].partition("+")
        entries[target] = f"{head.rstrip()} ( {flop} RESET_B ) {plus}{rest}" if plus else \
            head.rstrip().rstrip(";").rstrip() + f" ( {flop} RESET_B ) ;\n"

    text = text[:nets.start()] + f"NETS {count} ;\n" + "".join(entries) + text[nets.end():]
    if tie:
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text,
                      count=1, flags=re.M)
        text = text.replace("END COMPONENTS", tie + "END COMPONENTS", 1)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(flop)


if __name__ == "__main__":
    main()
