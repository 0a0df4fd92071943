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
MAP_COLUMNS = ["spare", "cell", "cluster", "x_um", "y_um", "role", "stands_for", "function"]
FLOP_KEPT_PINS = ("CLK", "RESET_B", "SCE", "SCD")
GATE_KIND = "gate"
HELD_AT_0 = "held at 0"
BUFFER_CELLS = ("sg13g2_buf_*", "sg13g2_clkbuf_*", "sg13g2_dlygate*")
INVERTER_CELLS = ("sg13g2_inv_*", "sg13g2_clkinv_*")
CONE_PINS = ("D", "SCD")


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


def touches_spare(connections):
    return any(instance.startswith("spare_") for instance, _ in connections)


def pins_by_instance(nets):
    pins_on = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_on[instance][pin] = net
    return pins_on


# ----------------------------------------------------------------------------
# Map of used spares
# ----------------------------------------------------------------------------

def read_map(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(line for line in handle if not line.startswith("#"))
            rows = list(reader)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if reader.fieldnames != MAP_COLUMNS:
        raise Unreadable(f"{path} has the columns {','.join(reader.fieldnames or [])}, "
                         f"not {','.join(MAP_COLUMNS)}")
    used = {}
    for number, row in enumerate(rows, 1):
        if None in row or None in row.values():
            raise Unreadable(f"{path} row {number} does not have {len(MAP_COLUMNS)} fields")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path} row {number} gives no place in um ({row['x_um']} {row['y_um']})")
        if row["spare"] in used:
            raise Unreadable(f"{path} lists {row['spare']} twice")
        used[row["spare"]] = row
    return used


def read_release(path, cells):
    layout = read_def(path, touches_spare)
    return {"spares": {spare["name"]: spare for spare in spare_cells(layout, cells)},
            "pins": pins_by_instance(layout["nets"]), "nets": layout["nets"], "dbu": layout["dbu"]}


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


def check_counts(spares, mix, clusters, failures, used=None):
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

    # Used and free columns only with a map
    totals = Counter(spare["cell"] for spare in spares)
    taken = Counter(spare["cell"] for spare in spares if used is not None and spare["name"] in used)

    def split(cell_count, used_count):
        return "" if used is None else f" {used_count:>6} {cell_count - used_count:>6}"

    print(f"{'cell':<24} {'kind':<6} {'per cluster':>11} {'expected':>9} {'found':>7}"
          + ("" if used is None else f" {'used':>6} {'free':>6}"))
    expected_cells = Counter()
    for kind, (cell, count) in mix.items():
        expected_cells[cell] += count * len(clusters)
        print(f"{cell:<24} {kind:<6} {count:>11} {count * len(clusters):>9} {totals[cell]:>7}"
              + split(totals[cell], taken[cell]))
    print(f"{'all':<24} {'':<6} {sum(count for _, count in mix.values()):>11} "
          f"{sum(expected_cells.values()):>9} {len(spares):>7}" + split(len(spares), sum(taken.values())))
    if totals != expected_cells:
        failures.append(f"{len(spares)} spare cells, {sum(expected_cells.values())} expected "
                        f"for {len(clusters)} clusters")


def print_cluster_use(spares, used, clusters):
    by_cluster = defaultdict(list)
    for spare in spares:
        by_cluster[spare["cluster"]].append(spare)
    busy = [cluster for cluster in clusters if any(spare["name"] in used for spare in by_cluster[cluster])]
    print(f"clusters with used spares: {len(busy)} of {len(clusters)}")
    print(f"  {'cluster':<8} {'cells':>5} {'used':>5} {'free':>5} {'free flops':>11} {'free gates':>11}")
    for cluster in busy:
        free = [spare for spare in by_cluster[cluster] if spare["name"] not in used]
        flops = sum(spare["kind"] == "flop" for spare in free)
        gates = sum(spare["kind"] not in TIE_NET and spare["kind"] != "flop" for spare in free)
        print(f"  {cluster:<8} {len(by_cluster[cluster]):>5} {len(by_cluster[cluster]) - len(free):>5} "
              f"{len(free):>5} {flops:>11} {gates:>11}")
    print(f"  every cell of the other {len(clusters) - len(busy)} clusters is free")


