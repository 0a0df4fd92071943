#!/usr/bin/env python3
# ============================================================================
# check_pin_table.py
# Pin rows of a layout against a reference table
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

from pin_outline import COLUMNS

EDGES = ("north", "south", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "TopMetal1"
SHOWN_FAULTS = 40

# Track pitches of the floorplan across x and y, in um. Pins on the north and
# south edges step along x, those on the west and east edges along y.
TRACKS = {
    "Metal1":    (Decimal("0.48"), Decimal("0.42")),
    "Metal2":    (Decimal("0.48"), Decimal("0.42")),
    "Metal3":    (Decimal("0.48"), Decimal("0.42")),
    "Metal4":    (Decimal("0.48"), Decimal("0.42")),
    "Metal5":    (Decimal("0.48"), Decimal("0.42")),
    "TopMetal1": (Decimal("2.28"), Decimal("2.28")),
}


class Unreadable(Exception):
    pass


def fail(message):
    print(f"pin check: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Table reading
# ----------------------------------------------------------------------------

def number(text, path, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{path}, line {line}: {text!r} is not a number")


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    die = None
    pins = defaultdict(list)
    header = False
    for index, text in enumerate(lines, 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split(",")
        if not header:
            if tuple(fields) != COLUMNS:
                raise Unreadable(f"{path}, line {index}: not the column line of a pin table")
            header = True
            continue
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}, line {index}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))

        if row["record"] == "die":
            if die is not None:
                raise Unreadable(f"{path}, line {index}: a second die record")
            die = [number(row[key], path, index) for key in ("x1", "y1", "x2", "y2")]
            if die[2] <= die[0] or die[3] <= die[1]:
                raise Unreadable(f"{path}, line {index}: the die is empty")
        elif row["record"] == "core":
            continue
        elif row["record"] == "pin":
            if not row["name"] or not row["layer"] or row["status"] not in ("FIXED", "PLACED", "COVER"):
                raise Unreadable(f"{path}, line {index}: pin without a name, layer or place")
            if row["orientation"] != "N":
                raise Unreadable(f"{path}, line {index}: orientation {row['orientation']} is not handled")
            for key in ("x1", "y1", "x2", "y2", "x", "y"):
                row[key] = number(row[key], path, index)
            row["line"] = index
            pins[row["name"]].append(row)
        else:
            raise Unreadable(f"{path}, line {index}: unknown record {row['record']!r}")

    if not header:
        raise Unreadable(f"{path} holds no column line")
    if die is None:
        raise Unreadable(f"{path} has no die record")
    if not pins:
        raise Unreadable(f"{path} holds no pin")
    for name, shapes in pins.items():
        if len({shape["use"] for shape in shapes}) != 1:
            raise Unreadable(f"{path}: pin {name} has shapes of more than one use")
    return die, pins


def box(shape):
    return (shape["x"] + shape["x1"], shape["y"] + shape["y1"],
            shape["x"] + shape["x2"], shape["y"] + shape["y2"])


def inside(shape, die):
    x1, y1, x2, y2 = box(shape)
    return x1 >= die[0] and y1 >= die[1] and x2 <= die[2] and y2 <= die[3]


def edge_of(shape, die):
    x1, y1, x2, y2 = box(shape)
    touched = [edge for edge, touches in (("north", y2 == die[3]), ("south", y1 == die[1]),
                                          ("west", x1 == die[0]), ("east", x2 == die[2])) if touches]
    return touched[0] if len(touched) == 1 else None


def along(shape, edge):
    return shape["x"] if edge in ("north", "south") else shape["y"]


def track(layer, edge):
    pitches = TRACKS.get(layer)
    if pitches is None:
        return None
    return pitches[0] if edge in ("north", "south") else pitches[1]


def um(value):
    return f"{value:.3f}"


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

def signal_rows(name, die, pins, faults):
    rows = {edge: [] for edge in EDGES}
    for pin, shapes in pins.items():
        if shapes[0]["use"] in SUPPLY_USES:
            continue
        if len(shapes) != 1:
            faults.append(f"{name}: signal pin {pin} has {len(shapes)} shapes")
            continue
        shape = shapes[0]
        edge = edge_of(shape, die)
        if edge is None or not inside(shape, die):
            faults.append(f"{name}: signal pin {pin} (line {shape['line']}) does not sit on exactly one edge "
                          f"inside the die")
            continue
        rows[edge].append(shape)
    for edge in EDGES:
        rows[edge].sort(key=lambda shape: along(shape, edge))
    return rows


def row_pitch(row, edge):
    steps = Counter(along(second, edge) - along(first, edge) for first, second in zip(row, row[1:]))
    return steps.most_common(1)[0][0] if steps else None


def compare_edge(edge, expected, reference, candidate, faults):
    print(f"{edge} edge")
    print(f"  {'table':10} {'pins':>5}  {'layer':9} {'first':14} {'last':14} {'from':>9} {'to':>9} {'pitch':>6}")
    for label, row in (("reference", reference), ("candidate", candidate)):
        if not row:
            print(f"  {label:10} {0:5d}")
            continue
        layers = "/".join(sorted({shape["layer"] for shape in row}))
        pitch = row_pitch(row, edge)
        print(f"  {label:10} {len(row):5d}  {layers:9} {row[0]['name']:14} {row[-1]['name']:14} "
              f"{um(along(row[0], edge)):>9} {um(along(row[-1], edge)):>9} {um(pitch) if pitch else '-':>6}")
    if not reference and not candidate:
        print("  result     no pins")
        return

    # Order of the pins both tables place on this edge
    candidate_names = {shape["name"] for shape in candidate}
    reference_names = {shape["name"] for shape in reference}
    kept_reference = [shape for shape in reference if shape["name"] in candidate_names]
    kept_candidate = [shape for shape in candidate if shape["name"] in reference_names]
    before = len(faults)
    for position, (old, new) in enumerate(zip(kept_reference, kept_candidate)):
        if old["name"] != new["name"]:
            faults.append(f"{edge}: place {position} holds {new['name']}, where the reference has {old['name']}")

    # Layer, size and kind of each pin
    offsets = Counter()
    pairs = []
    by_name = {shape["name"]: shape for shape in candidate}
    for old in kept_reference:
        new = by_name[old["name"]]
        for key in ("direction", "use", "layer", "status"):
            if old[key] != new[key]:
                faults.append(f"{edge}: {old['name']} has {key} {new[key]}, where the reference has {old[key]}")
        if [old[key] for key in ("x1", "y1", "x2", "y2")] != [new[key] for key in ("x1", "y1", "x2", "y2")]:
            faults.append(f"{edge}: {old['name']} is {um(new['x2'] - new['x1'])} x {um(new['y2'] - new['y1'])} um, "
                          f"where the reference has {um(old['x2'] - old['x1'])} x {um(old['y2'] - old['y1'])} um")
        offset = along(new, edge) - along(old, edge)
        offsets[offset] += 1
        pairs.append((old, offset))

    # One offset for the whole row, within a track of the expected one
    if not pairs:
        faults.append(f"{edge}: no pin of the edge is in both tables")
        print("  result     FAIL")
        return
    measured = offsets.most_common(1)[0][0]
    for old, offset in pairs:
        if offset != measured:
            faults.append(f"{edge}: {old['name']} moved {um(offset)} um, the rest of its row {um(measured)} um")
    pitches = {track(old["layer"], edge) for old, _ in pairs}
    if None in pitches:
        faults.append(f"{edge}: no track pitch is known for a layer of "
                      f"{', '.join(sorted({old['layer'] for old, _ in pairs}))}")
        pitches.discard(None)
    pitch = min(pitches) if pitches else Decimal(0)
    error = measured - expected
    if not pitches or abs(error) > pitch:
        faults.append(f"{edge}: row moved {um(measured)} um, {um(error)} um from the expected "
                      f"{um(expected)} um, more than a track ({um(pitch)} um)")
    print(f"  offset     expected {um(expected)} um, measured {um(measured)} um, "
          f"{um(error)} um from it, track {um(pitch)} um")
    passed = len(faults) == before and len(reference) == len(candidate)
    print(f"  result     {'pass' if passed else 'FAIL'}")


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

def supply_counts(name, die, pins, faults):
    counts = Counter()
    for pin, shapes in pins.items():
        if shapes[0]["use"] not in SUPPLY_USES:
            continue
        for shape in shapes:
            counts[(pin, shape["layer"])] += 1
            if shape["layer"] != SUPPLY_LAYER:
                faults.append(f"{name}: supply pin {pin} (line {shape['line']}) is on {shape['layer']}, "
                              f"not {SUPPLY_LAYER}")
            if not inside(shape, die):
                faults.append(f"{name}: supply pin {pin} (line {shape['line']}) reaches outside the die")
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="compares the pin rows of a pin table with a reference table")
    parser.add_argument("reference", help="pin table of the reference layout")
    parser.add_argument("candidate", help="pin table of the layout to check")
    parser.add_argument("--signals-only", action="store_true",
                        help="supply pins are counted and checked but not matched by net, for a table "
                             "written before the power grid")
    args = parser.parse_args()

    try:
        reference_die, reference_pins = read_table(args.reference)
        candidate_die, candidate_pins = read_table(args.candidate)
    except Unreadable as error:
        fail(str(error))

    width = [die[2] - die[0] for die in (reference_die, candidate_die)]
    height = [die[3] - die[1] for die in (reference_die, candidate_die)]
    print(f"pin check: reference {args.reference}, die {um(width[0])} x {um(height[0])} um")
    print(f"pin check: candidate {args.candidate}, die {um(width[1])} x {um(height[1])} um")

    # The north and south rows are centred on the die's width. The west and
    # east rows are centred on the north strip, which keeps its place under
    # the top edge, so they follow the height.
    expected = {"north": (width[1] - width[0]) / 2, "south": (width[1] - width[0]) / 2,
                "west": height[1] - height[0], "east": height[1] - height[0]}

    faults = []
    reference_rows = signal_rows("reference", reference_die, reference_pins, faults)
    candidate_rows = signal_rows("candidate", candidate_die, candidate_pins, faults)

    # Pins in one table only, and pins that changed edge
    reference_edge = {shape["name"]: edge for edge in EDGES for shape in reference_rows[edge]}
    candidate_edge = {shape["name"]: edge for edge in EDGES for shape in candidate_rows[edge]}
    reference_signals = {pin for pin, shapes in reference_pins.items() if shapes[0]["use"] not in SUPPLY_USES}
    candidate_signals = {pin for pin, shapes in candidate_pins.items() if shapes[0]["use"] not in SUPPLY_USES}
    for pin in sorted(reference_signals - candidate_signals):
        faults.append(f"signal pin {pin} is in the reference only")
    for pin in sorted(candidate_signals - reference_signals):
        faults.append(f"signal pin {pin} is in the candidate only")
    moved = {pin for pin in reference_edge if pin in candidate_edge and reference_edge[pin] != candidate_edge[pin]}
    for pin in sorted(moved):
        faults.append(f"{pin} is on the {candidate_edge[pin]} edge, where the reference has it on the "
                      f"{reference_edge[pin]} edge")

    # Rows edge by edge
    for edge in EDGES:
        compare_edge(edge, expected[edge],
                     [shape for shape in reference_rows[edge] if shape["name"] not in moved],
                     [shape for shape in candidate_rows[edge] if shape["name"] not in moved], faults)

    # Supply pins
    reference_supply = supply_counts("reference", reference_die, reference_pins, faults)
    candidate_supply = supply_counts("candidate", candidate_die, candidate_pins, faults)
    print("supply pins")
    print(f"  {'net':6} {'layer':10} {'reference':>9} {'candidate':>9}")
    for net, layer in sorted(set(reference_supply) | set(candidate_supply)):
        print(f"  {net:6} {layer:10} {reference_supply[(net, layer)]:9d} {candidate_supply[(net, layer)]:9d}")
    reference_nets = {net for net, _ in reference_supply}
    candidate_nets = {net for net, _ in candidate_supply}
    if args.signals_only:
        print("  supply nets not matched between the tables (--signals-only)")
    else:
        for net in sorted(reference_nets ^ candidate_nets):
            table = "reference" if net in reference_nets else "candidate"
            faults.append(f"supply pin {net} is in the {table} only")

    signals = sum(len(row) for row in candidate_rows.values())
    shapes = [sum(counts.values()) for counts in (reference_supply, candidate_supply)]
    for fault in faults[:SHOWN_FAULTS]:
        print(f"pin check: fault: {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"pin check: and {len(faults) - SHOWN_FAULTS} faults more")
    if faults:
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''}")
    matched = ", nets not matched" if args.signals_only else ""
    print(f"pin check: PASS: {signals} signal pins in the reference's order, layers and sizes, every row "
          f"within a track of its offset; {shapes[0]} and {shapes[1]} supply shapes on {SUPPLY_LAYER}{matched}")


if __name__ == "__main__":
    main()
