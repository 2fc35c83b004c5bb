#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# edges at which each output must be registered low, counted from the first
# rising edge of its clock at the registers after the pin falls
CORE_EDGES = {"res_ready": (3, 4), "exp_ready": (3, 4), "res_grant": (3, 4)}
SLICE_EDGES = (4, 5)
REG_EDGES = {"csr_ack": (3, 4)}
RELEASE_EDGES = (3, 4, 5)
MARGIN_PS = 50
# the synchronizers' first stages sample the asynchronous pins, so their window may be hit
FIRST_STAGES = re.compile(r"\.dut\.u_(core|reg)_reset\.stages\[0\]\$")

UNTIMED = ("TIEHI", "TIELO", "DECAP", "FILLER", "TAPCELL")

MISSED = 1
BROKEN = 2


def read_windows(path):
    latency = {}
    outputs = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["latency"]:
            latency[words[1]] = float(words[2])
        elif words[:1] == ["output"]:
            outputs[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words:
            raise SystemExit(f"check_reset_timing: unread line in {path}: {line}")
    if set(latency) != {"core_clk", "reg_clk"} or len(outputs) != 12:
        raise SystemExit(f"check_reset_timing: {path} lacks a clock latency or an output window")
    return latency, outputs


def plusargs(arguments):
    latency, outputs = read_windows(arguments.windows)
    late = defaultdict(float)
    for clock, _, last in outputs.values():
        late[clock] = max(late[clock], last)
    print(f"+core_after={(late['core_clk'] + MARGIN_PS) / 1000:.3f} +reg_after={(late['reg_clk'] + MARGIN_PS) / 1000:.3f}")


def leaf_instances(netlist, skipped):
    text = Path(netlist).read_text()
    found = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "inout") or cell in skipped:
            continue
        found[name.lstrip("\\")] = cell
    return found


def sdf_instances(path):
    names = set()
    pattern = re.compile(rb"^\s*\(INSTANCE\s+([^)]+)\)", re.M)
    with open(path, "rb") as handle:
        for match in pattern.finditer(handle.read()):
            parts = re.split(r"(?<!\\)\.", match.group(1).decode().strip())
            names.add(tuple(part.replace("\\", "") for part in parts))
    return names


def check_annotation(arguments, events):
    problems = []
    if not events.get("annotated"):
        problems.append("the simulator did not report the SDF annotated")
    if events.get("unapplied", 0):
        problems.append(f"{events['unapplied']} SDF entries found no instance or pin")
    top = leaf_instances(arguments.top_netlist, set())
    slice_cells = leaf_instances(arguments.slice_netlist, {"TAPCELL_ASAP7_75t_R"})
    slices = sorted(name for name, cell in top.items() if cell == "eca_slice")
    expected = {(name,): cell for name, cell in top.items() if cell != "eca_slice"}
    for slice_name in slices:
        expected.update({(slice_name, name): cell for name, cell in slice_cells.items()})
    annotated = sdf_instances(arguments.sdf)
    unannotated = defaultdict(int)
    for name, cell in expected.items():
        if name not in annotated:
            unannotated[cell] += 1
    # ties, decaps and fillers have no arc to annotate
    for cell in [cell for cell in unannotated if cell.startswith(UNTIMED)]:
        del unannotated[cell]
    if len(slices) != 8:
        problems.append(f"the top netlist holds {len(slices)} slices, not 8")
    if unannotated:
        listed = ", ".join(f"{count} {cell}" for cell, count in sorted(unannotated.items()))
        problems.append(f"instances without an SDF entry: {listed}")
    print(f"annotation: {len(annotated)} SDF instances, {len(expected)} timed instances in the netlists, "
          f"{events.get('unapplied', 0)} entries unapplied")
    return problems


