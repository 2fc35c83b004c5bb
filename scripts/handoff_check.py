#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys
from pathlib import Path

from pin_order import PinError, read_pins

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SUPPLIES = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no file {path}")
    return path


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def netlist_ports(path, module):
    text = need(path).read_text()
    start = re.search(rf"^module {re.escape(module)} \(", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = set()
    for _, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                text[start.end():end], re.M):
        ports.update(expand(name.lstrip("\\"), msb or None, lsb or None))
    if not ports:
        raise CheckError(f"module {module} in {path} has no ports")
    return ports


def lef_pins(path, macro):
    pins = {}
    name = layer = None
    inside = False
    for line in need(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[:2] == ["END", name]:
            name = None
        elif words[:2] == ["END", macro]:
            break
    if not pins:
        raise CheckError(f"{path} has no pins of {macro}")
    return pins


def liberty_figures(path):
    pins = set()
    periods = {}
    tree = {}
    pin = timing = None
    for line in need(path).read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match[1]
            pins.add(pin)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing = match[1]
            continue
        match = re.search(r'values\("([-\d.]+)', line)
        if match and timing in ("minimum_period", "max_clock_tree_path"):
            figures = periods if timing == "minimum_period" else tree
            figures.setdefault(pin, float(match[1]))
            timing = None
    return pins, periods, tree


def corner_slacks(path):
    slacks = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"(\w+)\s+(setup|hold)\s+wns\s+(-?[\d.]+)", line)
        if match:
            slacks[(match[1], match[2])] = float(match[3])
    expected = {(corner, check) for corner in ("slow", "fast") for check in ("setup", "hold")}
    if set(slacks) != expected:
        raise CheckError(f"{path} lacks the setup and hold slacks of the slow and fast corners")
    return slacks


