#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 20.0
CORNERS = {"slow": "SS", "fast": "FF"}
SLICES = 8

HEADER = re.compile(r"^corner\s+group\s+pins\s+min\s+mean\s+max\s+spread$")
ROW = re.compile(r"^(slow|fast)\s+(.+?)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")
SUMMARY = re.compile(r"^(slow|fast)\s+slice means from (-?\d+\.\d) to (-?\d+\.\d) ps, top mean (-?\d+\.\d) ps$")
SLICE = re.compile(r"^g_slice\[(\d+)\]\.u_slice$")


class ReportError(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no clock report {path}")
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ReportError(f"{path} does not start with the table's header")
    groups = {corner: {} for corner in CORNERS}
    summaries = {}
    # the table ends where the skew report of the first corner begins
    for number, line in enumerate(lines[1:], start=2):
        if line.strip() in CORNERS:
            break
        if not line.strip():
            continue
        row = ROW.match(line)
        summary = SUMMARY.match(line)
        if summary:
            summaries[summary[1]] = tuple(float(value) for value in summary.groups()[1:])
        elif row:
            corner, group = row[1], row[2]
            if group in groups[corner]:
                raise ReportError(f"line {number}: {group} appears twice at {corner}")
            groups[corner][group] = {"pins": int(row[3]), "min": float(row[4]), "mean": float(row[5]),
                                     "max": float(row[6])}
        else:
            raise ReportError(f"line {number} is not understood: {line.strip()}")
    else:
        raise ReportError(f"{path} has no skew section after the table")
    return groups, summaries


def judge(corner, groups, summary):
    if "top" not in groups:
        raise ReportError(f"no row of the top's registers at {corner}")
    slices = {name: values for name, values in groups.items() if SLICE.match(name)}
    numbers = sorted(int(SLICE.match(name)[1]) for name in slices)
    if numbers != list(range(SLICES)):
        raise ReportError(f"slices {numbers} at {corner}, not 0 to {SLICES - 1}")
    if any(values["pins"] == 0 for values in groups.values()):
        raise ReportError(f"a group without registers at {corner}")
    top = groups["top"]
    gaps = {name: values["mean"] - top["mean"] for name, values in slices.items()}
    worst = max(gaps, key=lambda name: abs(gaps[name]))
    means = [values["mean"] for values in slices.values()]
    if summary is None:
        raise ReportError(f"no summary line at {corner}")
    # the report's own summary must agree with its rows, to the rounding of its figures
    expected = (min(means), max(means), top["mean"])
    if any(abs(a - b) > 0.051 for a, b in zip(summary, expected)):
        raise ReportError(f"the summary at {corner} {summary} disagrees with the rows {expected}")
    low = min(values["min"] for values in slices.values())
    high = max(values["max"] for values in slices.values())
    print(f"{CORNERS[corner]}: top {top['min']:.1f} to {top['max']:.1f} ps (mean {top['mean']:.1f}, "
          f"{top['pins']} pins), slices {low:.1f} to {high:.1f} ps (means {min(means):.1f} to {max(means):.1f}); "
          f"largest gap {gaps[worst]:+.1f} ps at {worst}")
    return abs(gaps[worst])


def main():
    parser = argparse.ArgumentParser(description="clock arrival of the slices' registers against the top's")
    parser.add_argument("report", help="clock_levels.rpt of the flat clock report")
    arguments = parser.parse_args()

    try:
        groups, summaries = read_report(arguments.report)
        figures = {corner: judge(corner, groups[corner], summaries.get(corner)) for corner in CORNERS}
    except ReportError as error:
        print(f"FAIL clock levels: {error}")
        return 1

    print(f"read the table of {arguments.report}; its skew sections are not judged here")
    text = ", ".join(f"{figures[corner]:.1f} ps at {CORNERS[corner]}" for corner in CORNERS)
    verdict = "PASS" if all(figure <= LIMIT_PS for figure in figures.values()) else "FAIL"
    print(f"{verdict} clock levels: largest gap between a slice's mean register clock and the top's {text}, "
          f"limit {LIMIT_PS:.0f} ps")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
