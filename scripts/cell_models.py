#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)


class ModelError(Exception):
    pass


def liberty_files(directory=LIBERTY_DIR):
    paths = []
    for group in LIBERTY_GROUPS:
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
            if not found:
                raise ModelError(f"no {group} {vt} Liberty in {directory}")
            paths.append(found[0])
    return paths


def parse_group(tokens, start):
    # tokens[start] is the name, then ( args ) {
    name = tokens[start]
    position = start + 2
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    group = {"type": name, "args": arguments, "attributes": {}, "groups": []}
    position += 2
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            group["attributes"][word] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            if tokens[close + 1] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                position = close + 1
                if tokens[position] == ";":
                    position += 1
        else:
            raise ModelError(f"unread Liberty text near {' '.join(tokens[position:position + 4])}")
    return group, position + 1


def read_cells(names, paths=None):
    wanted = set(names)
    cells = {}
    for path in paths or liberty_files():
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        matches = list(CELL.finditer(text))
        for index, match in enumerate(matches):
            if match[1] not in wanted or match[1] in cells:
                continue
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            tokens = TOKEN.findall(text[match.start():end])
            cells[match[1]] = parse_group(tokens, 0)[0]
    return cells


def pins_of(cell):
    return {g["args"][0]: g["attributes"] for g in cell["groups"] if g["type"] == "pin"}


def expression(text):
    text = text.strip()
    if re.search(r"'|[\w)]\s+[\w(!]", text):
        raise ModelError(f"unsupported Liberty function {text}")
    if text in ("0", "1"):
        return f"1'b{text}"
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


COMPILED = {}


def evaluate(text, values):
    if text not in COMPILED:
        python = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
        python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
        COMPILED[text] = compile(python.strip(), text, "eval")
    return bool(eval(COMPILED[text], {}, values))


def model(name, cell):
    pins = pins_of(cell)
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p in outputs]
    flops = [g for g in cell["groups"] if g["type"] == "ff"]
    tables = [g for g in cell["groups"] if g["type"] == "statetable"]
    latches = [g for g in cell["groups"] if g["type"] == "latch"]
    if latches or len(flops) > 1:
        raise ModelError(f"{name}: no model for this kind of cell")
    for flop in flops:
        state, complement = flop["args"]
        attributes = flop["attributes"]
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  wire lib_clock = {expression(attributes['clocked_on'])};",
                  f"  wire lib_next = {expression(attributes['next_state'])};"]
        events = ["posedge lib_clock"]
        body = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attributes:
                lines.append(f"  wire lib_{kind} = {expression(attributes[kind])};")
                events.append(f"posedge lib_{kind}")
        if "clear" in attributes and "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
            if both is None:
                raise ModelError(f"{name}: clear and preset together are not defined")
            body.append(f"if (lib_clear && lib_preset) {state} <= {both};")
        if "clear" in attributes:
            body.append(f"if (lib_clear) {state} <= 1'b0;")
        if "preset" in attributes:
            body.append(f"if (lib_preset) {state} <= 1'b1;")
        body.append(f"{state} <= lib_next;")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))
    for table in tables:
        # the integrated clock gate: a latch open while the clock is low
        if not cell["attributes"].get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
            raise ModelError(f"{name}: no model for this state table")
        clock = [p for p, a in pins.items() if a.get("clock_gate_clock_pin") == "true"]
        enables = [p for p, a in pins.items() if a.get("clock_gate_enable_pin") == "true" or a.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise ModelError(f"{name}: clock gate pins not found")
        state = table["args"][1]
        lines += [f"  reg {state};", f"  always @(*)", f"    if (!{clock[0]}) {state} = {' | '.join(enables)};"]
    for pin in outputs:
        function = pins[pin].get("function", pins[pin].get("state_function"))
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def instance_masters(netlists):
    masters = {}
    for path in netlists:
        text = Path(path).read_text()
        for master, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\((\s*\)|\s*\.)", text, re.M):
            if master not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                masters.setdefault(master, pins.strip() == ")")
    return masters


def main():
    parser = argparse.ArgumentParser(description="simulation models of the standard cells that netlists use, from Liberty functions")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--defined", action="append", default=[], help="modules that other files supply")
    arguments = parser.parse_args()

    try:
        masters = instance_masters(arguments.netlists)
        wanted = {m for m in masters if m not in arguments.defined}
        cells = read_cells(wanted)
        text = ["`timescale 1ns/1ps", ""]
        for name in sorted(wanted):
            if name in cells:
                text += [model(name, cells[name]), ""]
            elif masters[name]:
                # taps and fill have no pins and no Liberty cell
                text += [f"module {name} ();", "endmodule", ""]
            else:
                raise ModelError(f"no Liberty cell {name}")
    except (ModelError, OSError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text))
    print(f"cell models: {len(wanted)} masters into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
