#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def ir_drop(path, name):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {name}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path} comes from a run without the ir check")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path} has no ir result (status {check and check.get('status')})")
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    # a figure is an object that holds its value
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the slice and the top added up")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--revision", default="", help="suffix of the configurations' names, such as _eco")
    parser.add_argument("--slice-revision", help="the slice's suffix where it differs, as the metal top's spare slice")
    arguments = parser.parse_args()
    slice_revision = arguments.revision if arguments.slice_revision is None else arguments.slice_revision

    try:
        slice_drop = ir_drop(arguments.slice_report, "eca_slice" + slice_revision)
        top_drop = ir_drop(arguments.top_report, "eca_top" + arguments.revision)
    except (ValueError, json.JSONDecodeError) as error:
        print(f"FAIL ir drop sum: {error}")
        return 1

    total = slice_drop + top_drop
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir drop sum: {total:.3f}% (slice {slice_drop:.3f}% of 0.5, top {top_drop:.3f}% of 2.5), limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
