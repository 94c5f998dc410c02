#!/usr/bin/env python3
"""Writes a copy of a netlist without its free spare cells.

    strip_spares.py NETLIST OUT --expect N|all

A spare (spare_C_R_*) is free while its inputs are held by its cluster's tie net,
the clock, scan enable and scan input of a spare flop aside. A free spare's output
may reach nothing but scan inputs, which scan_en at 0 does not select, and the
scan outputs, directly or through buffers that repair put on its scan link, which
go with it; any other
load stops the script, since it would hide logic from the proof, and the scan
inputs that it drove are held low. A tie cell goes
with its spares once nothing else reads its net. Spares that a fix has taken stay.
The count of cells taken out must equal N, or with 'all' every spare of the netlist.
"""
import argparse
import re
import sys

SPARE = re.compile(r"^\\?spare_(\d+)_(\d+)_(tie|[a-z0-9]+_\d+)\s*$")
OUTPUTS = {"Y", "QN", "L"}
FLOP_FREE_PINS = {"CLK", "SE", "SI"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = re.split(r"(?<=;)", text)
    instances = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[match.group(2).strip()] = (index, match.group(1), pins)
    if not instances:
        sys.exit(f"strip_spares: no cell instances read from {args.netlist}")

    # Loads of each net: cell pins, and the left side of each assign statement.
    loads = {}
    assigns = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", statement, re.S)
        if match:
            assigns[index] = match.group(2)
            loads.setdefault(match.group(2), []).append((match.group(1), "assign"))
    for name, (_, _, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads.setdefault(net, []).append((name, pin))

    free = set()
    ties = {}
    for name, (_, cell, pins) in instances.items():
        match = SPARE.match(name)
        if not match:
            if name.lstrip("\\").startswith("spare_"):
                sys.exit(f"strip_spares: {name} does not follow the spare names")
            continue
        tie_net = f"spare_{match.group(1)}_{match.group(2)}_low"
        if match.group(3) == "tie":
            ties[name] = tie_net
            continue
        flop = cell.startswith("SDFH")
        held = all(net == tie_net or (flop and pin in FLOP_FREE_PINS)
                   for pin, net in pins.items() if pin not in OUTPUTS)
        if held:
            free.add(name)

    # Repair may buffer a long scan link from a spare flop. Such a buffer goes with the spare when its
    # own output, too, reaches scan inputs alone.
    links = set()
    for name in sorted(free):
        nets = [net for pin, net in instances[name][2].items() if pin in OUTPUTS and net]
        while nets:
            net = nets.pop()
            wrong = []
            for load, load_pin in loads.get(net, []):
                if load_pin == "SI" or (load_pin == "assign" and load.startswith("scan_out")):
                    continue
                if load_pin == "A" and load in instances and instances[load][1].startswith("BUFx") \
                        and not SPARE.match(load):
                    links.add(load)
                    nets += [out for pin, out in instances[load][2].items() if pin in OUTPUTS and out]
                    continue
                wrong.append(f"{load}/{load_pin}")
            if wrong:
                sys.exit(f"strip_spares: the free spare {name} drives {wrong[:3]} through {net}")
    for name, tie_net in ties.items():
        if all(load in free for load, _ in loads.get(tie_net, [])):
            free.add(name)

    spares = sum(1 for name in instances if SPARE.match(name))
    expect = spares if args.expect == "all" else int(args.expect)
    if len(free) != expect:
        sys.exit(f"strip_spares: {len(free)} free spare cells of {spares}, expected {expect}")
    # The scan inputs that a free spare flop drove are held low, since the checker refuses an undriven net.
    held = {}
    for name in free | links:
        for pin, net in instances[name][2].items():
            if pin in OUTPUTS and net:
                for load, load_pin in loads.get(net, []):
                    if load_pin == "assign":
                        continue
                    if load not in free and load not in links:
                        held.setdefault(instances[load][0], []).append(net)
    drop = {instances[name][0] for name in free | links}
    with open(args.out, "w") as out:
        for index, statement in enumerate(statements):
            if index in drop:
                continue
            if index in assigns and any(assigns[index] == net for name in free | links
                                        for pin, net in instances[name][2].items() if pin in OUTPUTS):
                statement = statement.replace(assigns[index], "1'b0")
            for net in held.get(index, []):
                statement = re.sub(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", ".SI(1'b0)", statement)
            out.write(statement)
    print(f"strip_spares: {len(free)} free spare cells and {len(links)} buffers of their scan links "
          f"taken out of {args.netlist}")


if __name__ == "__main__":
    main()
