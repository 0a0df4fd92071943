#!/usr/bin/env python3
# ============================================================================
# eco_spares.py
# Mapping of a metal-only change onto a released layout's spare cells
# ============================================================================
"""Map the new terms of a changed RTL onto free spare cells.

The changed RTL's synthesized netlist and the release's final netlist are
simulated together on random values of their common sources (input ports,
registers paired by name, macro outputs). A net of the changed netlist whose
values equal those of a release net, or their complement, has an unchanged
function, and the change's cones end there. Registers whose next state
differs, and registers that only the changed netlist holds, are the change.
For each changed release register, the release net whose loads move to a
new term is found by substitution, so that the cone copies only new terms.
The new terms are split at the changed RTL's named nets, each is built from
one or two free spare cells nearest to the pins that it joins, and every
input taps the nearest copy of its signal that has room for a load. The
edits are checked by simulating the edited release netlist against the
changed one before they are written.
"""

import argparse
import csv
import fnmatch
import itertools
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8
HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
SPARE_NAME = re.compile(r"^spare_(c\d{3}|ft\d+)_([a-z]+?)(\d+)$")

# Spare kinds that a term may use, with their cell, inputs and output. Ties,
# flops and the delay cell are not logic terms.
GATE_KINDS = {
    "inv":  ("sg13g2_inv_2", ["A"], "Y"),
    "buf":  ("sg13g2_buf_4", ["A"], "X"),
    "nand": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor":  ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "and":  ("sg13g2_and2_1", ["A", "B"], "X"),
    "or":   ("sg13g2_or2_1", ["A", "B"], "X"),
    "xor":  ("sg13g2_xor2_1", ["A", "B"], "X"),
    "mux":  ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "aoi":  ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "oai":  ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
}
FLOP_KIND = "flop"
GATE_KIND = "gate"
HELD_AT_0 = "held at 0"
# Kinds that the hold and select terms need most are used last elsewhere
SCARCE_KINDS = {"mux", "buf"}
# Tiles of the Metal2 index, and the distance in um that each Metal2 wire
# over a spare adds to it in the choice of spares
TILE = 20.0
CROWDING_UM = 20.0
TIE_KINDS = {"tielo": 0, "tiehi": 1}


def fail(text):
    sys.exit(f"eco spares: {text}")


# ----------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "sequential": bool(
                re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body))}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth, at = 1, pin_start
                while depth:
                    if body[at] == "{":
                        depth += 1
                    elif body[at] == "}":
                        depth -= 1
                    at += 1
                pin_body = body[pin_start:at]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus.end():bus.end() + 400])
                cell["pins"][bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = cell
    return cells


def pin_direction(cell, pin):
    return cell["pins"].get(pin, cell["pins"].get(pin.split("[", 1)[0]))


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(f"({expression}) & MASK", "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def normal(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, and instances as {name: [master, {pin: net}]}."""
    text = Path(path).read_text()
    header_end = text.index(");", text.index("module"))
    body = text[header_end + 2:]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "//")):
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[normal(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{normal(name)}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:60]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins_text = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins_text):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                for index, item in enumerate(items):
                    if item:
                        pins[f"{pin.group(1)}[{len(items) - 1 - index}]"] = normal(item)
            elif value:
                pins[pin.group(1)] = normal(value)
        instances[normal(name)] = [master, pins]
    return ports, instances


def register_key(name):
    """A register's name without the synthesis suffix, which may differ."""
    return name.split("$", 1)[0]


class Design:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{label}: no library holds {master} ({name})")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[", 1)[0]))
                if direction is None:
                    fail(f"{label}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def is_sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def is_register(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] and "D" in cell["pins"] and "CLK" in cell["pins"]

    def registers(self):
        return {register_key(n): n for n in self.instances if self.is_register(n)}


# ----------------------------------------------------------------------------
# Simulation on random values
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, design, held, seed):
        self.design = design
        self.held = held
        self.seed = seed
        self.functions = {}
        self.values = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net, overrides=None):
        """Values of a net, with nets of overrides given their own values."""
        cache = self.values if overrides is None else {}
        stack = [net]
        design = self.design
        while stack:
            current = stack[-1]
            if overrides is not None and current in overrides:
                cache[current] = overrides[current]
                stack.pop()
                continue
            if current in cache or (overrides is not None and current in self.values
                                    and current not in self.affected):
                if current not in cache:
                    cache[current] = self.values[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                cache[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                cache[current] = MASK
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                fail(f"{design.label}: net {current} has no driver")
            inst, pin = driver
            if inst == "":
                cache[current] = 0 if current in self.held else self.source("port:" + current)
                stack.pop()
                continue
            master, pins = design.instances[inst]
            cell = design.cells[master]
            if cell["sequential"] or pin not in cell["functions"]:
                cache[current] = self.source(f"reg:{register_key(inst)}:{pin}")
                stack.pop()
                continue
            names, code = self.compiled(master, pin)
            missing = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in cache]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for name in names:
                scope[name] = cache[pins[name]] if pins.get(name) is not None else 0
            cache[current] = eval(code, scope)
            stack.pop()
        return cache[net]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.design.cells[master]["functions"][pin])
        return self.functions[key]

    def all_values(self):
        for net in list(self.design.driver):
            self.value(net)
        self.affected = set()
        return self.values


