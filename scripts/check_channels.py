#!/usr/bin/env python3
import argparse
import sys

from layout_files import LayoutError, read_def, read_lef

LIMIT_UM = 12.0
SLICES = 8


def main():
    parser = argparse.ArgumentParser(description="channels between the slices in the top's row")
    parser.add_argument("def_file")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--master", default="eca_slice")
    arguments = parser.parse_args()

    try:
        width, height = read_lef([arguments.slice_lef])[arguments.master]["size"]
        design = read_def(arguments.def_file)
    except (LayoutError, KeyError) as error:
        print(f"FAIL channel width: {error}")
        return 1

    slices = []
    for name, component in design["components"].items():
        if component["master"] != arguments.master:
            continue
        if component["x"] is None:
            print(f"FAIL channel width: {name} is not placed")
            return 1
        across = height if component["orient"] in ("E", "W", "FE", "FW") else width
        slices.append((component["x"], component["x"] + across, component["y"], name))
    slices.sort()
    if len(slices) != SLICES:
        print(f"FAIL channel width: {len(slices)} instances of {arguments.master}, not {SLICES}")
        return 1
    rows = {round(y, 3) for _, _, y, _ in slices}
    if len(rows) != 1:
        print(f"FAIL channel width: the slices stand in {len(rows)} rows")
        return 1

    channels = [(east[0] - west[1], west[3], east[3]) for west, east in zip(slices, slices[1:])]
    for gap, west, east in channels:
        print(f"  {west} to {east}: {gap:.3f} um")
    widest = max(gap for gap, _, _ in channels)
    narrowest = min(gap for gap, _, _ in channels)
    verdict = "PASS" if widest <= LIMIT_UM + 1e-6 and narrowest >= 0 else "FAIL"
    print(f"{verdict} channel width eca_top: widest {widest:.3f} um, narrowest {narrowest:.3f} um, limit {LIMIT_UM:.0f} um")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
