#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of an ECO's registers, as database edits
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|slgcp|lgcp)|^RM_")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "COUT", "S", "A_DOUT"}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def split_items(text):
    """Split a concatenation's items at top-level commas."""
    items, depth, current = [], 0, ""
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, for single-bit pins."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//", "/*")):
            continue
        match = pattern.match(statement + ");" if not statement.endswith(")") else statement + ";")
        if not match:
            continue
        master, name, pins_text = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", pins_text):
            start = pin_match.end()
            depth, index = 1, start
            while depth:
                if pins_text[index] == "(":
                    depth += 1
                elif pins_text[index] == ")":
                    depth -= 1
                index += 1
            value = pins_text[start:index - 1].strip()
            if value.startswith("{"):
                continue
            pins[pin_match.group(1)] = normal(value)
        instances[normal(name)] = (master, pins)
    return instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def drivers_and_loads(instances):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="cones of new and changed registers as database edits")
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed", nargs="*", default=[], help="registers that both hold whose input cone changes")
    parser.add_argument("--prefix", required=True, help="prefix of new gate and net names")
    parser.add_argument("--out", required=True, help="JSON of the edits")
    parser.add_argument("--tcl", help="the same edits as Tcl lists for the layout tool")
    args = parser.parse_args()

    base = read_netlist(args.base)
    eco = read_netlist(args.eco)
    drivers, _ = drivers_and_loads(eco)

    def is_register(name, netlist):
        return name in netlist and SEQUENTIAL.search(netlist[name][0]) and "lgcp" not in netlist[name][0]

    new_registers = sorted(n for n in eco if is_register(n, eco) and n not in base)
    removed = sorted(n for n in base if is_register(n, base) and n not in eco)
    if removed:
        sys.exit(f"eco cones: registers removed by the change are not handled: {removed[:5]}")
    changed = []
    for register in args.changed:
        match = [n for n in eco if is_register(n, eco) and (n == register or n.startswith(register + "$"))]
        if len(match) != 1:
            sys.exit(f"eco cones: changed register {register} matches {len(match)} registers")
        changed.append(match[0])

    cells, nets = {}, {}
    constants = {}

    def net_reference(net):
        """What an ECO net is in the routed database, copying its cone."""
        if net in nets:
            return nets[net]
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"eco cones: net {net} has no driver in the changed netlist (a port is not handled)")
        inst, pin = driver
        master = eco[inst][0]
        if master in TIE:
            reference = {"constant": TIE[master]}
        elif inst in new_registers:
            reference = {"new": args.prefix + "net_" + safe(net)}
        elif master.startswith("sg13g2_buf_"):
            # Synthesis buffers fan-out; the layout's own repair buffers the
            # copied cones where they need it.
            reference = net_reference(eco[inst][1]["A"])
        elif SEQUENTIAL.search(master):
            if inst not in base:
                sys.exit(f"eco cones: {inst} is not in the released netlist")
            reference = {"inst": inst, "pin": pin}
        else:
            reference = {"new": args.prefix + "net_" + safe(net)}
            nets[net] = reference
            copy_cell(inst)
        nets[net] = reference
        return reference

    def copy_cell(inst):
        master, pins = eco[inst]
        name = args.prefix + safe(inst)
        connections = {}
        cells[name] = {"master": master, "pins": connections, "source": inst}
        for pin, net in pins.items():
            connections[pin] = net_reference(net)

    registers = []
    for register in new_registers + changed:
        master, pins = eco[register]
        entry = {"name": register, "master": master, "new": register in new_registers, "pins": {}}
        for pin, net in pins.items():
            if pin == "Q":
                if register in new_registers:
                    entry["pins"][pin] = net_reference(net)
                continue
            if pin == "CLK":
                driver = drivers.get(net)
                if driver is None:
                    entry["pins"][pin] = {"port": net}
                else:
                    entry["pins"][pin] = {"inst": driver[0], "pin": driver[1]}
                continue
            if pin == "RESET_B" or pin == "D":
                entry["pins"][pin] = net_reference(net)
        registers.append(entry)

    edits = {"registers": registers, "cells": cells,
             "new_registers": new_registers, "changed_registers": changed}
    json.dump(edits, open(args.out, "w"), indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(edits, args.tcl)
    masters = defaultdict(int)
    for cell in cells.values():
        masters[cell["master"]] += 1
    print(f"eco cones: {len(new_registers)} new registers, {len(changed)} changed, {len(cells)} gates to copy")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")


def tcl_reference(reference):
    for kind in ("new", "constant", "port"):
        if kind in reference:
            return f"{{{kind} {{{reference[kind]}}}}}"
    return f"{{inst {{{reference['inst']}}} {reference['pin']}}}"


def write_tcl(edits, path):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the two synthesized netlists\n")
        out.write("set eco_cells {\n")
        for name, cell in sorted(edits["cells"].items()):
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(cell["pins"].items()))
            out.write(f"  {{{{{name}}} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in edits["registers"]:
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(register["pins"].items()))
            new = 1 if register["new"] else 0
            out.write(f"  {{{{{register['name']}}} {register['master']} {new} {{{pins}}}}}\n")
        out.write("}\n")


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


if __name__ == "__main__":
    main()