def check_map(spares, spare_map, cells, dbu, failures):
    by_name = {spare["name"]: spare for spare in spares}
    for name, row in spare_map.items():
        spare = by_name.get(name)
        if spare is None:
            failures.append(f"the map lists {name}, which is not a spare of the DEF")
            continue
        if row["cell"] != spare["cell"]:
            failures.append(f"the map gives {name} as {row['cell']}, the DEF as {spare['cell']}")
        if row["cluster"] != spare["cluster"]:
            failures.append(f"the map puts {name} in cluster {row['cluster']}")
        if spare["kind"] in TIE_NET:
            failures.append(f"the map lists the tie {name}")
        elif row["role"] != ("register" if spare["kind"] == "flop" else "gate"):
            failures.append(f"the map gives {name} the role {row['role'] or 'none'}")
        if not row["stands_for"]:
            failures.append(f"the map does not say what {name} stands for")

        # The map may give the origin or the centre, so any point of the cell is accepted
        if spare["location"] is not None and spare["cell"] in cells:
            x, y, orientation = spare["location"]
            width, height = cells[spare["cell"]]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = x / dbu, y / dbu
            if not (left - 0.01 <= row["x_um"] <= left + width + 0.01
                    and bottom - 0.01 <= row["y_um"] <= bottom + height + 0.01):
                failures.append(f"the map places {name} at {row['x_um']:.2f} {row['y_um']:.2f}, "
                                f"off its cell at {left:.2f} {bottom:.2f}")

    roles = Counter(row["role"] for row in spare_map.values())
    print(f"used spares: {len(spare_map)} in the map, {roles['register']} registers and {roles['gate']} gates")
    for name, row in sorted(spare_map.items()):
        print(f"  {name:<22} {row['cell']:<22} {row['role']:<9} {row['stands_for']}")


def tie_outputs(spares, pins_on, cells):
    """Each spare tie by name, with the net on its output or None."""
    ties = {}
    for spare in spares:
        if spare["kind"] not in TIE_NET or spare["cell"] not in cells:
            continue
        outputs = [pin for pin, direction in cells[spare["cell"]]["pins"].items() if direction == "OUTPUT"]
        ties[spare["name"]] = (spare, pins_on[spare["name"]].get(outputs[0]) if outputs else None)
    return ties


def check_ties(spares, nets, cells, tie_loads, failures, spare_map=None, release=None):
    by_name = {spare["name"]: spare for spare in spares}
    pins_on = pins_by_instance(nets)

    # Each tie and what it drives
    tie_nets = {}
    idle = 0
    for spare, net in tie_outputs(spares, pins_on, cells).values():
        expected = f"spare_{spare['cluster']}_{TIE_NET[spare['kind']]}{spare['index']}"
        if net is None and spare_map is not None:
            idle += 1
            continue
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
    if spare_map is None:
        return tie_nets

    # Loads taken off or added against the release
    line = f"  ties that drive no net: {idle}"
    if release is not None:
        before = tie_outputs(release["spares"].values(), release["pins"], cells)
        lost = added = touched = 0
        for name, (spare, net) in tie_outputs(spares, pins_on, cells).items():
            old_net = before.get(name, (None, None))[1]
            now = {load for load in nets.get(net, []) if load[0] != name}
            then = {load for load in release["nets"].get(old_net, []) if load[0] != name}
            lost += len(then - now)
            added += len(now - then)
            touched += now != then
        line += f"; against the release, {touched} ties lost {lost} loads and gained {added}"
    print(line)
    return tie_nets


