#!/usr/bin/env python3
# ============================================================================
# pin_fault_patch.py
# Fault patch moving one pin of a pin table
# ============================================================================

import argparse
import difflib
import sys

from check_pin_table import Unreadable, edge_of, read_table, track

NUMBERS = {1: "one", 2: "two", 3: "three"}
TOWARD = {("north", -1): "west", ("south", -1): "west", ("north", 1): "east", ("south", 1): "east",
          ("west", -1): "south", ("east", -1): "south", ("west", 1): "north", ("east", 1): "north"}


def fail(message):
    sys.exit(f"pin fault patch: {message}")


def main():
    parser = argparse.ArgumentParser(description="writes a patch that moves one signal pin of a pin table "
                                                 "along its edge")
    parser.add_argument("table", help="pin table written by pin_outline.py")
    parser.add_argument("pin", help="signal pin to move")
    parser.add_argument("-o", "--out", required=True, help="patch to write")
    parser.add_argument("--tracks", type=int, default=-1,
                        help="tracks to move, negative toward west or south (default -1)")
    parser.add_argument("--path", help="the table's path in the project, for the patch (default: TABLE)")
    args = parser.parse_args()
    if args.tracks == 0:
        fail("--tracks must not be 0")

    try:
        die, pins = read_table(args.table)
    except Unreadable as error:
        fail(str(error))
    shapes = pins.get(args.pin)
    if not shapes:
        fail(f"{args.table} has no pin {args.pin}")
    if len(shapes) != 1 or shapes[0]["use"] in ("POWER", "GROUND"):
        fail(f"{args.pin} is not a signal pin of one shape")
    shape = shapes[0]
    edge = edge_of(shape, die)
    pitch = track(shape["layer"], edge) if edge else None
    if pitch is None:
        fail(f"{args.pin} does not sit on one edge, or its layer {shape['layer']} has no known track")

    # Move the location along the edge, keeping the table's own format
    with open(args.table) as handle:
        lines = handle.readlines()
    fields = lines[shape["line"] - 1].rstrip("\n").split(",")
    column = 10 if edge in ("north", "south") else 11
    fields[column] = f"{shape['x' if column == 10 else 'y'] + args.tracks * pitch:.3f}"
    changed = list(lines)
    changed[shape["line"] - 1] = ",".join(fields) + "\n"

    path = args.path or args.table
    steps = abs(args.tracks)
    count = NUMBERS.get(steps, str(steps))
    toward = TOWARD[(edge, 1 if args.tracks > 0 else -1)]
    distance = steps * pitch
    with open(args.out, "w", newline="\n") as handle:
        handle.write(f"deliberate test bug: {args.pin} moved {toward} by {count} {shape['layer']} "
                     f"track{'s' if steps > 1 else ''} ({distance:.2f} um)\n"
                     "in the committed pin table, so that it no longer matches the built one\n\n")
        handle.writelines(difflib.unified_diff(lines, changed, f"a/{path}", f"b/{path}"))
    print(f"pin fault patch: {args.pin} on the {edge} edge moved {toward} by {distance:.2f} um, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
