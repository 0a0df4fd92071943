#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Placed cells of fme coloured by unit
# ============================================================================

# Synthesis is flat. Registers, clock gates and tie cells keep the names of
# their RTL instances, but most logic cells (_NNNN_) and the buffers that the
# layout adds have flat names. Each of those takes the unit of the named
# cells that it drives, nearest first and by majority where several units
# are equally near. Cells that drive no named cell take the unit of the
# cells that drive them in the same way. Drivers of clock nets form a group
# of their own.

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Name prefix, legend text and colour, in the order of the data flow
UNITS = [
    ("u_win_load",            "Window load",          "#1f77b4"),
    ("u_engine.u_align",      "Aligner",              "#17becf"),
    ("u_engine.u_interp",     "Interpolator",         "#2ca02c"),
    ("u_engine.u_bilin",      "Bilinear stage",       "#bcbd22"),
    ("u_org_load",            "Original load",        "#8c564b"),
    ("u_engine.u_former",     "Residual former",      "#ff7f0e"),
    ("u_engine.g_lane[0]",    "SATD lane 0",          "#d62728"),
    ("u_engine.g_lane[1]",    "SATD lane 1",          "#e377c2"),
    ("u_engine.u_cost",       "Cost and decision",    "#9467bd"),
    ("u_engine.u_sched",      "Scheduler",            "#c5b0d5"),
    ("u_cmd",                 "Command decoder",      "#393b79"),
    ("u_result",              "Result stream",        "#ad494a"),
    ("u_feedthrough",         "Feedthrough",          "#637939"),
]
CLOCK = ("Clock trees and resets", "#7f7f7f")
SPARE = ("Spare cell clusters", "#000000")
SRAM = ("SRAM macros", "#e0e0e0")
RESET_PREFIXES = ("u_core_reset", "u_port_reset", "u_fabric_reset")
SRAM_WRAPPERS = re.compile(r"^u_(win_[ab][01]|org[01]|bres)\.")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    sys.exit(f"unit picture: {message}")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, outputs


def read_def(path, sizes):
    components, nets, pins = {}, [], {}
    section = None
    dbu = die = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif re.match(r"^(COMPONENTS|NETS|PINS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"cell {master} of {name} is in no LEF file")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    components[name.replace("\\", "")] = (master, int(x), int(y), width, height)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    current = match.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    pins[current] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = {"name": line.split()[1], "use": "SIGNAL", "terms": []}
                    nets.append(net)
                elif net is None or not line.startswith("      ("):
                    if net is not None and "+" in line:
                        net = None
                    continue
                head, plus, tail = line.partition("+")
                net["terms"] += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                if plus:
                    use = re.match(r" USE (\w+)", tail)
                    if use:
                        net["use"] = use.group(1)
                    net = None
    if dbu is None or die is None or not components or not nets:
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    return dbu, die, components, nets, pins


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(name):
    for prefix, label, _ in UNITS:
        if name.startswith(prefix + "."):
            return label
    if name.startswith(RESET_PREFIXES):
        return CLOCK[0]
    return None


def assign_units(components, nets, outputs):
    unit = {}
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        if master.startswith("RM_IHPSG13") or SRAM_WRAPPERS.match(name):
            unit[name] = SRAM[0]
        elif name.startswith("spare_"):
            unit[name] = SPARE[0]
        else:
            label = named_unit(name)
            if label:
                unit[name] = label
    by_name = len(unit)

    drivers, loads = {}, defaultdict(list)
    for net in nets:
        if net["use"] in ("POWER", "GROUND"):
            continue
        source = [inst for inst, pin in net["terms"] if inst != "PIN" and pin in outputs[components[inst][0]]]
        sinks = [inst for inst, pin in net["terms"] if inst != "PIN" and pin not in outputs[components[inst][0]]]
        if net["use"] == "CLOCK":
            for inst in source:
                if inst not in unit and not PHYSICAL.match(components[inst][0]):
                    unit[inst] = CLOCK[0]
            continue
        if len(source) == 1:
            for sink in sinks:
                drivers.setdefault(sink, set()).add(source[0])
                loads[source[0]].append(sink)
    clock = len(unit) - by_name

    # Nearest named loads first, then nearest named drivers. The SRAMs cast
    # no vote, or the address and write logic would vanish into the macros,
    # and neither do the spares, whose neighbours on the scan chains are
    # not theirs.
    passes = {}
    for direction in ("loads", "drivers"):
        frontier = {cell for cell, label in unit.items() if label not in (SRAM[0], SPARE[0])}
        count = 0
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in (drivers.get(cell, ()) if direction == "loads" else loads.get(cell, ())):
                    if other not in unit and not PHYSICAL.match(components[other][0]):
                        votes[other][unit[cell]] += 1
            frontier = set()
            for cell, tally in votes.items():
                unit[cell] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.add(cell)
            count += len(frontier)
        passes[direction] = count

    logic = [name for name, (master, *_) in components.items() if not PHYSICAL.match(master)]
    left = [name for name in logic if name not in unit]
    print(f"unit picture: {len(logic)} cells, {by_name} by name, {clock} on clock nets, "
          f"{passes['loads']} by their loads, {passes['drivers']} by their drivers, {len(left)} left")
    return unit, left


def pin_units(nets, unit):
    found = {}
    for net in nets:
        ports = [pin for inst, pin in net["terms"] if inst == "PIN"]
        cells = [unit.get(inst) for inst, pin in net["terms"] if inst != "PIN"]
        cells = [label for label in cells if label]
        for port in ports:
            if cells:
                found[port] = Counter(cells).most_common(1)[0][0]
    return found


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
    unit, left = assign_units(components, nets, outputs)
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
