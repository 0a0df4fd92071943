#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of the cells and nets that an ECO added
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import PHYSICAL, colour, read_def, read_lef

KINDS = [
    ("Cells of release 1.1",        "#d0d0d0"),
    ("Copied gates and tie cells",  "#d62728"),
    ("New flops",                   "#1f3fbf"),
    ("New clock leaf buffers",      "#ff9900"),
    ("Repair buffers",              "#2ca02c"),
    ("Nets of the new cells",       "#202020"),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the area of an ECO with its new cells marked.")
    parser.add_argument("def_file")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flops", required=True, help="new registers, one a line, name first")
    parser.add_argument("--leaves", required=True, help="new clock leaf buffers, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    dbu, die, components, nets, _ = read_def(args.def_file, sizes)
    _, _, start, _, _ = read_def(args.start, sizes)

    flops = {line.split()[0].strip("{}").replace("\\", "") for line in open(args.flops) if line.strip()}
    leaves = {line.strip() for line in open(args.leaves) if line.strip()}
    kind = {}
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        if name in start:
            kind[name] = 0
        elif name in flops:
            kind[name] = 2
        elif name in leaves:
            kind[name] = 3
        elif name.startswith("eco1_"):
            kind[name] = 1
        else:
            kind[name] = 4
    missing = flops - set(components)
    if missing:
        sys.exit(f"eco picture: new flops missing from the DEF: {sorted(missing)[:3]}")
    new = [name for name, value in kind.items() if value]
    counts = [sum(1 for value in kind.values() if value == index) for index in range(5)]
    print("eco picture: " + ", ".join(f"{label.lower()} {count}" for (label, _), count in zip(KINDS, counts)))

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco_area")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    text = layout.layer(101, 0)
    generator = db.TextGenerator.default_generator()

    area = None
    for name in new:
        master, x, y, width, height = components[name]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        area = box if area is None else area + box
    area = area.enlarged(round(30 * dbu))

    for name, value in sorted(kind.items(), key=lambda item: item[1]):
        master, x, y, width, height = components[name]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if not box.overlaps(area):
            continue
        # New cells are drawn at least 5 um wide, so that they show at the
        # picture's scale.
        if value:
            box = box + db.Box(box.center().x - round(2.5 * dbu), box.center().y - round(2.5 * dbu),
                               box.center().x + round(2.5 * dbu), box.center().y + round(2.5 * dbu))
        top.shapes(layers[value]).insert(box)

    # Nets of the new cells as lines from the driver's cell to each load's
    centre = {}
    for name in new:
        master, x, y, width, height = components[name]
        centre[name] = db.Point(x + round(width * dbu / 2), y + round(height * dbu / 2))
    line_width = round(0.8 * dbu)
    for net in nets:
        terms = [inst for inst, pin in net["terms"] if inst in components]
        if not any(inst in centre for inst in terms) or net["use"] in ("POWER", "GROUND") or len(terms) > 12:
            continue
        points = []
        for inst in terms:
            master, x, y, width, height = components[inst]
            points.append(db.Point(x + round(width * dbu / 2), y + round(height * dbu / 2)))
        for point in points[1:]:
            top.shapes(layers[5]).insert(db.Path([points[0], point], line_width))

    left = area.right + round(20 * dbu)
    swatch = round(14 * dbu)
    y = area.top - swatch
    for index, (label, _) in enumerate(KINDS):
        top.shapes(layers[index]).insert(db.Box(left, y, left + swatch, y + swatch))
        words = generator.text(label, layout.dbu, 12.0)
        top.shapes(text).insert(words.moved(left + swatch + round(8 * dbu), y + round(2 * dbu)))
        y -= round(24 * dbu)
    caption = generator.text(args.caption, layout.dbu, 12.0)
    top.shapes(text).insert(caption.moved(area.left, area.bottom - round(24 * dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (label, code) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = colour(code)
        node.frame_color = colour(code)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "101/0"
    node.fill_color = colour("#202020")
    node.frame_color = colour("#202020")
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()

    extent = (area + db.Box(area.right, area.top, area.right + round(260 * dbu), area.top)).enlarged(round(10 * dbu))
    extent = extent + db.Box(area.left, area.bottom - round(40 * dbu), area.left, area.bottom)
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, extent.to_dtype(layout.dbu), False)
    print(f"eco picture: written {args.out}, {args.width} x {height} pixels, "
          f"{area.width() / dbu:.0f} x {area.height() / dbu:.0f} um")


if __name__ == "__main__":
    main()
