#!/usr/bin/env python3
# ============================================================================
# eco_route_check.py
# Router violations of a change's route, against the spares that it used
# ============================================================================
"""Read the router's violation report of a change's route.

Exit 0 when there is no violation. When every violation lies on a used
spare cell, append those spares to the avoid list and exit 3, so that the
mapping picks others; any other violation fails (exit 1).
"""

import argparse
import csv
import re
import sys
from pathlib import Path

MARGIN = 1.0


def main():
    parser = argparse.ArgumentParser(description="router violations against the used spares")
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--map", required=True, help="the map of used spares")
    parser.add_argument("--def", dest="def_path", required=True, help="the edited DEF, for cell outlines")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--avoid", required=True, help="avoid list, appended to")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        sys.exit(f"eco route check: no report {report}")
    boxes = [tuple(float(v) for v in m.groups()) for m in re.finditer(
        r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", report.read_text())]
    violations = report.read_text().count("violation type")
    if violations != len(boxes):
        sys.exit(f"eco route check: {violations} violations but {len(boxes)} boxes read")
    if not boxes:
        print("eco route check: no router violation")
        return 0

    sizes = {}
    for path in args.lef:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    used = []
    with open(args.map) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        used = [row["spare"] for row in rows]
    text = Path(args.def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = {}
    for name in used:
        match = re.search(rf"-\s+{re.escape(name)}\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            sys.exit(f"eco route check: {name} is not in {args.def_path}")
        master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline[name] = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)

    blamed, unexplained = set(), []
    for x1, y1, x2, y2 in boxes:
        hits = [name for name, (a, b, c, d) in outline.items()
                if x2 >= a - MARGIN and x1 <= c + MARGIN and y2 >= b - MARGIN and y1 <= d + MARGIN]
        if hits:
            blamed |= set(hits)
        else:
            unexplained.append((x1, y1, x2, y2))
    if unexplained:
        print(f"eco route check: {len(unexplained)} of {len(boxes)} violations lie on no used spare, "
              f"the first at {unexplained[0]}")
        return 1
    with open(args.avoid, "a") as handle:
        for name in sorted(blamed):
            handle.write(name + "\n")
    print(f"eco route check: {len(boxes)} violations on {len(blamed)} used spares, which the next mapping avoids: "
          + " ".join(sorted(blamed)))
    return 3


if __name__ == "__main__":
    sys.exit(main())
