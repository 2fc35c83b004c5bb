#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*$)", re.S)


def read_wiring(path, section):
    text = Path(path).read_text()
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section in {path}")
    nets = {}
    for statement in match[2].split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        routed = statement.find("+ ROUTED")
        shapes = set()
        if routed >= 0:
            body = statement[routed + 1:]
            body = re.sub(r"\+ (USE|SHAPE|SOURCE|WEIGHT|FIXED|COVER)\s+\S+", " ", body)
            for layer, rest in WIRE.findall(body):
                shapes.add((layer, " ".join(rest.split())))
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets and layers whose wiring differs between two DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="file to list the rerouted nets in")
    arguments = parser.parse_args()

    try:
        report = []
        for section in ("NETS", "SPECIALNETS"):
            before = read_wiring(arguments.before, section)
            after = read_wiring(arguments.after, section)
            changed = sorted(n for n in before.keys() | after.keys() if before.get(n) != after.get(n))
            layers = Counter()
            for name in changed:
                for layer, _ in before.get(name, set()) ^ after.get(name, set()):
                    layers[layer] += 1
            report.append((section, changed, layers))
    except ValueError as error:
        print(f"FAIL wiring difference: {error}")
        return 1

    for section, changed, layers in report:
        order = sorted(layers, key=lambda layer: (not layer.startswith("M"), layer))
        print(f"{section}: {len(changed)} nets differ; shapes added or removed by layer: "
              + (", ".join(f"{layer} {layers[layer]}" for layer in order) or "none"))
        if arguments.nets and section == "NETS":
            Path(arguments.nets).write_text("".join(f"{name}\n" for name in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
