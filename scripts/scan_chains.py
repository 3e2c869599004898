#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# cells that pass the scan data on unchanged or inverted
FEEDTHROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    tokens = TOKEN.findall(open(path).read())
    starts = [index for index, token in enumerate(tokens[:-1])
              if token == "module" and name_of(tokens[index + 1]) == top]
    if not starts:
        raise SystemExit(f"scan_chains: module {top} not found in {path}")

    instances = []
    assigns = []
    statement = []
    for token in tokens[starts[0]:]:
        if token == "endmodule":
            break
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign" and "=" in statement:
            equals = statement.index("=")
            target, source = net_names(statement[1:equals]), net_names(statement[equals + 1:])
            if len(target) == 1 and len(source) == 1:
                assigns.append((target[0], source[0]))
        elif len(statement) > 3 and statement[2] == "(" and statement[3] == ".":
            instances.append(instance(statement))
        statement = []
    return instances, assigns


def net_names(tokens):
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = name_of(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            name = f"{name}[{tokens[index + 2]}]"
            index += 3
        names.append(name)
        index += 1
    return names


def instance(statement):
    master, name = statement[0], name_of(statement[1])
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connected = net_names(statement[index + 3:end])
            pins[pin] = connected[0] if len(connected) == 1 else None
            index = end
        index += 1
    return master, name, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hekla_erc")
    parser.add_argument("--plusargs")
    parser.add_argument("--spares", help="list of spare cells (cluster,instance,master,x_um,y_um)")
    arguments = parser.parse_args()

    spares = set()
    if arguments.spares:
        try:
            with open(arguments.spares, newline="") as stream:
                spares = {row["instance"] for row in csv.DictReader(stream)}
        except (OSError, KeyError) as error:
            sys.exit(f"scan_chains: cannot read the spare list {arguments.spares}: {error}")

    try:
        instances, assigns = read_netlist(arguments.netlist, arguments.top)
    except OSError as error:
        sys.exit(f"scan_chains: cannot read {arguments.netlist}: {error}")

    # loads of each net
    loads = defaultdict(list)
    flops = {}
    for master, name, pins in instances:
        if "SCD" in pins:
            flops[name] = pins
            if pins["SCD"] is not None:
                loads[pins["SCD"]].append(("flop", name, None, 0))
            continue
        for pattern, input_pin, output_pin, inverts in FEEDTHROUGH:
            if pattern.match(master) and pins.get(input_pin) and pins.get(output_pin):
                loads[pins[input_pin]].append(("cell", name, pins[output_pin], inverts))
    for target, source in assigns:
        loads[source].append(("cell", "assign", target, 0))
    print(f"netlist {arguments.netlist}: {len(instances)} cells, {len(flops)} scan flops")

    # Repair may have put buffers, delay cells or inverter pairs into a chain, so each step follows
    # them to the next scan input or to the chain's scan_out port.
    def next_stops(net, inverted, chain):
        stops = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{chain}]":
                stops.append(("port", net, inverted))
            for kind, name, output, inverts in loads.get(net, []):
                if kind == "flop":
                    stops.append(("flop", name, inverted))
                else:
                    queue.append((output, inverted ^ inverts))
        return stops

    faults = 0
    chained = set()
    plusargs = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = 0
        members = []
        while True:
            stops = next_stops(net, inverted, chain)
            if len(stops) != 1:
                after = members[-1] if members else net
                print(f"FAULT chain {chain} breaks after {after} ({len(members)} flops): {len(stops)} scan loads follow")
                faults += 1
                break
            kind, name, inverted = stops[0]
            if kind == "port":
                break
            if name in chained:
                print(f"FAULT chain {chain} meets flop {name} a second time")
                faults += 1
                break
            chained.add(name)
            members.append(name)
            net = flops[name].get("Q")
            if net is None:
                print(f"FAULT chain {chain} ends at flop {name}, whose Q is open")
                faults += 1
                break
        print(f"chain {chain}: {len(members)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"first {members[0] if members else '-'}, last {members[-1] if members else '-'}")
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={inverted}"]

    # Spare flip-flops stay out of every chain until a metal-only change joins one to a chain and a
    # clock leaf, so a listed one in no chain is accepted and one in a chain is a fault.
    names = {name for _, name, _ in instances}
    missing = sorted(spares - names)
    if missing:
        print(f"FAULT {len(missing)} listed spares are not in the netlist, first {', '.join(missing[:5])}")
        faults += 1
    spare_flops = sorted(name for name in flops if name in spares)
    chained_spares = [name for name in spare_flops if name in chained]
    for name in chained_spares:
        print(f"FAULT spare flop {name} stands in a chain")
    faults += len(chained_spares)
    if spares:
        print(f"spare flops: {len(spare_flops) - len(chained_spares)} listed in {arguments.spares} and in no chain, "
              "accepted because a later metal-only change joins them to a chain")
    unchained = [name for name in flops if name not in chained and name not in spares]
    if unchained:
        print(f"FAULT {len(unchained)} of {len(flops) - len(spare_flops)} scan flops are in no chain, "
              f"first {', '.join(sorted(unchained)[:5])}")
        faults += 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write("\n".join(plusargs) + "\n")
    if faults:
        sys.exit(f"scan_chains: {faults} faults")
    print(f"scan_chains: {len(chained)} flops in {CHAINS} chains"
          + (f", {len(spare_flops)} spare flops apart" if spares else ""))


if __name__ == "__main__":
    main()
