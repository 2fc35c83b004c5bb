#!/usr/bin/env python3
import argparse
import sys

from layout_files import STANDARD_LEFS, SRAM_LEF, LayoutError, is_standard_cell, read_def, read_lef

TARGET = 223000
# the specification's "about" is read as within 10%
TOLERANCE = 0.10


# spare groups and their tie cells are counted apart and never toward the size
SPARE_PREFIX = "spare_"


def count_cells(design, macros):
    unknown = sorted({c["master"] for c in design["components"].values()} - macros.keys())
    if unknown:
        raise LayoutError(f"masters without a LEF: {unknown[:5]}")
    functional = spare = 0
    for name, component in design["components"].items():
        if is_standard_cell(macros[component["master"]]):
            if name.startswith(SPARE_PREFIX):
                spare += 1
            else:
                functional += 1
    return functional, spare


def main():
    parser = argparse.ArgumentParser(description="placed standard cells of the whole design")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--master", default="eca_slice")
    arguments = parser.parse_args()

    try:
        macros = read_lef(STANDARD_LEFS + [SRAM_LEF, arguments.slice_lef])
        slice_design = read_def(arguments.slice_def)
        top_design = read_def(arguments.top_def)
        slice_cells, slice_spares = count_cells(slice_design, macros)
        top_cells, top_spares = count_cells(top_design, macros)
    except LayoutError as error:
        print(f"FAIL placed cell count: {error}")
        return 1

    instances = sum(1 for c in top_design["components"].values() if c["master"] == arguments.master)
    if instances == 0:
        print(f"FAIL placed cell count: no {arguments.master} in {arguments.top_def}")
        return 1
    total = instances * slice_cells + top_cells
    deviation = (total - TARGET) / TARGET
    verdict = "PASS" if abs(deviation) <= TOLERANCE else "FAIL"
    print(f"{verdict} placed cell count: {total} ({instances} x {slice_cells} + {top_cells}), "
          f"{100 * deviation:+.1f}% from {TARGET}, tolerance {100 * TOLERANCE:.0f}%")
    if slice_spares or top_spares:
        spares = instances * slice_spares + top_spares
        print(f"  spare cells apart: {spares} ({instances} x {slice_spares} + {top_spares}), "
              f"{100 * spares / (total + spares):.2f}% of all; slice {100 * slice_spares / (slice_cells + slice_spares):.2f}%, "
              f"top {100 * top_spares / (top_cells + top_spares):.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
