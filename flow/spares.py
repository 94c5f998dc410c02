#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: the check, the inventory and the finder.

    spares.py check DEF --lef-dir DIR
    spares.py inventory DEF --lef-dir DIR --out CSV --source TEXT [--binding CSV]
    spares.py find DEF --lef-dir DIR --kind KIND --at X Y [--count N]

Spares are the cells named spare_C_R_KIND_N and spare_C_R_tie (plan, Spare cells).
"""
import argparse
import csv
import glob
import gzip
import math
import os
import re
import sys

SHARE_RANGE = (1.0, 2.0)      # percent of the standard-cell area
REACH_UM = 30.0               # Manhattan, from a cell's centre to its nearest cluster's centre
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(tie|([a-z0-9]+)_(\d+))$")
KIND_CELLS = {
    "flop": "SDFHx1", "inv": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "ao21": "AO21x1", "oa21": "OA21x2", "ao22": "AO22x1", "ao32": "AO32x1", "and4": "AND4x1", "xor2": "XOR2x2",
    "buf": "BUFx4", "tie": "TIELOx1",
}
INPUT_PINS = re.compile(r"^(A\d?|B\d?|C\d?|D|SI|SE|CLK)$")


class DefError(Exception):
    pass


def read_sizes(lef_dir):
    sizes = {}
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        raise DefError(f"no LEF in {lef_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, with_nets):
    """Components {name: (master, x, y)} in DEF units, the units, and, if asked, each spare's pins' nets."""
    components = {}
    pin_nets = {}
    units = None
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and with_nets:
                    section = "NETS"
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(entry))
                if not match:
                    if "UNPLACED" not in entry:
                        raise DefError(f"unparsed component: {' '.join(entry)[:120]}")
                else:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                net = entry[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(entry)):
                    if inst.startswith("spare_"):
                        pin_nets.setdefault(inst.replace("\\", ""), []).append((pin, net))
            entry = []
    if units is None or not components:
        raise DefError(f"{path} has no UNITS or no COMPONENTS")
    return components, units, pin_nets


def centre(component, sizes, units):
    master, x, y = component
    width, height = sizes[master]
    return x / units + width / 2, y / units + height / 2


def spares_of(components):
    spares = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), int(match.group(2)), match.group(4) or "tie")
        elif name.startswith("spare_"):
            raise DefError(f"a cell named {name} does not follow the spare names")
    if not spares:
        raise DefError("no spare cells in the DEF")
    return spares


def cluster_centres(components, spares, sizes, units):
    points = {}
    for name, (column, row, _) in spares.items():
        points.setdefault((column, row), []).append(centre(components[name], sizes, units))
    return {key: (sum(p[0] for p in value) / len(value), sum(p[1] for p in value) / len(value))
            for key, value in points.items()}


def check(args, sizes):
    components, units, pin_nets = read_def(args.def_file, True)
    spares = spares_of(components)
    free = free_spares(components, spares, pin_nets)
    taken = sorted(name for name, (_, _, kind) in spares.items() if kind != "tie" and name not in free)
    missing = sorted({master for master, _, _ in components.values() if master not in sizes})
    if missing:
        raise DefError(f"no LEF size for {missing[:5]}")
    standard = {name: c for name, c in components.items()
                if not c[0].startswith("fake") and not PHYSICAL.match(c[0])}
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in standard.values())
    # A spare that a change has taken is logic now: the share and the reach count the free ones.
    left = {name: value for name, value in spares.items() if name not in taken}
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in left)
    share = 100 * spare_area / area
    centres = cluster_centres(components, left, sizes, units)

    # Nearest cluster of every standard cell, on a coarse bucket grid of the cluster centres.
    bucket = REACH_UM
    buckets = {}
    for key, (x, y) in centres.items():
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    worst = (0.0, "")
    far = 0
    for name, component in standard.items():
        if name in left:
            continue
        x, y = centre(component, sizes, units)
        bx, by = int(x // bucket), int(y // bucket)
        best = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for cx, cy in buckets.get((bx + dx, by + dy), ()):
                    best = min(best, abs(cx - x) + abs(cy - y))
        if best > REACH_UM:
            far += 1
        if best > worst[0]:
            worst = (best, name)

    kinds = {}
    changed = []
    for name, (_, _, kind) in spares.items():
        kinds[kind] = kinds.get(kind, 0) + 1
        if components[name][0] != f"{KIND_CELLS.get(kind, '?')}_ASAP7_75t_L":
            changed.append(f"{name} ({components[name][0]})")
    print(f"spare cells: {len(spares)} in {len(centres)} clusters, {len(taken)} taken; the rest "
          f"{spare_area:.1f} um2 of {area:.1f} um2 of standard cells ({share:.2f}%)")
    print("spare kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"farthest standard cell from a cluster: {worst[0]:.1f} um ({worst[1]}), {far} beyond {REACH_UM:.0f} um")
    misses = []
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        misses.append(f"share {share:.2f}% outside {SHARE_RANGE[0]} to {SHARE_RANGE[1]}%")
    if far:
        misses.append(f"{far} standard cells beyond {REACH_UM:.0f} um of a cluster")
    if changed:
        misses.append(f"{len(changed)} spares not of their kind's cell, such as {changed[:3]}")
    if misses:
        print("spare check: FAIL, " + "; ".join(misses))
        return 1
    print("spare check: pass")
    return 0


def free_spares(components, spares, pin_nets):
    """A spare is free while every input of it is on its cluster's tie net, or is a flop's clock, scan
    enable or scan input, and no output of a gate is connected."""
    free = set()
    for name, (column, row, kind) in spares.items():
        if kind == "tie":
            continue
        tie = f"spare_{column}_{row}_low"
        ok = True
        for pin, net in pin_nets.get(name, ()):
            if kind == "flop":
                if pin == "D" and net != tie:
                    ok = False
            elif INPUT_PINS.match(pin):
                if net != tie:
                    ok = False
            else:
                ok = False
        if ok:
            free.add(name)
    return free


def inventory(args, sizes):
    components, units, pin_nets = read_def(args.def_file, True)
    spares = spares_of(components)
    free = free_spares(components, spares, pin_nets)
    serves = {}
    if args.binding:
        with open(args.binding) as stream:
            rows = [line for line in stream if not line.startswith("#")]
        for row in csv.DictReader(rows):
            serves[row["spare"]] = row["serves"]
    unknown = sorted(name for name in spares if name not in free and spares[name][2] != "tie" and name not in serves)
    if args.binding and unknown:
        raise DefError(f"taken spares that the binding does not name: {unknown[:3]}")
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/spares.py inventory from {args.source}.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "cluster", "kind", "cell", "x_um", "y_um", "free", "serves"])
        for name in sorted(spares, key=lambda n: (spares[n][1], spares[n][0], n)):
            column, row, kind = spares[name]
            master, x, y = components[name]
            writer.writerow([name, f"{column}_{row}", kind, master, f"{x / units:.3f}", f"{y / units:.3f}",
                             "yes" if name in free or kind == "tie" else "no", serves.get(name, "")])
    print(f"spare inventory: {len(spares)} cells, {len(free)} free spare cells, written to {args.out}")
    return 0


def find(args, sizes):
    components, units, pin_nets = read_def(args.def_file, True)
    spares = spares_of(components)
    free = free_spares(components, spares, pin_nets)
    kinds = {kind for _, _, kind in spares.values()}
    if args.kind not in kinds:
        raise DefError(f"no spare kind {args.kind}; the kinds are {', '.join(sorted(kinds))}")
    found = []
    for name in free:
        if spares[name][2] != args.kind:
            continue
        x, y = centre(components[name], sizes, units)
        found.append((abs(x - args.at[0]) + abs(y - args.at[1]), name, x, y))
    if not found:
        print(f"no free spare {args.kind} left")
        return 1
    for distance, name, x, y in sorted(found)[:args.count]:
        print(f"{name} {components[name][0]} at ({x:.2f}, {y:.2f}) um, {distance:.1f} um away")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=("check", "inventory", "find"))
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out")
    parser.add_argument("--source", default="a DEF")
    parser.add_argument("--binding", help="a change's binding CSV, which names what each taken spare serves")
    parser.add_argument("--kind")
    parser.add_argument("--at", nargs=2, type=float)
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef_dir)
        if args.command == "check":
            return check(args, sizes)
        if args.command == "inventory":
            if not args.out:
                parser.error("inventory needs --out")
            return inventory(args, sizes)
        if args.kind is None or args.at is None:
            parser.error("find needs --kind and --at")
        return find(args, sizes)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