def free_faults(spare, pins, connected, tie_nets, tied, high_kinds):
    faults = []
    if spare["kind"] == "flop":
        tie = tie_nets.get(connected.get("D"))
        if tie is None or tie["kind"] != "tielo":
            faults.append(f"{spare['name']} D is on {connected.get('D', 'no net')}, not a spare tie-low")
        for pin in ("CLK", "RESET_B"):
            net = connected.get(pin)
            if net is None or net in tied:
                faults.append(f"{spare['name']} {pin} is on {net or 'no net'}, not on its tree")
        return faults
    level = "tiehi" if spare["kind"] in high_kinds else "tielo"
    for pin, direction in pins.items():
        net = connected.get(pin)
        if direction == "OUTPUT" and net is not None:
            faults.append(f"{spare['name']} output {pin} is on {net}")
        elif direction == "INPUT":
            tie = tie_nets.get(net)
            if tie is None or tie["kind"] != level:
                faults.append(f"{spare['name']} {pin} is on {net or 'no net'}, not a spare {level}")
    return faults


def in_use(spare, pins, connected, tied):
    """A flop whose D, or a gate whose input, is on a signal, or a gate whose output is on a net."""
    if spare["kind"] == "flop":
        return connected.get("D") is not None and connected["D"] not in tied
    for pin, direction in pins.items():
        net = connected.get(pin)
        if net is not None and (direction == "OUTPUT" or (direction == "INPUT" and net not in tied)):
            return True
    return False


def net_ends(net, nets, masters, cells, own):
    """Drivers, loads and top ports of a net other than the pin own."""
    drivers, loads, ports = [], [], []
    for instance, pin in nets.get(net, []):
        if (instance, pin) == own:
            continue
        direction = cells.get(masters.get(instance, ""), {}).get("pins", {}).get(pin)
        if instance == "PIN":
            ports.append(pin)
        elif direction == "OUTPUT":
            drivers.append(f"{instance} {pin}")
        elif direction == "INPUT":
            loads.append(f"{instance} {pin}")
    return drivers, loads, ports


def driven(net, nets, masters, cells, own):
    drivers, _, ports = net_ends(net, nets, masters, cells, own)
    return bool(drivers or ports)


def check_used(spare, pins, connected, nets, masters, cells, tied, dbu, release, failures):
    name = spare["name"]
    if spare["kind"] == "flop":
        net = connected.get("D")
        if net is None:
            failures.append(f"used flop {name} D is on no net")
        elif net in tied:
            failures.append(f"{name} is in the map, but its D is still on {net}")
        elif not driven(net, nets, masters, cells, (name, "D")):
            failures.append(f"used flop {name} D is on {net}, which nothing drives")
        for pin in ("CLK", "RESET_B"):
            net = connected.get(pin)
            if net is None or net in tied:
                failures.append(f"{name} {pin} is on {net or 'no net'}, not on its tree")
    else:
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        for pin in inputs:
            net = connected.get(pin)
            if net is None:
                failures.append(f"used gate {name} input {pin} is on no net")
            elif net not in tied and not driven(net, nets, masters, cells, (name, pin)):
                failures.append(f"used gate {name} input {pin} is on {net}, which nothing drives")
        if inputs and all(connected.get(pin) in tied for pin in inputs):
            failures.append(f"{name} is in the map, but every input is still on a tie")
        for pin in [pin for pin, direction in pins.items() if direction == "OUTPUT"]:
            net = connected.get(pin)
            if net is None:
                failures.append(f"{name} is in the map, but its output {pin} is open")
                continue
            if net in tied:
                failures.append(f"used gate {name} output {pin} is on the tie net {net}")

            drivers, loads, ports = net_ends(net, nets, masters, cells, (name, pin))
            if drivers:
                failures.append(f"used gate {name} output {pin} shares {net} with the driver {drivers[0]}")
            if not loads and not ports:
                failures.append(f"used gate {name} output {pin} drives no load on {net}")

    # Same cell, place and kept nets as the release
    if release is None:
        return
    before = release["spares"].get(name)
    if before is None:
        failures.append(f"{name} is used but not a spare of the release")
        return
    if before["cell"] != spare["cell"]:
        failures.append(f"used cell {name} is {spare['cell']}, and {before['cell']} in the release")
    now, then = placement(spare["location"], dbu), placement(before["location"], release["dbu"])
    if now != then:
        failures.append(f"used cell {name} is placed at {' '.join(map(str, now or ['nowhere']))}, "
                        f"and at {' '.join(map(str, then or ['nowhere']))} in the release")
    if spare["kind"] == "flop":
        for pin in FLOP_KEPT_PINS:
            now, then = connected.get(pin), release["pins"][name].get(pin)
            if now != then:
                failures.append(f"used flop {name} {pin} is on {now or 'no net'}, "
                                f"and on {then or 'no net'} in the release")


