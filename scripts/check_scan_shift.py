#!/usr/bin/env python3
import argparse
import itertools
import json
import random
import re
import sys
from pathlib import Path

from cell_models import ModelError, evaluate, pins_of, read_cells
from netlist_reader import Netlist, NetlistError

SHIFT_VALUES = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "reg_rst_n": 1}
CLOCKS = ("core_clk", "reg_clk")


class ScanError(Exception):
    pass


class Graph:
    def __init__(self, netlist, cells, boxes):
        self.netlist = netlist
        self.cells = cells
        self.pins = {name: pins_of(cell) for name, cell in cells.items()}
        self.boxes = boxes
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        for name, instance in netlist.instances.items():
            master = instance["master"]
            for pin, bits in instance["pins"].items():
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(master, pin, index, len(bits))
                    direction = self.direction(master, pin)
                    net = netlist.net(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    elif direction == "output":
                        self.drivers[net] = (name, pin_bit)
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                if netlist.directions.get(port) == "input":
                    self.drivers[netlist.net(bit)] = (None, bit)
                elif netlist.directions.get(port) == "output":
                    self.outputs.setdefault(netlist.net(bit), []).append(bit)
        self.constants = {}

    def pin_bit(self, master, pin, index, width):
        if master in self.boxes and pin in self.boxes[master].ranges:
            return self.boxes[master].port_bits(pin)[index]
        return pin if width == 1 else f"{pin}[{width - 1 - index}]"

    def direction(self, master, pin):
        if master in self.pins:
            return self.pins[master].get(pin, {}).get("direction")
        if master in self.boxes:
            return self.boxes[master].directions.get(pin)
        return None

    def constant(self, net, depth=0):
        # shift-mode values reach through repeaters and tie cells only
        if net in ("'0", "'1"):
            return int(net[1])
        if net in self.constants:
            return self.constants[net]
        if depth > 64:
            raise ScanError(f"net {net} is more than 64 repeaters from its source")
        value = None
        instance, pin = self.drivers.get(net, (None, None))
        if instance is None:
            value = SHIFT_VALUES.get(pin)
        elif self.netlist.instances[instance]["master"] in self.cells:
            master = self.netlist.instances[instance]["master"]
            function = self.pins[master][pin].get("function")
            inputs = {p: b for p, b in self.netlist.instances[instance]["pins"].items()
                      if self.pins[master].get(p, {}).get("direction") == "input"}
            if function and len(inputs) <= 1:
                values = {p: self.constant(self.netlist.net(b[0]), depth + 1) for p, b in inputs.items()}
                if None not in values.values():
                    value = int(evaluate(function, values))
        self.constants[net] = value
        return value

    def passes(self, instance, pin, function, state_names=None):
        # the pin's value reaches the function unchanged or inverted, whatever the free inputs do
        master = self.netlist.instances[instance]["master"]
        fixed = {}
        free = []
        for other, bits in self.netlist.instances[instance]["pins"].items():
            if other == pin or self.pins[master].get(other, {}).get("direction") != "input":
                continue
            value = self.constant(self.netlist.net(bits[0]))
            if value is None:
                free.append(other)
            else:
                fixed[other] = value
        outcome = None
        for values in itertools.product((0, 1), repeat=len(free)):
            assignment = dict(fixed, **dict(zip(free, values)))
            row = []
            for level in (0, 1):
                assignment[pin] = level
                row.append(int(evaluate(function, assignment)))
            if row[0] == row[1] or (outcome is not None and row != outcome):
                return None
            outcome = row
        return outcome[0]

    def stage(self, instance, pin):
        # next nets and their inversions, and whether a register lies between
        master = self.netlist.instances[instance]["master"]
        if master not in self.cells:
            return [], False
        cell = self.cells[master]
        flops = [g for g in cell["groups"] if g["type"] == "ff"]
        outputs = [(p, a) for p, a in self.pins[master].items() if a.get("direction") == "output"]
        reached = []
        if flops:
            state, complement = flops[0]["args"]
            inversion = self.passes(instance, pin, flops[0]["attributes"]["next_state"])
            if inversion is None or pin == flops[0]["attributes"]["clocked_on"]:
                return [], True
            for out, attributes in outputs:
                function = attributes.get("function", "")
                if function == state:
                    reached.append((out, inversion))
                elif function == complement:
                    reached.append((out, 1 - inversion))
            return [(self.out_net(instance, out), inversion) for out, inversion in reached], True
        for out, attributes in outputs:
            function = attributes.get("function")
            if function and pin in re.findall(r"\w+", function):
                inversion = self.passes(instance, pin, function)
                if inversion is not None:
                    reached.append((self.out_net(instance, out), inversion))
        return reached, False

    def out_net(self, instance, pin):
        return self.netlist.net(self.netlist.instances[instance]["pins"][pin][0])

    def forward(self, net, parity, depth=0):
        # endpoints within one register stage: (kind, where, net after it, parity)
        if depth > 200:
            raise ScanError(f"no end in sight from net {net}")
        found = [("port", bit, None, parity) for bit in self.outputs.get(net, [])]
        for instance, pin in self.loads.get(net, []):
            master = self.netlist.instances[instance]["master"]
            if master in self.boxes:
                found.append(("box", (instance, pin), None, parity))
                continue
            reached, register = self.stage(instance, pin)
            for next_net, inversion in reached:
                if register:
                    found.append(("flop", instance, next_net, parity ^ inversion))
                else:
                    found += self.forward(next_net, parity ^ inversion, depth + 1)
        return found


def trace_chain(graph, number):
    port = f"scan_in[{number}]"
    net = graph.netlist.net(port)
    parity = 0
    flops = []
    seen = set()
    while True:
        ends = graph.forward(net, parity)
        flop_ends = [e for e in ends if e[0] == "flop"]
        port_ends = [e for e in ends if e[0] == "port" and e[1] == f"scan_out[{number}]"]
        if len({e[1] for e in flop_ends}) > 1:
            raise ScanError(f"chain {number} forks after {len(flops)} flops into {sorted({e[1] for e in flop_ends})[:3]}")
        if flop_ends:
            _, flop, net, parity = flop_ends[0]
            if flop in seen:
                raise ScanError(f"chain {number} meets {flop} twice")
            seen.add(flop)
            flops.append(flop)
            continue
        if not port_ends:
            raise ScanError(f"chain {number} ends after {len(flops)} flops without reaching scan_out[{number}]")
        return {"number": number, "length": len(flops), "inverted": port_ends[0][3],
                "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                "flops": set(flops)}


def check_box_wiring(graph, box_master, chains_per_box):
    lines = []
    numbered = {}
    for name, instance in graph.netlist.instances.items():
        if instance["master"] == box_master:
            match = re.search(r"\[(\d+)\]", name)
            if not match:
                raise ScanError(f"{name} carries no index")
            numbered[int(match[1])] = name
    if sorted(numbered) != list(range(len(numbered))):
        raise ScanError(f"{box_master} instances are numbered {sorted(numbered)}")
    instances = [numbered[i] for i in range(len(numbered))]
    for index, instance in enumerate(instances):
        for local in range(chains_per_box):
            number = index * chains_per_box + local
            ends = graph.forward(graph.netlist.net(f"scan_in[{number}]"), 0)
            boxes = [e for e in ends if e[0] == "box"]
            if [e[1] for e in boxes] != [(instance, f"scan_in[{local}]")]:
                raise ScanError(f"scan_in[{number}] reaches {[e[1] for e in boxes] or 'no slice'}, not {instance} scan_in[{local}]")
            source = graph.netlist.instances[instance]["pins"]["scan_out"]
            position = graph.boxes[box_master].port_bits("scan_out").index(f"scan_out[{local}]")
            net = graph.netlist.net(source[position])
            outs = [e for e in graph.forward(net, 0) if e[0] == "port" and e[1].startswith("scan_out[")]
            if [e[1] for e in outs] != [f"scan_out[{number}]"]:
                raise ScanError(f"{instance} scan_out[{local}] reaches {[e[1] for e in outs] or 'no port'}, not scan_out[{number}]")
            inverted = boxes[0][3] ^ outs[0][3]
            lines.append(f"{number} {instance} {local} {'inverting' if inverted else 'straight'}")
    return instances, lines


def stimulus(chains, seed):
    longest = max(c["length"] for c in chains)
    cycles = 3 * longest + 24
    patterns = {}
    for chain in chains:
        # a flush of zeros then ones, each longer than the chain, then random bits
        generator = random.Random(seed * 1000 + chain["number"])
        flush = chain["length"] + 8
        bits = [0] * flush + [1] * flush
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns[chain["number"]] = bits
    return cycles, patterns


def write_bench(directory, netlist, width, cycles, clocks):
    inputs = [p for p in netlist.ports if netlist.directions.get(p) == "input"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in netlist.ports:
        span = netlist.ranges.get(port)
        lines.append(f"  logic {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
    lines += ["", f"  logic [{width - 1}:0] pattern [{cycles}];", "  integer observed;", "  integer cycle;", "",
              f"  {netlist.name} dut ("]
    lines.append(",\n".join(f"    .{p}({p})" for p in netlist.ports))
    lines += ["  );", "", "  initial begin"]
    for port in inputs:
        if port in clocks:
            lines.append(f"    {port} = 1'b0;")
        elif port != "scan_in":
            lines.append(f"    {port} = '{SHIFT_VALUES.get(port, 0)};")
    lines += ["    scan_in = '0;",
              '    $readmemb("stimulus.txt", pattern);',
              '    observed = $fopen("observed.txt", "w");',
              "    #10;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #2;",
              '      $fwrite(observed, "%b\\n", scan_out);',
              "      #3;"]
    lines += [f"      {c} = 1'b1;" for c in clocks] + ["      #5;"] + [f"      {c} = 1'b0;" for c in clocks]
    lines += ["    end", "    $fclose(observed);", "    $finish;", "  end", "", "endmodule", ""]
    (directory / "bench.sv").write_text("\n".join(lines))


def prepare(arguments):
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "chains.json"):
        (directory / stale).unlink(missing_ok=True)
    simulated = Netlist(arguments.netlist)
    reference = Netlist(arguments.reference) if arguments.reference else simulated
    boxes = {}
    if arguments.box:
        box = Netlist(arguments.box)
        boxes[box.name] = box
    masters = {i["master"] for i in reference.instances.values()}
    cells = read_cells(masters - set(boxes))
    graph = Graph(reference, cells, boxes)

    numbers = [int(n) for n in arguments.chains.split(",")]
    chains = [trace_chain(graph, n) for n in numbers]
    registers = [n for n, i in reference.instances.items()
                 if any(g["type"] == "ff" for g in cells.get(i["master"], {}).get("groups", []))]
    # spare flops stay off the chains until a metal change uses one
    chained = set().union(*(c["flops"] for c in chains))
    spares = {n for n in registers if n.startswith("spare_") and n not in chained}
    if sum(c["length"] for c in chains) + len(spares) != len(registers) or not chained <= set(registers):
        raise ScanError(f"the chains hold {len(chained)} of {len(registers) - len(spares)} flops")
    if spares:
        print(f"{len(spares)} spare flops are on no chain")
    for chain in chains:
        del chain["flops"]
        print(f"chain {chain['number']}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'straight'}, "
              f"{chain['first']} to {chain['last']}")
    wiring = []
    (directory / "box.v").write_text("")
    if boxes:
        name = next(iter(boxes))
        instances, wiring = check_box_wiring(graph, name, len(boxes[name].port_bits("scan_in")))
        inverting = sum(1 for line in wiring if line.endswith("inverting"))
        print(f"scan ports of {len(instances)} {name} instances reach scan_in and scan_out bits 4i to 4i+3, {inverting} through an inversion")
        box = boxes[name]
        stub = [f"module {name} ({', '.join(box.ports)});"]
        for port in box.ports:
            span = box.ranges.get(port)
            stub.append(f"  {box.directions[port]} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
        (directory / "box.v").write_text("\n".join(stub + ["endmodule", ""]))

    width = len(simulated.port_bits("scan_in"))
    cycles, patterns = stimulus(chains, arguments.seed)
    rows = []
    for cycle in range(cycles):
        row = ["0"] * width
        for number, bits in patterns.items():
            row[width - 1 - number] = str(bits[cycle])
        rows.append("".join(row))
    (directory / "stimulus.txt").write_text("\n".join(rows) + "\n")
    clocks = [c for c in CLOCKS if c in simulated.ports]
    write_bench(directory, simulated, width, cycles, clocks)
    record = {"netlist": arguments.netlist, "cycles": cycles, "width": width, "seed": arguments.seed,
              "chains": chains, "wiring": wiring}
    (directory / "chains.json").write_text(json.dumps(record, indent=1))
    return 0


def judge(arguments):
    directory = Path(arguments.out)
    record = json.loads((directory / "chains.json").read_text())
    observed_path = directory / "observed.txt"
    if not observed_path.is_file():
        raise ScanError(f"the simulation wrote no {observed_path}")
    observed = observed_path.read_text().split()
    cycles, patterns = stimulus(record["chains"], record["seed"])
    width = record["width"]
    if len(observed) != cycles or any(len(row) != width for row in observed):
        raise ScanError(f"{len(observed)} samples of scan_out, {cycles} expected")
    failures = 0
    for chain in record["chains"]:
        number, length, inverted = chain["number"], chain["length"], chain["inverted"]
        sent = patterns[number]
        column = [row[width - 1 - number] for row in observed]
        wrong = [k for k in range(length, cycles) if column[k] != str(sent[k - length] ^ inverted)]
        unknown = sum(1 for k in range(length, cycles) if column[k] not in "01")
        text = (f"chain {number}: {length} flops {'inverting' if inverted else 'straight'}, "
                f"{cycles - length} bits compared, {len(wrong)} wrong, {unknown} unknown")
        if wrong:
            failures += 1
            text += f", first wrong at cycle {wrong[0]}"
        print(("  " if not wrong else "  FAIL ") + text)
    chains = len(record["chains"])
    if failures:
        print(f"FAIL scan shift {arguments.level}: {failures} of {chains} chains do not shift")
        return 1
    lengths = "/".join(str(c["length"]) for c in record["chains"])
    print(f"PASS scan shift {arguments.level}: {chains} chains ({lengths} flops) shift a flush and "
          f"{cycles} cycles of pattern" + (f", {len(record['wiring'])} slice chains wired to their ports" if record["wiring"] else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through the chains of a netlist")
    parser.add_argument("action", choices=["prepare", "judge"])
    parser.add_argument("level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="the netlist simulated")
    parser.add_argument("--reference", help="the netlist whose chains are expected, if not the one simulated")
    parser.add_argument("--box", help="netlist of a partition that stays a black box")
    parser.add_argument("--chains", default="0,1,2,3")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        return prepare(arguments) if arguments.action == "prepare" else judge(arguments)
    except (ScanError, NetlistError, ModelError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan shift {arguments.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
