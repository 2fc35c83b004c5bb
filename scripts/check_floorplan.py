#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def read_settings(*paths):
    settings = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"^set (\w+) (.+)$", line)
            if match:
                settings[match[1]] = match[2].strip().strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "rects": []}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin]["rects"].append([float(w) for w in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000}
    text = path.read_text()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) * scale for v in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"master": match[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "R0"}
        if place:
            component.update(status=place[1], x=int(place[2]) * scale, y=int(place[3]) * scale,
                             orient=DEF_ORIENTATIONS.get(place[4], place[4]))
        design["components"][match[1].replace("\\", "")] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][match[1].replace("\\", "")] = {
            "net": match[2].replace("\\", ""),
            "layer": layer[1] if layer else None,
            "use": use[1] if use else "SIGNAL",
            "direction": direction[1] if direction else None,
            "x": int(place[1]) * scale if place else None,
            "y": int(place[2]) * scale if place else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][match[1].replace("\\", "")] = [(i.replace("\\", ""), p.replace("\\", "")) for i, p in terms]
    design["index"] = {(i, p): net for net, terms in design["nets"].items() for i, p in terms}
    return design


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        print(f"{self.level}: {message}")


def cell_area(design, lefs, skip_taps=True):
    total = 0.0
    for component in design["components"].values():
        macro = lefs[component["master"]]
        if macro["class"] == "BLOCK" or (skip_taps and component["master"].startswith("TAPCELL")):
            continue
        total += macro["size"][0] * macro["size"][1]
    return total


def footprint(component, lefs):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_keepouts(check, design, lefs, halo_x, halo_y):
    blocks = [footprint(c, lefs) for c in design["components"].values() if lefs[c["master"]]["class"] == "BLOCK"]
    intruders = 0
    for name, component in design["components"].items():
        if lefs[component["master"]]["class"] == "BLOCK":
            continue
        x0, y0, x1, y1 = footprint(component, lefs)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo_x - 1e-6 and x1 > bx0 - halo_x + 1e-6 and y0 < by1 + halo_y - 1e-6 and y1 > by0 - halo_y + 1e-6:
                intruders += 1
                if intruders <= 3:
                    check.require(False, f"cell {name} lies in a macro keep-out")
    check.require(intruders == 0, f"{intruders} cells lie in macro keep-outs")


def expand(tokens, ports):
    buses = {}
    for port in ports:
        match = re.match(r"^(.+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match[1], []).append(int(match[2]))
        else:
            buses.setdefault(port, [])
    names = []
    for token in tokens.split():
        match = re.match(r"^(.+)\[(\d+):(\d+)\]$", token)
        if token == "(spare)":
            names.append(token)
        elif match:
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            names += [f"{match[1]}[{i}]" for i in range(first, last + step, step)]
        elif buses.get(token):
            names += [f"{token}[{i}]" for i in sorted(buses[token])]
        else:
            names.append(token)
    return names


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    sides = {"south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1), "west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1)}
    return min(sides, key=sides.get)


def block_pin_position(component, lef, pin_name):
    rect = lef["pins"][pin_name]["rects"][0]
    width, height = lef["size"]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if component["orient"] in ("MY", "R180"):
        x = width - x
    if component["orient"] in ("MX", "R180"):
        y = height - y
    return component["x"] + x, component["y"] + y


