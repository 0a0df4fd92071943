#!/usr/bin/env python3
# ============================================================================
# handoff_layout.py
# Hand-off abstract and GDS against the final DEF
# ============================================================================

import argparse
import decimal
import pathlib
import re
import sys

import klayout.db as kdb

# Layers of the block's GDS, by (layer, datatype) with the kit's names.
# TopMetal2 and TopVia2 are left to the top level, and the SRAMs bring
# their own Metal4 pins and labels.
EXPECTED_LAYERS = {
    (1, 0): "Activ",
    (5, 0): "GatPoly",
    (6, 0): "Cont",
    (8, 0): "Metal1",
    (8, 2): "Metal1 pin",
    (8, 25): "Metal1 text",
    (8, 29): "Metal1 res",
    (10, 0): "Metal2",
    (10, 2): "Metal2 pin",
    (10, 25): "Metal2 text",
    (10, 29): "Metal2 res",
    (14, 0): "pSD",
    (16, 0): "DigiBnd",
    (19, 0): "Via1",
    (25, 0): "SRAM",
    (29, 0): "Via2",
    (30, 0): "Metal3",
    (30, 2): "Metal3 pin",
    (30, 25): "Metal3 text",
    (30, 29): "Metal3 res",
    (31, 0): "NWell",
    (49, 0): "Via3",
    (50, 0): "Metal4",
    (50, 2): "Metal4 pin",
    (50, 25): "Metal4 text",
    (63, 0): "TEXT",
    (66, 0): "Via4",
    (67, 0): "Metal5",
    (99, 31): "Recog diode",
    (125, 0): "TopVia1",
    (126, 0): "TopMetal1",
    (126, 2): "TopMetal1 pin",
    (126, 25): "TopMetal1 text",
    (189, 4): "prBoundary",
}

# The diode marker comes only with antenna diodes, which a layout may not
# need.
OPTIONAL_LAYERS = {(99, 31)}

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def fail(message):
    sys.exit(f"handoff_layout: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def nanometres(text, scale):
    return round(float(text) * scale)


def read_lef(path):
    # Pins and obstructions of the one macro, in nm
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ; ").split()
    pins, obstructions, size = {}, {}, None
    section, pin, layer = None, None, None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            size = (nanometres(tokens[index + 1], 1000), nanometres(tokens[index + 3], 1000))
            index += 4
            continue
        if token == "PIN" and section is None:
            section, pin = "pin", tokens[index + 1]
            pins[pin] = set()
            index += 2
            continue
        if token == "OBS" and section is None:
            section = "obs"
        elif token == "END" and section == "pin" and index + 1 < len(tokens) and tokens[index + 1] == pin:
            section, layer = None, None
            index += 2
            continue
        elif token == "END" and section == "obs":
            section, layer = None, None
        elif token == "LAYER" and section in ("pin", "obs"):
            layer = tokens[index + 1]
            index += 2
            continue
        elif token == "RECT" and section in ("pin", "obs"):
            values = tokens[index + 1: index + 5]
            if values[0] == "MASK":
                fail(f"{path}: masked shapes are not read")
            box = tuple(nanometres(value, 1000) for value in values)
            target = pins[pin] if section == "pin" else obstructions.setdefault(layer, [])
            if section == "pin":
                target.add((layer, box))
            else:
                target.append(box)
            index += 5
            continue
        elif token == "POLYGON" and section in ("pin", "obs"):
            fail(f"{path}: polygons are not read")
        index += 1
    if size is None or not pins:
        fail(f"{path}: no macro size or no pins")
    return size, pins, obstructions


def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path}: no units, die area or pins")
    scale = 1000 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())

    pins = {}
    for entry in section.group(1).split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"{path}: unreadable pin entry '{entry.strip()[:60]}'")
        name = tokens[1]
        shapes, pending = set(), []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                layer = tokens[index + 1]
                values = [int(value) for value in tokens[index + 2: index + 6]]
                pending.append((layer, values))
                index += 6
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
                a, b, c, d = ORIENTATIONS[tokens[index + 3]]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x1, y1), (x2, y2))]
                    xs, ys = [point[0] for point in corners], [point[1] for point in corners]
                    shapes.add((layer, tuple(round(value * scale) for value in (min(xs), min(ys), max(xs), max(ys)))))
                pending = []
                index += 4
                continue
            index += 1
        if pending:
            fail(f"{path}: pin {name} has shapes without a placement")
        pins[name] = shapes
    return die, pins


