#!/usr/bin/env python3
"""Worst setup and hold paths from a sign-off run's timing reports.

scripts/worst_paths.py SIGNOFF_OUT [COUNT] [MODE]

Reads SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt for SS and FF and
prints the COUNT worst paths of each (slack in ps, startpoint, endpoint),
as the run records quote them. A missing report, or a path without a
start, end or slack, stops the script.
"""
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {report}")
    found = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"worst_paths: unparsed path from {start} in {report}")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1)))
    return sorted(found)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    mode = sys.argv[3] if len(sys.argv) > 3 else "func"
    for check, corner in (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")):
        report = out / "timing" / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: missing {report}")
        label = f"{check}, {corner}"
        for slack, start, end in paths(report)[:count]:
            print(f"{label:10s} {slack:7.1f} ps  {start} -> {end}")
            label = ""


if __name__ == "__main__":
    main()
