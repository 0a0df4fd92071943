# ============================================================================
# check_topmetal2.py
# TopMetal2 shapes and TM2.bR spacing in the final GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"topmetal2: FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="fme")
args = parser.parse_args()

# Layout
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
if top.bbox().empty():
    fail(f"{args.top} in {args.gds} is empty")
dbu = layout.dbu

# Shapes on every datatype of the layer
drawn = db.Region()
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    shapes = 0
    region = db.Region()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        shapes += 1
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            region.insert(shape.polygon.transformed(iterator.trans()))
        iterator.next()
    counts[f"{info.layer}/{info.datatype}"] = shapes
    drawn += region
drawn.merge()

print(f"topmetal2: {args.top} is {top.bbox().width() * dbu:.2f} x {top.bbox().height() * dbu:.2f} um")
for name, shapes in sorted(counts.items()):
    print(f"topmetal2: layer {name:8} {shapes:8d} shapes")

total = sum(counts.values())
if total == 0:
    print("topmetal2: no TopMetal2 shape in the block, so TM2.bR has nothing to measure")
    print("topmetal2: PASS")
    sys.exit(0)

# Shape sizes
area = drawn.area() * dbu * dbu
widest = 0.0
for polygon in drawn.each():
    box = polygon.bbox()
    widest = max(widest, min(box.width(), box.height()) * dbu)
print(f"topmetal2: {drawn.count()} merged polygons, {area:.1f} um2, widest line {widest:.2f} um")

# TM2.bR
half = round(WIDE_UM / 2 / dbu)
wide = drawn.sized(-half).sized(half)
pairs = drawn.separation_check(
    wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
    round(RUN_UM / dbu) + 1, None)
if pairs.count() > 0:
    spacings = sorted(pair.distance() * dbu for pair in pairs.each())
    print(f"topmetal2: TM2.bR {pairs.count()} violations, spacing {spacings[0]:.3f} to {spacings[-1]:.3f} um")
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        print(f"topmetal2:   {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
else:
    print("topmetal2: TM2.bR no violation")

fail(f"{total} TopMetal2 shapes in the block, which must carry none")
