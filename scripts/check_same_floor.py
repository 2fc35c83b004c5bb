#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from wiring_diff import read_wiring

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def blocks(path, master):
    return {name: (x, y, orient) for name, cell, x, y, orient in COMPONENT.findall(Path(path).read_text())
            if cell == master}


def main():
    parser = argparse.ArgumentParser(description="partitions and supply wiring of a layout against a released one")
    parser.add_argument("released")
    parser.add_argument("layout")
    parser.add_argument("--master", default="eca_slice")
    arguments = parser.parse_args()

    faults = []
    released = blocks(arguments.released, arguments.master)
    layout = blocks(arguments.layout, arguments.master)
    if not released:
        faults.append(f"no {arguments.master} in {arguments.released}")
    for name in sorted(released.keys() | layout.keys()):
        if released.get(name) != layout.get(name):
            faults.append(f"{name} at {layout.get(name)}, released at {released.get(name)}")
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
    print(f"PASS same floor: {len(layout)} {arguments.master} placements and {len(after)} supply nets as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