def read_events(path):
    events = {"checks": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIM_EXIT":
            events["exit"] = int(words[1])
        elif words[0] == "SDF_ANNOTATED":
            events["annotated"] = True
        elif words[0] == "SDF_UNAPPLIED":
            events["unapplied"] = events.get("unapplied", 0) + int(words[1])
        elif words[0] == "TIMING_CHECK":
            events["checks"].append((int(words[1]), words[2], words[3]))
        else:
            raise SystemExit(f"check_reset_timing: unread event line: {line}")
    return events


class Clock:
    def __init__(self, period, start, latency):
        self.period = period
        self.start = start
        self.latency = latency

    def first_edge_after(self, time):
        # index of the first rising edge at the registers after time
        index = 0
        while self.start + index * self.period + self.latency <= time:
            index += 1
        return index

    def launching_edge(self, sample):
        # a sample at a pin edge shows what the edge before it launched at the registers
        return round((sample - self.start) / self.period) - 1

    def edge_number(self, reference, sample):
        return self.launching_edge(sample) - self.first_edge_after(reference) + 1


def judge(arguments):
    latency, outputs = read_windows(arguments.windows)
    events = read_events(arguments.events)
    broken = []
    if events.get("exit") is None:
        broken.append("the simulation left no exit status")
    elif events["exit"] == 124:
        broken.append("the simulation timed out")
    elif events["exit"] != 0:
        broken.append(f"the simulation exited with {events['exit']}")
    broken += check_annotation(arguments, events)

    clocks = {}
    phases = defaultdict(lambda: defaultdict(list))
    ended = None
    begin = None
    for line in Path(arguments.log).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "CLOCKS":
            clocks["core_clk"] = Clock(int(words[2]), int(words[3]), latency["core_clk"])
            clocks["reg_clk"] = Clock(int(words[5]), int(words[6]), latency["reg_clk"])
        elif key == "BEGIN":
            begin = int(words[1])
        elif key == "END":
            ended = int(words[1])
        elif key in ("ERROR", "TIMEOUT"):
            broken.append(line)
        elif key in ("STATE", "FALL", "RISE", "LOW", "HIGH", "CHANGE", "BETWEEN", "NOLOW"):
            phases[int(words[1])][key].append(words[2:])
    if not clocks:
        broken.append("the log names no clocks")
    if ended != arguments.phases:
        broken.append(f"the testbench did not finish {arguments.phases} phases")

    sampled = [check for check in events["checks"] if FIRST_STAGES.search(check[2])]
    events["checks"] = [check for check in events["checks"] if not FIRST_STAGES.search(check[2])]
    for tick, check, instance in events["checks"]:
        if begin is not None and tick >= begin:
            index = max((index for index, phase in phases.items() if phase["STATE"]
                         and int(phase["STATE"][0][-1]) <= tick), default=0)
            phases[index]["CHECK"].append((tick, check, instance))

    missed = 0
    for index in range(arguments.phases):
        phase = phases.get(index)
        if phase is None or not phase["STATE"] or not clocks:
            broken.append(f"phase {index} did not reach the traffic state")
            continue
        misses = []
        state = dict(zip(phase["STATE"][0][0:10:2], phase["STATE"][0][1:10:2]))
        high = [name for name in ("res_ready", "exp_ready", "res_grant", "csr_ack") if state.get(name) != "1"]
        valid = state.get("bk_valid", "")
        watched = [f"bk_valid[{bit}]" for bit, value in enumerate(reversed(valid)) if value == "1"]
        if high or not watched:
            broken.append(f"phase {index} was not in the traffic state: {' '.join(phase['STATE'][0])}")
            continue
        falls = {words[0]: int(words[1]) for words in phase["FALL"]}
        if set(falls) != {"core", "reg"} or not phase["RISE"]:
            broken.append(f"phase {index} did not run both resets")
            continue
        offsets = {words[0]: int(words[3]) for words in phase["FALL"]}
        low = {words[0]: int(words[1]) for words in phase["LOW"]}
        core = clocks["core_clk"]
        register = clocks["reg_clk"]

        edges = {}
        for name in list(CORE_EDGES) + watched:
            edges[name] = core.edge_number(falls["core"], low[name]) if name in low else None
        edges["csr_ack"] = register.edge_number(falls["reg"], low["csr_ack"]) if "csr_ack" in low else None
        for name, allowed in list(CORE_EDGES.items()) + list(REG_EDGES.items()):
            if edges[name] not in allowed:
                misses.append(f"{name} at edge {edges[name]} ({' or '.join(map(str, allowed))})")
        top_edge = edges["res_ready"]
        late_slices = [name for name in watched if edges[name] not in SLICE_EDGES
                       or (top_edge is not None and edges[name] != top_edge + 1)]
        if late_slices:
            seen = sorted({str(edges[name]) for name in late_slices})
            misses.append(f"{len(late_slices)} bits of bk_valid at edge {'/'.join(seen)} "
                          f"({' or '.join(map(str, SLICE_EDGES))}, one after the top)")
        for name, edge in list(CORE_EDGES.items()):
            if edges[name] is not None and top_edge is not None and edges[name] != top_edge:
                misses.append(f"{name} apart from res_ready")
                break

        high = {words[0]: int(words[1]) for words in phase["HIGH"]}
        rise = int(phase["RISE"][0][1]) if phase["RISE"] else None
        released = {name: core.edge_number(rise, high[name]) if rise is not None and name in high else None
                    for name in ("res_ready", "exp_ready")}
        if released["res_ready"] not in RELEASE_EDGES or released["res_ready"] != released["exp_ready"]:
            misses.append(f"release at edges {released['res_ready']}/{released['exp_ready']} (3 to 5, together)")

        outside = defaultdict(list)
        for name, value, time, offset in phase["CHANGE"]:
            clock, first, last = outputs[name]
            if value not in ("0", "1"):
                outside[name].append(f"{value} at {int(time) / 1000:.3f} ns")
            elif not first - MARGIN_PS <= int(offset) <= last + MARGIN_PS:
                outside[name].append(f"+{int(offset)} ps")
        for name, changes in sorted(outside.items()):
            misses.append(f"{name} changed between edges ({', '.join(changes[:3])})")
        if phase["BETWEEN"]:
            misses.append(f"{len(phase['BETWEEN'])} samples changed between edges")
        if phase["CHECK"]:
            kinds = sorted({check for _, check, _ in phase["CHECK"]})
            first = phase["CHECK"][0]
            misses.append(f"{len(phase['CHECK'])} timing checks failed ({' '.join(kinds)}, first {first[2]} at {first[0] / 1000:.3f} ns)")

        slice_edges = sorted({edges[name] for name in watched}, key=lambda edge: -1 if edge is None else edge)
        line = (f"phase {index:2d} core fall +{offsets['core']:4d} ps reg fall +{offsets['reg']:4d} ps: "
                f"res_ready {edges['res_ready']} exp_ready {edges['exp_ready']} res_grant {edges['res_grant']} "
                f"bk_valid {'/'.join(map(str, slice_edges))} ({len(watched)} bits) csr_ack {edges['csr_ack']} "
                f"release {released['res_ready']}")
        if misses:
            missed += 1
            print(f"{line}  MISS: {'; '.join(misses)}")
        else:
            print(f"{line}  ok")

    late_checks = [check for check in events["checks"] if begin is not None and check[0] >= begin]
    print(f"timing checks: {len(events['checks'])} failed, {len(events['checks']) - len(late_checks)} of them "
          f"before the first phase (X at start), and {len(sampled)} at the synchronizers' first stages")
    if broken:
        for problem in broken:
            print(f"broken: {problem}")
        print(f"RESET TIMING FAIL: the test did not run through ({len(broken)} problems), {missed} phases missed")
        return BROKEN
    if missed:
        print(f"RESET TIMING FAIL: {missed} of {arguments.phases} phases missed")
        return MISSED
    print(f"RESET TIMING PASS: {arguments.phases} phases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="judge the timed reset simulation")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--plusargs", action="store_true", help="print the testbench's sample offsets and stop")
    parser.add_argument("--log")
    parser.add_argument("--events")
    parser.add_argument("--sdf")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--phases", type=int)
    arguments = parser.parse_args()
    if arguments.plusargs:
        plusargs(arguments)
        return 0
    for name in ("log", "events", "sdf", "top_netlist", "slice_netlist", "phases"):
        if getattr(arguments, name) is None:
            parser.error(f"--{name.replace('_', '-')} is needed")
    for name in ("log", "events", "sdf", "top_netlist", "slice_netlist", "windows"):
        if not Path(getattr(arguments, name)).is_file():
            print(f"broken: {getattr(arguments, name)} does not exist")
            print("RESET TIMING FAIL: the test did not run through")
            return BROKEN
    # a checker that stops is never read as a miss of the design
    try:
        return judge(arguments)
    except Exception as error:
        print(f"broken: the checker stopped: {error!r}")
        print("RESET TIMING FAIL: the test did not run through")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
