#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of a metal-only change: the spares that it uses and the wires of
# the nets that it routed again
# ============================================================================

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import PHYSICAL, colour, read_def, read_lef

KINDS = [
    ("Cells of the release",          "#d8d8d8"),
    ("Free spare cells",              "#9ecae1"),
    ("Used spare gates",              "#d62728"),
    ("Used spare flops",              "#1f3fbf"),
    ("Wires of the nets routed again", "#202020"),
]


def routed_segments(path, wanted):
    """Wire segments of the wanted nets, as (layer, x1, y1, x2, y2)."""
    segments = []
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name not in wanted or "+ ROUTED" not in entry:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1]):
            match = re.match(r"\s*(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(?:\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\))?",
                             statement)
            if not match:
                continue
            layer, x1, y1, x2, y2 = match.groups()
            if x2 is None:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draw a metal-only change with its spares and wires marked.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--map", required=True, help="map of the used spares")
    parser.add_argument("--nets", required=True, help="nets routed again, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    dbu, die, components, nets, _ = read_def(args.def_file, sizes)
    with open(args.map) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    used = {row["spare"]: row["role"] for row in rows}
    missing = set(used) - set(components)
    if missing:
        sys.exit(f"eco picture: used spares missing from the DEF: {sorted(missing)[:3]}")
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    wanted |= {name + "__eco_branch" for name in wanted}
    segments = routed_segments(args.def_file, wanted)
    if not segments:
        sys.exit("eco picture: no wire of the listed nets in the DEF")

    kind = {}
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        if name in used:
            kind[name] = 3 if used[name] == "register" else 2
        elif name.startswith("spare_"):
            kind[name] = 1
        else:
            kind[name] = 0

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco_area")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    text = layout.layer(101, 0)
    generator = db.TextGenerator.default_generator()

    area = None
    for layer, x1, y1, x2, y2 in segments:
        box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        area = box if area is None else area + box
    for name in used:
        master, x, y, width, height = components[name]
        area += db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    area = area.enlarged(round(20 * dbu))

    for name, value in sorted(kind.items(), key=lambda item: item[1]):
        master, x, y, width, height = components[name]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if not box.overlaps(area):
            continue
        # Used spares are drawn at least 6 um wide, so that they show.
        if value >= 2:
            box = box + db.Box(box.center().x - round(3 * dbu), box.center().y - round(3 * dbu),
                               box.center().x + round(3 * dbu), box.center().y + round(3 * dbu))
        top.shapes(layers[value]).insert(box)
    line_width = round(1.2 * dbu)
    for layer, x1, y1, x2, y2 in segments:
        top.shapes(layers[4]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], line_width))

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

    extent = (area + db.Box(area.right, area.top, area.right + round(300 * dbu), area.top)).enlarged(round(10 * dbu))
    extent = extent + db.Box(area.left, area.bottom - round(40 * dbu), area.left, area.bottom)
    height = round(args.width * extent.height() / extent.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, extent.to_dtype(layout.dbu), False)
    counts = [sum(1 for value in kind.values() if value == index) for index in range(4)]
    print(f"eco picture: {counts[2]} used gates, {counts[3]} used flops, {len(segments)} wire segments; "
          f"written {args.out}, {args.width} x {height} pixels, {area.width() / dbu:.0f} x {area.height() / dbu:.0f} um")


if __name__ == "__main__":
    main()