def worst_register_path(path):
    worst = None
    for block in need(path).read_text().split("Startpoint: ")[1:]:
        clocks = re.findall(r"edge-triggered flip-flop clocked by (\w+)\)", block)
        corner = re.search(r"^Corner: (\w+)", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not (corner and kind and slack) or kind[1] != "max":
            continue
        if worst is None or float(slack[1]) < worst[2]:
            register = len(clocks) == 2 and clocks[0] == clocks[1]
            worst = (clocks[0] if register else None, corner[1], float(slack[1]))
    return worst


def check_views(arguments):
    level = arguments.level
    folder = Path(arguments.dir)
    work = Path(arguments.work)
    faults = []
    lines = []

    def verdict(ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {level} {text}")
        if not ok:
            faults.append(text)

    # pins of every view against the DEF
    placed = {pin["pin"]: pin for pin in read_pins(need(arguments.def_file))}
    ports = netlist_ports(folder / f"{level}.v", level)
    abstract = lef_pins(folder / f"{level}.lef", level)
    signals = {name: shapes for name, shapes in abstract.items() if name not in SUPPLIES}
    verdict(set(placed) == ports, f"netlist ports: {len(ports)}, DEF signal pins: {len(placed)}")
    verdict(set(placed) == set(signals), f"LEF signal pins: {len(signals)}, supply pins: {len(abstract) - len(signals)}")

    moved = []
    for name, pin in placed.items():
        shapes = signals.get(name, [])
        if len(shapes) != 1 or shapes[0][0] != pin["layer"] or \
                any(abs(a - b) > 0.0005 for a, b in zip(shapes[0][1], pin["box"])):
            moved.append(name)
    verdict(not moved, f"LEF pin shapes equal to the DEF's: {len(placed) - len(moved)} of {len(placed)}"
            + (f", first other: {moved[0]}" if moved else ""))

    # liberty models
    final = corner_slacks(arguments.final_corners)
    worst = worst_register_path(arguments.final_timing)
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        pins, periods, tree = liberty_figures(path)
        verdict(pins == set(placed), f"{corner} Liberty pins: {len(pins)}")
        for clock, period in sorted(periods.items()):
            text = f"{corner} Liberty minimum period of {clock}: {period:.1f} ps"
            if worst and worst[0] == clock and worst[1] == corner:
                text += f", period less the final stage's worst setup slack between its registers: " \
                        f"{arguments.period - worst[2]:.1f} ps"
            lines.append(f"FIGURE {level} {text}")
        for clock, latency in sorted(tree.items()):
            lines.append(f"FIGURE {level} {corner} Liberty longest clock tree path of {clock} at zero slew: {latency:.1f} ps")
        if arguments.views:
            views = Path(arguments.views) / path.name
            verdict(filecmp.cmp(path, need(views), shallow=False), f"{corner} Liberty identical to {views}")

    # constraints read back
    for mode in MODES:
        source = corner_slacks(work / f"sdc-{mode}" / "corners.txt")
        written = corner_slacks(work / f"readback-{mode}" / "corners.txt")
        figures = ", ".join(f"{corner} {check} {slack:.1f}" for (corner, check), slack in sorted(source.items()))
        verdict(source == written, f"{mode} SDC written and read back, worst slacks as with the source: {figures} ps")
        if mode == "func":
            pairs = ", ".join(f"{corner} {check} {final[(corner, check)]:.1f}" for corner, check in sorted(final))
            lines.append(f"FIGURE {level} func worst slacks of the final stage: {pairs} ps")

    # spef against the slow corner's
    slow = folder / f"{level}_slow.spef"
    for corner in ("typical", "fast"):
        other = need(folder / f"{level}_{corner}.spef")
        lines.append(f"FIGURE {level} {corner} SPEF against the slow one: {spef_difference(need(slow), other)}")
    return faults, lines


def spef_nets(path):
    nets = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("*D_NET"):
            words = line.split()
            name = words[1]
            nets[name] = [float(words[2]), []]
        elif line.startswith("*END"):
            name = None
        elif name:
            nets[name][1].append(line)
    return nets


def spef_difference(first, second):
    if filecmp.cmp(first, second, shallow=False):
        return "identical"
    one = spef_nets(first)
    two = spef_nets(second)
    if one.keys() != two.keys():
        return f"{len(one)} and {len(two)} nets, not the same ones"
    networks = sum(1 for net in one if one[net][1] != two[net][1])
    totals = [abs(one[net][0] - two[net][0]) / max(one[net][0], two[net][0])
              for net in one if one[net][0] != two[net][0]]
    text = f"networks differ in {networks} of {len(one)} nets, "
    if not totals:
        return text + "total capacitance equal in every net"
    return text + f"total capacitance in {len(totals)} nets, by at most {100 * max(totals):.2f}%"


def check_gds(arguments):
    import klayout.db as db

    def load(path):
        layout = db.Layout()
        layout.read(str(need(path)))
        return layout

    def content(layout, cell):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        return shapes, cell.child_instances(), cell.bbox().to_s()

    faults = []
    lines = []
    layout = load(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise CheckError(f"{arguments.gds} has no cell {arguments.top}")
    cell = layout.cell(arguments.cell)
    if cell is None:
        raise CheckError(f"{arguments.gds} has no cell {arguments.cell}")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    shapes, children, box = content(layout, cell)
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    lines.append(f"FIGURE {arguments.top} GDS: {layout.cells()} cells, {arguments.cell} placed {placed} times, "
                 f"{shapes} shapes and {children} instances of its own, empty cells: {' '.join(empty) or 'none'}")
    if placed != arguments.instances:
        faults.append(f"{arguments.cell} is placed {placed} times, not {arguments.instances}")
    if shapes == 0 or children == 0:
        faults.append(f"{arguments.cell} has no content ({shapes} shapes, {children} instances)")
    if arguments.cell in empty:
        faults.append(f"{arguments.cell} is empty")
    if arguments.reference:
        reference = load(arguments.reference)
        alone = reference.cell(arguments.cell)
        if alone is None:
            raise CheckError(f"{arguments.reference} has no cell {arguments.cell}")
        if content(reference, alone) != (shapes, children, box):
            faults.append(f"{arguments.cell} differs from its own GDS: {content(reference, alone)} against {(shapes, children, box)}")
        else:
            lines.append(f"FIGURE {arguments.top} GDS: {arguments.cell} has the shapes, instances and box of its own GDS")
    for fault in faults:
        lines.append(f"FAIL {arguments.top} GDS: {fault}")
    if not faults:
        lines.append(f"PASS {arguments.top} GDS holds {arguments.cell} with its content")
    return faults, lines


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the final layout and its reports")
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--level", required=True)
    views.add_argument("--dir", required=True, help="the level's hand-off folder")
    views.add_argument("--work", required=True, help="the folder of the level's hand-off sessions")
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--final-corners", required=True, help="worst slacks of the final stage")
    views.add_argument("--final-timing", required=True, help="worst setup paths of the final stage")
    views.add_argument("--period", type=float, default=1250.0)
    views.add_argument("--views", help="folder of views that the Liberty models must equal")
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--instances", type=int, required=True)
    gds.add_argument("--reference", help="the cell's own GDS")
    arguments = parser.parse_args()

    try:
        faults, lines = check_views(arguments) if arguments.command == "views" else check_gds(arguments)
    except (CheckError, PinError, OSError) as error:
        print(f"FAIL handoff {arguments.command}: {error}")
        return 1
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