def check_pins(check, design, lefs, level, top_layer, table):
    signal_ports = {name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    listed = set()
    with open(table) as handle:
        rows = [row for row in csv.DictReader(handle) if row["level"] == level]
    for row in rows:
        names = expand(row["ports"], signal_ports)
        positions = []
        for name in names:
            if name == "(spare)":
                continue
            listed.add(name)
            pin = design["pins"].get(name)
            if not check.require(pin is not None and pin["x"] is not None, f"port {name} is not placed"):
                continue
            check.require(pin_edge(design, pin) == row["edge"], f"port {name} is not on the {row['edge']} edge")
            check.require(pin["layer"] == row["layer"], f"port {name} is on {pin['layer']}, not {row['layer']}")
            check.require(LAYERS.index(pin["layer"]) <= LAYERS.index(top_layer), f"port {name} is above {top_layer}")
            along = pin["x"] if row["edge"] in ("north", "south") else pin["y"]
            positions.append(along)
            if row["place"] == "aligned":
                if design["pins"][name]["direction"] == "INPUT":
                    reached = loads_through_buffers(design, lefs, pin["net"])
                else:
                    reached = [source_through_buffers(design, lefs, pin["net"])]
                targets = [(i, p) for i, p in reached if i not in (None, "PIN") and lefs[design["components"][i]["master"]]["class"] == "BLOCK"]
                if check.require(len(targets) == 1, f"port {name} reaches {len(targets)} block pins, not one"):
                    instance, block_pin = targets[0]
                    component = design["components"][instance]
                    x, y = block_pin_position(component, lefs[component["master"]], block_pin)
                    check.require(abs((x if row["edge"] in ("north", "south") else y) - along) < 0.002,
                                  f"port {name} is not aligned with {instance}/{block_pin}")
        if row["place"] != "aligned":
            check.require(positions == sorted(positions) and len(set(positions)) == len(positions),
                          f"ports of the {row['edge']} group starting {names[0]} are out of order")
    missing = signal_ports - listed
    check.require(not missing, f"ports not in the pin table: {sorted(missing)[:5]}")
    check.note(f"{len(listed)} ports on their edges and in order")


def driver(design, lefs, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                return instance, pin
            continue
        direction = lefs[design["components"][instance]["master"]]["pins"][pin]["direction"]
        if direction == "OUTPUT":
            return instance, pin
    return None, None


def net_of(design, instance, pin):
    return design["index"].get((instance, pin))


def loads_through_buffers(design, lefs, net):
    loads = []
    pending = [net]
    for _ in range(10000):
        if not pending:
            break
        current = pending.pop()
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                loads.append((instance, pin))
                continue
            master = design["components"][instance]["master"]
            if re.match(r"^(BUF|HB|INV)", master) and pin == "A":
                pending.append(net_of(design, instance, "Y"))
            elif lefs[master]["pins"][pin]["direction"] != "OUTPUT":
                loads.append((instance, pin))
    return loads


def source_through_buffers(design, lefs, net, clock_cells=False):
    for _ in range(64):
        instance, pin = driver(design, lefs, net)
        if instance is None or instance == "PIN":
            return instance, pin
        master = design["components"][instance]["master"]
        if re.match(r"^(BUF|HB|INV)", master):
            net = net_of(design, instance, "A")
        elif clock_cells and master.startswith("ICG"):
            net = net_of(design, instance, "CLK")
        else:
            return instance, pin
    return None, None


def data_source(design, lefs, flop):
    net = net_of(design, flop, "D")
    for _ in range(8):
        instance, pin = source_through_buffers(design, lefs, net)
        if instance not in design["components"] or not instance.endswith("_scan_mux"):
            return instance, pin
        net = net_of(design, instance, "B1")
    return None, None


def is_first_stage(design, lefs, flop, domain, asynchronous):
    for pin in ("RESETN", "SETN"):
        net = net_of(design, flop, pin)
        if net and source_through_buffers(design, lefs, net)[1] in asynchronous:
            return True
    source, pin = data_source(design, lefs, flop)
    if source == "PIN":
        return pin in asynchronous
    if source in domain:
        return domain[source] != domain[flop]
    return source is not None and design["components"][source]["master"].startswith("TIE")


def check_chains(check, design, lefs, settings):
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"].startswith(("SDFH", "DFFASRHQN"))}
    muxes = {}
    for name in flops:
        if components[name]["master"].startswith("DFFASRHQN"):
            mux = f"{name}_scan_mux"
            if check.require(mux in components and source_through_buffers(design, lefs, net_of(design, name, "D"))[0] == mux,
                             f"flop {name} has no scan mux"):
                muxes[mux] = name
    plain = [n for n, c in components.items() if c["master"].startswith("DFF") and n not in flops]
    check.require(not plain, f"{len(plain)} flops are not scan flops")
    domain = {}
    for name in flops:
        source, port = source_through_buffers(design, lefs, net_of(design, name, "CLK"), clock_cells=True)
        domain[name] = port if source == "PIN" else None
    chains = re.findall(r"(\d+)\s+(\w+)", settings["scan_chains"])
    asynchronous = settings.get("async_ports", "").split()
    seen = set()
    lengths = {}
    for number, clock in chains:
        net = design["pins"][f"scan_in[{number}]"]["net"]
        length = 0
        last = None
        while True:
            reached = loads_through_buffers(design, lefs, net)
            loads = [i for i, p in reached if p == "SI" and i in flops] + [muxes[i] for i, p in reached if p == "A1" and i in muxes]
            if not loads:
                break
            if not check.require(len(loads) == 1, f"chain {number} forks at net {net}"):
                break
            last = loads[0]
            if not check.require(last not in seen, f"chain {number} meets {last} twice"):
                break
            seen.add(last)
            length += 1
            check.require(domain[last] == clock, f"chain {number} holds {last} on {domain[last]}, not {clock}")
            net = net_of(design, last, "QN")
        ends = [p for i, p in loads_through_buffers(design, lefs, net) if i == "PIN"]
        check.require(f"scan_out[{number}]" in ends, f"chain {number} does not end at scan_out[{number}]")
        if last:
            check.require(not is_first_stage(design, lefs, last, domain, asynchronous),
                          f"chain {number} ends on the synchronizer stage {last}")
        lengths[number] = length
    # spare flops stay off the chains until a metal change uses one
    spares = {n for n in flops if n.startswith("spare_")}
    check.require(flops - spares <= seen, f"{len(flops - spares - seen)} scan flops are on no chain")
    for clock in {c for _, c in chains}:
        sizes = [lengths[n] for n, c in chains if c == clock]
        check.require(max(sizes) - min(sizes) <= 1, f"{clock} chains are not balanced: {sizes}")
    check.note(f"chains {lengths}")


def check_slice(check, placed, start, lefs, settings, limits):
    margin = float(settings["slice_margin"])
    x0, y0, x1, y1 = start["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    srams = [c for c in start["components"].values() if c["master"] == settings["sram_master"]]
    sram_area = sum(lefs[c["master"]]["size"][0] * lefs[c["master"]]["size"][1] for c in srams)
    utilization = (cell_area(start, lefs) + sram_area) / core_area
    target = float(settings["start_utilization"])
    check.require(abs(utilization - target) <= 0.01, f"starting utilization {utilization:.3f}, not {target}")
    placed_utilization = (cell_area(placed, lefs) + sram_area) / core_area
    check.note(f"starting utilization {utilization:.3f}, placed {placed_utilization:.3f}")

    rams = [(n, c) for n, c in placed["components"].items() if c["master"] == settings["sram_master"]]
    check.require(len(rams) == 4, f"{len(rams)} SRAMs, not 4")
    lef = lefs[settings["sram_master"]]
    pin_x = [r[0] for p in lef["pins"].values() if p["direction"] in ("INPUT", "OUTPUT") for r in p["rects"]]
    pins_west_in_r0 = max(pin_x) < lef["size"][0] / 2
    sides = {"west": 0, "east": 0}
    for name, component in rams:
        bx0, by0, bx1, by1 = footprint(component, lefs)
        check.require(component["status"] == "FIXED", f"SRAM {name} is not fixed")
        if abs(bx0 - core[0]) < 1e-3:
            side = "west"
        elif abs(bx1 - core[2]) < 1e-3:
            side = "east"
        else:
            check.require(False, f"SRAM {name} is not flush with a side of the core")
            continue
        sides[side] += 1
        pins_west = pins_west_in_r0 if component["orient"] in ("R0", "MX") else not pins_west_in_r0
        check.require(pins_west == (side == "east"), f"SRAM {name} ({component['orient']}) turns its pins away from the middle")
        middle = (core[1] + core[3]) / 2
        check.require(by0 < middle + 40 and by1 > middle - 40, f"SRAM {name} is not in the middle of the slice")
    check.require(sides == {"west": 2, "east": 2}, f"SRAMs per side {sides}, not two and two")
    check_keepouts(check, placed, lefs, float(settings["sram_halo_x"]), float(settings["sram_halo_y"]))


def check_top(check, placed, lefs, settings):
    x0, y0, x1, y1 = placed["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check.require(abs(aspect - float(settings["outline_ratio"])) < 0.1, f"outline aspect {aspect:.2f}")
    slices = sorted(((c["x"], n, c) for n, c in placed["components"].items() if c["master"] == settings["slice_master"]))
    check.require(len(slices) == int(settings["slice_count"]), f"{len(slices)} slices")
    grid_x = float(settings["grid_x"])
    height = None
    for index, (x, name, component) in enumerate(slices):
        check.require(f"g_slice[{index}]" in name, f"slice {name} stands at place {index}")
        check.require(component["orient"] == "R0" and component["status"] == "FIXED", f"slice {name} is {component['status']} {component['orient']}")
        check.require(abs(component["y"] - float(settings["south_strip"])) < 1e-3, f"slice {name} is off the south row")
        check.require(abs(x / grid_x - round(x / grid_x)) < 1e-3, f"slice {name} is off the {grid_x} um grid")
        bx0, by0, bx1, by1 = footprint(component, lefs)
        height = by1 - by0
        if index > 0:
            channel = bx0 - footprint(slices[index - 1][2], lefs)[2]
            check.require(channel <= 12.0 + 1e-6, f"channel west of {name} is {channel:.3f} um")
    south = {name: pin["x"] for name, pin in placed["pins"].items() if pin["x"] is not None and pin_edge(placed, pin) == "south"}
    bus = [x for name, x in south.items() if name.startswith(("exp_", "res_"))]
    for side, index in (("west", 3), ("east", 4)):
        backend = [x for name, x in south.items() if re.match(rf"^(bk|cr)_\w+\[(\d+)\]$", name)
                   and slices[index][0] <= x <= footprint(slices[index][2], lefs)[2]]
        between = max(backend) < min(bus) if side == "west" else min(backend) > max(bus)
        check.require(backend and between, f"export and reservation pins reach over backend {index}'s pins")
    band = y1 - float(settings["south_strip"]) - height
    check.note(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f}, band {band:.3f} um")
    check_keepouts(check, placed, lefs, float(settings["slice_halo_x"]), float(settings["slice_halo_y"]))
    for k in range(32):
        instance = f"g_slice[{k // 4}].u_slice"
        loads = loads_through_buffers(placed, lefs, placed["pins"][f"scan_in[{k}]"]["net"])
        check.require((instance, f"scan_in[{k % 4}]") in loads, f"scan_in[{k}] does not reach {instance}")
        source = source_through_buffers(placed, lefs, placed["pins"][f"scan_out[{k}]"]["net"])
        check.require(source == (instance, f"scan_out[{k % 4}]"), f"scan_out[{k}] does not come from {instance}")


def check_layers(check, placed, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    highest = settings["signal_layers"].split("-")[1]
    check.require(highest == top_layer, f"signal layers end at {highest}, the specification's top layer is {top_layer}")
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layer"]:
            check.require(LAYERS.index(pin["layer"]) <= LAYERS.index(supply_layer), f"supply pin {name} on {pin['layer']}")
    return top_layer


def main():
    parser = argparse.ArgumentParser(description="hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=["eca_slice", "eca_top"])
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--placed", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--pin-table", type=Path, default=ROOT / "flow" / "pin_order.csv",
                        help="the pin table, where a revision fills spare places of the released one")
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lef_paths = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs = read_lefs(lef_paths + [platform / "fakeregfile_128x64.lef"] + arguments.lef)
    flow = ROOT / "flow"
    settings = read_settings(flow / "lib" / "outline.tcl", flow / arguments.level / "setup.tcl", flow / arguments.level / "scan.tcl")
    limits = tomllib.loads((ROOT / "signoff" / f"{arguments.level}.limits.toml").read_text())

    check = Check(arguments.level)
    placed = read_def(arguments.placed)
    start = read_def(arguments.floorplan)
    unplaced = [n for n, c in placed["components"].items() if c["status"] not in ("PLACED", "FIXED")]
    check.require(not unplaced, f"{len(unplaced)} instances are not placed")
    top_layer = check_layers(check, placed, settings, limits)
    if arguments.level == "eca_slice":
        check_slice(check, placed, start, lefs, settings, limits)
    else:
        check_top(check, placed, lefs, settings)
    check_pins(check, placed, lefs, arguments.level, top_layer, arguments.pin_table)
    check_chains(check, placed, lefs, settings)

    for failure in check.failures[:40]:
        print(f"{arguments.level}: FAIL {failure}")
    if check.failures:
        print(f"{arguments.level}: {len(check.failures)} failures")
        return 1
    print(f"{arguments.level}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
