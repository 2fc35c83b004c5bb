#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BACKENDS = 8
BACKEND_BUSES = ("bk_", "cr_")
MIDDLE_BUSES = ("exp_", "res_")
NORTH_PORTS = ("csr_", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_", "test_mode")
# scan bits follow the chains of the slices below them, so only the crossbar's
# and the register port's buses are held to LSB west
LSB_WEST_BUSES = ("bk_", "cr_", "exp_", "res_", "csr_")
COLUMNS = ("pin", "direction", "edge", "layer", "order", "x_um", "y_um")


class PinError(Exception):
    pass


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units[1])
    die = [int(value) for value in die.groups()]
    statements = [s for s in section[2].split(";") if s.strip()]
    if len(statements) != int(section[1]):
        raise PinError(f"PINS declares {section[1]} pins, {len(statements)} read")

    pins = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise PinError(f"unread pin: {' '.join(words)[:80]}")
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layers = [i for i, word in enumerate(words) if word == "LAYER"]
        places = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if len(layers) != 1 or len(places) != 1:
            raise PinError(f"pin {name} has {len(layers)} shapes and {len(places)} placements, not one of each")
        at = layers[0]
        layer = words[at + 1]
        x0, y0, x1, y1 = (int(words[at + k]) for k in (3, 4, 7, 8))
        at = places[0]
        origin_x, origin_y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        corners = [turn(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
        left = origin_x + min(x for x, _ in corners)
        right = origin_x + max(x for x, _ in corners)
        bottom = origin_y + min(y for _, y in corners)
        top = origin_y + max(y for _, y in corners)
        if bottom == die[1]:
            edge = "south"
        elif top == die[3]:
            edge = "north"
        elif left == die[0]:
            edge = "west"
        elif right == die[2]:
            edge = "east"
        else:
            edge = "inside"
        pins.append({"pin": name, "direction": direction.lower(), "edge": edge, "layer": layer,
                     "x": (left + right) / 2 / scale, "y": (bottom + top) / 2 / scale,
                     "box": tuple(value / scale for value in (left, bottom, right, top))})
    return pins


def write_table(pins, path):
    along = defaultdict(list)
    for pin in pins:
        along[pin["edge"]].append(pin)
    rows = []
    for edge in ("south", "north", "west", "east", "inside"):
        key = (lambda pin: (pin["x"], pin["pin"])) if edge in ("south", "north", "inside") else \
            (lambda pin: (pin["y"], pin["pin"]))
        for order, pin in enumerate(sorted(along[edge], key=key), 1):
            rows.append([pin["pin"], pin["direction"], edge, pin["layer"], order, f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    return len(rows)


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0].keys()) != list(COLUMNS):
        raise PinError(f"{path} is empty or has other columns than {','.join(COLUMNS)}")
    pins = []
    for row in rows:
        try:
            pins.append({"pin": row["pin"], "edge": row["edge"], "layer": row["layer"],
                         "order": int(row["order"]), "x": float(row["x_um"]), "y": float(row["y_um"])})
        except ValueError as error:
            raise PinError(f"unread row for {row['pin']}: {error}")
    return pins


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def check(pins):
    problems = []
    by_name = {pin["pin"]: pin for pin in pins}
    if len(by_name) != len(pins):
        problems.append("a pin is listed twice")

    buses = defaultdict(dict)
    for pin in pins:
        base, bit = split_bit(pin["pin"])
        if bit is not None:
            buses[base][bit] = pin

    for pin in pins:
        if pin["edge"] == "inside":
            problems.append(f"{pin['pin']} lies on no edge")
        elif pin["pin"].startswith(BACKEND_BUSES + MIDDLE_BUSES) and pin["edge"] != "south":
            problems.append(f"{pin['pin']} is on the {pin['edge']} edge, not the south")
        elif pin["pin"].startswith(NORTH_PORTS) and pin["edge"] != "north":
            problems.append(f"{pin['pin']} is on the {pin['edge']} edge, not the north")
        elif not pin["pin"].startswith(BACKEND_BUSES + MIDDLE_BUSES + NORTH_PORTS):
            problems.append(f"{pin['pin']} is held by no rule of the order")

    # backend groups west to east
    groups = defaultdict(list)
    for base, bits in buses.items():
        if not base.startswith(BACKEND_BUSES):
            continue
        width, rest = divmod(max(bits) + 1, BACKENDS)
        if rest or len(bits) != width * BACKENDS:
            problems.append(f"{base} has {len(bits)} bits, not {BACKENDS} equal groups")
            continue
        for bit, pin in bits.items():
            groups[bit // width].append(pin)
    spans = []
    for backend in range(BACKENDS):
        if not groups[backend]:
            problems.append(f"backend {backend} has no pins")
            continue
        xs = [pin["x"] for pin in groups[backend]]
        spans.append((backend, min(xs), max(xs), len(xs)))
    for (west, _, west_end, _), (east, east_start, _, _) in zip(spans, spans[1:]):
        if west_end >= east_start:
            problems.append(f"backend {west}'s pins reach {west_end:.3f} um, east of backend {east}'s first at {east_start:.3f} um")
    sizes = {count for _, _, _, count in spans}
    if len(sizes) > 1:
        problems.append(f"backend groups differ in size: {sorted(sizes)}")

    # export bus and reservations between backends 3 and 4
    middle = [pin for pin in pins if pin["pin"].startswith(MIDDLE_BUSES)]
    span = {backend: (low, high) for backend, low, high, _ in spans}
    if not middle:
        problems.append("no export or reservation pins")
    elif 3 in span and 4 in span:
        low = min(pin["x"] for pin in middle)
        high = max(pin["x"] for pin in middle)
        if low <= span[3][1] or high >= span[4][0]:
            problems.append(f"export and reservation pins span {low:.3f} to {high:.3f} um, "
                            f"not between backend 3 (to {span[3][1]:.3f}) and backend 4 (from {span[4][0]:.3f})")

    # lsb west
    for base, bits in sorted(buses.items()):
        if not base.startswith(LSB_WEST_BUSES):
            continue
        ordered = [bits[bit] for bit in sorted(bits)]
        for lower, upper in zip(ordered, ordered[1:]):
            if lower["edge"] == upper["edge"] and lower["x"] >= upper["x"]:
                problems.append(f"{lower['pin']} at {lower['x']:.3f} um is not west of {upper['pin']} at {upper['x']:.3f} um")
    return problems, spans


def main():
    parser = argparse.ArgumentParser(description="pin order of the top against the crossbar's order")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin order table from a DEF")
    write.add_argument("def_file")
    write.add_argument("--out", required=True)
    held = commands.add_parser("check", help="hold a pin order table to the crossbar's order")
    held.add_argument("table")
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            count = write_table(read_pins(arguments.def_file), arguments.out)
        except (PinError, OSError) as error:
            print(f"pin_order: {error}")
            return 1
        print(f"pin_order: {count} pins written to {arguments.out}")
        return 0

    try:
        pins = read_table(arguments.table)
    except (PinError, OSError) as error:
        print(f"FAIL pin order eca_top: {error}")
        return 1
    problems, spans = check(pins)
    for backend, low, high, count in spans:
        print(f"  backend {backend}: {count} pins, {low:.3f} to {high:.3f} um")
    for problem in problems[:20]:
        print(f"  {problem}")
    edges = defaultdict(int)
    for pin in pins:
        edges[pin["edge"]] += 1
    counts = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    if problems:
        print(f"FAIL pin order eca_top: {len(problems)} faults in {len(pins)} pins ({counts})")
        return 1
    print(f"PASS pin order eca_top: {len(pins)} pins ({counts}), backends 0 to 7 west to east, "
          f"export and reservations between backends 3 and 4, LSB west")
    return 0


if __name__ == "__main__":
    sys.exit(main())