def read_liberty_area(path, cell):
    # Area attribute of the cell's own group, as written
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    starts = list(re.finditer(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text))
    if len(starts) != 1:
        return None, f"{len(starts)} cells named {cell}"
    depth, areas = 1, []
    for match in re.finditer(r"[{}]|\barea\s*:\s*([^;\s]+)\s*;", text[starts[0].end():]):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if depth == 0:
                break
        elif depth == 1:
            areas.append(match.group(1))
    if len(areas) != 1:
        return None, f"{len(areas)} area attributes in cell {cell}"
    return areas[0], None


def layer_numbers(map_path):
    # Kit layer name to its drawing, pin and label numbers
    numbers = {}
    for line in map_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        purposes = purposes.split(",")
        if name == "NAME":
            numbers.setdefault(purposes[0].split("/")[0], {})["text"] = (int(layer), int(datatype))
        elif "NET" in purposes:
            numbers.setdefault(name, {})["drawing"] = (int(layer), int(datatype))
        elif purposes == ["PIN", "LEFPIN"]:
            numbers.setdefault(name, {})["pin"] = (int(layer), int(datatype))
    return numbers


def routing_layers(tech_lef):
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", tech_lef.read_text(), re.M)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--layer-map", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", default=[], type=pathlib.Path,
                        help="timing models whose area of the top cell must be the LEF's size")
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.def_path, arguments.gds, arguments.tech_lef, arguments.layer_map,
                 *arguments.liberty):
        if not path.is_file():
            fail(f"{path} does not exist")

    misses = []
    lines = []

    def note(text):
        lines.append(text)
        print(text)

    size, lef_pins, obstructions = read_lef(arguments.lef)
    die, def_pins = read_def(arguments.def_path)
    numbers = layer_numbers(arguments.layer_map)

    layout = kdb.Layout()
    layout.read(str(arguments.gds))
    if abs(layout.dbu * 1000 - 1) > 1e-9:
        fail(f"{arguments.gds}: database unit {layout.dbu} um, expected 0.001")

    # Top cell and layers
    tops = [cell.name for cell in layout.top_cells()]
    note(f"GDS top cells: {' '.join(tops)}")
    if tops != [arguments.top]:
        misses.append(f"GDS top cells are {tops}, expected only {arguments.top}")
    top = layout.cell(arguments.top) if arguments.top in tops else layout.top_cells()[0]

    # Every cell and SRAM that the block places must have its own layout
    # merged in, not an empty stand-in.
    placed = [layout.cell(index) for index in top.each_child_cell()]
    hollow = sorted(cell.name for cell in placed if cell.bbox().empty())
    note(f"GDS masters placed in {arguments.top}: {len(placed)}, {len(hollow)} without shapes")
    if not placed or hollow:
        misses.append(f"GDS masters without a layout: {' '.join(hollow[:10]) or 'no masters at all'}")

    present = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    for key in sorted(present | set(EXPECTED_LAYERS)):
        state = "present" if key in present else "missing"
        if key not in EXPECTED_LAYERS:
            state = "unexpected"
        elif state == "missing" and key in OPTIONAL_LAYERS:
            state = "absent, optional"
        note(f"GDS layer {key[0]}/{key[1]:<3} {EXPECTED_LAYERS.get(key, '?'):16} {state}")
        if state not in ("present", "absent, optional"):
            misses.append(f"GDS layer {key[0]}/{key[1]} is {state}")

    # Outline
    bbox = top.bbox()
    note(f"outline: LEF {size[0]} x {size[1]} nm, DEF {die[2] - die[0]} x {die[3] - die[1]} nm, "
         f"GDS {bbox.width()} x {bbox.height()} nm")
    if (die[0], die[1]) != (0, 0) or size != (die[2], die[3]):
        misses.append(f"LEF size {size} differs from the DEF die {die}")
    if (bbox.left, bbox.bottom, bbox.right, bbox.top) != die:
        misses.append(f"GDS extent {bbox} differs from the DEF die {die}")

    # Area of every timing model against the LEF's size. Both layouts name
    # their views fme, so the area is what tells a compact model from one of
    # the 3:2 block. The tolerance is 0.01 um2, or half the last digit
    # written where the model rounds more coarsely.
    lef_area = size[0] * size[1] / 1e6
    for liberty in arguments.liberty:
        written, problem = read_liberty_area(liberty, arguments.top)
        if problem is None:
            try:
                area = decimal.Decimal(written.strip('"'))
                if not area.is_finite():
                    raise decimal.InvalidOperation
            except decimal.InvalidOperation:
                problem = f"area '{written}' is not a number"
        if problem is not None:
            note(f"area {liberty.name}: no area of cell {arguments.top} ({problem})")
            misses.append(f"{liberty.name} gives no area of cell {arguments.top}")
            continue
        tolerance = max(0.01, 0.5 * 10.0 ** area.as_tuple().exponent)
        difference = float(area) - lef_area
        mark = "" if abs(difference) <= tolerance else "  MISS"
        note(f"area {liberty.name}: Liberty {written} um2, LEF {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um "
             f"= {lef_area:.6f} um2, difference {difference:+.3f} um2 (tolerance {tolerance:g}){mark}")
        if mark:
            misses.append(f"{liberty.name} has area {written} um2, the LEF's size is {lef_area:.6f} um2")

    # Pins: names, layers and boxes. The GDS labels each supply net once, so
    # its labels must lie on the pin's shapes and every pin shape must exist.
    gds_boxes, gds_labels = set(), {}
    for layer, purposes in numbers.items():
        if "pin" not in purposes or "text" not in purposes:
            continue
        for shape in top.shapes(layout.layer(*purposes["pin"])).each():
            box = shape.bbox()
            gds_boxes.add((layer, (box.left, box.bottom, box.right, box.top)))
        for shape in top.shapes(layout.layer(*purposes["text"])).each():
            if shape.is_text():
                gds_labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x, shape.text_pos.y))

    missing = sorted(set(lef_pins) - set(def_pins))
    extra = sorted(set(def_pins) - set(lef_pins))
    differing = sorted(name for name in set(lef_pins) & set(def_pins) if lef_pins[name] != def_pins[name])
    note(f"pins: LEF {len(lef_pins)}, DEF {len(def_pins)}, {len(missing)} missing from the DEF, "
         f"{len(extra)} only in the DEF, {len(differing)} with other layers or boxes")
    for name in missing + extra + differing:
        misses.append(f"pin {name} differs between the LEF and the DEF")

    lef_shapes = {shape for shapes in lef_pins.values() for shape in shapes}
    unlabelled = sorted(set(lef_pins) - set(gds_labels))
    unknown = sorted(set(gds_labels) - set(lef_pins))
    absent = sorted(lef_shapes - gds_boxes)
    stray = sorted(gds_boxes - lef_shapes)
    misplaced = sorted(name for name, labels in gds_labels.items() if name in lef_pins and not all(
        any(layer == pin_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for pin_layer, box in lef_pins[name])
        for layer, x, y in labels))
    note(f"pins: LEF {len(lef_pins)} with {len(lef_shapes)} shapes, GDS {len(gds_labels)} labels and "
         f"{len(gds_boxes)} pin shapes; {len(unlabelled)} unlabelled, {len(unknown)} unknown labels, "
         f"{len(absent)} shapes missing, {len(stray)} extra shapes, {len(misplaced)} labels off their pin")
    for name in unlabelled + unknown + misplaced:
        misses.append(f"pin {name} is labelled differently in the GDS")
    for layer, box in absent[:10] + stray[:10]:
        misses.append(f"pin shape {layer} {box} is not in both the LEF and the GDS")
    pin_layers = sorted({layer for shapes in lef_pins.values() for layer, _ in shapes})
    note(f"pin layers: {' '.join(pin_layers)}")

    # Obstructions over every routed layer
    outline = kdb.Region(kdb.Box(*die))
    for layer in routing_layers(arguments.tech_lef):
        if "drawing" not in numbers.get(layer, {}):
            fail(f"{arguments.layer_map}: no drawing layer for {layer}")
        routed = kdb.Region(top.begin_shapes_rec(layout.layer(*numbers[layer]["drawing"]))) & outline
        if routed.is_empty():
            note(f"obstruction {layer:10} nothing routed")
            continue
        blocked = kdb.Region()
        for box in obstructions.get(layer, []):
            blocked.insert(kdb.Box(*box))
        for shapes in lef_pins.values():
            for pin_layer, box in shapes:
                if pin_layer == layer:
                    blocked.insert(kdb.Box(*box))
        uncovered = routed - blocked
        note(f"obstruction {layer:10} {len(obstructions.get(layer, []))} boxes, "
             f"{uncovered.area() / 1e6:.3f} um2 of routed metal uncovered")
        if not uncovered.is_empty():
            misses.append(f"the LEF leaves routed {layer} uncovered at {uncovered.bbox()}")

    arguments.out.write_text("\n".join(lines + [f"miss: {miss}" for miss in misses]) + "\n")
    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        fail(f"{len(misses)} differences")
    models = f", and {len(arguments.liberty)} timing models give its area" if arguments.liberty else ""
    print(f"abstract and GDS agree with the DEF{models}")


if __name__ == "__main__":
    main()
