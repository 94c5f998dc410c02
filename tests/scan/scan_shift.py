#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
WINDOW = 256
SIMULATION_TIMEOUT = 900
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SYNCHRONISER = re.compile(r"(u_\w*sync)\.(meta|q)\b")


class CannotRun(Exception):
    pass


def canonical(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].split()[0] if " " in net else net[1:]
    return net


# NETLIST
def split_pins(text):
    """Returns {pin: net} for a list of named connections."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin] = text[open_paren + 1:index - 1].strip()
        position = index


class Netlist:
    def __init__(self, path, top="sdp_top"):
        if not Path(path).is_file():
            raise CannotRun(f"no netlist {path}")
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.ports = {}
        module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise CannotRun(f"{path} holds no module {top}")
        for statement in self.statements(module.group(1).split(";", 1)[1]):
            words = statement.split(None, 1)
            if not words or words[0] in ("wire", "reg"):
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(5).split(","):
                    name = canonical(name)
                    if match.group(2):
                        low, high = sorted((int(match.group(3)), int(match.group(4))))
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.join(canonical(left), canonical(right))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise CannotRun(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, connections = instance.groups()
            name = canonical(name)
            self.cells[name] = cell
            self.pins[name] = {pin: canonical(net) for pin, net in split_pins(connections).items()}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(\\\S+\s|;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def net(self, name, pin):
        return self.find(self.pins[name].get(pin, ""))

    def port_nets(self, prefix):
        return {self.find(port): port for port in self.ports if port.startswith(prefix)}

    def fanout(self, net):
        """Yields (instance, pin, inverted) for every load reached through buffers and inverters,
        and (None, net, inverted) for every net on the way."""
        stack = [(self.find(net), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            yield None, net, inverted
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                    stack.append((self.net(name, "Y"), inverted ^ bool(INVERTERS.match(cell))))
                else:
                    yield name, pin, inverted

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDFH")]


# CHAIN TRACE
def trace(netlist):
    """Follows each scan_in through SI pins to a scan_out, counting inversions."""
    outputs = netlist.port_nets("scan_out")
    chains = []
    for k in range(CHAINS):
        chain = {"flops": [], "inverted": 0, "end": None, "fault": None}
        net = netlist.find(f"scan_in[{k}]")
        inverted = 0
        visited = set()
        while True:
            next_flops = []
            reached = []
            for name, pin, path_inverted in netlist.fanout(net):
                if name is None:
                    if pin in outputs:
                        reached.append((outputs[pin], path_inverted))
                elif pin == "SI" and netlist.cells[name].startswith("SDFH"):
                    next_flops.append((name, path_inverted))
            if len(next_flops) > 1:
                chain["fault"] = f"forks into {len(next_flops)} SI pins at net {net}"
                break
            if next_flops:
                name, path_inverted = next_flops[0]
                if name in visited:
                    chain["fault"] = f"loops back to {name}"
                    break
                visited.add(name)
                chain["flops"].append(name)
                inverted ^= path_inverted ^ 1
                net = netlist.net(name, "QN")
                if reached:
                    chain["fault"] = f"also reaches {reached[0][0]} before {name}"
                    break
                continue
            if len(reached) == 1:
                chain["end"] = reached[0][0]
                inverted ^= reached[0][1]
            elif reached:
                chain["fault"] = f"reaches {len(reached)} scan outputs"
            else:
                chain["fault"] = f"ends at net {net}, which reaches no SI pin and no scan_out"
            break
        chain["inverted"] = inverted
        chains.append(chain)
    return chains


def enable_faults(netlist):
    """Scan flops and clock gates whose SE does not follow scan_en."""
    tree = {net: inverted for load, net, inverted in netlist.fanout("scan_en") if load is None}
    faults = []
    for name, cell in netlist.cells.items():
        if cell.startswith("SDFH") or cell.startswith("ICG"):
            net = netlist.net(name, "SE")
            if tree.get(net, 1):
                faults.append(f"{name} ({cell}) has SE on {net or 'nothing'}")
    return faults


def structure_report(netlist, chains):
    """Returns notes and faults on flops that the chains leave out and on the synchroniser."""
    on_chain = {name: (k, index) for k, chain in enumerate(chains) for index, name in enumerate(chain["flops"])}
    notes, faults = [], []
    left_out = [name for name in netlist.scan_flops() if name not in on_chain]
    if left_out:
        faults.append(f"{len(left_out)} scan flops are on no chain, for example {', '.join(left_out[:3])}")
    plain = [name for name, cell in netlist.cells.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", cell)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, for example {', '.join(plain[:3])}")
    for name in sorted(on_chain):
        stage = SYNCHRONISER.search(name)
        if not stage:
            continue
        k, index = on_chain[name]
        chain = chains[k]["flops"]
        after = chain[index + 1] if index + 1 < len(chain) else chains[k]["end"]
        notes.append(f"synchroniser stage {name} is flop {index + 1} of {len(chain)} in chain {k} "
                     f"and feeds {after}")
        second = name[:stage.start()] + stage.group(1) + ".q" + name[stage.end():]
        if stage.group(2) == "meta" and after != second:
            faults.append(f"chain {k}: the synchroniser's first stage {name} feeds {after}, not its second stage")
    return notes, faults


# CELL MODELS
def model_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def write_cell_models(netlist, platform, own_models, work):
    cells = sorted(set(netlist.cells.values()))
    vts = set()
    for cell in cells:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if suffix and suffix.group(1) in VT_NAMES:
            vts.add(VT_NAMES[suffix.group(1)])
    libraries = []
    for vt in sorted(vts):
        for group in LIBERTY_GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt} Liberty in {platform}/lib/NLDM")
            libraries.append(found[0])
    own = model_modules(own_models)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script.append(f"write_verilog -noattr {work / 'liberty_cells.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(work / "cells.ys")], capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")

    # Our own models take the place of any cell of the same name.
    kept = []
    for block in re.split(r"(?=^module )", (work / "liberty_cells.v").read_text(), flags=re.M):
        name = re.match(r"module (\w+)", block)
        if not (name and name.group(1) in own):
            kept.append(block)
    (work / "cells.v").write_text("".join(kept))

    # The physical-only cells come from the kit's empty models, renamed to each Vt.
    empty = model_modules([platform / "verilog" / "stdcell" / "empty.v"])
    physical = [f"module {cell}; endmodule" for cell in cells
                if re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell) in empty]
    (work / "physical.v").write_text("\n".join(physical) + "\n")

    modelled = model_modules([work / "cells.v", work / "physical.v"]) | own
    missing = [cell for cell in cells if cell not in modelled]
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    return [work / "cells.v", work / "physical.v"]


# JUDGEMENT
def read_record(path, cycles):
    if not path.exists():
        raise CannotRun(f"the simulation wrote no {path}")
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{2}", fields[0]) or not re.fullmatch(r"[0-9a-fxzXZ]{2}", fields[1]):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        given = int(fields[0], 16)
        seen = fields[1].lower()
        for k in range(CHAINS):
            inputs[k].append(str(given >> k & 1))
            digit = seen[1 - k // 4]
            outputs[k].append(digit if digit in "xz" else str(int(digit, 16) >> (k % 4) & 1))
    if len(inputs[0]) != cycles:
        raise CannotRun(f"{path} holds {len(inputs[0])} cycles of {cycles}")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(inputs, output):
    """Returns (source chain, length, inverted) or a fault message."""
    cycles = len(output)
    window = output[cycles - WINDOW:]
    if set(window) - set("01"):
        return (f"still unknown after {cycles} cycles (an open SI, a clock that is off "
                f"or a chain longer than {cycles - WINDOW} flops)")
    if len(set(window)) == 1:
        return f"stuck at {window[0]} (the chain is broken)"
    matches = []
    for j, given in enumerate(inputs):
        for inverted, pattern in ((0, window), (1, flip(window))):
            position = given.find(pattern)
            if position >= 0:
                matches.append((j, cycles - WINDOW - position, inverted))
    if not matches:
        return f"matches no scan_in pattern (broken, or longer than {cycles - WINDOW} flops)"
    if len(matches) > 1:
        return f"matches more than one scan_in pattern: {matches}"
    source, length, inverted = matches[0]
    expected = inputs[source][:cycles - length]
    if inverted:
        expected = flip(expected)
    wrong = [t for t, (got, want) in enumerate(zip(output[length:], expected)) if got != want]
    if wrong:
        return (f"carries scan_in[{source}] after {length} cycles but differs in {len(wrong)} cycles, "
                f"first at cycle {wrong[0] + length}")
    return source, length, inverted


def judge(netlist, chains, record, cycles):
    inputs, outputs = read_record(record, cycles)
    total = len(netlist.scan_flops())
    shortest, longest = total // CHAINS, -(-total // CHAINS)
    failures = []
    lengths = []
    print(f"{'chain':>5} {'length':>7} {'polarity':>9} {'traced':>7}  verdict")
    for k in range(CHAINS):
        traced = chains[k]
        traced_length = len(traced["flops"]) if traced["end"] else None
        result = measure(inputs, outputs[k])
        if isinstance(result, str):
            failures.append(f"chain {k}: scan_out[{k}] {result}")
            print(f"{k:>5} {'-':>7} {'-':>9} {traced_length or '-':>7}  {result}")
            continue
        source, length, inverted = result
        lengths.append(length)
        expected_inverted = traced["inverted"] if traced["end"] else length % 2
        faults = []
        if source != k:
            faults.append(f"misordered, scan_out[{k}] carries the pattern of scan_in[{source}]")
        if length < shortest:
            faults.append(f"short, {length} flops against {shortest} to {longest}")
        if length > longest:
            faults.append(f"long, {length} flops against {shortest} to {longest}")
        if inverted != expected_inverted:
            faults.append(f"{'inverted' if inverted else 'true'} where the netlist gives "
                          f"{'inverted' if expected_inverted else 'true'}")
        if traced_length is not None and traced_length != length:
            faults.append(f"the netlist traces {traced_length} flops")
        failures += [f"chain {k}: {fault}" for fault in faults]
        polarity = "inverted" if inverted else "true"
        print(f"{k:>5} {length:>7} {polarity:>9} {traced_length or '-':>7}  {'; '.join(faults) or 'ok'}")
    for k, chain in enumerate(chains):
        if chain["fault"]:
            failures.append(f"chain {k}: the netlist trace {chain['fault']}")
        elif chain["end"] != f"scan_out[{k}]":
            failures.append(f"chain {k}: the netlist trace ends at {chain['end']}")
    if len(lengths) == CHAINS:
        if sum(lengths) != total:
            failures.append(f"the chains hold {sum(lengths)} of {total} scan flops")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops")
    print(f"scan flops {total}, chains {sum(lengths)} flops, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    return failures


# COMMANDS
def check(arguments):
    root = Path(__file__).resolve().parents[2]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    netlist = Netlist(arguments.netlist)
    chains = trace(netlist)
    total = len(netlist.scan_flops())
    if total < CHAINS:
        raise CannotRun(f"{arguments.netlist} holds only {total} scan flops")
    (work / "chains.json").write_text(json.dumps(chains, indent=1))
    notes, structure_faults = structure_report(netlist, chains)
    for note in notes:
        print(f"note: {note}")
    print(f"netlist read and traced in {time.monotonic() - started:.1f} s")

    own_models = sorted((root / "models").glob("*.v"))
    files = own_models + write_cell_models(netlist, Path(arguments.platform), own_models, work)
    files += [Path(arguments.netlist).resolve(), root / "tests" / "scan" / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    cycles = 3 * -(-total // CHAINS) + WINDOW
    record = work / "shift.txt"
    record.unlink(missing_ok=True)
    command = arguments.simulate.format(files=work / "files.f", cycles=cycles, record=record)
    simulation_start = time.monotonic()
    try:
        with open(work / "simulation.log", "w") as log:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation took over {SIMULATION_TIMEOUT} s")
    except FileNotFoundError as error:
        raise CannotRun(f"cannot start the simulator: {error}")
    simulation_time = time.monotonic() - simulation_start
    log_text = (work / "simulation.log").read_text()
    if result.returncode or f"SHIFT DONE {cycles} cycles" not in log_text:
        raise CannotRun(f"the simulation failed (exit {result.returncode}), see {work / 'simulation.log'}:\n"
                        + "\n".join(log_text.splitlines()[-10:]))
    print(f"{cycles} shift cycles simulated in {simulation_time:.1f} s")

    failures = judge(netlist, chains, record, cycles) + structure_faults
    enables = enable_faults(netlist)
    if enables:
        failures.append(f"{len(enables)} cells have SE off the scan_en tree, for example {'; '.join(enables[:3])}")
    print(f"check took {time.monotonic() - started:.1f} s in all")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


def cut(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace(netlist)
    edits = {}
    if arguments.tie is not None:
        flops = chains[arguments.tie]["flops"]
        if not flops:
            raise CannotRun(f"chain {arguments.tie} cannot be traced")
        victim = flops[len(flops) // 2]
        tie = next((name for name, cell in netlist.cells.items() if cell.startswith("TIELO")), None)
        if tie is None:
            raise CannotRun("the netlist has no TIELO cell to tie SI to")
        edits[victim] = netlist.pins[tie]["L"]
        print(f"SI of {victim} (chain {arguments.tie}, flop {len(flops) // 2 + 1}) tied low")
    if arguments.swap:
        first, second = (chains[k]["flops"][0] for k in arguments.swap)
        edits[first] = netlist.pins[second]["SI"]
        edits[second] = netlist.pins[first]["SI"]
        print(f"SI of {first} and {second} swapped (chains {arguments.swap[0]} and {arguments.swap[1]})")

    text = Path(arguments.netlist).read_text()
    for victim, net in edits.items():
        escaped = "\\" + victim + " " if re.search(r"[^\w]", victim) else victim + " "
        start = text.find(f"{netlist.cells[victim]} {escaped}")
        end = text.find(";", start)
        statement = text[start:end]
        new_net = "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net
        changed = re.sub(r"\.SI\((\\\S+\s|[^)]*)\)", f".SI({new_net})", statement, count=1)
        if start < 0 or changed == statement:
            raise CannotRun(f"cannot find the SI pin of {victim} in {arguments.netlist}")
        text = text[:start] + changed + text[end:]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a gate-level sdp_top")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("netlist")
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    check_parser.add_argument("--simulate", required=True,
                              help="simulator command with {files}, {cycles} and {record}")
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("output")
    cut_parser.add_argument("--tie", type=int, help="chain whose middle flop gets SI tied low")
    cut_parser.add_argument("--swap", type=int, nargs=2, help="two chains whose first SI pins trade nets")
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else cut(arguments)
    except CannotRun as error:
        print(f"SCAN ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