def check_held(spare, row, connected, tie_nets, failures):
    """A free partner behind an enabled gate: D still on a tie-low of its cluster."""
    name = spare["name"]
    if spare["kind"] != "flop" or row["role"] != "register" or row["stands_for"] != name:
        failures.append(f"the map holds {name} at 0, but only a spare flop standing for itself "
                        f"with the role register may be held")
        return
    tie = tie_nets.get(connected.get("D"))
    if tie is None or tie["kind"] != "tielo" or tie["cluster"] != spare["cluster"]:
        failures.append(f"{name} is held at 0 in the map, but its D is on {connected.get('D', 'no net')}")


def placement(location, dbu):
    if location is None:
        return None
    x, y, orientation = location
    return round(x / dbu, 3), round(y / dbu, 3), orientation


def check_pins(spares, mix, nets, masters, cells, tie_nets, high_kinds, dbu, failures,
               spare_map=None, release=None):
    pins_on = pins_by_instance(nets)

    # Gate inputs tied and outputs open; flop D tied low, clock and reset not
    tied = {net for net, connections in nets.items()
            if any(fnmatch.fnmatch(masters.get(instance, ""), "sg13g2_tie*") for instance, _ in connections)}
    flops = 0
    used = Counter()
    for spare in spares:
        if spare["kind"] in TIE_NET or spare["kind"] not in mix or spare["cell"] not in cells:
            continue
        pins = cells[spare["cell"]]["pins"]
        connected = pins_on[spare["name"]]
        if spare_map is not None and spare["name"] in spare_map:
            if spare_map[spare["name"]]["function"] == HELD_AT_0:
                used["held"] += 1
                check_held(spare, spare_map[spare["name"]], connected, tie_nets, failures)
                continue
            used["flops" if spare["kind"] == "flop" else "gates"] += 1
            check_used(spare, pins, connected, nets, masters, cells, tied, dbu, release, failures)
            continue
        flops += spare["kind"] == "flop"
        faults = free_faults(spare, pins, connected, tie_nets, tied, high_kinds)
        if faults and spare_map is not None and in_use(spare, pins, connected, tied):
            print(f"  {spare['name']} is used but not in the map: {faults[0]}")
            failures.append(f"{spare['name']} is used but not in the map")
        else:
            failures.extend(faults)
    if spare_map is None:
        print(f"flops: {flops} spare flops checked for D, CLK and RESET_B")
        return
    print(f"flops: {flops} free spare flops checked for D, CLK and RESET_B")
    print(f"used: {used['flops']} flops and {used['gates']} gates checked for their pins, "
          f"{used['held']} flops held at 0 for their D"
          + (", and for cell, place, CLK, RESET_B, SCE and SCD against the release" if release else ""))


# ----------------------------------------------------------------------------
# Clock gates of the spare flops
# ----------------------------------------------------------------------------

