# ============================================================================
# gds_layers.py
# Layer-by-layer XOR of two releases' GDS
# ============================================================================

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
COLUMNS = ["layer", "gds", "xor_um2", "xor_polygons", "shapes_base", "shapes_changed",
           "labels_base", "labels_changed", "labels_differ", "x1_um", "y1_um", "x2_um", "y2_um"]


def fail(text):
    print(f"masks: FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"{path} names no layer")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        fail(f"{top_name} in {path} is empty")
    return layout, top


# Shapes of every layer under the top cell, counted flat from each cell's
# own shapes times the number of its placements
def flat_counts(layout, top):
    placements = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, repeat in placements.items():
            counts[(info.layer, info.datatype)] += repeat * layout.cell(index).shapes(layer).size()
    return Counter({key: count for key, count in counts.items() if count > 0})


def flat_labels(layout, top, key):
    shapes = top.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
    shapes.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y, text.trans.rot)
                   for text in db.Texts(shapes).each())


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--top", default="fme")
parser.add_argument("--names", required=True, help="layer properties file (.lyp) of the kit")
parser.add_argument("--allowed", nargs="+", default=ALLOWED,
                    help="layers that may change, as NAME (every datatype) or NAME.PURPOSE")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()
names = read_names(args.names)
base, base_top = read_layout(args.base, args.top)
changed, changed_top = read_layout(args.changed, args.top)
if abs(base.dbu - changed.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} um in {args.base}, {changed.dbu} um in {args.changed}")
dbu = base.dbu

base_counts = flat_counts(base, base_top)
changed_counts = flat_counts(changed, changed_top)
keys = sorted(set(base_counts) | set(changed_counts))

# Layers missing from one file are created empty in it before the deep store
# takes either layout.
for key in keys:
    base.layer(db.LayerInfo(*key))
    changed.layer(db.LayerInfo(*key))

store = db.DeepShapeStore()
store.threads = args.threads

rows = []
for key in keys:
    base_region = db.Region(base_top.begin_shapes_rec(base.layer(db.LayerInfo(*key))), store)
    changed_region = db.Region(changed_top.begin_shapes_rec(changed.layer(db.LayerInfo(*key))), store)
    difference = base_region ^ changed_region

    base_labels = flat_labels(base, base_top, key)
    changed_labels = flat_labels(changed, changed_top, key)
    labels_differ = sum((base_labels - changed_labels).values()) + sum((changed_labels - base_labels).values())

    row = {
        "layer": names.get(key, ""),
        "gds": f"{key[0]}/{key[1]}",
        "xor_um2": difference.area() * dbu * dbu,
        "xor_polygons": difference.count(),
        "shapes_base": base_counts[key] - sum(base_labels.values()),
        "shapes_changed": changed_counts[key] - sum(changed_labels.values()),
        "labels_base": sum(base_labels.values()),
        "labels_changed": sum(changed_labels.values()),
        "labels_differ": labels_differ,
    }
    if not difference.is_empty():
        box = difference.bbox()
        row.update(x1_um=box.left * dbu, y1_um=box.bottom * dbu, x2_um=box.right * dbu, y2_um=box.top * dbu)
    row["is_changed"] = not difference.is_empty() or labels_differ > 0
    rows.append(row)
    del base_region, changed_region, difference

elapsed = time.time() - start

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

changed_rows = [row for row in rows if row["is_changed"]]
unnamed = [row["gds"] for row in rows if not row["layer"]]
outside = [f"{row['layer'] or 'unnamed'} {row['gds']}" for row in changed_rows
           if not row["layer"] or not {row["layer"], row["layer"].split(".")[0]} & set(args.allowed)]

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "changed_layers.csv"), "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore")
    writer.writeheader()
    for row in changed_rows:
        writer.writerow({column: f"{value:.4f}" if isinstance(value, float) else value
                         for column, value in row.items()})

width = max([len(row["layer"]) for row in rows] + [16])
lines = [
    f"base     {args.base}",
    f"changed  {args.changed}",
    f"top      {args.top}, {base_top.bbox().width() * dbu:.2f} x {base_top.bbox().height() * dbu:.2f} um",
    f"layers   {len(rows)} compared, {len(changed_rows)} changed",
    f"allowed  {' '.join(args.allowed)}",
]
if changed_rows:
    lines.append(f"{'layer':{width}} {'gds':>7} {'xor um2':>12} {'polygons':>9} {'shapes base':>12} "
                 f"{'shapes changed':>15} {'labels base':>12} {'labels changed':>15} {'labels differ':>14}")
for row in changed_rows:
    lines.append(f"{row['layer'] or 'unnamed':{width}} {row['gds']:>7} {row['xor_um2']:12.3f} {row['xor_polygons']:9d} "
                 f"{row['shapes_base']:12d} {row['shapes_changed']:15d} {row['labels_base']:12d} "
                 f"{row['labels_changed']:15d} {row['labels_differ']:14d}")
lines.append(f"run time {elapsed:.0f} s on {args.threads} threads")

failures = []
if unnamed:
    failures.append(f"{os.path.basename(args.names)} does not name {', '.join(unnamed)}")
if outside:
    failures.append(f"changed outside the allowed layers: {', '.join(outside)}")
if failures:
    verdict = f"FAIL {'; '.join(failures)}"
elif changed_rows:
    verdict = f"PASS every changed layer is allowed ({len(changed_rows)})"
else:
    verdict = "PASS no layer changed"
lines.append(verdict)

with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write("".join(f"{line}\n" for line in lines))
for line in lines:
    print(f"masks: {line}")
sys.exit(0 if verdict.startswith("PASS") else 1)
