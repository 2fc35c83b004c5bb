import os
import re
from pathlib import Path

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
STANDARD_LEFS = [PLATFORM_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEF = PLATFORM_LEF / "fakeregfile_128x64.lef"


class LayoutError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LayoutError(f"no LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise LayoutError(f"LEF macro {name} has no class or size")
    return macros


def is_standard_cell(macro):
    return macro["class"].startswith("CORE") and macro["class"] not in ("CORE SPACER", "CORE WELLTAP")


def def_statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {section} section")
    statements = [s.split() for s in match[2].split(";") if s.strip()]
    if len(statements) != int(match[1]):
        raise LayoutError(f"{section} declares {match[1]} entries, {len(statements)} read")
    return statements


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units[1])
    rows = []
    for line in re.findall(r"^ROW .*;$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise LayoutError(f"unread row: {line}")
        site, x, y, columns, lines, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "columns": int(columns),
                     "lines": int(lines), "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"unread component: {' '.join(words)[:80]}")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
            elif word == "UNPLACED":
                component["status"] = word
        components[words[1].replace("\\", "")] = component
    return {"die": tuple(int(v) / scale for v in die.groups()), "rows": rows, "components": components}


def site_height(paths, site):
    for path in paths:
        match = re.search(rf"^SITE {site}\b.*?SIZE [\d.]+ BY ([\d.]+) ;", Path(path).read_text(), re.S | re.M)
        if match:
            return float(match[1])
    raise LayoutError(f"no size for site {site}")