def source_port(net, nets, pins_on, masters, cells, limit=64):
    """The top port behind a net through buffers and inverters, with the
    number of inversions, or None where another cell drives it."""
    inversions = 0
    for _ in range(limit):
        ends = nets.get(net, [])
        ports = [pin for instance, pin in ends if instance == "PIN"]
        if ports:
            return ports[0], inversions
        drivers = [instance for instance, pin in ends if instance != "PIN"
                   and cells.get(masters.get(instance, ""), {}).get("pins", {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, inversions
        master = masters[drivers[0]]
        if is_physical(master, INVERTER_CELLS):
            inversions += 1
        elif not is_physical(master, BUFFER_CELLS):
            return None, inversions
        inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "INPUT"]
        net = pins_on[drivers[0]].get(inputs[0]) if len(inputs) == 1 else None
        if net is None:
            return None, inversions
    return None, inversions


def check_gates(spares, gates, clusters, nets, masters, cells, tie_nets, gate_cell, scan_enable,
                clocks, failures, spare_map=None):
    pins_on = pins_by_instance(nets)
    by_cluster = defaultdict(list)
    for gate in gates:
        by_cluster[gate["cluster"]].append(gate)
    flops_of = defaultdict(list)
    for spare in spares:
        if spare["kind"] == "flop":
            flops_of[spare["cluster"]].append(spare["name"])

    states = Counter()
    for cluster in clusters:
        found = by_cluster.pop(cluster, [])
        if len(found) != 1 or found[0]["index"] != 0:
            failures.append(f"cluster {cluster} has {len(found)} clock gates, not one named spare_{cluster}_gate0")
            continue
        gate = found[0]
        name = gate["name"]
        connected = pins_on[name]
        if gate["cell"] != gate_cell:
            failures.append(f"{name} is a {gate['cell']}, not a {gate_cell}")
            continue

        # Enable on a tie of the cluster, test enable on scan_en, clock ungated
        tie = tie_nets.get(connected.get("GATE"))
        if tie is None or tie["cluster"] != cluster:
            failures.append(f"{name} GATE is on {connected.get('GATE', 'no net')}, not a tie of its cluster")
            state = "open"
        else:
            state = tie["kind"]
        states[state] += 1
        port, inversions = source_port(connected.get("SCE"), nets, pins_on, masters, cells)
        if port != scan_enable or inversions % 2:
            failures.append(f"{name} SCE is on {connected.get('SCE', 'no net')}, not on {scan_enable}")
        clock = clocks[1] if cluster.startswith("ft") else clocks[0]
        port, inversions = source_port(connected.get("CLK"), nets, pins_on, masters, cells)
        if port != clock or inversions % 2:
            failures.append(f"{name} CLK is on {connected.get('CLK', 'no net')}, not on the ungated tree of {clock}")

        # The gated clock reaches the cluster's two flops and nothing else
        gated = connected.get("GCLK")
        loads = {(instance, pin) for instance, pin in nets.get(gated, []) if (instance, pin) != (name, "GCLK")}
        for flop in flops_of[cluster]:
            if (flop, "CLK") not in loads:
                failures.append(f"{flop} CLK is on {pins_on[flop].get('CLK', 'no net')}, "
                                f"not on {name}'s gated clock")
        others = sorted(loads - {(flop, "CLK") for flop in flops_of[cluster]})
        if gated is None:
            failures.append(f"{name} GCLK is open")
        elif others:
            failures.append(f"{name} GCLK also drives {' '.join(f'{i}/{p}' for i, p in others[:3])}")

        # A free flop sits behind a gate tied off. An enabled gate needs both
        # flops in the map, the unused one held at 0 (DR-31).
        if state == "tiehi":
            if spare_map is None:
                failures.append(f"{name} is enabled by a tie-high, and no map says why")
                continue
            if name not in spare_map:
                failures.append(f"{name} is enabled by a tie-high, but the map does not list it")
            for flop in flops_of[cluster]:
                if flop not in spare_map:
                    failures.append(f"{flop} is free behind the enabled gate {name}; "
                                    f"the map must list it as a register {HELD_AT_0}")
            if all(spare_map.get(flop, {}).get("function", HELD_AT_0) == HELD_AT_0 for flop in flops_of[cluster]):
                failures.append(f"{name} is enabled, but no flop behind it stands for a register")
        elif state == "tielo":
            for flop in flops_of[cluster]:
                if spare_map is not None and flop in spare_map and spare_map[flop]["function"] != HELD_AT_0:
                    failures.append(f"{flop} stands for {spare_map[flop]['stands_for']}, "
                                    f"but {name} is tied off")
            if spare_map is not None and name in spare_map:
                failures.append(f"the map lists {name}, whose GATE is still on a tie-low")
    for cluster, extra in sorted(by_cluster.items()):
        failures.append(f"clock gates outside the clusters: {' '.join(gate['name'] for gate in extra)}")
    print(f"clock gates: {sum(states.values())} of {len(clusters)} clusters, {states['tielo']} tied off, "
          f"{states['tiehi']} enabled, {states['open']} on another net")
    return states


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


def check_distance(layout, cells, centres, max_distance, failures, free_only=False):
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
    print(f"distance from {len(points)} cells to the nearest of {len(centres)} cluster centres"
          + (" of free spares" if free_only else "") + " (um):")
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


def read_eco_cells(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        eco = numpy.array([(float(row["centre_x"]), float(row["centre_y"])) for row in rows])
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"cannot read the ECO 1 cells from {path}: {error}")
    if not len(eco):
        raise Unreadable(f"no ECO 1 cells in {path}")
    return eco


def check_eco_reach(spares, eco, label, radius, minimum, buffer_kinds, failures, free_only=False):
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

    print(("free spares" if free_only else "spares") + f" within {radius:g} um of the {len(eco)} {label}:")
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
# ECO 1 registers and their fan-in
# ----------------------------------------------------------------------------

def read_registers(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    registers = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) != 3 or not re.match(r"^\d+(\.\d+)*$", words[1]):
            raise Unreadable(f"{path} line {number} is not REGISTER SECTION CHANGE: {line.strip()[:80]}")
        if words[0] in registers:
            raise Unreadable(f"{path} lists {words[0]} twice")
        registers[words[0]] = {"section": words[1], "change": words[2].strip()}
    if not registers:
        raise Unreadable(f"no registers in {path}")
    return registers


def is_flop(master, cells):
    pins = cells[master]["pins"]
    return "CLK" in pins and "D" in pins


def stops_cone(master, cells):
    """A macro, flop, latch or clock gate ends a fan-in cone."""
    cell = cells[master]
    return cell["class"].startswith("BLOCK") or any(pin in cell["pins"] for pin in ("CLK", "GATE", "GATE_N"))


def find_registers(layout, cells, registers):
    # Synthesis names a flop after its register with a suffix such as
    # $_DFF_P_ or $_DFFE_PP0P_. A tie made for a flop's reset pin adds a
    # number behind that suffix, so it never matches here.
    suffix = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
    flops = defaultdict(list)
    for name, master, status, location in layout["components"]:
        if is_flop(master, cells):
            flops[suffix.sub("", name.replace("\\", ""))].append(name)
    found, missing, doubled = {}, [], []
    for register in registers:
        names = flops.get(register, [])
        if not names:
            missing.append(register)
        elif len(names) > 1:
            doubled.append(f"{register} ({len(names)} flops)")
        else:
            found[register] = names[0]
    if missing:
        raise Unreadable(f"{len(missing)} of {len(registers)} ECO 1 registers have no flop in the DEF "
                         f"(first {missing[0]})")
    if doubled:
        raise Unreadable(f"ECO 1 registers matching more than one flop: {' '.join(doubled[:3])}")
    return found


def net_source(net, nets, masters, cells):
    strangers = [instance for instance, _ in nets.get(net, []) if instance != "PIN" and instance not in masters]
    if strangers:
        raise Unreadable(f"net {net} names {strangers[0]}, which is not a component")
    drivers = [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN"
               and cells[masters[instance]]["pins"].get(pin) == "OUTPUT"]
    if len(drivers) > 1:
        raise Unreadable(f"net {net} has {len(drivers)} drivers")
    if drivers:
        return drivers[0]
    ports = [pin for instance, pin in nets.get(net, []) if instance == "PIN"]
    if ports:
        return "PIN", ports[0]
    raise Unreadable(f"net {net} has no driver")


def fan_in(flop, pins_on, nets, masters, cells, ends):
    """Combinational cells behind a flop's D and SCD, back to the first
    register, macro pin, port or tie."""
    cones = {}
    for pin in CONE_PINS:
        if pin not in cells[masters[flop]]["pins"]:
            continue
        net = pins_on[flop].get(pin)
        if net is None:
            raise Unreadable(f"ECO 1 register {flop} has no net on {pin}")
        cone, front = set(), [net]
        while front:
            instance, output = net_source(front.pop(), nets, masters, cells)
            if instance == "PIN":
                ends["ports"].add(output)
                continue
            master = masters[instance]
            if stops_cone(master, cells):
                kind = "macro pins" if cells[master]["class"].startswith("BLOCK") else "register outputs"
                ends[kind].add((instance, output))
                continue
            inputs = [name for name, direction in cells[master]["pins"].items() if direction == "INPUT"]
            if not inputs:
                ends["ties"].add(instance)
                continue
            if instance in cone:
                continue
            cone.add(instance)
            for name in inputs:
                if name not in pins_on[instance]:
                    raise Unreadable(f"{instance} {name} in the fan-in of {flop} is on no net")
                front.append(pins_on[instance][name])
        cones[pin] = cone
    return cones


def eco_register_cells(layout, cells, path, most):
    """Centres of ECO 1's registers and their fan-in in this DEF."""
    registers = read_registers(path)
    found = find_registers(layout, cells, registers)
    masters = {name: master for name, master, _, _ in layout["components"]}
    places = {name: location for name, _, _, location in layout["components"]}
    pins_on = pins_by_instance(layout["nets"])

    ends = defaultdict(set)
    by_pin = defaultdict(set)
    sections = sorted({row["section"] for row in registers.values()})
    print(f"ECO 1 registers: {len(registers)} in {path} (section {', '.join(sections)}), "
          f"{len(found)} found in the DEF")
    print(f"  {'register':<40} {'D cone':>7} {'SCD cone':>9}")
    for register, flop in found.items():
        cones = fan_in(flop, pins_on, layout["nets"], masters, cells, ends)
        for pin, cone in cones.items():
            by_pin[pin] |= cone
        print(f"  {register:<40} {len(cones.get('D', ())):>7} {len(cones.get('SCD', ())):>9}")
    cone = set().union(*by_pin.values())
    kinds = Counter("buffers" if is_physical(masters[name], BUFFER_CELLS) else
                    "inverters" if is_physical(masters[name], INVERTER_CELLS) else "gates" for name in cone)
    print(f"  fan-in: {len(cone)} cells ({', '.join(f'{pin} {len(by_pin[pin])}' for pin in CONE_PINS)}), "
          f"{kinds['gates']} gates, {kinds['inverters']} inverters and {kinds['buffers']} buffers, "
          f"from {', '.join(f'{len(sources)} {end}' for end, sources in sorted(ends.items())) or 'nothing'}")

    chosen = list(found.values()) + sorted(cone)
    if len(chosen) > most:
        raise Unreadable(f"ECO 1's registers and fan-in are {len(chosen)} cells, more than {most}, "
                         f"so the cone does not stop where it should")
    points = []
    for name in chosen:
        if places[name] is None:
            raise Unreadable(f"ECO 1 cell {name} is not placed")
        points.append(centre(places[name], cells[masters[name]]["size"], layout["dbu"]))
    eco = numpy.array(points)
    print(f"  {len(found)} registers and {len(cone)} fan-in cells, centroid at "
          f"{eco.mean(axis=0)[0]:.1f} {eco.mean(axis=0)[1]:.1f}")
    return eco


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    failures = []
    mix = parse_mix(args.mix)
    cells = read_lef(args.lef)
    spare_map = read_map(args.map) if args.map else None

    # Every net, so that the gates' clock and scan enable can be traced to their ports
    layout = read_def(args.def_file, lambda connections: True)
    everything = spare_cells(layout, cells)
    if not everything:
        raise Unreadable(f"no spare_ cells in {args.def_file}")
    gates = [spare for spare in everything if spare["kind"] == GATE_KIND]
    spares = [spare for spare in everything if spare["kind"] != GATE_KIND]
    unknown = sorted({master for _, master, _, _ in layout["components"] if master not in cells})
    if unknown:
        raise Unreadable(f"no LEF for {' '.join(unknown)}")
    print(f"{args.def_file}: {len(layout['components'])} components, {len(spares)} spares, "
          f"{len(gates)} clock gates")
    release = None
    if args.release:
        release = read_release(args.release, cells)
        if not release["spares"]:
            raise Unreadable(f"no spare_ cells in {args.release}")
        print(f"release: {args.release}, {len(release['spares'])} spares")

    clusters = check_names(spares, mix, args.feed_clusters, failures)
    check_counts(spares, mix, clusters, failures, spare_map)
    if spare_map is not None:
        print_cluster_use(spares, spare_map, clusters)
        check_map(everything, spare_map, cells, layout["dbu"], failures)
    masters = {name: master for name, master, _, _ in layout["components"]}
    tie_nets = check_ties(everything, layout["nets"], cells, args.max_tie_loads, failures, spare_map, release)
    check_pins(spares, mix, layout["nets"], masters, cells, tie_nets, args.tie_high, layout["dbu"], failures,
               spare_map, release)
    check_gates(spares, gates, clusters, layout["nets"], masters, cells, tie_nets, args.gate_cell,
                args.scan_enable, args.clocks, failures, spare_map)
    check_places(everything, layout, cells, failures)

    # Reach and sizing count free spares only, and a cluster with no free flop or gate has no centre
    free = spares
    if spare_map is not None:
        free = [spare for spare in spares if spare["name"] not in spare_map]
        usable = {spare["cluster"] for spare in free if spare["kind"] not in TIE_NET}
        free = [spare for spare in free if spare["cluster"] in usable]
    centres = cluster_centres(free)
    check_distance(layout, cells, centres, args.max_distance, failures, spare_map is not None)
    # ECO 1's cells as placed in release 1.2, or its registers and their fan-in in this DEF
    if args.eco_cells:
        eco, label = read_eco_cells(args.eco_cells), "ECO 1 cells"
    else:
        eco = eco_register_cells(layout, cells, args.eco_registers, args.eco_most_cells)
        label = "ECO 1 registers and fan-in cells"
    minimum = {"flops": args.eco_needs[0], "gates": args.eco_needs[1], "buffers": args.eco_needs[2]}
    check_eco_reach(free, eco, label, args.eco_radius, minimum, args.buffers, failures, spare_map is not None)
    return failures, len(clusters), len(spares), len(gates), spare_map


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
    eco_source = parser.add_mutually_exclusive_group(required=True)
    eco_source.add_argument("--eco-cells", metavar="CSV", help="cells that ECO 1 added, with their places")
    eco_source.add_argument("--eco-registers", metavar="FILE",
                     help="registers of ECO 1, whose cells and fan-in are found in the DEF")
    parser.add_argument("--eco-most-cells", type=int, default=146,
                        help="most registers and fan-in cells that --eco-registers may find")
    parser.add_argument("--eco-radius", type=float, default=300.0, help="um")
    parser.add_argument("--eco-needs", nargs=3, type=int, default=[18, 53, 17],
                        metavar=("FLOPS", "GATES", "BUFFERS"))
    parser.add_argument("--map", metavar="CSV", help="used spares of a change, each with what it stands for")
    parser.add_argument("--release", metavar="DEF", help="final DEF of the release that the change starts from")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1", help="clock gate of each cluster's flops")
    parser.add_argument("--scan-enable", default="scan_en", help="port on each clock gate's SCE")
    parser.add_argument("--clocks", nargs=2, default=["clk", "fab_clk"], metavar=("CORE", "FABRIC"))
    args = parser.parse_args()
    if args.release and not args.map:
        parser.error("--release needs --map")

    try:
        failures, clusters, count, gates, spare_map = run(args)
    except Unreadable as error:
        print(f"spare check: FAIL: {error}")
        sys.exit(2)
    if failures:
        print(f"spare check: FAIL: {'; '.join(failures[:8])}"
              + (f"; and {len(failures) - 8} more" if len(failures) > 8 else ""))
        sys.exit(1)
    used = "" if spare_map is None else f", {len(spare_map)} used"
    print(f"spare check: PASS ({clusters} clusters, {count} spare cells, {gates} clock gates{used})")


if __name__ == "__main__":
    main()
