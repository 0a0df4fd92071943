#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of fme by group, unit and cell class
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

import cell_units
from cell_units import CLOCK, PHYSICAL, SPARE, SRAM, UNITS, assign_units

TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

GROUPS = [
    ("clock_power_mw",         "Clock network"),
    ("sequential_power_mw",    "Registers"),
    ("combinational_power_mw", "Combinational logic"),
    ("macro_power_mw",         "SRAM macros"),
    ("pad_power_mw",           "Pads"),
]
KINDS = [
    ("internal_power_mw",  "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw",   "Leakage"),
]

PHYSICAL_ROW = "Physical cells"
NO_UNIT = "No unit"
UNIT_ROWS = [label for _, label, _ in UNITS] + [CLOCK[0], SPARE[0], SRAM[0], PHYSICAL_ROW, NO_UNIT]

CLASS_ROWS = [
    "Clock buffers and inverters",
    "Clock gates",
    "Reset tree buffers",
    "Flops",
    "Repair and hold cells",
    "SRAM macros",
    "Spare cells",
    "Logic",
    "Physical cells",
]
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clk_|sram_clk_)")
FLOP = re.compile(r"^sg13g2_sdfrbpq_")
REPAIR = re.compile(r"^(rebuffer|split|fanout|load|input|output|max|remap|hold)[a-z_]*\d+$")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def note(message):
    print(f"power breakdown: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")

    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"the power check of {path} did not pass ({power.get('status')})")

    figures = {}
    for name in ["power_mw"] + [name for name, _ in GROUPS + KINDS]:
        if name not in report.get("figures", {}):
            fail(f"{path} has no figure {name}")
        figures[name] = float(report["figures"][name])

    # The check names its workload, mode and corner in the item of the total.
    text = next((entry["text"] for entry in power.get("items", []) if entry.get("name") == "total"), "")
    match = re.search(r"on the run (.+?), mode (\w+), corner (\w+)", text)
    if not match:
        fail(f"cannot read the workload, mode and corner of {path} from '{text}'")
    workload, mode, corner = match.groups()
    layouts = {value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    return {"figures": figures, "workload": workload, "mode": mode, "corner": corner, "layouts": layouts}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} starts with {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")

            # A file cut short can end in a number that still reads.
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                fail(f"{path}, line {number}: cannot parse '{line.strip()[:100]}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}, line {number}: cannot parse '{line.strip()[:100]}'")
            if abs(values[3] - sum(values[:3])) > 1e-5 * abs(values[3]) + 1e-12:
                fail(f"{path}, line {number}: the total of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}, line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        fail(f"{path} lists no instance")
    return path, rows


def read_layout(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # The DEF reader stops quietly at the end of the file, so a DEF cut short
    # is caught here by its last line.
    with open(def_path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(def_path) - 64))
        if b"END DESIGN" not in handle.read():
            fail(f"{def_path} does not end with END DESIGN")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

    try:
        sizes, outputs = cell_units.read_lef(lef_paths)
        _, _, components, nets, _ = cell_units.read_def(def_path, sizes)
    except cell_units.UnitError as error:
        fail(error)
    return digest.hexdigest(), components, nets, outputs


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(components, nets, outputs):
    driven = defaultdict(list)
    for index, net in enumerate(nets):
        for inst, pin in net["terms"]:
            if inst != "PIN" and pin in outputs[components[inst][0]]:
                driven[inst].append(index)

    # Start at the clock pins and at every clock gate's output
    ports = sorted(pin for net in nets if net["use"] == "CLOCK" for inst, pin in net["terms"] if inst == "PIN")
    if not ports:
        fail("no block pin is on a clock net of the DEF")
    gates = {name for name, (master, *_) in components.items() if CLOCK_GATE.match(master)}
    frontier = [index for index, net in enumerate(nets)
                if net["use"] == "CLOCK" and any(inst == "PIN" for inst, _ in net["terms"])]
    frontier += [index for gate in gates for index in driven[gate]]
    seen = set(frontier)

    buffers, ends = set(), Counter()
    while frontier:
        index = frontier.pop()
        for inst, pin in nets[index]["terms"]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if pin in outputs[master] or CLOCK_GATE.match(master):
                continue
            if not CLOCK_PASS.match(master):
                ends[re.sub(r"_\d+$", "", master) if FLOP.match(master) else master] += 1
                continue
            buffers.add(inst)
            for following in driven[inst]:
                if following not in seen:
                    seen.add(following)
                    frontier.append(following)

    # The tree builder also buffers the reset nets, which it marks as clock
    # nets, so their buffers are told apart from those of the clocks here.
    resets = {inst for index, net in enumerate(nets) if net["use"] == "CLOCK" and index not in seen
              for inst, pin in net["terms"]
              if inst != "PIN" and pin in outputs[components[inst][0]] and CLOCK_PASS.match(components[inst][0])}
    return ports, buffers, resets, ends


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def breakdown(folder, def_path, lef_paths):
    report = read_report(folder)
    tsv_path, instances = read_instances(folder)
    digest, components, nets, outputs = read_layout(def_path, lef_paths)
    if digest not in report["layouts"]:
        fail(f"{folder} judged another layout than {def_path}")

    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        fail(f"{tsv_path} and {def_path} differ: {len(missing)} instances only in the DEF {missing[:3]}, "
             f"{len(extra)} only in the table {extra[:3]}")
    for name, (master, *_) in components.items():
        if instances[name][0] != master:
            fail(f"{name} is {master} in {def_path} but {instances[name][0]} in {tsv_path}")

    unit, left, tally = assign_units(components, nets, outputs)
    note(f"{folder}: {tally['cells']} cells, {tally['name']} by name, {tally['clock']} on clock nets, "
         f"{tally['loads']} by their loads, {tally['drivers']} by their drivers, {tally['left']} without a unit")
    ports, clock_buffers, reset_buffers, ends = trace_clocks(components, nets, outputs)

    # Cell classes, the first rule that fits
    classes, prefixes = {}, Counter()
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master):
            kind = "Physical cells"
        elif master.startswith("RM_"):
            kind = "SRAM macros"
        elif name.startswith("spare_"):
            kind = "Spare cells"
        elif CLOCK_GATE.match(master):
            kind = "Clock gates"
        elif name in clock_buffers:
            kind = "Clock buffers and inverters"
        elif name in reset_buffers:
            kind = "Reset tree buffers"
        elif FLOP.match(master):
            kind = "Flops"
        elif REPAIR.match(name):
            kind = "Repair and hold cells"
            prefixes[re.sub(r"\d+$", "", name)] += 1
        else:
            kind = "Logic"
        classes[name] = kind

    named = {name for name in components if CLOCK_NAMES.match(name)}
    spare_clock = sorted(name for name in clock_buffers if name.startswith("spare_"))
    note(f"clocks traced from {', '.join(ports)} and {sum(1 for kind in classes.values() if kind == 'Clock gates')} "
         f"clock gates: {len(clock_buffers)} buffers and inverters, {len(clock_buffers & named)} of them named "
         f"clkbuf_, clk_ or sram_clk_, {len(clock_buffers - named)} named otherwise {sorted(clock_buffers - named)[:4]}, "
         f"{len(named - clock_buffers)} so named but not on the tree {sorted(named - clock_buffers)[:4]}, "
         f"{len(spare_clock)} spares {spare_clock[:4]}")
    note("clock ends: " + ", ".join(f"{count} {master}" for master, count in ends.most_common()))
    reset_names = Counter(re.sub(r"\d.*$", "", name) for name in reset_buffers)
    note(f"{len(reset_buffers)} buffers on reset trees: "
         + ", ".join(f"{count} {prefix}*" for prefix, count in reset_names.most_common()))

    rows = {"unit": {label: [0, 0.0, 0.0, 0.0, 0.0] for label in UNIT_ROWS},
            "class": {label: [0, 0.0, 0.0, 0.0, 0.0] for label in CLASS_ROWS},
            "prefix": {prefix: [0, 0.0, 0.0, 0.0, 0.0] for prefix in sorted(prefixes)}}
    for name, (master, values) in instances.items():
        if PHYSICAL.match(master):
            label = PHYSICAL_ROW
        else:
            label = unit.get(name, NO_UNIT)
        keys = [("unit", label), ("class", classes[name])]
        if classes[name] == "Repair and hold cells":
            keys.append(("prefix", re.sub(r"\d+$", "", name)))
        for table_name, key in keys:
            entry = rows[table_name][key]
            entry[0] += 1
            for position, value in enumerate(values, 1):
                entry[position] += value

    figures = report["figures"]
    total = figures["power_mw"]
    sums = {
        "groups": sum(figures[name] for name, _ in GROUPS),
        "kinds": sum(figures[name] for name, _ in KINDS),
        "instances": sum(values[3] for _, values in instances.values()),
        "units": sum(entry[4] for entry in rows["unit"].values()),
        "classes": sum(entry[4] for entry in rows["class"].values()),
    }
    for what, value in sums.items():
        if abs(value - total) > TOLERANCE_MW:
            fail(f"the {what} of {folder} add up to {value:.4f} mW, not the report's {total:.4f} mW")
        note(f"{what} add up to {value:.4f} mW, the report gives {total:.4f} mW")
    if left:
        note(f"{len(left)} cells without a unit, such as {sorted(left)[:4]}")

    # The check's own groups, rebuilt from the classes for comparison
    spare_flops = sum(values[3] for name, (master, values) in instances.items()
                      if classes[name] == "Spare cells" and FLOP.match(master))
    clock = rows["class"]["Clock buffers and inverters"][4] + rows["class"]["Clock gates"][4]
    note(f"clock buffers, inverters and gates take {clock:.3f} mW, the check's clock network "
         f"{figures['clock_power_mw']:.3f} mW")
    note(f"flops and spare flops take {rows['class']['Flops'][4] + spare_flops:.3f} mW, the check's registers "
         f"{figures['sequential_power_mw']:.3f} mW")
    return {"report": report, "rows": rows, "prefixes": prefixes, "ports": ports, "def": def_path,
            "tsv": tsv_path}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, 78) + "\n"


