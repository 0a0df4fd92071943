# ============================================================================
# cell_units.py
# Placed cells of fme sorted into units
# ============================================================================

# Synthesis is flat. Registers, clock gates and tie cells keep the names of
# their RTL instances, but most logic cells (_NNNN_) and the buffers that the
# layout adds have flat names. Each of those takes the unit of the named
# cells that it drives, nearest first and by majority where several units
# are equally near. Cells that drive no named cell take the unit of the
# cells that drive them in the same way. Drivers of clock nets form a group
# of their own.

import re
from collections import Counter, defaultdict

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


class UnitError(Exception):
    pass


def fail(message):
    raise UnitError(message)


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
    counts = {"cells": len(logic), "name": by_name, "clock": clock, "left": len(left), **passes}
    return unit, left, counts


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
