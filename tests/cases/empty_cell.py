#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="copy a GDS with one cell's shapes and instances removed")
parser.add_argument("gds")
parser.add_argument("cell")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
layout.cell(arguments.cell).clear()
layout.write(arguments.out)
