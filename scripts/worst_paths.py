#!/usr/bin/env python3
"""Ten worst setup and hold paths of each mode and corner in a sign-off run's timing reports."""
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if match := PATH_START.match(line):
            start = match.group(1)
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                sys.exit(f"worst_paths: slack without a path in {report}")
            paths.append((float(match.group(1)) * 1000.0, start, end))
            start = end = None
    return paths


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no setup.rpt or hold.rpt under {timing}")
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        paths = read_paths(report)
        if not paths:
            sys.exit(f"worst_paths: no path in {report}")
        print(f"{mode} {corner} {report.stem}")
        for slack, start, end in sorted(paths)[:10]:
            print(f"  {slack:8.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
