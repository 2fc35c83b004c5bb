#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map and cell layouts."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

VTS = ("R", "L", "SL")
PIN_DATATYPE = 251


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, type=Path, help="the platform's KLayout technology file")
    parser.add_argument("--platform", required=True, type=Path, help="the platform's folder")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="LEF of a macro of the design")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="GDS of a macro of the design")
    parser.add_argument("--allow-empty", action="append", default=[], help="macro that may stay without a layout")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def require(path):
    if not path.is_file():
        sys.exit(f"stream_gds: no file {path}")
    return path


def main():
    args = parse_arguments()
    platform = args.platform
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    lefs += args.lef
    cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in VTS]
    for path in [args.def_file, args.tech, *lefs, *cell_gds, *args.gds]:
        require(path)

    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute paths, because the technology's own count from the DEF's folder
    config.lef_files = [str(path.resolve()) for path in lefs]
    config.read_lef_with_def = False
    # macros come in as empty cells, which the layouts below fill
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # a cell that is already drawn keeps its layout, so the cells inside the
    # macros' GDS stay the kit's
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in cell_gds + args.gds:
        layout.read(str(path), merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    for index in top.called_cells():
        cell = layout.cell(index)
        if (cell.is_ghost_cell() or cell.is_empty()) and cell.name not in empty:
            empty.append(cell.name)
    missing = sorted(name for name in empty if name not in args.allow_empty)
    if missing:
        sys.exit(f"stream_gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # the ports' pin shapes go on the drawn layers too, so that wires above meet metal
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, 0)
            for shape in top.shapes(index).each():
                top.shapes(drawn).insert(shape)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    # no timestamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(args.out), options)
    print(f"stream_gds: {args.out} with {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
