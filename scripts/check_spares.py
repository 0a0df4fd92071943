#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell clusters of fme against their rules
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE_NAME = re.compile(r"^spare_(c\d{3}|ft\d+)_([a-z]+?)(\d+)$")
TIE_NET = {"tielo": "lo", "tiehi": "hi"}
PHYSICAL_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antenna*", "*tap*")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = None
    if not macros:
        raise Unreadable(f"no MACRO in {' '.join(paths)}")
    return macros


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            if text:
                raise Unreadable(f"statement cut off before {end}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    raise Unreadable(f"no {end}")


def read_def(path, wanted_nets=lambda connections: False):
    """Components, blockages and the nets for which wanted_nets is true."""
    layout = {"dbu": None, "die": None, "components": [], "blockages": [], "nets": {}}
    component = re.compile(r"^- (\S+) (\S+)(.*);$")
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    rect = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    pair = re.compile(r"\( (\S+) (\S+) \)")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unreadable("DIEAREA is not a rectangle")
                layout["die"] = values
            elif line.startswith("COMPONENTS "):
                for statement in statements(lines, "END COMPONENTS"):
                    match = component.match(statement)
                    if not match:
                        raise Unreadable(f"unparsed component: {statement.strip()[:80]}")
                    name, master, rest = match.groups()
                    located = place.search(rest)
                    if located:
                        status, x, y, orientation = located.groups()
                        location = (int(x), int(y), orientation)
                    else:
                        status, location = "UNPLACED", None
                    layout["components"].append((name, master, status, location))
            elif line.startswith("BLOCKAGES "):
                for statement in statements(lines, "END BLOCKAGES"):
                    if "PLACEMENT" not in statement:
                        continue
                    kind = "soft" if "+ SOFT" in statement else "partial" if "+ PARTIAL" in statement else "hard"
                    boxes = rect.findall(statement)
                    if not boxes:
                        raise Unreadable(f"placement blockage without a RECT: {statement.strip()[:80]}")
                    for box in boxes:
                        layout["blockages"].append((kind, [int(value) for value in box]))
            elif line.startswith("NETS "):
                read_nets(lines, layout["nets"], wanted_nets, pair)
    if layout["dbu"] is None or layout["die"] is None or not layout["components"]:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    return layout


def read_nets(lines, nets, wanted_nets, pair):
    # Only a net's head, up to its first '+' or ';', names its connections;
    # the routing after it is skipped.
    head = None
    for line in lines:
        if line.startswith("END NETS"):
            if head is not None:
                raise Unreadable("net cut off before END NETS")
            return
        stripped = line.strip()
        if head is None:
            if not stripped.startswith("- "):
                continue
            head = stripped
        else:
            head += " " + stripped
        cut = [position for position in (head.find(" + "), head.find(";")) if position >= 0]
        if not cut and not head.endswith(" +"):
            continue
        text = head[:min(cut)] if cut else head[:-2]
        name = text.split()[1]
        connections = pair.findall(text)
        if wanted_nets(connections):
            nets[name] = connections
        head = None
        if not stripped.endswith(";"):
            skip_to_end(lines)
    raise Unreadable("no END NETS")


def skip_to_end(lines):
    for line in lines:
        if line.rstrip().endswith(";"):
            return
    raise Unreadable("net cut off at the end of the file")


def centre(location, size, dbu):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu + width / 2.0, y / dbu + height / 2.0


def is_physical(master, patterns=PHYSICAL_CELLS):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def spare_cells(layout, cells):
    """Every spare_ component with its cluster, kind, index and centre."""
    spares = []
    for name, master, status, location in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        cluster, kind, index = match.groups() if match else (None, None, None)
        place = None
        if location is not None and master in cells and cells[master]["size"]:
            place = centre(location, cells[master]["size"], layout["dbu"])
        spares.append({"name": name, "cell": master, "cluster": cluster, "kind": kind,
                       "index": None if index is None else int(index), "status": status,
                       "location": location, "centre": place})
    return spares


def cluster_centres(spares):
    places = defaultdict(list)
    for spare in spares:
        if spare["cluster"] is not None and spare["centre"] is not None:
            places[spare["cluster"]].append(spare["centre"])
    return {cluster: tuple(numpy.mean(points, axis=0)) for cluster, points in sorted(places.items())}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def parse_mix(entries):
    mix = {}
    for entry in entries:
        match = re.match(r"^([a-z]+)=(\w+):(\d+)$", entry)
        if not match:
            raise Unreadable(f"mix entry {entry} is not KIND=CELL:COUNT")
        kind, cell, count = match.groups()
        mix[kind] = (cell, int(count))
    for kind in TIE_NET:
        if kind not in mix:
            raise Unreadable(f"the mix has no {kind}")
    return mix


def check_names(spares, mix, feed_clusters, failures):
    bad = [spare["name"] for spare in spares if spare["kind"] not in mix
           or spare["index"] >= mix[spare["kind"]][1] or spare["cell"] != mix[spare["kind"]][0]
           or (spare["cluster"].startswith("ft") and spare["cluster"] not in feed_clusters)]
    for name in bad[:10]:
        print(f"  bad name or cell: {name}")
    if bad:
        failures.append(f"spares with a bad name or cell: {len(bad)} (first {bad[0]})")

    seen = Counter(spare["name"] for spare in spares)
    doubled = [name for name, count in seen.items() if count > 1]
    if doubled:
        failures.append(f"spare names used twice: {len(doubled)}")

    clusters = {spare["cluster"] for spare in spares if spare["cluster"]}
    core = sorted(cluster for cluster in clusters if cluster.startswith("c"))
    expected = [f"c{index:03d}" for index in range(len(core))]
    if core != expected:
        gaps = sorted(set(expected) - set(core))
        failures.append(f"core clusters are not numbered c000 to c{len(core) - 1:03d} (missing {' '.join(gaps[:5])})")
    missing = [cluster for cluster in feed_clusters if cluster not in clusters]
    if missing:
        failures.append(f"no feedthrough cluster {' '.join(missing)}")
    return core + [cluster for cluster in feed_clusters if cluster in clusters]


def check_counts(spares, mix, clusters, failures):
    counts = defaultdict(Counter)
    for spare in spares:
        if spare["kind"] in mix:
            counts[spare["cluster"]][spare["kind"]] += 1
    incomplete = []
    for cluster in clusters:
        short = [f"{kind} {counts[cluster][kind]} of {count}" for kind, (cell, count) in mix.items()
                 if counts[cluster][kind] != count]
        if short:
            incomplete.append(cluster)
            print(f"  cluster {cluster}: {', '.join(short)}")
    if incomplete:
        failures.append(f"incomplete clusters: {len(incomplete)} ({' '.join(incomplete[:5])})")

    print(f"{'cell':<24} {'kind':<6} {'per cluster':>11} {'expected':>9} {'found':>7}")
    totals = Counter(spare["cell"] for spare in spares)
    expected_cells = Counter()
    for kind, (cell, count) in mix.items():
        expected_cells[cell] += count * len(clusters)
        print(f"{cell:<24} {kind:<6} {count:>11} {count * len(clusters):>9} {totals[cell]:>7}")
    print(f"{'all':<24} {'':<6} {sum(count for _, count in mix.values()):>11} "
          f"{sum(expected_cells.values()):>9} {len(spares):>7}")
    if totals != expected_cells:
        failures.append(f"{len(spares)} spare cells, {sum(expected_cells.values())} expected "
                        f"for {len(clusters)} clusters")


def check_ties(spares, mix, nets, masters, cells, tie_loads, high_kinds, failures):
    by_name = {spare["name"]: spare for spare in spares}
    pins_on = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_on[instance][pin] = net

    # Each tie and what it drives
    tie_nets = {}
    for spare in spares:
        if spare["kind"] not in TIE_NET or spare["cell"] not in cells:
            continue
        outputs = [pin for pin, direction in cells[spare["cell"]]["pins"].items() if direction == "OUTPUT"]
        net = pins_on[spare["name"]].get(outputs[0]) if outputs else None
        expected = f"spare_{spare['cluster']}_{TIE_NET[spare['kind']]}{spare['index']}"
        if net is None:
            failures.append(f"tie {spare['name']} drives no net")
            continue
        if net != expected:
            failures.append(f"tie {spare['name']} drives {net}, not {expected}")
        tie_nets[net] = spare
        loads = [(instance, pin) for instance, pin in nets[net] if instance != spare["name"]]
        if len(loads) > tie_loads:
            failures.append(f"tie {spare['name']} drives {len(loads)} loads, more than {tie_loads}")
        for instance, pin in loads:
            load = by_name.get(instance)
            direction = cells.get(load["cell"], {}).get("pins", {}).get(pin) if load else None
            if load is None or load["kind"] in TIE_NET or direction != "INPUT":
                failures.append(f"tie {spare['name']} drives {instance} {pin}, which is not a spare input")
            elif load["cluster"] != spare["cluster"]:
                failures.append(f"tie {spare['name']} drives {instance} of another cluster")
    print(f"ties: {len(tie_nets)} tie nets, at most "
          f"{max((len(nets[net]) - 1 for net in tie_nets), default=0)} loads on one")

    # Gate inputs tied and outputs open; flop D tied low, clock and reset not
    tied = {net for net, connections in nets.items()
            if any(fnmatch.fnmatch(masters.get(instance, ""), "sg13g2_tie*") for instance, _ in connections)}
    flops = 0
    for spare in spares:
        if spare["kind"] in TIE_NET or spare["kind"] not in mix or spare["cell"] not in cells:
            continue
        pins = cells[spare["cell"]]["pins"]
        connected = pins_on[spare["name"]]
        if spare["kind"] == "flop":
            flops += 1
            tie = tie_nets.get(connected.get("D"))
            if tie is None or tie["kind"] != "tielo":
                failures.append(f"{spare['name']} D is on {connected.get('D', 'no net')}, not a spare tie-low")
            for pin in ("CLK", "RESET_B"):
                net = connected.get(pin)
                if net is None or net in tied:
                    failures.append(f"{spare['name']} {pin} is on {net or 'no net'}, not on its tree")
            continue
        level = "tiehi" if spare["kind"] in high_kinds else "tielo"
        for pin, direction in pins.items():
            net = connected.get(pin)
            if direction == "OUTPUT" and net is not None:
                failures.append(f"{spare['name']} output {pin} is on {net}")
            elif direction == "INPUT":
                tie = tie_nets.get(net)
                if tie is None or tie["kind"] != level:
                    failures.append(f"{spare['name']} {pin} is on {net or 'no net'}, not a spare {level}")
    print(f"flops: {flops} spare flops checked for D, CLK and RESET_B")


def check_places(spares, layout, cells, failures):
    unplaced = [spare["name"] for spare in spares if spare["location"] is None]
    if unplaced:
        failures.append(f"spares not placed: {len(unplaced)} (first {unplaced[0]})")
    dbu = layout["dbu"]
    boxes = [(kind, [value / dbu for value in box]) for kind, box in layout["blockages"] if kind != "partial"]
    for name, master, status, location in layout["components"]:
        if location and master in cells and cells[master]["class"].startswith("BLOCK"):
            width, height = cells[master]["size"]
            x, y = location[0] / dbu, location[1] / dbu
            boxes.append(("macro", [x, y, x + width, y + height]))
    inside = Counter()
    for spare in spares:
        if spare["centre"] is None:
            continue
        x, y = spare["centre"]
        for kind, (left, bottom, right, top) in boxes:
            if left < x < right and bottom < y < top:
                inside[kind] += 1
                if sum(inside.values()) <= 10:
                    print(f"  {spare['name']} at {x:.1f} {y:.1f} lies in a {kind} blockage or macro")
    if inside:
        failures.append("spares in " + ", ".join(f"{kind} {count}" for kind, count in sorted(inside.items())))


def check_distance(layout, cells, centres, max_distance, failures):
    names, points = [], []
    for name, master, status, location in layout["components"]:
        if name.startswith("spare_") or is_physical(master) or cells[master]["class"].startswith("BLOCK"):
            continue
        if location is None:
            failures.append(f"cell {name} is not placed")
            continue
        names.append(name.replace("\\", ""))
        points.append(centre(location, cells[master]["size"], layout["dbu"]))
    if not centres:
        failures.append("no cluster centres, so no distances")
        return
    cells_xy = numpy.array(points)
    clusters_xy = numpy.array(list(centres.values()))
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 20000):
        block = cells_xy[start:start + 20000, None, :] - clusters_xy[None, :, :]
        nearest[start:start + 20000] = numpy.sqrt((block ** 2).sum(axis=2)).min(axis=1)
    farthest = int(nearest.argmax())
    print(f"distance from {len(points)} cells to the nearest of {len(centres)} cluster centres (um):")
    print(f"  {'median':>8} {'90%':>8} {'99%':>8} {'99.9%':>8} {'max':>8}")
    print("  " + " ".join(f"{numpy.percentile(nearest, share):8.1f}" for share in (50, 90, 99, 99.9))
          + f" {nearest.max():8.1f}")
    print("  " + " ".join(f"<= {limit:>3d} um: {(nearest <= limit).mean() * 100:5.1f}%"
                          for limit in (100, 150, 200, 250)))
    print(f"  farthest: {names[farthest]} at {points[farthest][0]:.1f} {points[farthest][1]:.1f}, "
          f"{nearest[farthest]:.1f} um")
    if nearest.max() > max_distance:
        over = int((nearest > max_distance).sum())
        failures.append(f"{over} cells farther than {max_distance:g} um from a cluster "
                        f"(max {nearest.max():.1f} um at {names[farthest]})")


