#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import STANDARD_LEFS, SRAM_LEF, LayoutError, is_standard_cell, read_def, read_lef

REACH_UM = 30.0

# allowed areas of the groups: the slice's logic area, the top's band less the
# export corridor above the channel between slices 3 and 4
SRAM_HALO = (2.16, 1.08)
BAND = (177.12, 201.96)
CORRIDOR = (296.784, 308.448)


def read_connections(path):
    text = Path(path).read_text()
    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no NETS section in {path}")
    nets = {}
    for statement in match[2].split(";"):
        head = statement.split("+", 1)[0].split()
        if not head or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        nets[head[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return nets


def allowed(level, x, y, srams):
    if level == "eca_top":
        return BAND[0] <= y <= BAND[1] and not CORRIDOR[0] - 1.0 <= x <= CORRIDOR[1]
    for sx1, sy1, sx2, sy2 in srams:
        if sx1 - SRAM_HALO[0] <= x <= sx2 + SRAM_HALO[0] and sy1 - SRAM_HALO[1] <= y <= sy2 + SRAM_HALO[1]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="spare groups of a level")
    parser.add_argument("level", choices=["eca_slice", "eca_top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", action="append", default=[], help="spare cells that a metal change connected")
    parser.add_argument("--groups", type=int, help="the number of groups that the level must hold")
    arguments = parser.parse_args()
    label = f"spare cells {arguments.level}"

    try:
        macros = read_lef(STANDARD_LEFS + [SRAM_LEF] + arguments.lef)
        design = read_def(arguments.def_file)
        nets = read_connections(arguments.def_file)
    except LayoutError as error:
        print(f"FAIL {label}: {error}")
        return 1

    components = design["components"]
    srams = []
    for component in components.values():
        if component["master"] == "fakeregfile_128x64":
            width, height = macros["fakeregfile_128x64"]["size"]
            srams.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    faults = []
    if not spares:
        print(f"FAIL {label}: no spare cell in {arguments.def_file}")
        return 1
    for name in arguments.used:
        if name not in spares:
            faults.append(f"{name} is named as used but is not a spare cell")

    # every pin of an unused spare: inputs on a tie net of its own group, outputs open
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, []).append((pin, net))
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_") and "_tie" in inst:
                drivers[net] = inst
    for name, component in sorted(spares.items()):
        group = name.split("_")[1]
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if not allowed(arguments.level, component["x"], component["y"], srams):
            faults.append(f"{name} at {component['x']:.2f} {component['y']:.2f} lies outside the logic area")
        if "_tie" in name or name in arguments.used:
            continue
        for pin, net in pins_of.get(name, []):
            others = [p for p in nets[net] if p[0] != name]
            if pin in ("QN", "Y", "Q"):
                if others:
                    faults.append(f"{name}/{pin} drives {len(others)} pins on {net}")
            elif drivers.get(net, "").split("_")[1:2] != [group]:
                faults.append(f"{name}/{pin} is on {net}, not on a tie cell of group {group}")
        inputs = {pin for pin, net in pins_of.get(name, []) if pin not in ("QN", "Y", "Q")}
        if component["master"].startswith("SDFH") and not {"CLK", "D", "SE", "SI"} <= inputs:
            faults.append(f"{name} has open inputs: {sorted({'CLK', 'D', 'SE', 'SI'} - inputs)}")

    # reach: every logic cell of the allowed area within REACH_UM of a spare
    points = [(c["x"], c["y"]) for c in spares.values() if c["x"] is not None]
    worst = 0.0
    worst_name = None
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None or not is_standard_cell(master) or name.startswith("spare_") or component["x"] is None:
            continue
        if not allowed(arguments.level, component["x"], component["y"], srams):
            continue
        if arguments.level == "eca_top" and not BAND[0] <= component["y"] <= BAND[1]:
            continue
        distance = min(abs(component["x"] - x) + abs(component["y"] - y) for x, y in points)
        if distance > worst:
            worst, worst_name = distance, name
    if worst > REACH_UM:
        faults.append(f"{worst_name} lies {worst:.1f} um from the nearest spare, over {REACH_UM:.0f} um")

    groups = {name.split("_")[1] for name in spares}
    if arguments.groups is not None and len(groups) != arguments.groups:
        faults.append(f"{len(groups)} groups, not {arguments.groups}")
    summary = (f"{len(spares)} cells in {len(groups)} groups, {len(arguments.used)} used, "
               f"farthest logic cell {worst:.1f} um from a spare")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL {label}: {len(faults)} faults, {summary}")
        return 1
    print(f"PASS {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
