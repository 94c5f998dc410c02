#!/usr/bin/env python3
import argparse
import glob
import itertools
import os
import re
import sys

import numpy as np

BANK = "fakeram_256x64"
MACROS = (BANK, "fakeram7_128x64", "fakeregfile_64x64")
LOGIC_DEPTH = 2

BANK_NAME = re.compile(r"^g_bank\\?\[(\d+)\\?\]\.u_bank\.(.*)$")
REGISTER = re.compile(r"^(DFF|SDF|ICG)")
INPUT_SIDE = re.compile(r"^(sram_(en|we|addr|wdata|dest)\b|u_cg_input\.)")
OUTPUT_SIDE = re.compile(r"^(rdata|rdest|rvalid)\b")
DATA_PINS = {"D", "ENA"}


class SeedError(Exception):
    pass


# LIBRARY
def read_lefs(lef_dir):
    masters = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise SeedError(f"no LEF in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = macro["pins"].setdefault(words[1], {"direction": None, "boxes": []})
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["boxes"].append(tuple(float(word) for word in words[1:5]))
    for name in MACROS:
        if name not in masters or masters[name]["size"] is None:
            raise SeedError(f"no LEF gives the size of {name}")
    return masters


# PLACED DEF
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry.extend(words)
            if entry[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = entry[1], entry[2]
                if "(" in entry:
                    at = entry.index("(")
                    components[name] = (master, float(entry[at + 1]), float(entry[at + 2]), entry[at + 4])
            elif section == "NETS":
                pins = []
                for index, word in enumerate(entry):
                    if word == "+":
                        break
                    if word == "(" and entry[index + 1] != "PIN":
                        pins.append((entry[index + 1], entry[index + 2]))
                nets[entry[1]] = pins
            entry = []
    if units is None or not components or not nets:
        raise SeedError(f"{path}: no units, placed components or nets")
    return units, components, nets


class Design:
    def __init__(self, def_path, masters):
        units, components, nets = read_def(def_path)
        self.masters = masters
        self.components = {name: (master, x / units, y / units, orient)
                           for name, (master, x, y, orient) in components.items()}
        self.nets = nets
        self.pin_net = {}
        self.component_pins = {}
        for net, pins in nets.items():
            for component, pin in pins:
                self.pin_net[(component, pin)] = net
                self.component_pins.setdefault(component, []).append(pin)

    def is_register(self, component):
        master = self.components[component][0]
        return bool(REGISTER.match(master)) or master in MACROS

    def direction(self, component, pin):
        master = self.masters.get(self.components[component][0])
        if master is None or pin not in master["pins"]:
            raise SeedError(f"no LEF pin {pin} on {self.components[component][0]} ({component})")
        return master["pins"][pin]["direction"]

    def centre(self, component):
        master, x, y, _ = self.components[component]
        width, height = self.masters[master]["size"]
        return x + width / 2, y + height / 2

    def others(self, component, pin, direction):
        net = self.pin_net.get((component, pin))
        if net is None:
            return []
        return [(other, other_pin) for other, other_pin in self.nets[net]
                if (other, other_pin) != (component, pin) and self.direction(other, other_pin) == direction]

    def backward(self, component, pin, depth):
        found = []
        for driver, driver_pin in self.others(component, pin, "OUTPUT"):
            if self.is_register(driver):
                found.append((driver, driver_pin))
            elif depth:
                for other_pin in self.component_pins[driver]:
                    if self.direction(driver, other_pin) == "INPUT":
                        found += self.backward(driver, other_pin, depth - 1)
        return found

    def forward(self, component, pin, depth):
        found = []
        for load, load_pin in self.others(component, pin, "INPUT"):
            if self.is_register(load):
                if load_pin in DATA_PINS or self.components[load][0] in MACROS:
                    found.append((load, load_pin))
            elif depth:
                for other_pin in self.component_pins[load]:
                    if self.direction(load, other_pin) == "OUTPUT":
                        found += self.forward(load, other_pin, depth - 1)
        return found

    def outputs(self, component):
        return [pin for pin in self.component_pins[component] if self.direction(component, pin) == "OUTPUT"]


# BANK NETS
# Each wrapper register stands for one net, from the macro pin that it serves (the middle of the pin edge
# for a sideband register that serves none) to the registers outside the bank that it exchanges data
# with: read issue registers on the way in, crossbar input registers on the way out.
def bank_nets(design):
    macros = {}
    for name, (master, *_rest) in design.components.items():
        if master == BANK:
            match = BANK_NAME.match(name)
            if not match or int(match.group(1)) in macros:
                raise SeedError(f"bank macro {name} has no g_bank index of its own")
            macros[int(match.group(1))] = name
    if not macros or sorted(macros) != list(range(len(macros))):
        raise SeedError(f"bank macros numbered {sorted(macros)}")

    height = design.masters[BANK]["size"][1]
    nets = {bank: [] for bank in macros}
    for name in design.components:
        match = BANK_NAME.match(name)
        if not match or not design.is_register(name) or design.components[name][0] == BANK:
            continue
        bank, local = int(match.group(1)), match.group(2)
        if INPUT_SIDE.match(local):
            side, unit = "input", "u_rdissue."
            ends = [end for pin in DATA_PINS for end in design.backward(name, pin, LOGIC_DEPTH)]
            served = [end for pin in design.outputs(name) for end in design.forward(name, pin, LOGIC_DEPTH)]
        elif OUTPUT_SIDE.match(local):
            side, unit = "output", "u_xbar."
            ends = [end for pin in design.outputs(name) for end in design.forward(name, pin, LOGIC_DEPTH)]
            served = [end for pin in DATA_PINS for end in design.backward(name, pin, LOGIC_DEPTH)]
        else:
            continue
        outside = sorted({cell for cell, _ in ends if cell.startswith(unit)})
        if not outside:
            continue
        macro_pins = [pin for cell, pin in served if cell == macros[bank]]
        if macro_pins:
            x1, y1, x2, y2 = design.masters[BANK]["pins"][macro_pins[0]]["boxes"][0]
            offset = ((x1 + x2) / 2, (y1 + y2) / 2)
        else:
            offset = (0.0, height / 2)
        xs, ys = zip(*(design.centre(cell) for cell in outside))
        nets[bank].append({"side": side, "offset": offset, "box": (min(xs), max(xs), min(ys), max(ys))})
    for bank, found in nets.items():
        if not found:
            raise SeedError(f"bank {bank}: no register outside the bank within {LOGIC_DEPTH} logic cells")
    return macros, nets


# WIRE MASK
# The length that a bank's nets take with its macro at each slot. MY mirrors the macro about its own
# vertical axis, which brings its pins to the east edge. The banks share no net, so a bank's cost at a
# slot does not depend on where the others stand.
def wire_mask(nets, slots, width):
    xs = np.array([slot[0] for slot in slots])
    ys = np.array([slot[1] for slot in slots])
    mirrored = np.array([slot[2] == "MY" for slot in slots])
    total = np.zeros(len(slots))
    for net in nets:
        dx, dy = net["offset"]
        x = xs + np.where(mirrored, width - dx, dx)
        y = ys + dy
        low_x, high_x, low_y, high_y = net["box"]
        total += np.maximum(high_x, x) - np.minimum(low_x, x) + np.maximum(high_y, y) - np.minimum(low_y, y)
    return total


# SEED
# OrderPlace (Chip Macro Placement, section The published methods): a wire-mask greedy placer that takes
# the macros in a chosen order, then swap hill climbing. Here the order is decided as the seed goes: next
# is the bank that loses most if it misses its best free slot, the one with the most nets among equals,
# then the lowest index.
def greedy(costs, weight):
    free = set(range(costs.shape[1]))
    left = set(range(costs.shape[0]))
    order = []
    taken = {}
    while left:
        def regret(bank):
            ranked = sorted(costs[bank, slot] for slot in free)
            return ranked[1] - ranked[0] if len(ranked) > 1 else 0.0
        bank = min(left, key=lambda bank: (-round(regret(bank), 6), -weight[bank], bank))
        slot = min(free, key=lambda slot: (costs[bank, slot], slot))
        taken[bank] = slot
        order.append(bank)
        free.remove(slot)
        left.remove(bank)
    return order, taken


def swap_climb(costs, taken):
    swaps = []
    while True:
        best = (1e-6, None)
        for first, second in itertools.combinations(sorted(taken), 2):
            here, there = taken[first], taken[second]
            gain = costs[first, here] + costs[second, there] - costs[first, there] - costs[second, here]
            if gain > best[0]:
                best = (gain, (first, second))
        if best[1] is None:
            return swaps
        first, second = best[1]
        taken[first], taken[second] = taken[second], taken[first]
        swaps.append((first, second, best[0]))


def total(costs, taken):
    return float(sum(costs[bank, slot] for bank, slot in taken.items()))


def main():
    parser = argparse.ArgumentParser(description="Order-driven greedy seed of the banks over the ring's slots")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pair", type=int, nargs=2, action="append", default=[], metavar=("BANK", "BANK"),
                        help="also print the change of this swap from the seed")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef_dir)
        design = Design(args.def_file, masters)
        macros, nets = bank_nets(design)
    except SeedError as error:
        sys.exit(f"bank seed: {error}")
    count = len(macros)
    wanted = os.environ.get("SDP_NUM_BANKS")
    if wanted is not None and wanted != str(count):
        sys.exit(f"bank seed: the DEF has {count} banks, SDP_NUM_BANKS is {wanted}")
    width, height = masters[BANK]["size"]

    # SLOTS
    # Slot k is where the DEF has bank k, on the ring of the floorplan script.
    slots = []
    for bank in range(count):
        _, x, y, orient = design.components[macros[bank]]
        if orient not in ("N", "FN"):
            sys.exit(f"bank seed: bank {bank} is {orient}, not R0 or MY")
        slots.append((x, y, "R0" if orient == "N" else "MY"))
    costs = np.array([wire_mask(nets[bank], slots, width) for bank in range(count)])
    weight = {bank: len(nets[bank]) for bank in range(count)}
    placed = {bank: bank for bank in range(count)}

    order, taken = greedy(costs, weight)
    greedy_total = total(costs, taken)
    swaps = swap_climb(costs, taken)
    seed_total = total(costs, taken)
    placed_total = total(costs, placed)
    bound = float(costs.min(axis=1).sum())

    # ONE SWAP FROM THE SEED
    changes = {}
    for first, second in itertools.combinations(range(count), 2):
        exchanged = dict(taken)
        exchanged[first], exchanged[second] = taken[second], taken[first]
        changes[(first, second)] = total(costs, exchanged) - seed_total
    for pair in args.pair:
        if min(pair) < 0 or max(pair) >= count or pair[0] == pair[1]:
            sys.exit(f"bank seed: no swap of banks {pair[0]} and {pair[1]}")
    worst_pair = max(changes, key=changes.get)
    mean_change = float(np.mean(list(changes.values())))

    # REPORT
    print(f"placed DEF        {args.def_file}")
    print(f"banks             {count}, {width:.2f} x {height:.2f} um, "
          f"{sum(weight.values())} nets to read issue and crossbar registers")
    print(f"order             {' '.join(str(bank) for bank in order)}")
    print()
    print(f"{'bank':>4} {'nets in':>8} {'nets out':>8}  {'slot':>4}  {'origin (um)':>17} {'orient':>6}"
          f"  {'seed (um)':>9}  {'placed (um)':>11}  {'best (um)':>9}")
    for bank in range(count):
        slot = taken[bank]
        x, y, orient = slots[slot]
        count_in = sum(net["side"] == "input" for net in nets[bank])
        print(f"{bank:4} {count_in:8} {len(nets[bank]) - count_in:8}  {slot:4}  {x:8.2f} {y:8.2f} {orient:>6}"
              f"  {costs[bank, slot]:9.0f}  {costs[bank, bank]:11.0f}  {costs[bank].min():9.0f}")
    print()
    print(f"banks by slot     {' '.join(str(bank) for bank, _ in sorted(taken.items(), key=lambda item: item[1]))}")
    print(f"greedy (um)       {greedy_total:9.0f}")
    print(f"swaps             {len(swaps)}" + "".join(f", {a}<->{b} -{gain:.0f}" for a, b, gain in swaps))
    print(f"seed (um)         {seed_total:9.0f}")
    print(f"as placed (um)    {placed_total:9.0f}   seed {round(100 * (seed_total - placed_total) / placed_total, 1) + 0.0:+.1f}%")
    print(f"each bank at its best slot (um)   {bound:9.0f}")
    first, second = worst_pair
    print(f"one swap (um)     worst {first}<->{second} {changes[worst_pair]:+.0f} "
          f"({100 * changes[worst_pair] / seed_total:+.1f}%), mean of {len(changes)} pairs {mean_change:+.0f} "
          f"({100 * mean_change / seed_total:+.1f}%)")

    for pair in args.pair:
        change = changes[tuple(sorted(pair))]
        print(f"one swap (um)     {pair[0]}<->{pair[1]} {change:+.0f} ({100 * change / seed_total:+.1f}%)")


if __name__ == "__main__":
    main()