def check_eco_reach(spares, eco_path, radius, minimum, buffer_kinds, failures):
    try:
        with open(eco_path) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        eco = numpy.array([(float(row["centre_x"]), float(row["centre_y"])) for row in rows])
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"cannot read the ECO 1 cells from {eco_path}: {error}")
    if not len(eco):
        raise Unreadable(f"no ECO 1 cells in {eco_path}")

    def role(spare):
        if spare["kind"] == "flop":
            return "flops"
        if spare["kind"] in buffer_kinds:
            return "buffers"
        return "gates"

    usable = [spare for spare in spares if spare["kind"] not in TIE_NET and spare["centre"] is not None]
    places = numpy.array([spare["centre"] for spare in usable]).reshape(-1, 2)
    to_cells = numpy.sqrt(((places[:, None, :] - eco[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
    to_centroid = numpy.sqrt(((places - eco.mean(axis=0)) ** 2).sum(axis=1))
    near_cells = Counter(role(spare) for spare, distance in zip(usable, to_cells) if distance <= radius)
    near_centroid = Counter(role(spare) for spare, distance in zip(usable, to_centroid) if distance <= radius)
    clusters = len({spare["cluster"] for spare, distance in zip(usable, to_cells) if distance <= radius})

    print(f"spares within {radius:g} um of the {len(eco)} ECO 1 cells:")
    print(f"  {'':<12} {'flops':>6} {'gates':>6} {'buffers':>8}")
    print(f"  {'needed':<12} {minimum['flops']:>6} {minimum['gates']:>6} {minimum['buffers']:>8}")
    print(f"  {'any cell':<12} {near_cells['flops']:>6} {near_cells['gates']:>6} {near_cells['buffers']:>8}"
          f"   ({clusters} clusters)")
    print(f"  {'centroid':<12} {near_centroid['flops']:>6} {near_centroid['gates']:>6} "
          f"{near_centroid['buffers']:>8}   (at {eco.mean(axis=0)[0]:.1f} {eco.mean(axis=0)[1]:.1f})")
    short = [f"{near_cells[role_name]} {role_name} of {count}" for role_name, count in minimum.items()
             if near_cells[role_name] < count]
    if short:
        failures.append(f"within {radius:g} um of ECO 1's cells only {', '.join(short)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    failures = []
    mix = parse_mix(args.mix)
    cells = read_lef(args.lef)

    def touches_spare(connections):
        return any(instance.startswith("spare_") for instance, _ in connections)

    layout = read_def(args.def_file, touches_spare)
    spares = spare_cells(layout, cells)
    if not spares:
        raise Unreadable(f"no spare_ cells in {args.def_file}")
    unknown = sorted({master for _, master, _, _ in layout["components"] if master not in cells})
    if unknown:
        raise Unreadable(f"no LEF for {' '.join(unknown)}")
    print(f"{args.def_file}: {len(layout['components'])} components, {len(spares)} spares")

    clusters = check_names(spares, mix, args.feed_clusters, failures)
    check_counts(spares, mix, clusters, failures)
    masters = {name: master for name, master, _, _ in layout["components"]}
    check_ties(spares, mix, layout["nets"], masters, cells, args.max_tie_loads, args.tie_high, failures)
    check_places(spares, layout, cells, failures)
    centres = cluster_centres(spares)
    check_distance(layout, cells, centres, args.max_distance, failures)
    minimum = {"flops": args.eco_needs[0], "gates": args.eco_needs[1], "buffers": args.eco_needs[2]}
    check_eco_reach(spares, args.eco_cells, args.eco_radius, minimum, args.buffers, failures)
    return failures, len(clusters), len(spares)


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell clusters of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", nargs="+", required=True, metavar="KIND=CELL:COUNT",
                        help="cells of one cluster, tielo and tiehi among them")
    parser.add_argument("--tie-high", nargs="+", default=["nand", "and"], metavar="KIND")
    parser.add_argument("--buffers", nargs="+", default=["buf", "dly"], metavar="KIND")
    parser.add_argument("--feed-clusters", nargs="*", default=["ft1", "ft2"])
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--max-distance", type=float, default=200.0, help="um")
    parser.add_argument("--eco-cells", required=True, help="CSV of the cells that ECO 1 added")
    parser.add_argument("--eco-radius", type=float, default=300.0, help="um")
    parser.add_argument("--eco-needs", nargs=3, type=int, default=[18, 53, 17],
                        metavar=("FLOPS", "GATES", "BUFFERS"))
    args = parser.parse_args()

    try:
        failures, clusters, count = run(args)
    except Unreadable as error:
        print(f"spare check: FAIL: {error}")
        sys.exit(2)
    if failures:
        print(f"spare check: FAIL: {'; '.join(failures[:8])}"
              + (f"; and {len(failures) - 8} more" if len(failures) > 8 else ""))
        sys.exit(1)
    print(f"spare check: PASS ({clusters} clusters, {count} spare cells)")


if __name__ == "__main__":
    main()
