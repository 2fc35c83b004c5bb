#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import STANDARD_LEFS, SRAM_LEF, LayoutError, PLATFORM_LEF, is_standard_cell, read_def, read_lef, site_height

TARGET = 0.46
# the outline moves in 0.432 um steps of slice width (about 0.3 points of
# utilization) and cell area shifts a little between netlists
TOLERANCE = 0.01


def scan_area(master, macros):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
    if match:
        return macros[f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"]["size"]
    return None


def main():
    parser = argparse.ArgumentParser(description="starting utilization of the slice from its floorplan DEF")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        macros = read_lef(STANDARD_LEFS + [SRAM_LEF])
        design = read_def(arguments.def_file)
        if not design["rows"]:
            raise LayoutError("no rows")
        height = site_height([PLATFORM_LEF / "asap7sc7p5t_28_R_1x_220121a.lef"], design["rows"][0]["site"])
        unknown = sorted({c["master"] for c in design["components"].values()} - macros.keys())
        if unknown:
            raise LayoutError(f"masters without a LEF: {unknown[:5]}")
    except LayoutError as error:
        print(f"FAIL starting utilization: {error}")
        return 1

    # core is the bounding box of the rows
    x0 = min(r["x"] for r in design["rows"])
    y0 = min(r["y"] for r in design["rows"])
    x1 = max(r["x"] + r["columns"] * r["step_x"] for r in design["rows"])
    y1 = max(r["y"] + (r["lines"] - 1) * r["step_y"] + height for r in design["rows"])
    core_area = (x1 - x0) * (y1 - y0)

    # flops not yet swapped count at their scan twin's size
    cell_area = 0.0
    sram_area = 0.0
    srams = 0
    for component in design["components"].values():
        macro = macros[component["master"]]
        width, length = scan_area(component["master"], macros) or macro["size"]
        if macro["class"].startswith("BLOCK"):
            sram_area += width * length
            srams += 1
        elif is_standard_cell(macro):
            cell_area += width * length
    utilization = (cell_area + sram_area) / core_area
    verdict = "PASS" if abs(utilization - TARGET) <= TOLERANCE + 1e-9 else "FAIL"
    print(f"{verdict} starting utilization eca_slice: {100 * utilization:.2f}% "
          f"(cells {cell_area:.1f} um2, {srams} SRAMs {sram_area:.1f} um2, core {core_area:.1f} um2), "
          f"target {100 * TARGET:.0f}% within {100 * TOLERANCE:.0f} point")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
