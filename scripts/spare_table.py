#!/usr/bin/env python3
# ============================================================================
# spare_table.py
# Table of the spare cells of fme from its DEF
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict

from check_spares import (GATE_KIND, Unreadable, cluster_centres, pins_by_instance, read_def, read_lef, read_map,
                          spare_cells, touches_spare)


def table(columns, rows):
    widths = [max(len(str(value)) for value in [name] + [row[index] for row in rows])
              for index, name in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def cluster_order(name):
    return (name.startswith("ft"), name)


def enable_state(gate, pins_on, kinds):
    """The tie on a clock gate's enable: tie-low, tie-high or the net's name."""
    net = pins_on[gate["name"]].get("GATE")
    ties = [kinds.get(instance) for instance, pins in pins_on.items()
            if net is not None and net in (pins.get("L_LO"), pins.get("L_HI"))]
    if net is None:
        return "open"
    return {"tielo": "tie-low", "tiehi": "tie-high"}.get(ties[0] if ties else None, net)


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cell table of a DEF as reStructuredText.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' centres")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--map", metavar="CSV", help="used spares of a change, each with what it stands for")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        layout = read_def(args.def_file, touches_spare)
        used = read_map(args.map) if args.map else {}
    except Unreadable as error:
        sys.exit(f"spare table: {error}")
    spares = spare_cells(layout, cells)
    if not spares:
        sys.exit(f"spare table: no spare_ cells in {args.def_file}")
    gates = [spare for spare in spares if spare["kind"] == GATE_KIND]
    odd = [spare["name"] for spare in spares if spare["cluster"] is None or spare["location"] is None
           or spare["centre"] is None]
    if odd:
        sys.exit(f"spare table: {len(odd)} spares without a cluster name, a place or a LEF (first {odd[0]})")
    dbu = layout["dbu"]
    by_name = {spare["name"]: spare for spare in spares}
    wrong = [name for name, row in used.items() if name not in by_name or by_name[name]["cell"] != row["cell"]]
    if wrong:
        sys.exit(f"spare table: map rows that name no spare of their cell: {len(wrong)} (first {wrong[0]})")

    by_cluster = defaultdict(list)
    for spare in spares:
        by_cluster[spare["cluster"]].append(spare)
    centres = cluster_centres([spare for spare in spares if spare["kind"] != GATE_KIND])
    clusters = sorted(by_cluster, key=cluster_order)
    mix = Counter(spare["cell"] for spare in by_cluster[clusters[0]])

    # Clock gates of the flops, with the tie on each enable
    pins_on = pins_by_instance(layout["nets"])
    kinds = {spare["name"]: spare["kind"] for spare in spares}
    enables = defaultdict(list)
    for gate in gates:
        enables[gate["cluster"]].append(enable_state(gate, pins_on, kinds))
    states = Counter(state for found in enables.values() for state in found)

    summary = [(cluster, f"{centres[cluster][0]:.1f}", f"{centres[cluster][1]:.1f}",
                sum(spare["kind"] != GATE_KIND for spare in by_cluster[cluster]),
                sum(spare["kind"] == "flop" for spare in by_cluster[cluster]),
                len(enables[cluster]), " ".join(enables[cluster]) or "none")
               for cluster in clusters]
    listing = []
    for cluster in clusters:
        for spare in sorted(by_cluster[cluster], key=lambda spare: spare["name"]):
            x, y, orientation = spare["location"]
            listing.append((cluster, spare["name"], spare["cell"], f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation))
    cells_per_cluster = table(["cell", "count"], sorted(mix.items()))
    summary_columns = ["cluster", "centre x", "centre y", "cells", "flops", "gates", "enable"]
    listing_columns = ["cluster", "instance", "cell", "x", "y", "orientation"]
    map_note = summary_note = listing_note = used_section = ""

    # Used and free spares of a change
    if args.map:
        taken = Counter(by_name[name]["cluster"] for name in used if by_name[name]["kind"] != GATE_KIND)
        summary = [row + (taken[row[0]], row[3] - taken[row[0]]) for row in summary]
        summary_columns += ["used", "free"]
        listing = [row + ("used" if row[1] in used else "free",) for row in listing]
        listing_columns.append("use")
        listing_note = " The use column marks the spares that the map lists."
        map_note = f", map {args.map}"
        summary_note = (f"\n\nThe map {args.map} lists the {len(used)} spares that the change uses, and the other\n"
                        f"{len(spares) - len(used)} are free. The used and free columns count each cluster's cells\n"
                        "without its clock gate.")
        rows = sorted(((by_name[name]["cluster"], name, row["cell"], row["role"], f"``{row['stands_for']}``",
                        row["function"])
                       for name, row in used.items()), key=lambda row: (cluster_order(row[0]), row[1]))
        used_section = f"""
3. Used spares
==============

Each used spare is listed with the register or gate of the changed netlist
that it stands for. A register is named with its bit index, and a gate that
is built from two spares has a suffix on its second spare. A flop held at 0
stands for itself, and an enabled clock gate for the clock of its two flops.

{table(["cluster", "instance", "cell", "role", "stands for", "function"], rows)}
"""

    text = f""".. GENERATED by scripts/spare_table.py (make spare-table) from {args.def_file}, run {args.run}{map_note}. Do not edit.

===============
fme spare cells
===============

1. Clusters
===========

The layout of run {args.run} holds {len(spares) - len(gates)} spare cells and {len(gates)} clock gates in {len(clusters)} clusters.
Core clusters are named c000 upwards, and the two clusters beside the
feedthrough stages are ft1 and ft2. Every spare is named
``spare_<cluster>_<kind><n>``. The cells of cluster {clusters[0]} are listed below, and the
spare check holds every cluster to the same mix.

{cells_per_cluster}

The two flops of a cluster are clocked through its clock gate, whose enable
is on a tie-low while the flops are free and on the cluster's tie-high once
a change uses them. Its test enable is on scan_en, so the flops shift with
the chains. The enable column gives the tie of each gate: {states["tie-low"]} are tied
low and {states["tie-high"]} high.

The centre of a cluster is the mean of its cells' centres without the clock
gate, and its flops are its sg13g2_sdfrbpq_1 cells. The cells column counts
the spare cells without the gate. Coordinates are in um from the die's
lower left corner.{summary_note}

{table(summary_columns, summary)}

2. Spare cells
==============

Each spare is listed with its placed origin and orientation as the final DEF
gives them.{listing_note}

{table(listing_columns, listing)}
{used_section}"""
    with open(args.out, "w", newline="\n") as handle:
        handle.write(text)
    print(f"spare table: {len(spares) - len(gates)} spares and {len(gates)} clock gates in {len(clusters)} clusters"
          + (f", {len(used)} used" if args.map else "") + f" written to {args.out}")


if __name__ == "__main__":
    main()