# ----------------------------------------------------------------------------
# Layout: places, spares and nets held on upper layers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Component centres in um, and the nets that have a shape on a held layer."""
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[normal(name.replace("\\", ""))] = (int(x) / dbu + width / 2, int(y) / dbu + height / 2)
        masters[normal(name.replace("\\", ""))] = master
    held = set()
    # Metal2 wires of other nets over a cell crowd its pins: they are kept,
    # by tile, for the choice of spares
    crossing = defaultdict(list)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", nets_text)[1:]:
        name = normal(entry.split(None, 1)[0].replace("\\", ""))
        routed = entry.split("+ ROUTED", 1)
        if len(routed) > 1 and not name.startswith("spare_"):
            for match in re.finditer(r"Metal2 \( (\d+) (\d+) \) \( (\S+) (\S+) \)", routed[1]):
                x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                box = (min(x1, x2) / dbu, min(y1, y2) / dbu, max(x1, x2) / dbu, max(y1, y2) / dbu)
                for tx in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
                    for ty in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                        crossing[(tx, ty)].append(box)
        if len(routed) > 1 and any(re.search(rf"\b{layer}\b", routed[1]) for layer in HELD_LAYERS):
            held.add(name)
        elif len(routed) > 1 and re.search(r"\bVia[45]\w*|\bTopVia\w*", routed[1]):
            held.add(name)
    outlines = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components):
        name, master, x, y, orient = match.groups()
        name = normal(name.replace("\\", ""))
        if not name.startswith("spare_"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        outlines[name] = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    crowding = {}
    for name, (a, b, c, d) in outlines.items():
        count = 0
        for tx in range(int(a // TILE), int(c // TILE) + 1):
            for ty in range(int(b // TILE), int(d // TILE) + 1):
                count += sum(1 for (p, q, r, t) in crossing.get((tx, ty), [])
                             if r >= a and p <= c and t >= b and q <= d)
        crowding[name] = count
    return places, masters, held, crowding


# ----------------------------------------------------------------------------
# Terms and their spare implementations
# ----------------------------------------------------------------------------

def truth_table(variables, evaluate):
    table = 0
    for row in range(1 << len(variables)):
        assignment = {v: (row >> i) & 1 for i, v in enumerate(variables)}
        if evaluate(assignment):
            table |= 1 << row
    return table


def kind_function(kind, inputs):
    a = inputs
    if kind == "inv":
        return 1 - a[0]
    if kind == "buf":
        return a[0]
    if kind == "nand":
        return 1 - (a[0] & a[1])
    if kind == "nor":
        return 1 - (a[0] | a[1])
    if kind == "and":
        return a[0] & a[1]
    if kind == "or":
        return a[0] | a[1]
    if kind == "xor":
        return a[0] ^ a[1]
    if kind == "mux":
        return a[1] if a[2] else a[0]
    if kind == "aoi":
        return 1 - ((a[0] & a[1]) | a[2])
    if kind == "oai":
        return 1 - ((a[0] | a[1]) & a[2])
    raise KeyError(kind)


def implementations(count, polarities):
    """Single spares and pairs of spares for functions of count variables.

    A leaf is ("var", index, inverted) for a variable that a release net
    carries in that polarity, or ("const", value). Returns {table: plan},
    cheapest first, where a plan is a list of (kind, leaves) with the pair's
    second cell reading the first as ("cell", 0).
    """
    rows = range(1 << count)
    leaves = [("const", 0), ("const", 1)]
    for index in range(count):
        for inverted in (0, 1):
            if inverted in polarities[index]:
                leaves.append(("var", index, inverted))

    def leaf_table(leaf, first=None):
        table = 0
        for row in rows:
            if leaf[0] == "const":
                bit = leaf[1]
            elif leaf[0] == "var":
                bit = ((row >> leaf[1]) & 1) ^ leaf[2]
            else:
                bit = (first >> row) & 1
            table |= bit << row
        return table

    tables = {leaf: leaf_table(leaf) for leaf in leaves}

    def apply(kind, input_tables):
        table = 0
        for row in rows:
            table |= kind_function(kind, [(t >> row) & 1 for t in input_tables]) << row
        return table

    def cost(plan):
        constants = sum(1 for _, inputs in plan for leaf in inputs if leaf[0] == "const")
        scarce = sum(1 for kind, _ in plan if kind in SCARCE_KINDS)
        return (len(plan), constants, scarce)

    found = {}
    singles = {}
    for kind, (_, pins, _) in GATE_KINDS.items():
        for inputs in itertools.product(leaves, repeat=len(pins)):
            if all(leaf[0] == "const" for leaf in inputs):
                continue
            table = apply(kind, [tables[leaf] for leaf in inputs])
            plan = [(kind, inputs)]
            if table not in found or cost(plan) < cost(found[table]):
                found[table] = plan
            if table not in singles or cost(plan) < cost(singles[table]):
                singles[table] = plan
    for first_table, first_plan in list(singles.items()):
        for kind, (_, pins, _) in GATE_KINDS.items():
            for position in range(len(pins)):
                for others in itertools.product(leaves, repeat=len(pins) - 1):
                    inputs = list(others)
                    inputs.insert(position, ("cell", 0))
                    table = apply(kind, [first_table if leaf[0] == "cell" else tables[leaf] for leaf in inputs])
                    plan = first_plan + [(kind, tuple(inputs))]
                    if table not in found or cost(plan) < cost(found[table]):
                        found[table] = plan
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="map a change's new terms onto free spare cells")
    parser.add_argument("--release", required=True, help="release's final netlist")
    parser.add_argument("--release-def", required=True, help="release's final DEF")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 0")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out*"],
                        help="output ports that the comparison leaves out, which scan rewires")
    parser.add_argument("--clock", default="clk", help="the clock port of the new registers")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True, help="folder of the edits, map and report")
    parser.add_argument("--source-note", default="", help="text for the map's header")
    parser.add_argument("--avoid", help="spares that an earlier route could not reach, one a line")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = open(out / "mapping.log", "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    cells = read_liberty(args.liberty)
    release = Design(args.release, cells, "release")
    changed = Design(args.changed, cells, "changed")
    say(f"release: {len(release.instances)} instances; changed RTL: {len(changed.instances)} instances")

    held = set(args.hold)
    release_sim = Simulator(release, held, args.seed)
    changed_sim = Simulator(changed, held, args.seed)
    release_values = release_sim.all_values()
    changed_values = changed_sim.all_values()

    # Release nets by value, for the search of unchanged functions
    clock_like = set()
    for net, loads in release.loads.items():
        for inst, pin in loads:
            if pin in ("CLK", "GATE_N") or pin == "RESET_B":
                clock_like.add(net)
    by_value = defaultdict(list)
    for net, value in release_values.items():
        if net in clock_like or net.startswith("spare_"):
            continue
        by_value[value].append(net)

    def release_match(net):
        """Release nets with the changed net's values: (positive, complement)."""
        value = changed_values[net]
        return by_value.get(value, []), by_value.get(value ^ MASK, [])

    # ------------------------------------------------------------------
    # The change: registers with a new next state, and new registers
    # ------------------------------------------------------------------
    release_registers = release.registers()
    changed_registers = changed.registers()
    new_registers = sorted(k for k in changed_registers if k not in release_registers)
    removed = sorted(k for k in release_registers if k not in changed_registers and not k.startswith("spare_"))
    if removed:
        fail(f"registers of the release missing from the changed netlist: {removed[:5]}")
    differing = []
    for key, name in sorted(changed_registers.items()):
        if key in new_registers:
            continue
        release_name = release_registers[key]
        if changed.instances[name][1].get("D") is None:
            continue
        if changed_values[changed.instances[name][1]["D"]] != release_values[release.instances[release_name][1]["D"]]:
            differing.append(key)
    skipped = lambda port: any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip_ports)
    outputs_changed = [p for p, d in changed.ports.items() if d == "output" and p in changed_values and not skipped(p)
                       and p in release_values and changed_values[p] != release_values[p]]
    say(f"new registers: {len(new_registers)}")
    for key in new_registers:
        say(f"  {key}")
    say(f"registers whose next state changes: {len(differing)}")
    for key in differing:
        say(f"  {key}")
    # Ports driven straight by a changed register are expected; others not
    unexplained = [p for p in outputs_changed
                   if register_key(changed.driver.get(p, ("", ""))[0]) not in differing]
    if unexplained:
        fail(f"outputs whose function changes other than through a changed register: {unexplained[:5]}")

    # Macros' and clock gates' inputs must not change
    for name, (master, pins) in changed.instances.items():
        if name not in release.instances or release.is_register(name):
            continue
        if not changed.cells[master]["sequential"]:
            continue
        for pin, net in pins.items():
            if pin_direction(changed.cells[master], pin) != "input":
                continue
            release_net = release.instances[name][1].get(pin)
            if release_net is None or release_net not in release_values:
                continue
            if changed_values.get(net) != release_values[release_net] and pin not in ("CLK",):
                fail(f"input {name}/{pin} changes function; the mapping handles registers only")

    # ------------------------------------------------------------------
    # New registers sit on spare flops: their clock and reset must be those
    # of a spare flop (DR-22)
    # ------------------------------------------------------------------
    def root(design, net, through=("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_dlygate")):
        seen = 0
        while True:
            driver = design.driver.get(net)
            if driver is None or driver[0] == "":
                return ("port", net)
            master = design.instances[driver[0]][0]
            if master.startswith(through) and seen < 100:
                net = design.instances[driver[0]][1]["A"]
                seen += 1
                continue
            return (driver[0], driver[1], master)

    def clock_root(design, net):
        """The port behind a clock net through buffers, inverter pairs and
        the clock gate of a spare cluster."""
        inversions = 0
        for _ in range(200):
            driver = design.driver.get(net)
            if driver is None or driver[0] == "":
                return net if inversions % 2 == 0 else None
            master = design.instances[driver[0]][0]
            spare = SPARE_NAME.match(driver[0])
            if spare and spare.group(2) == GATE_KIND:
                net = design.instances[driver[0]][1].get("CLK")
                continue
            if not master.startswith(("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_inv", "sg13g2_clkinv")):
                return None
            if "inv" in master:
                inversions += 1
            net = design.instances[driver[0]][1]["A"]
        return None

    sizes = read_lef_sizes(args.lef)
    places, masters, held_nets, crowding = read_def(args.release_def, sizes)
    spare_flops = sorted(n for n in release.instances if n.startswith("spare_") and release.is_register(n))
    if not spare_flops:
        fail("the release has no spare flop")
    eligible_flops = set()
    for key in new_registers:
        name = changed_registers[key]
        pins = changed.instances[name][1]
        if clock_root(changed, pins["CLK"]) != args.clock:
            fail(f"new register {key} is not clocked straight from {args.clock}: "
                 "a spare flop sits on the ungated tree")
        reset_value = changed_values[pins["RESET_B"]]
        reset_root = root(changed, pins["RESET_B"])
        fitting = {f for f in spare_flops
                   if release_values[release.instances[f][1]["RESET_B"]] == reset_value
                   and clock_root(release, release.instances[f][1]["CLK"]) == args.clock}
        if not fitting:
            fail(f"no spare flop has new register {key}'s clock {args.clock} and reset (from {reset_root[0]})")
        eligible_flops = fitting if key == new_registers[0] else eligible_flops & fitting
        say(f"register {key}: clock {args.clock} ungated, reset from {reset_root[0]} "
            f"({reset_root[2] if len(reset_root) > 2 else 'port'}): {len(fitting)} of {len(spare_flops)} "
            "spare flops have both")
    say(f"release nets with a shape on Via4 or above: {len(held_nets)} (never tapped)")

    # ------------------------------------------------------------------
    # Cones of the change, ended at nets of unchanged function
    # ------------------------------------------------------------------
    new_register_q = {changed.instances[changed_registers[k]][1]["Q"]: k for k in new_registers}

    forced = set()

    def tappable(net):
        """A release net that a new input may join."""
        return (net not in held_nets and net not in clock_like and not net.startswith("spare_")
                and release.driver.get(net, ("", ""))[0] != "" and len(release.loads.get(net, [])) < FANOUT_LIMIT)

    def matched(net):
        if changed_values[net] in forced:
            return False
        positive, negative = release_match(net)
        return bool(positive or negative)

    def cone(net):
        """Unmatched nets behind a net of the changed netlist, and the ends."""
        inner, ends, stack = [], set(), [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in new_register_q or matched(current):
                ends.add(current)
                continue
            driver = changed.driver.get(current)
            if driver is None or driver[0] == "":
                fail(f"cone reaches port {current} with a changed function")
            inst, pin = driver
            if changed.is_sequential(inst):
                fail(f"cone reaches register {inst} whose output has no release match")
            inner.append(current)
            stack.extend(changed.instances[inst][1][p] for p, d in changed.cells[changed.instances[inst][0]]["pins"].items()
                         if d == "input" and p in changed.instances[inst][1])
        return inner, ends

    def release_cone_nets(net, depth):
        nets, frontier = [net], [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = release.driver.get(current)
                if driver is None or driver[0] == "" or release.is_sequential(driver[0]):
                    continue
                inst = driver[0]
                master, pins = release.instances[inst]
                for pin, value in pins.items():
                    if pin_direction(release.cells[master], pin) == "input" and value not in nets:
                        nets.append(value)
                        following.append(value)
            frontier = following
        return nets

    def reaches(net, limit=200000):
        """Registers and output ports that a release net reaches."""
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in release.ports and release.ports[current] == "output":
                found.add(("port", current))
            for inst, pin in release.loads.get(current, []):
                master = release.instances[inst][0]
                if release.cells[master]["sequential"]:
                    found.add((register_key(inst), pin))
                    continue
                for out_pin, direction in release.cells[master]["pins"].items():
                    if direction == "output" and out_pin in release.instances[inst][1]:
                        stack.append(release.instances[inst][1][out_pin])
        return found

    # Each changed register is repaired by moving the loads of one release
    # net onto a new term: the pair that leaves the fewest new nets wins.
    substitutions = {}
    for key in differing:
        name = changed_registers[key]
        release_name = release_registers[key]
        d_changed = changed.instances[name][1]["D"]
        d_release = release.instances[release_name][1]["D"]
        target = changed_values[d_changed]
        inner, _ = cone(d_changed)
        candidates = []
        release_sim.affected = set()
        for new_net in inner:
            size = len(cone(new_net)[0])
            for old_net in release_cone_nets(d_release, 6):
                if old_net in clock_like:
                    continue
                release_sim.affected = set(release_cone_nets(d_release, 6))
                value = release_sim.value(d_release, {old_net: changed_values[new_net]})
                if value == target:
                    candidates.append((size, -release_cone_nets(d_release, 6).index(old_net), old_net, new_net))
        if not candidates:
            fail(f"no release net of {key}'s cone can take a new term")
        candidates.sort()
        size, _, old_net, new_net = candidates[0]
        substitutions.setdefault((old_net, new_net), []).append(key)
        say(f"register {key}: loads of release net {old_net} move to the term of {new_net} "
            f"({size} new nets)")

    # Loads of the release net that move: those whose registers all change
    changed_keys = set(differing)
    moves = []
    for (old_net, new_net), keys in sorted(substitutions.items()):
        moved = []
        for inst, pin in release.loads.get(old_net, []):
            master = release.instances[inst][0]
            if release.cells[master]["sequential"]:
                ends = {(register_key(inst), pin)}
            else:
                ends = set()
                for out_pin, direction in release.cells[master]["pins"].items():
                    if direction == "output" and out_pin in release.instances[inst][1]:
                        ends |= reaches(release.instances[inst][1][out_pin])
            registers = {e[0] for e in ends if e[0] != "port" and e[1] == "D"}
            others = {e for e in ends if e[0] == "port" or e[1] != "D"}
            if registers and registers <= changed_keys and not [o for o in others if o[0] != "port"]:
                moved.append((inst, pin))
            elif registers & changed_keys:
                fail(f"load {inst}/{pin} of {old_net} reaches changed and unchanged registers")
        if not moved:
            fail(f"no load of {old_net} moves")
        moves.append({"old": old_net, "new": new_net, "loads": moved, "registers": keys,
                      "held": old_net in held_nets})
        if old_net in held_nets:
            say(f"  {old_net} has shapes on Via4 or above, so its {len(moved)} loads stay and an input of "
                "its driver takes the new term")
        else:
            say(f"  {old_net}: {len(moved)} loads move: " + ", ".join(f"{i}/{p}" for i, p in moved))

    # ------------------------------------------------------------------
    # New terms: split at the changed RTL's named nets
    # ------------------------------------------------------------------
    def build_terms():
        roots = [m["new"] for m in moves]
        for key in new_registers:
            roots.append(changed.instances[changed_registers[key]][1]["D"])
        new_nets = []
        ends_all = set()
        for net in roots:
            inner, ends = cone(net)
            for item in inner:
                if item not in new_nets:
                    new_nets.append(item)
            ends_all |= ends

        def is_named(net):
            return not re.fullmatch(r"_\d+_", net)

        def inner_loads(net):
            """Loads of a new net that drive other new nets."""
            count = 0
            for inst, _ in changed.loads.get(net, []):
                master, pins = changed.instances[inst]
                if any(pins.get(p) in new_nets for p, d in changed.cells[master]["pins"].items() if d == "output"):
                    count += 1
            return count

        term_outputs = [n for n in new_nets if n in roots or is_named(n) or inner_loads(n) > 1]
        term_outputs = list(dict.fromkeys(term_outputs))
        # A term equal to another, or its complement, is read from that one
        representative = {}
        by_canonical = {}
        for net in sorted(term_outputs, key=lambda n: (not is_named(n), n not in roots, n)):
            value = changed_values[net]
            canonical = min(value, value ^ MASK)
            if canonical in by_canonical:
                representative[net] = (by_canonical[canonical], 0 if changed_values[by_canonical[canonical]] == value else 1)
            else:
                by_canonical[canonical] = net
                representative[net] = (net, 0)

        def term_inputs(output):
            """Inputs of the term that ends at output: ends, terms, new registers."""
            inputs, gates, stack, seen = [], [], [output], set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net != output and (net in term_outputs or net in ends_all or net in new_register_q):
                    if net not in inputs:
                        inputs.append(net)
                    continue
                if net in ends_all or net in new_register_q:
                    inputs.append(net)
                    continue
                inst, pin = changed.driver[net]
                gates.append(inst)
                master, pins = changed.instances[inst]
                for p, d in changed.cells[master]["pins"].items():
                    if d == "input" and p in pins:
                        stack.append(pins[p])
            return inputs, gates

        def variable_of(net):
            """(variable name, inversion) of a term input."""
            if net in new_register_q:
                return ("reg:" + new_register_q[net], 0)
            if net in term_outputs:
                rep, inverted = representative[net]
                return ("term:" + rep, inverted)
            positive, negative = release_match(net)
            value = changed_values[net]
            canonical = min(value, value ^ MASK)
            return ("value:%x" % (hash(canonical) & 0xffffffffffff), 0 if canonical == value else 1)

        variable_nets = {}
        terms = []
        for output in term_outputs:
            if representative[output][0] != output:
                continue
            inputs, gates = term_inputs(output)
            variables = []
            literal_of = {}
            for net in inputs:
                name, inverted = variable_of(net)
                if name not in variables:
                    variables.append(name)
                literal_of[net] = (name, inverted)
                if name.startswith("value:"):
                    variable_nets.setdefault(name, (net, inverted))

            def evaluate(assignment, output=output, inputs=inputs, literal_of=literal_of):
                overrides = {}
                for net in inputs:
                    name, inverted = literal_of[net]
                    overrides[net] = MASK if assignment[name] ^ inverted else 0
                changed_sim.affected = set(gates_nets)
                return changed_sim.value(output, overrides) & 1

            gates_nets = [changed.instances[g][1][p] for g in gates for p, d in
                          changed.cells[changed.instances[g][0]]["pins"].items() if d == "output"]
            table = truth_table(variables, evaluate)
            terms.append({"output": output, "inputs": inputs, "variables": variables, "table": table,
                          "gates": gates})

        # Polarities that the release carries, on a net with room, for each
        # variable; a variable with none is built from its own cone
        def polarities(variable):
            if not variable.startswith("value:"):
                return {0}
            net, inverted = variable_nets[variable]
            positive, negative = release_match(net)
            # positive/negative are relative to net; the variable is net ^ inverted
            available = set()
            if any(tappable(n) for n in positive):
                available.add(inverted)
            if any(tappable(n) for n in negative):
                available.add(1 - inverted)
            return available

        def room(variable):
            """Loads that the release's copies of a variable can still take."""
            net, _ = variable_nets[variable]
            positive, negative = release_match(net)
            return max(sum(FANOUT_LIMIT - len(release.loads.get(n, [])) for n in positive if tappable(n)),
                       sum(FANOUT_LIMIT - len(release.loads.get(n, [])) for n in negative if tappable(n)))

        demand = defaultdict(int)
        for t in terms:
            for v in t["variables"]:
                if v.startswith("value:"):
                    demand[v] += 1
        full = [variable_nets[v][0] for v in demand
                if (not polarities(v) or room(v) < demand[v])
                and changed_values[variable_nets[v][0]] not in dropped]
        if full:
            return None, full

        return (terms, term_outputs, variable_nets, variable_of, polarities), []

    dropped = set()
    for m in moves:
        if m["held"]:
            dropped |= {release_values[m["old"]], release_values[m["old"]] ^ MASK}
    rounds = 0
    while True:
        while True:
            built, full = build_terms()
            if built:
                break
            for net in full:
                positive, negative = release_match(net)
                say(f"no copy of {net} ({len(positive)} equal, {len(negative)} complementary release nets) "
                    "has room for a load; its cone is built")
                forced.add(changed_values[net])
                forced.add(changed_values[net] ^ MASK)
            rounds += 1
            if rounds > 8:
                fail("the cones keep reaching nets with no room for a load")
        terms, term_outputs, variable_nets, variable_of, polarities = built
        say(f"new terms: {len(terms)}")

        def variable_value(variable):
            if variable.startswith("rel:"):
                return release_values[variable[4:]]
            if variable.startswith("reg:"):
                return changed_values[changed.instances[changed_registers[variable[4:]]][1]["Q"]]
            if variable.startswith("term:"):
                return changed_values[variable[5:]]
            net, inverted = variable_nets[variable]
            return changed_values[net] ^ (MASK if inverted else 0)

        def plan_cost(plan):
            constants = sum(1 for _, inputs in plan for leaf in inputs if leaf[0] == "const")
            return (len(plan), constants, sum(1 for kind, _ in plan if kind in SCARCE_KINDS))

        # A release net with shapes on Via4 or above keeps its route: the new term
        # goes in at one input of its driver, whose new value is found from the
        # random values where the driver's output depends on that input.
        held_moves = {m["new"]: m for m in moves if m["held"]}
        for term in terms:
            move = held_moves.get(term["output"])
            if move is None:
                continue
            x_net = move["old"]
            gate, _ = release.driver[x_net]
            master, gate_pins = release.instances[gate]
            target = changed_values[term["output"]]
            others = [v for v in term["variables"] if variable_value(v) not in dropped]
            best = None
            for pin, c_net in sorted(gate_pins.items()):
                if pin_direction(release.cells[master], pin) != "input" or c_net in held_nets \
                        or c_net in clock_like or c_net.startswith("spare_") or release.driver.get(c_net, ("", ""))[0] == "":
                    continue
                release_sim.affected = {x_net}
                low = release_sim.value(x_net, {c_net: 0})
                high = release_sim.value(x_net, {c_net: MASK})
                if ((low ^ target) & (high ^ target)) != 0:
                    continue
                variables = ["rel:" + c_net] + others
                values = [variable_value(v) for v in variables]
                care, ones = 0, 0
                conflict = False
                rows = {}
                for bit in range(WIDTH):
                    need_low = not ((low ^ target) >> bit) & 1
                    need_high = not ((high ^ target) >> bit) & 1
                    if need_low and need_high:
                        continue
                    row = sum(((values[i] >> bit) & 1) << i for i in range(len(variables)))
                    value = 1 if need_high else 0
                    if rows.get(row, value) != value:
                        conflict = True
                        break
                    rows[row] = value
                if conflict:
                    continue
                pols = [frozenset({0})] + [frozenset(polarities(v)) for v in others]
                for table, plan in implementations(len(variables), pols).items():
                    if all(((table >> row) & 1) == value for row, value in rows.items()):
                        if best is None or plan_cost(plan) < plan_cost(best[0]):
                            best = (plan, pin, c_net, variables, table)
            if best is None:
                fail(f"no input of {gate}, the driver of {x_net}, can take the term of {term['output']}")
            plan, pin, c_net, variables, table = best
            term.update({"plan": plan, "variables": variables, "table": table, "rectify": (gate, pin, c_net),
                         "output": term["output"]})
            say(f"  {term['output']}: the input {pin} of {gate} ({master}) moves from {c_net} to a new term "
                f"of {len(variables)} inputs, table {table:#x}, built as {' + '.join(k for k, _ in plan)}")

        plan_cache = {}
        for term in terms:
            if "rectify" in term:
                continue
            count = len(term["variables"])
            if count > 4:
                fail(f"term {term['output']} has {count} inputs; split it with a named net in the RTL")
            pols = [frozenset(polarities(v)) for v in term["variables"]]
            key = (count, tuple(pols))
            if key not in plan_cache:
                plan_cache[key] = implementations(count, pols)
            plan = plan_cache[key].get(term["table"])
            if plan is None:
                fail(f"no one or two spares build term {term['output']}")
            term["plan"] = plan
            kinds = " + ".join(kind for kind, _ in plan)
            say(f"  {term['output']}: {count} inputs, table {term['table']:#x}, built as {kinds}")

        # Inputs that the chosen cells take from each signal, against the room
        # on the release's copies of it
        usage = defaultdict(int)
        for term in terms:
            for kind, leaves in term["plan"]:
                for leaf in leaves:
                    if leaf[0] == "var" and term["variables"][leaf[1]].startswith("value:"):
                        usage[(term["variables"][leaf[1]], leaf[2])] += 1
        over = []
        for (variable, wanted), count in usage.items():
            net, inverted = variable_nets[variable]
            positive, negative = release_match(net)
            copies = positive if wanted == inverted else negative
            room = sum(FANOUT_LIMIT - len(release.loads.get(n, [])) for n in copies if tappable(n))
            if count > room:
                over.append((net, count, room))
        if not [o for o in over if o[2] < 1]:
            break
        for net, count, room in over:
            if room < 1:
                say(f"{count} inputs would join copies of {net}, which have no room; its cone is built")
                forced.add(changed_values[net])
                forced.add(changed_values[net] ^ MASK)

    # A signal that more inputs need than its copies can take is taken once,
    # by a spare buffer that drives them all.
    buffered = {}
    for (variable, wanted), count in sorted(usage.items()):
        net, inverted = variable_nets[variable]
        positive, negative = release_match(net)
        copies = positive if wanted == inverted else negative
        room = sum(FANOUT_LIMIT - len(release.loads.get(n, [])) for n in copies if tappable(n))
        if count <= room:
            continue
        if count > FANOUT_LIMIT:
            fail(f"{count} inputs need {net}, more than one spare buffer drives")
        output = f"{net}_copy"
        buffered[(variable, wanted)] = output
        terms.append({"output": output, "inputs": [net], "variables": [variable], "table": None,
                      "gates": [], "plan": [("buf", (("var", 0, wanted),))], "buffer": True})
        say(f"  {output}: a spare buffer takes {net} once for {count} inputs (room for {room})")

    # ------------------------------------------------------------------
    # Spares: free cells by cluster and kind
    # ------------------------------------------------------------------
    spares = defaultdict(list)
    cluster_places = defaultdict(list)
    tie_nets = {}
    for name in release.instances:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind, index = match.groups()
        spares[(cluster, kind)].append(name)
        cluster_places[cluster].append(places[name])
        if kind in TIE_KINDS:
            tie_nets[(cluster, TIE_KINDS[kind])] = next(iter(release.instances[name][1].values()))
    clusters = {c: centroid(p) for c, p in cluster_places.items()}
    for key in spares:
        spares[key].sort(key=lambda n: int(SPARE_NAME.match(n).group(3)))
    used = set()
    if args.avoid and Path(args.avoid).is_file():
        avoided = [line.strip() for line in Path(args.avoid).read_text().splitlines() if line.strip()]
        used |= set(avoided)
        say(f"spares avoided, which an earlier route could not reach: {len(avoided)}")
        for name in avoided:
            say(f"  {name}")

    def take(kind, near, count=1, same_cluster=None):
        """The free spare of a kind nearest to a point."""
        best = None
        for (cluster, k), names in spares.items():
            if k != kind or (same_cluster and cluster != same_cluster):
                continue
            free = [n for n in names if n not in used and (kind != FLOP_KIND or n in eligible_flops)]
            if len(free) < count:
                continue
            weight = 0.0 if kind == FLOP_KIND else CROWDING_UM
            free.sort(key=lambda n: weight * crowding.get(n, 0))
            d = distance(places[free[0]], near) + weight * sum(crowding.get(n, 0) for n in free[:count])
            if best is None or d < best[0]:
                best = (d, cluster, free[:count])
        if best is None:
            fail(f"no free spare {kind} left" + (f" in cluster {same_cluster}" if same_cluster else ""))
        for name in best[2]:
            used.add(name)
        return best[1], best[2]

    # Fixed points: release loads that move, and the release nets of term inputs
    def net_points(design_net):
        points = []
        driver = release.driver.get(design_net)
        if driver and driver[0] and driver[0] in places:
            points.append(places[driver[0]])
        for inst, _ in release.loads.get(design_net, []):
            if inst in places:
                points.append(places[inst])
        return points

    position = {}
    move_points = {m["new"]: [places[i] for i, _ in m["loads"] if i in places] for m in moves}
    for m in moves:
        if m["held"]:
            move_points[m["new"]] = [places[release.driver[m["old"]][0]]]

    def input_points(net):
        if net in new_register_q or net in term_outputs:
            return []
        positive, negative = release_match(net)
        points = []
        for candidate in (positive + negative)[:8]:
            points += net_points(candidate)[:1]
        return points

    # Registers' flops first, near the pins of their hold term
    register_flop = {}
    for key in new_registers:
        name = changed_registers[key]
        d_net = changed.instances[name][1]["D"]
        term = next(t for t in terms if t["output"] == d_net)
        points = [p for net in term["inputs"] for p in input_points(net)]
        position["reg:" + key] = centroid(points)
    for _ in range(4):
        for term in terms:
            points = list(move_points.get(term["output"], []))
            if "rectify" in term:
                points += net_points(term["rectify"][2])
            for net in term["inputs"]:
                points += input_points(net)
                if net in new_register_q:
                    points.append(position.get("reg:" + new_register_q[net]))
                if net in term_outputs:
                    points.append(position.get("term:" + net))
            for other in terms:
                if term["output"] in other["inputs"]:
                    points.append(position.get("term:" + other["output"]))
                if term.get("buffer") and other is not term and term["variables"][0] in other["variables"]:
                    points.append(position.get("term:" + other["output"]))
            position["term:" + term["output"]] = centroid(points)
        for key in new_registers:
            d_net = changed.instances[changed_registers[key]][1]["D"]
            q_net = changed.instances[changed_registers[key]][1]["Q"]
            points = [position.get("term:" + d_net)]
            points += [position.get("term:" + t["output"]) for t in terms if q_net in t["inputs"]]
            position["reg:" + key] = centroid(points)

    # Flops in pairs where a cluster has two, each term's cells in one cluster
    for key in new_registers:
        cluster, names = take(FLOP_KIND, position["reg:" + key])
        register_flop[key] = names[0]
        position["reg:" + key] = places[names[0]]
    for term in terms:
        near = position["term:" + term["output"]]
        kinds = [kind for kind, _ in term["plan"]]
        choice = None
        for attempt in range(2):
            best = None
            for cluster, centre in clusters.items():
                need = defaultdict(int)
                for k in kinds:
                    need[k] += 1
                if all(len([n for n in spares[(cluster, k)] if n not in used]) >= c for k, c in need.items()):
                    penalty = sum(sum(sorted(crowding.get(n, 0) for n in spares[(cluster, k)] if n not in used)[:c])
                                  for k, c in need.items())
                    d = distance(centre, near) + CROWDING_UM * penalty
                    if best is None or d < best[0]:
                        best = (d, cluster)
            choice = best
            break
        if choice is None:
            fail(f"no cluster has {kinds} free for {term['output']}")
        cluster = choice[1]
        term["cells"] = []
        for k in kinds:
            _, names = take(k, near, same_cluster=cluster)
            term["cells"].append(names[0])
        term["cluster"] = cluster
        position["term:" + term["output"]] = places[term["cells"][-1]]

    # ------------------------------------------------------------------
    # Nets of the edit, and taps with room for a load (DR-25)
    # ------------------------------------------------------------------
    load_count = {net: len(loads) for net, loads in release.loads.items()}
    for m in moves:
        load_count[m["old"]] -= len(m["loads"])
    term_net = {t["output"]: args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", t["output"]).strip("_") for t in terms}
    register_q_net = {}
    for key in new_registers:
        flop = register_flop[key]
        register_q_net[key] = release.instances[flop][1]["Q"]
        if register_q_net[key] in held_nets:
            fail(f"spare flop {flop}'s output net has a shape on Via4 or above")
    connections = []   # (instance, pin, net)
    taps = []

    def tap(variable_net, inverted_wanted, point, what):
        """Nearest release net carrying the signal, with fewer than eight loads."""
        positive, negative = release_match(variable_net)
        value_inverted = variable_of(variable_net)[1]
        candidates = []
        for net in positive:
            candidates.append((net, value_inverted))
        for net in negative:
            candidates.append((net, 1 - value_inverted))
        best = None
        rejected = []
        for net, polarity in candidates:
            if polarity != inverted_wanted:
                continue
            if net in held_nets:
                rejected.append(f"{net} (Via4 or above)")
                continue
            if net in clock_like or net.startswith("spare_") or release.driver.get(net, ("", ""))[0] == "":
                continue
            if load_count.get(net, 0) >= FANOUT_LIMIT:
                rejected.append(f"{net} ({load_count.get(net, 0)} loads)")
                continue
            points = net_points(net)
            if not points:
                continue
            d = min(distance(p, point) for p in points)
            if best is None or d < best[0]:
                best = (d, net)
        if best is None:
            fail(f"no copy of {what} has room for a load: " + ", ".join(rejected[:6]))
        load_count[best[1]] = load_count.get(best[1], 0) + 1
        taps.append((best[1], what, load_count[best[1]], best[0]))
        return best[1]

    dont_touch_ties = set()
    for term in terms:
        cells_of_term = term["cells"]
        for index, (kind, leaves) in enumerate(term["plan"]):
            spare = cells_of_term[index]
            cell, pins, out_pin = GATE_KINDS[kind]
            output_net = term_net[term["output"]] if index == len(term["plan"]) - 1 \
                else f"{term_net[term['output']]}_{index}"
            connections.append((spare, out_pin, output_net))
            for pin, leaf in zip(pins, leaves):
                if leaf[0] == "cell":
                    net = f"{term_net[term['output']]}_{leaf[1]}"
                elif leaf[0] == "const":
                    net = tie_nets[(term["cluster"], leaf[1])]
                    dont_touch_ties.add(net)
                else:
                    variable = term["variables"][leaf[1]]
                    wanted = leaf[2]
                    if variable.startswith("rel:"):
                        if wanted:
                            fail(f"term {term['output']} wants an inverted release net")
                        net = variable[4:]
                    elif variable.startswith("reg:"):
                        if wanted:
                            fail(f"term {term['output']} wants an inverted register output")
                        net = register_q_net[variable[4:]]
                    elif variable.startswith("term:"):
                        if wanted:
                            fail(f"term {term['output']} wants an inverted term")
                        net = term_net[variable[5:]]
                    elif (variable, wanted) in buffered and not term.get("buffer"):
                        net = term_net[buffered[(variable, wanted)]]
                    else:
                        source_net, _ = variable_nets[variable]
                        net = tap(source_net, wanted, places[spare], f"{term['output']} input {pin}")
                connections.append((spare, pin, net))
            # Inputs left on their tie move off it only where used
            old = release.instances[spare][1]
            for pin in pins:
                if old.get(pin, "").startswith("spare_"):
                    dont_touch_ties.add(old[pin])

    for key in new_registers:
        flop = register_flop[key]
        d_net = changed.instances[changed_registers[key]][1]["D"]
        connections.append((flop, "D", term_net[d_net]))
        dont_touch_ties.add(release.instances[flop][1]["D"])

    # Each cluster whose flop takes a register gets its clock gate's enable
    # moved from the tie-low to the cluster's tie-high. The other flop of
    # the cluster is then clocked too and loads 0 from its tied D, so the
    # map holds it at 0 (DR-31).
    enabled_gates = []
    held_flops = []
    for cluster in sorted({SPARE_NAME.match(flop).group(1) for flop in register_flop.values()}):
        gate = f"spare_{cluster}_{GATE_KIND}0"
        if gate not in release.instances:
            fail(f"cluster {cluster} has no clock gate {gate}")
        enable = release.instances[gate][1].get("GATE")
        high = tie_nets.get((cluster, TIE_KINDS["tiehi"]))
        if high is None:
            fail(f"cluster {cluster} has no tie-high for {gate}")
        if enable != high:
            tie = SPARE_NAME.match(release.driver.get(enable, ("", ""))[0] or "")
            if not tie or tie.group(1) != cluster or tie.group(2) != "tielo":
                fail(f"{gate} GATE is on {enable}, not a tie-low of its cluster")
            connections.append((gate, "GATE", high))
            dont_touch_ties.update({enable, high})
        flops = spares[(cluster, FLOP_KIND)]
        enabled_gates.append((gate, flops))

        # A flop that an earlier change uses keeps its D and is not held
        for flop in flops:
            driver = SPARE_NAME.match(release.driver.get(release.instances[flop][1].get("D"), ("", ""))[0] or "")
            if flop not in register_flop.values() and driver and driver.group(2) == "tielo":
                held_flops.append(flop)
        say(f"clock gate {gate}: GATE from {enable} to {high}, "
            f"flops {' '.join(flops)}, held at 0: {' '.join(f for f in flops if f in held_flops) or 'none'}")
    for m in moves:
        if m["held"]:
            term = next(t for t in terms if t["output"] == m["new"])
            gate, pin, _ = term["rectify"]
            connections.append((gate, pin, term_net[m["new"]]))
            continue
        for inst, pin in m["loads"]:
            connections.append((inst, pin, term_net[m["new"]]))

    # ------------------------------------------------------------------
    # Check: the edited release computes the changed netlist's functions
    # ------------------------------------------------------------------
    edited_instances = {n: [m, dict(p)] for n, (m, p) in release.instances.items()}
    for inst, pin, net in connections:
        edited_instances[inst][1][pin] = net
    check = Design.__new__(Design)
    check.label = "edited release"
    check.ports = release.ports
    check.instances = edited_instances
    check.cells = cells
    check.driver, check.loads = {}, defaultdict(list)
    for name, (master, pins) in edited_instances.items():
        for pin, net in pins.items():
            if pin_direction(cells[master], pin) == "output":
                check.driver[net] = (name, pin)
            else:
                check.loads[net].append((name, pin))
    for port, direction in release.ports.items():
        if direction == "input":
            check.driver[port] = ("", port)
    # A used spare flop reads the values of the register it stands for
    flop_key = {register_flop[k]: k for k in new_registers}

    class EditedSimulator(Simulator):
        def source(self, key):
            if key.startswith("reg:"):
                name = key.split(":")[1]
                if name in flop_key:
                    key = f"reg:{flop_key[name]}:Q"
            return Simulator.source(self, key)

    check_sim = EditedSimulator(check, held, args.seed)
    check_values = check_sim.all_values()
    mismatches = []
    for key, name in changed_registers.items():
        d_changed = changed.instances[name][1].get("D")
        target = flop = None
        if key in new_registers:
            flop = register_flop[key]
            d_edit = edited_instances[flop][1]["D"]
        else:
            d_edit = edited_instances[release_registers[key]][1]["D"]
        if changed_values[d_changed] != check_values[d_edit]:
            mismatches.append(key)
    for port, direction in release.ports.items():
        if direction == "output" and not skipped(port) and port in changed_values \
                and changed_values[port] != check_values.get(port):
            mismatches.append(port)
    if mismatches:
        fail(f"the edited release differs from the changed netlist at {len(mismatches)} points: {mismatches[:6]}")
    say(f"check: the edited release equals the changed netlist at every register and output "
        f"on {WIDTH} random values")

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------
    say("taps (net, for, loads after, distance um):")
    for net, what, loads, d in taps:
        say(f"  {net:40s} {what:50s} {loads:2d} {d:8.1f}")
    touched = set()
    for inst, pin, net in connections:
        touched.add(net)
        old = release.instances[inst][1].get(pin)
        if old:
            touched.add(old)
    for key in new_registers:
        touched.add(register_q_net[key])
    touched_list = sorted(touched)
    bad = [n for n in touched_list if n in held_nets]
    if bad:
        fail(f"nets to route again have shapes on Via4 or above: {bad[:5]}")
    clocks = [n for n in touched_list if n in clock_like]
    if clocks:
        fail(f"clock or reset nets would be routed again: {clocks[:5]}")

    used_cells = []
    for key in new_registers:
        used_cells.append((register_flop[key], "register", key, "hold register"))
    for flop in held_flops:
        used_cells.append((flop, "register", flop, HELD_AT_0))
    for gate, flops in enabled_gates:
        used_cells.append((gate, "gate", f"clock of {' and '.join(flops)}", "clock gate"))
    for term in terms:
        if "rectify" in term:
            gate, pin, c_net = term["rectify"]
            move = next(m for m in moves if m["new"] == term["output"])
            stands = f"{term['output']} at {gate}/{pin} for " + " and ".join(move["registers"])
        elif term.get("buffer"):
            stands = f"{term['inputs'][0]} copy"
        else:
            feeds = [k for k in new_registers if changed.instances[changed_registers[k]][1]["D"] == term["output"]]
            moved = [m for m in moves if m["new"] == term["output"]]
            if feeds:
                stands = f"D of {feeds[0]}"
            elif moved:
                stands = f"{term['output']} in place of {moved[0]['old']} for " + " and ".join(moved[0]["registers"])
            else:
                stands = term["output"]
        for index, (kind, _) in enumerate(term["plan"]):
            suffix = "" if len(term["plan"]) == 1 else f" part {index + 1} of {len(term['plan'])}"
            used_cells.append((term["cells"][index], "gate", f"{stands}{suffix}", kind))

    with open(out / "spare_map.csv", "w", newline="") as handle:
        handle.write(f"# GENERATED by scripts/eco_spares.py {args.source_note}. Do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["spare", "cell", "cluster", "x_um", "y_um", "role", "stands_for", "function"])
        for spare, role, stands, function in used_cells:
            cluster = SPARE_NAME.match(spare).group(1)
            x, y = places[spare]
            writer.writerow([spare, masters[spare], cluster, f"{x:.2f}", f"{y:.2f}", role, stands, function])

    with open(out / "edits.tcl", "w") as handle:
        handle.write(f"# GENERATED by scripts/eco_spares.py {args.source_note}. Do not edit.\n")
        handle.write("set eco_used_spares {\n")
        for spare, *_ in used_cells:
            handle.write(f"  {spare}\n")
        handle.write("}\nset eco_ties {\n")
        for net in sorted(dont_touch_ties):
            driver = release.driver[net][0]
            handle.write(f"  {driver}\n")
        handle.write("}\nset eco_new_nets {\n")
        for net in sorted({n for _, _, n in connections if n not in release.driver}):
            handle.write(f"  {net}\n")
        handle.write("}\nset eco_connections {\n")
        for inst, pin, net in connections:
            handle.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    (out / "touched.txt").write_text("\n".join(touched_list) + "\n")
    # Release nets that only gain pins keep their wires and get a branch to
    # each new pin; the others are routed again from their pins.
    losing = set()
    for inst, pin, net in connections:
        old = release.instances[inst][1].get(pin)
        if old and old != net:
            losing.add(old)
    branches = sorted(n for n in touched_list if n in release.driver and n not in losing
                      and release.loads.get(n))
    gained = defaultdict(list)
    for inst, pin, net in connections:
        if net in branches:
            gained[net].append(f"{inst}:{pin}")
    (out / "branch.txt").write_text("".join(f"{n} {' '.join(gained[n])}\n" for n in branches))
    say(f"nets that keep their wires and gain a branch: {len(branches)}")

    kinds = defaultdict(int)
    for spare, *_ in used_cells:
        kinds[masters[spare]] += 1
    say(f"spares used: {len(used_cells)}")
    for master, count in sorted(kinds.items()):
        say(f"  {master:24s} {count}")
    say(f"nets to route again: {len(touched_list)} (new {len({n for _, _, n in connections if n not in release.driver})})")
    say(f"ties whose nets change: {len(dont_touch_ties)}")


if __name__ == "__main__":
    main()
