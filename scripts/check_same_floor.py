#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from wiring_diff import read_wiring

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
TAP = re.compile(r"^\s*- \S+ (TAPCELL\S*) (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def blocks(path, master):
    return {name: (x, y, orient) for name, cell, x, y, orient in COMPONENT.findall(Path(path).read_text())
            if cell == master}


def floor(path):
    text = Path(path).read_text()
    lines = Counter(line.strip() for line in text.splitlines() if line.startswith(("DIEAREA ", "ROW ", "TRACKS ")))
    taps = Counter(TAP.findall(text))
    match = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no PINS section in {path}")
    pins = {}
    for statement in match[1].split(";"):
        words = statement.split()
        if words and words[0] == "-":
            pins[words[1]] = " ".join(words)
    return lines, taps, pins


def changed(before, after):
    return sum(((before - after) + (after - before)).values())


def main():
    parser = argparse.ArgumentParser(description="partitions and supply wiring of a layout against a released one")
    parser.add_argument("released")
    parser.add_argument("layout")
    parser.add_argument("--master", action="append", help="a block whose placements must repeat (eca_slice when none is given)")
    parser.add_argument("--floor", action="store_true", help="also the die, rows, tracks, tap cells and pins")
    arguments = parser.parse_args()
    masters = arguments.master or ["eca_slice"]
    for path in (arguments.released, arguments.layout):
        if not Path(path).is_file():
            print(f"FAIL same floor: no DEF {path}")
            return 1

    faults = []
    placements = []
    for master in masters:
        released = blocks(arguments.released, master)
        layout = blocks(arguments.layout, master)
        if not released:
            faults.append(f"no {master} in {arguments.released}")
        for name in sorted(released.keys() | layout.keys()):
            if released.get(name) != layout.get(name):
                faults.append(f"{name} at {layout.get(name)}, released at {released.get(name)}")
        placements.append(f"{len(layout)} {master}")
    kept = []
    if arguments.floor:
        try:
            lines_before, taps_before, pins_before = floor(arguments.released)
            lines_after, taps_after, pins_after = floor(arguments.layout)
        except ValueError as error:
            faults.append(str(error))
        else:
            if not lines_before or not taps_before or not pins_before:
                faults.append(f"{arguments.released} has no rows, tap cells or pins to compare")
            if lines_before != lines_after:
                faults.append(f"die, rows or tracks differ in {changed(lines_before, lines_after)} lines")
            if taps_before != taps_after:
                faults.append(f"tap cells differ in {changed(taps_before, taps_after)} places")
            for name in sorted(pins_before.keys() | pins_after.keys()):
                if pins_before.get(name) != pins_after.get(name):
                    faults.append(f"pin {name} differs from the released one")
            kept = [f"{sum(lines_after.values())} die, row and track lines", f"{sum(taps_after.values())} tap cells",
                    f"{len(pins_after)} pins"]
    try:
        before = read_wiring(arguments.released, "SPECIALNETS")
        after = read_wiring(arguments.layout, "SPECIALNETS")
    except ValueError as error:
        faults.append(str(error))
    else:
        for name in sorted(before.keys() | after.keys()):
            if before.get(name) != after.get(name):
                faults.append(f"supply net {name} differs in {len(before.get(name, set()) ^ after.get(name, set()))} shapes")

    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        print(f"FAIL same floor: {len(faults)} differences from the released layout")
        return 1
    kept = [f"{' and '.join(placements)} placements", f"{len(after)} supply nets"] + kept
    print(f"PASS same floor: {', '.join(kept[:-1])} and {kept[-1]} as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
