#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Placed cells of fme coloured by unit
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

import cell_units
from cell_units import CLOCK, PHYSICAL, SPARE, SRAM, UNITS, assign_units, pin_units


def fail(message):
    sys.exit(f"unit picture: {message}")


def read_lef(paths):
    try:
        return cell_units.read_lef(paths)
    except cell_units.UnitError as error:
        fail(error)


def read_def(path, sizes):
    try:
        return cell_units.read_def(path, sizes)
    except cell_units.UnitError as error:
        fail(error)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(code):
    return int(code.lstrip("#"), 16)


def draw(args, dbu, die, components, unit, pins, pin_unit):
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("fme_units")
    labels = [label for _, label, _ in UNITS] + [CLOCK[0], SRAM[0], SPARE[0]]
    colours = dict((label, code) for _, label, code in UNITS)
    colours[CLOCK[0]] = CLOCK[1]
    colours[SPARE[0]] = SPARE[1]
    colours[SRAM[0]] = SRAM[1]
    layers = {label: layout.layer(index + 1, 0) for index, label in enumerate(labels)}
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    generator = db.TextGenerator.default_generator()

    # Cells and macros, without the tie cells of the SRAM wrappers
    for name, (master, x, y, width, height) in components.items():
        label = unit.get(name)
        if label is None or label == SRAM[0] and not master.startswith("RM_IHPSG13"):
            continue
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        top.shapes(layers[label]).insert(box)
        if master.startswith("RM_IHPSG13"):
            top.shapes(outline).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                                db.Point(box.right, box.top), db.Point(box.left, box.top),
                                                db.Point(box.left, box.bottom)], 2 * dbu))
            name_text = generator.text(name.split(".")[0], layout.dbu, 40.0)
            placed = name_text.bbox()
            top.shapes(text).insert(name_text.moved(box.center().x - placed.center().x,
                                                    box.center().y - placed.center().y))

    # Each spare cluster is ringed, since its cells are too small to see
    clusters = defaultdict(list)
    for name, (master, x, y, width, height) in components.items():
        if name.startswith("spare_"):
            clusters[name.split("_")[1]].append(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    for boxes in clusters.values():
        ring = db.Box()
        for box in boxes:
            ring += box
        ring = ring.enlarged(round(8 * dbu))
        top.shapes(layers[SPARE[0]]).insert(db.Path([db.Point(ring.left, ring.bottom), db.Point(ring.right, ring.bottom),
                                                     db.Point(ring.right, ring.top), db.Point(ring.left, ring.top),
                                                     db.Point(ring.left, ring.bottom)], 4 * dbu))

    # Pins, as ticks on the die edge in the colour of the unit behind them
    tick = round(40 * dbu)
    for port, (x, y) in pins.items():
        label = pin_unit.get(port)
        if label not in layers:
            continue
        edge = min((y - die[1], "south"), (die[3] - y, "north"), (x - die[0], "west"), (die[2] - x, "east"))[1]
        if edge == "north":
            box = db.Box(x - dbu // 2, die[3], x + dbu // 2, die[3] + tick)
        elif edge == "south":
            box = db.Box(x - dbu // 2, die[1] - tick, x + dbu // 2, die[1])
        elif edge == "west":
            box = db.Box(die[0] - tick, y - dbu // 2, die[0], y + dbu // 2)
        else:
            box = db.Box(die[2], y - dbu // 2, die[2] + tick, y + dbu // 2)
        top.shapes(layers[label]).insert(box)

    die_box = db.Box(*die)
    top.shapes(outline).insert(db.Path([db.Point(die_box.left, die_box.bottom), db.Point(die_box.right, die_box.bottom),
                                        db.Point(die_box.right, die_box.top), db.Point(die_box.left, die_box.top),
                                        db.Point(die_box.left, die_box.bottom)], 3 * dbu))

    # Legend east of the die
    left = die_box.right + round(80 * dbu)
    row = round(70 * dbu)
    swatch = round(45 * dbu)
    y = die_box.top - swatch
    for label in labels:
        top.shapes(layers[label]).insert(db.Box(left, y, left + swatch, y + swatch))
        words = generator.text(label, layout.dbu, 36.0)
        top.shapes(text).insert(words.moved(left + swatch + round(20 * dbu), y + round(6 * dbu)))
        y -= row
    caption = generator.text(args.caption, layout.dbu, 30.0)
    top.shapes(text).insert(caption.moved(die_box.left, die_box.bottom - round(90 * dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for label in labels:
        node = lay.LayerPropertiesNode()
        node.source = f"{labels.index(label) + 1}/0"
        node.fill_color = colour(colours[label])
        node.frame_color = colour(colours[label])
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for source, code in (("100/0", "#202020"), ("101/0", "#202020")):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour(code)
        node.frame_color = colour(code)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    extent = top.bbox().enlarged(round(30 * dbu))
    width = args.width
    height = round(width * extent.height() / extent.width())
    view.save_image_with_options(args.out, width, height, 0, 2, 0, extent.to_dtype(layout.dbu), False)
    print(f"unit picture: written {args.out}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a block coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--caption", required=True, help="line under the die, naming the layout and run")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    parser.add_argument("--unassigned", type=float, default=0.02,
                        help="largest share of cells that may be left without a unit")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    dbu, die, components, nets, pins = read_def(args.def_file, sizes)
    unit, left, tally = assign_units(components, nets, outputs)
    print(f"unit picture: {tally['cells']} cells, {tally['name']} by name, {tally['clock']} on clock nets, "
          f"{tally['loads']} by their loads, {tally['drivers']} by their drivers, {tally['left']} left")
    logic = sum(1 for master, *_ in components.values() if not PHYSICAL.match(master))
    if len(left) > args.unassigned * logic:
        fail(f"{len(left)} of {logic} cells belong to no unit, such as {sorted(left)[:3]}")
    counts = Counter(unit.values())
    for _, label, _ in UNITS:
        if counts[label] == 0:
            fail(f"no cell belongs to {label}; has the hierarchy been renamed?")
        print(f"unit picture: {label:24s} {counts[label]:7d} cells")
    draw(args, dbu, die, components, unit, pins, pin_units(nets, unit))


if __name__ == "__main__":
    main()