def table(header, rows):
    widths = [max(len(str(entry)) for entry in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(entry).ljust(width) for entry, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(entry).ljust(width) for entry, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def share(value, total):
    return f"{100 * value / total:.1f}"


def number(value, digits=3):
    # Antenna diodes report a little negative internal power.
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def figure_rows(result, names):
    figures = result["report"]["figures"]
    total = figures["power_mw"]
    rows = [[label, f"{figures[name]:.3f}", share(figures[name], total)]
            for name, label in names if figures[name] != 0 or name != "pad_power_mw"]
    return rows + [["Total", f"{total:.3f}", "100.0"]]


def instance_rows(result, table_name):
    total = result["report"]["figures"]["power_mw"]
    rows, cells = [], 0
    for label, (count, internal, switching, leakage, power) in result["rows"][table_name].items():
        rows.append([label, f"{count:,}", number(internal), number(switching), number(1e3 * leakage, 2),
                     number(power), share(power, total)])
        cells += count
    sums = [sum(entry[position] for entry in result["rows"][table_name].values()) for position in range(1, 5)]
    rows.append(["Total", f"{cells:,}", number(sums[0]), number(sums[1]), number(1e3 * sums[2], 2),
                 number(sums[3]), share(sums[3], total)])
    return rows


def banner(name, sources):
    return "\n".join([
        "..",
        "   " + "=" * 75,
        f"   {name}",
        "   Generated power breakdown tables of fme",
        "   " + "=" * 75,
        "",
        *textwrap.wrap(f".. Generated by scripts/power_breakdown.py from {sources}. "
                       "Edit the generator, not this file.", 78, subsequent_indent="   "),
        "",
    ])


def write_rst(path, result, run):
    report = result["report"]
    total = report["figures"]["power_mw"]
    columns = ["Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Share (%)"]
    prefixes = ", ".join(f"``{prefix}``" for prefix in sorted(result["prefixes"]))

    parts = [banner(os.path.basename(path), f"{os.path.dirname(result['tsv'])} and {result['def']}")]
    parts.append(paragraph(
        f"The figures below are the sign-off's power check of run {run}, on the workload "
        f"{report['workload']} in mode {report['mode']} at corner {report['corner']}, with extracted "
        f"parasitics and without glitches. The block takes {total:.2f} mW. The check divides this "
        "power into the following groups."))
    parts.append(table(["Group", "Power (mW)", "Share (%)"], figure_rows(result, GROUPS)))
    parts.append(paragraph("The same total is made up of internal, switching and leakage power as follows."))
    parts.append(table(["Kind", "Power (mW)", "Share (%)"], figure_rows(result, KINDS)))
    parts.append(paragraph(
        "The power of each instance is summed by unit in the table below. A cell with a flat name takes "
        "the unit of the named cells that it drives, as in the picture of the units. The clock trees and "
        "the reset synchronizers form a unit of their own, and fill and antenna cells are counted apart."))
    parts.append(table(["Unit"] + columns, instance_rows(result, "unit")))
    parts.append(paragraph(
        "The same instances are summed by cell class in the next table. Clock buffers and inverters are "
        f"the cells that the clocks pass through on their way from the clock pins ({', '.join(result['ports'])}) "
        "and from the outputs of the clock gates to the flops and macros. The tree builder buffers the "
        "reset nets too, and those buffers form a class of their own whatever their names. Spare flops "
        "count as spare cells. Repair and hold cells are the other cells that the layout tool added or "
        "remapped while it repaired slew, load, fanout, setup and hold."))
    parts.append(table(["Class"] + columns, instance_rows(result, "class")))
    parts.append(paragraph(f"The repair and hold cells carry the prefixes {prefixes}, which divide them as follows."))
    prefix_rows = instance_rows(result, "prefix")
    parts.append(table(["Prefix"] + columns, [[f"``{row[0]}``"] + row[1:] for row in prefix_rows[:-1]] + prefix_rows[-1:]))
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    note(f"written {path}")


def write_csv(path, result):
    figures = result["report"]["figures"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for name, label in GROUPS + KINDS:
            writer.writerow(["group" if (name, label) in GROUPS else "kind", label, "", "", "", "",
                             f"{figures[name]:.6f}"])
        writer.writerow(["group", "Total", "", "", "", "", f"{figures['power_mw']:.6f}"])
        for table_name in ("unit", "class", "prefix"):
            for label, (count, *values) in result["rows"][table_name].items():
                writer.writerow([table_name, label, count] + [number(value, 6) for value in values])
    note(f"written {path}")


def flatten(result):
    figures = result["report"]["figures"]
    entries = {("group", label): (None, figures[name]) for name, label in GROUPS}
    entries.update({("kind", label): (None, figures[name]) for name, label in KINDS})
    entries[("group", "Total")] = (None, figures["power_mw"])
    for table_name in ("unit", "class", "prefix"):
        for label, (count, *values) in result["rows"][table_name].items():
            entries[(table_name, label)] = (count, values[3])
    return entries


def compare(before, after):
    old, new = flatten(before), flatten(after)
    keys = list(old) + [key for key in new if key not in old]
    rows = []
    for key in keys:
        cells_before, power_before = old.get(key, (0, 0.0))
        cells_after, power_after = new.get(key, (0, 0.0))
        change = power_after - power_before
        rows.append([key[0], key[1],
                     "" if cells_before is None else f"{cells_before:,}",
                     "" if cells_after is None else f"{cells_after:,}",
                     f"{power_before:.3f}", f"{power_after:.3f}", f"{change:+.3f}",
                     f"{100 * change / power_before:+.1f}" if abs(power_before) >= 0.001 else ""])
    print(f"Before: {os.path.dirname(before['tsv'])} with {before['def']}")
    print(f"After:  {os.path.dirname(after['tsv'])} with {after['def']}")
    print(table(["Table", "Row", "Cells before", "Cells after", "Before (mW)", "After (mW)",
                 "Change (mW)", "Change (%)"], rows))


def main():
    parser = argparse.ArgumentParser(description="Break down the power check of a layout by group, unit and cell class.")
    parser.add_argument("power_dir", help="output folder of the sign-off's power check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that the check judged")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--run", required=True, help="name of the run, for the text")
    parser.add_argument("-o", "--out", help="reStructuredText tables to write")
    parser.add_argument("--csv", help="CSV by group, unit and class to write")
    parser.add_argument("--compare", metavar="OTHER", help="power folder of an earlier layout, printed as before")
    parser.add_argument("--compare-def", help="final DEF of that layout; default: the same DEF")
    args = parser.parse_args()

    result = breakdown(args.power_dir, args.def_file, args.lef)
    if args.out:
        write_rst(args.out, result, args.run)
    if args.csv:
        write_csv(args.csv, result)
    if args.compare:
        other = breakdown(args.compare, args.compare_def or args.def_file, args.lef)
        compare(other, result)


if __name__ == "__main__":
    main()
