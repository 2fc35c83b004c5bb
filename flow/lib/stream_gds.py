import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # the technology file names its LEFs relative to the DEF, so the full list is given here
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

    # cell abstracts from LEF give way to the cells' layouts; vias stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)
    result = output.cell(arguments.top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != result.cell_index() and cell.parent_cells() == 0:
            print(f"stream: {cell.name} is placed nowhere")
            errors += 1

    # pin shapes of the block also go on the drawn layer, so that wires at the next
    # level meet metal and the deck sees it
    copied = 0
    for index in output.layer_indexes():
        info = output.get_info(index)
        if info.datatype != arguments.pin_datatype:
            continue
        drawn = output.layer(info.layer, 0)
        for shape in result.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                result.shapes(drawn).insert(shape)
                copied += 1
    print(f"stream: {copied} pin shapes copied to the drawn layers")

    if errors > 0:
        sys.exit(f"stream: {errors} faults, no GDS written")
    # no timestamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(arguments.out, options)
    print(f"stream: wrote {arguments.out} with {output.cells()} cells")


if __name__ == "__main__":
    main()
