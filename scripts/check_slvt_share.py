#!/usr/bin/env python3
import argparse
import sys

from layout_files import STANDARD_LEFS, SRAM_LEF, LayoutError, is_standard_cell, read_def, read_lef

LIMIT = 0.35


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among a level's standard cells")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        macros = read_lef(STANDARD_LEFS + [SRAM_LEF] + arguments.lef)
        design = read_def(arguments.def_file)
        unknown = sorted({c["master"] for c in design["components"].values()} - macros.keys())
        if unknown:
            raise LayoutError(f"masters without a LEF: {unknown[:5]}")
    except LayoutError as error:
        print(f"FAIL slvt share {arguments.level}: {error}")
        return 1

    # taps, fill and decap are left out, as in the placed cell count
    masters = [c["master"] for c in design["components"].values() if is_standard_cell(macros[c["master"]])]
    if not masters:
        print(f"FAIL slvt share {arguments.level}: no standard cells in {arguments.def_file}")
        return 1
    slvt = sum(1 for m in masters if m.endswith("_ASAP7_75t_SL"))
    share = slvt / len(masters)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} slvt share {arguments.level}: {100 * share:.2f}% ({slvt} of {len(masters)} cells), limit {100 * LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
