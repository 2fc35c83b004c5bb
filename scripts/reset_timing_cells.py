#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+.*?^`endif\s*$", re.M | re.S)


def read_models(directory):
    files = sorted(directory.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"reset_timing_cells: no RVT models in {directory}")
    models = {}
    for path in files + [directory / "empty.v"]:
        for match in MODULE.finditer(path.read_text()):
            models[match.group(1)] = (path, (match.group(2) or "").strip(), "specify" in match.group(3))
    return files, models


def main():
    parser = argparse.ArgumentParser(description="timed models of every cell flavour that the netlists use")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True, help="folder for the other flavours' models and the file list")
    arguments = parser.parse_args()

    files, models = read_models(MODEL_DIR)
    used = set()
    for netlist in arguments.netlists:
        used.update(INSTANCE.findall(Path(netlist).read_text()))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})
    print(f"reset_timing_cells: {len(used)} cell types in flavours {' '.join(flavours)}")

    # the kit ships the RVT models alone; the other flavours have the same
    # functions and arcs, so they take renamed copies and their own delays from the SDF
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = [str(path) for path in files] + [str(MODEL_DIR / "empty.v")]
    for flavour in ("L", "SL"):
        if flavour not in flavours:
            continue
        text = []
        for path in files + [MODEL_DIR / "empty.v"]:
            source = PRIMITIVE.sub("", path.read_text())
            text.append(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", source))
        target = out / f"cells_{flavour}.v"
        target.write_text("\n".join(text))
        listed.append(str(target.resolve()))

    missing = []
    untimed = []
    for name in sorted(used):
        base = re.sub(r"_(R|L|SL)$", "_R", name)
        if base not in models:
            missing.append(name)
        elif models[base][1] and not models[base][2]:
            untimed.append(name)
    for name in missing:
        print(f"reset_timing_cells: no model of {name}")
    for name in untimed:
        print(f"reset_timing_cells: {name} has pins and no specify block")
    if missing or untimed:
        sys.exit(1)
    print(f"reset_timing_cells: every cell type has a model with a specify block, or no pins")
    (out / "cells.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
