#!/usr/bin/env python3
# ============================================================================
# eco_netlists.py
# Netlist copies for the ECO equivalence proof
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def fail(text):
    sys.exit(f"eco netlists: {text}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def escaped(name):
    """Netlist spelling of an instance or net name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_text(raw):
    net = raw.strip()
    return net + " " if net.startswith("\\") else net


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")


def instances(body):
    for match in INSTANCE.finditer(body):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(2).lstrip("\\").rstrip(), pins


def register_outputs(body):
    """Registers by name, with their output pins (those named Q...)."""
    registers = {}
    for match, name, pins in instances(body):
        if "CLK" in pins and any(pin.startswith("Q") for pin in pins):
            registers[name] = (match, sorted(pin for pin in pins if pin.startswith("Q")))
    return registers


# ----------------------------------------------------------------------------
# Top module header
# ----------------------------------------------------------------------------

def split_top(text, top):
    match = re.search(r"^module\s+%s\s*\(([^;]*)\)\s*;" % re.escape(top), text, flags=re.M)
    if not match:
        fail(f"no module {top}")
    end = text.find("\nendmodule", match.end())
    if end < 0:
        fail(f"module {top} has no end")
    ports = [port.strip() for port in match.group(1).split(",") if port.strip()]
    return match, ports, end


def declaration(body, name):
    pattern = r"^(\s*)(input|output|inout)(\s*\[(\d+):(\d+)\])?\s+%s\s*;" % re.escape(name)
    matches = list(re.finditer(pattern, body, flags=re.M))
    if len(matches) != 1:
        fail(f"port {name} is declared {len(matches)} times")
    return matches[0]


def rebuild(text, top, header, ports, body, end):
    header_text = f"module {top} (" + ",\n    ".join(ports) + ");"
    return text[:header.start()] + header_text + body + text[end:]


# ----------------------------------------------------------------------------
# Port removal and register cuts
# ----------------------------------------------------------------------------

def remove_ports(text, top, removed):
    """Turn whole output ports, or single bits of an output bus, into wires.

    The kept bits of a bus become new output ports, one for each unbroken
    range, named after the bus and the range (res_data_58_0), so the same
    cut on both netlists leaves the same port names.
    """
    bits = {}
    whole = []
    for item in removed:
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", item)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            whole.append(item)

    header, ports, end = split_top(text, top)
    body = text[header.end():end]
    added_ports = []
    added_lines = []

    for name in whole + sorted(bits):
        if name not in ports:
            fail(f"module {top} has no port {name}")
        found = declaration(body, name)
        if found.group(2) != "output":
            fail(f"port {name} is no output")
        ports.remove(name)
        body = body[:found.start()] + f"{found.group(1)}wire{found.group(3) or ''} {name};" + body[found.end():]

        if name not in bits:
            continue
        if not found.group(3):
            fail(f"port {name} is no bus")
        high, low = int(found.group(4)), int(found.group(5))
        if high < low:
            fail(f"bus {name} is not numbered downwards")
        if not bits[name] <= set(range(low, high + 1)):
            fail(f"bus {name}[{high}:{low}] lacks bits {sorted(bits[name] - set(range(low, high + 1)))}")

        kept = [bit for bit in range(high, low - 1, -1) if bit not in bits[name]]
        ranges = []
        for bit in kept:
            if ranges and ranges[-1][1] == bit + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        for msb, lsb in ranges:
            port = f"{name}_{msb}_{lsb}"
            added_ports.append(port)
            added_lines.append(f" output [{msb}:{lsb}] {port};")
            added_lines.append(f" assign {port} = {name}[{msb}:{lsb}];")

    # The assigns read the bus, so they go after its declaration.
    ports += added_ports
    body = body + "".join("\n" + line for line in added_lines)
    return rebuild(text, top, header, ports, body, end)


def resolve(body, register):
    """Instance name of a register given by name, with or without the
    suffix that synthesis appends ($_DFF_P_ and the like)."""
    names = [name for _, name, _ in instances(body) if name == register or name.startswith(register + "$")]
    if len(names) != 1:
        fail(f"register {register} matches {len(names)} instances")
    return names[0]


def cut_name(register):
    return "cut_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")


def cut_registers(text, top, registers, pin):
    """Drive the data pin of each register from a new input of its own."""
    header, ports, end = split_top(text, top)
    body = text[header.end():end]
    added_lines = []

    for register in registers:
        instance_name = resolve(body, register)
        pattern = r"(?<=\s)%s\s*\(" % re.escape(escaped(instance_name))
        start = [match.start() for match in re.finditer(pattern, body)]
        if len(start) != 1:
            fail(f"register {register} is found {len(start)} times")
        close = body.find(");", start[0])
        instance = body[start[0]:close]
        connection = list(re.finditer(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), instance))
        if len(connection) != 1:
            fail(f"register {register} has {len(connection)} pins {pin}")

        port = cut_name(register)
        if port in ports:
            fail(f"port {port} exists already")
        ports.append(port)
        pin_span = connection[0].span(1)
        instance = instance[:pin_span[0]] + port + instance[pin_span[1]:]
        body = body[:start[0]] + instance + body[close:]
        added_lines.append(f" input {port};\n")

    first_line = body.find("\n")
    body = body[:first_line + 1] + "".join(added_lines) + body[first_line + 1:]
    return rebuild(text, top, header, ports, body, end)


def free_name(register, pin):
    return "free_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_") + "_" + pin


def new_registers(golden, candidate, top):
    """Output pins of the registers that only the candidate holds."""
    kept = set(register_outputs(golden[split_top(golden, top)[0].end():]))
    found = register_outputs(candidate[split_top(candidate, top)[0].end():])
    outputs = [(name, pin) for name, (_, pins) in found.items() if name not in kept for pin in pins]
    names = [free_name(name, pin) for name, pin in outputs]
    if len(set(names)) != len(names):
        fail("two new registers give the same input name")
    return outputs


def free_registers(text, top, outputs, remove):
    """Drive the output nets of the new registers from inputs.

    The candidate loses the registers, and the golden gets the same inputs
    unconnected. Any value of a new register is then allowed, so a compared
    point that reads one fails the proof.
    """
    header, ports, end = split_top(text, top)
    body = text[header.end():end]
    inputs = []
    assigns = []

    if remove:
        found = register_outputs(body)
        for name in sorted({name for name, pin in outputs}, key=lambda name: -found[name][0].start()):
            match = found[name][0]
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            for pin in found[name][1]:
                if pins[pin].strip():
                    assigns.append(f" assign {net_text(pins[pin])} = {free_name(name, pin)};")
            body = body[:match.start()] + "\n" + body[match.end():]

    for name, pin in outputs:
        port = free_name(name, pin)
        if port in ports:
            fail(f"port {port} exists already")
        ports.append(port)
        inputs.append(f" input {port};\n")
        if remove:
            print(f"eco netlists: new register {name} ({pin}) is read from input {port}")

    first_line = body.find("\n")
    body = body[:first_line + 1] + "".join(inputs) + body[first_line + 1:]
    body = body + "".join("\n" + line for line in sorted(assigns))
    return rebuild(text, top, header, ports, body, end)


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+)(\d+)")
MAP_COLUMNS = ["spare", "cell", "cluster", "x_um", "y_um", "role", "stands_for", "function"]


def read_cells(paths):
    """Input and output pins of every library cell, and whether its one
    output follows its one input (a buffer)."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in read(path).splitlines():
            line = line.strip()
            if cell is None:
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    cell_depth = depth
            elif pin is None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
                if match:
                    pin = cell.setdefault(match.group(1), {})
                    pin_depth = depth
            elif depth == pin_depth + 1:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    pin[match.group(1)] = match.group(2).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    kinds = {}
    for name, pins in cells.items():
        inputs = {pin for pin, data in pins.items() if data.get("direction") == "input"}
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        function = pins[outputs[0]].get("function") if len(outputs) == 1 else None
        follows = len(inputs) == 1 and function in inputs
        bare = (function or "").replace("(", "").replace(")", "")
        inverts = len(inputs) == 1 and bare in {f"!{pin}" for pin in inputs} | {f"{pin}'" for pin in inputs}
        kinds[name] = {"inputs": inputs, "outputs": outputs, "follows": follows, "inverts": inverts}
    return kinds


def read_map(path):
    """Used spares by instance name, from the change's map."""
    lines = [line for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != MAP_COLUMNS:
        fail(f"{path}: the header must read {','.join(MAP_COLUMNS)}")

    used = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(MAP_COLUMNS):
            fail(f"{path}: row {number} has {len(row)} fields")
        entry = dict(zip(MAP_COLUMNS, (field.strip() for field in row)))
        name = SPARE.fullmatch(entry["spare"])
        if not name or name.group(1) != entry["cluster"]:
            fail(f"{path}: {entry['spare']} is no spare of cluster {entry['cluster']}")
        if entry["role"] not in ("register", "gate"):
            fail(f"{path}: {entry['spare']} has role {entry['role']}, not register or gate")
        if not entry["stands_for"]:
            fail(f"{path}: {entry['spare']} stands for nothing")
        if entry["spare"] in used:
            fail(f"{path}: {entry['spare']} is listed twice")
        used[entry["spare"]] = entry

    registers = Counter(entry["stands_for"] for entry in used.values() if entry["role"] == "register")
    twice = sorted(name for name, count in registers.items() if count > 1)
    if twice:
        fail(f"{path}: more than one spare flop stands for {', '.join(twice)}")
    return used


def output_bits(body):
    bits = set()
    for found in re.finditer(r"^\s*output\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", body, flags=re.M):
        name = found.group(4).strip()
        if found.group(1):
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            bits.add(name)
    return bits


def register_name(register, golden):
    """Instance name for a spare flop that stands for a register: the
    golden's own name where it holds the register, else the RTL name with
    the suffix that most of the golden's registers carry ($_DFF_P_)."""
    names = [name for name in golden if name == register or name.startswith(register + "$")]
    if len(names) == 1:
        return names[0]
    suffixes = Counter(found.group(0) for found in (re.search(r"\$\w+$", name) for name in golden) if found)
    return register + (suffixes.most_common(1)[0][0] if suffixes else "")


def take_spares(text, top, cells, used, removed_ports, label, golden=None, quiet=False):
    """Delete every spare that the map does not name, with the scan path
    joined around each deleted spare flop, and rename the spare flops that
    stand for registers.

    A tie stays while a kept cell reads it. Any other load of a deleted
    spare means that the map misses a used spare, and the copy is refused.
    """
    header, ports, end = split_top(text, top)
    body = text[header.end():end]
    found = list(instances(body))
    by_name = {name: (match, pins) for match, name, pins in found}
    spares = {name for name in by_name if name.startswith("spare_")}

    def say(line):
        if not quiet:
            print(f"eco netlists: {line}")

    missing = sorted(set(used) - spares)
    if missing:
        fail(f"the map names {len(missing)} spares that the netlist lacks, such as {missing[0]}")
    for name in sorted(spares):
        cell = by_name[name][0].group(1)
        if cell not in cells:
            fail(f"spare {name} is a {cell}, which no library holds")
        if name in used and used[name]["cell"] != cell:
            fail(f"spare {name} is a {cell}, but the map gives {used[name]['cell']}")
        if name in used and used[name]["role"] == "register" and "CLK" not in cells[cell]["inputs"]:
            fail(f"spare {name} ({cell}) stands for register {used[name]['stands_for']}, but is no flop")
    if not spares:
        say("no spares in the netlist")
        return text

    def outputs(name):
        return cells.get(by_name[name][0].group(1), {}).get("outputs", [])

    loads = defaultdict(list)
    for match, name, pins in found:
        for pin, net in pins.items():
            if net and not net.startswith("{") and pin not in outputs(name):
                loads[net].append((name, pin))
    port_bits = output_bits(body)

    def removed_port(net):
        return net in removed_ports or net.split("[")[0] in removed_ports

    # An enabled clock gate of spare flops passes its clock while scan_en is
    # held at 0, so it is taken out and its flops join its clock net. The
    # checker would otherwise take its latch for a register without a pair.
    passed = {name for name in used if "GCLK" in by_name[name][1] and "CLK" in by_name[name][1]}

    # Ties keep their constant for the used spares.
    kept = set(used) - passed
    for name in spares - kept:
        if not cells[by_name[name][0].group(1)]["inputs"]:
            nets = [by_name[name][1].get(pin, "") for pin in outputs(name)]
            if any(load not in spares or load in used for net in nets for load, _ in loads[net]):
                kept.add(name)
    removed = spares - kept

    # A deleted flop's scan loads move to the net on its SCD, past any
    # deleted flops in front of it.
    flop_by_q = {by_name[name][1].get("Q"): name for name in removed if "SCD" in by_name[name][1]}

    def scan_source(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            source = by_name[name][1].get("SCD", "")
            if source not in flop_by_q:
                return source
            name = flop_by_q[source]
        return ""

    def scan_load(name, pin, depth=0):
        kind = cells.get(by_name[name][0].group(1))
        if kind is None or depth > 64:
            return False
        if pin == "SCD" and "SCD" in kind["inputs"]:
            return True
        # Repair puts buffers and inverter pairs on the scan path
        if not (kind["follows"] or kind["inverts"]):
            return False
        net = by_name[name][1].get(kind["outputs"][0], "")
        if not net or (net in port_bits and not removed_port(net)):
            return False
        return all(scan_load(load, load_pin, depth + 1) for load, load_pin in loads[net] if load not in removed)

    edits = {}
    floating = []
    for name in sorted(removed):
        pins = by_name[name][1]
        source = scan_source(name) if "SCD" in pins else ""
        for pin in outputs(name):
            net = pins.get(pin, "")
            if not net:
                continue
            users = [(load, load_pin) for load, load_pin in loads[net] if load not in removed]
            if net in port_bits and not removed_port(net):
                users.append(("port", net))
            for load, load_pin in users:
                if pin == "Q" and source and load != "port" and scan_load(load, load_pin):
                    edits[(load, load_pin)] = source
                elif name in passed and pin == "GCLK" and load in used and load_pin == "CLK":
                    edits[(load, load_pin)] = pins["CLK"]
                else:
                    floating.append(f"{name}/{pin} drives {load}/{load_pin} on net {net}")
    if floating:
        for line in floating:
            print(f"eco netlists: {line}")
        fail(f"in the {label}, spares that the map does not name drive the loads above, which would float")

    renamed = {}
    if golden is not None:
        golden_registers = register_outputs(golden[split_top(golden, top)[0].end():])
        for name in sorted(used):
            if used[name]["role"] == "register":
                renamed[name] = register_name(used[name]["stands_for"], golden_registers)
        clashes = sorted(set(renamed.values()) & (set(by_name) - set(renamed)))
        if clashes:
            fail(f"a spare flop cannot take the name {clashes[0]}, which the netlist uses already")

    # Nets that only deleted spares used lose their wires.
    referenced = set(port_bits)
    for name, (match, pins) in by_name.items():
        if name not in removed:
            referenced.update(edits.get((name, pin), net) for pin, net in pins.items())
    orphans = {net for name in removed for net in by_name[name][1].values()} - referenced

    parts = []
    position = 0
    for match, name, pins in found:
        parts.append(body[position:match.start()])
        position = match.end()
        if name in removed:
            if body.startswith("\n", position):
                position += 1
            continue
        statement = match.group(0)
        offset = match.start()
        for pin in sorted(pin for pin in pins if (name, pin) in edits):
            statement = re.sub(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin),
                               lambda found: found.group(1) + net_text(edits[(name, pin)]) + found.group(2),
                               statement, count=1)
        if name in renamed:
            start, stop = match.start(2) - offset, match.end(2) - offset
            statement = statement[:start] + escaped(renamed[name]) + statement[stop:]
        parts.append(statement)
    parts.append(body[position:])
    body = re.sub(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;\n",
                  lambda found: "" if found.group(1).strip() in orphans else found.group(0),
                  "".join(parts), flags=re.M)

    say(f"{len(removed)} spares taken out, {len(kept)} kept ({len(used) - len(passed)} in the map, "
        f"{len(kept) - len(used) + len(passed)} ties that they read)")
    for name in sorted(passed):
        say(f"enabled clock gate {name} taken out, its flops on {by_name[name][1]['CLK']}")
    say(f"{len(edits)} scan loads moved to the scan inputs of the spare flops taken out")
    for name in sorted(renamed):
        say(f"spare {name} stands for register {renamed[name]}")
    return text[:header.end()] + body + text[end:]


# ----------------------------------------------------------------------------
# Injected fault
# ----------------------------------------------------------------------------

def data_nets(body, prefixes, excluded, pin):
    """Nets on the data pin of registers whose name starts with a prefix."""
    nets = {}
    for match, name, pins in instances(body):
        if name not in excluded and name.startswith(tuple(prefixes)) and pins.get(pin):
            nets.setdefault(pins[pin], name)
    return nets


def inject_fault(text, top, prefixes, excluded, pin):
    """Swap the first two-input AND that feeds a register of the units to an OR.

    The cells are taken in netlist order and the units in the order given,
    so the same netlist always gives the same fault.
    """
    header, ports, end = split_top(text, top)
    body = text[header.end():end]
    excluded = {resolve(body, name) for name in excluded}
    cell = r"^(\s*)([A-Za-z0-9]+_)and2(_\d+)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);"
    gates = list(re.finditer(cell, body, flags=re.M))

    for prefix in prefixes:
        nets = data_nets(body, [prefix], excluded, pin)
        for gate in gates:
            output = dict(PIN.findall(gate.group(6))).get("X", "").strip()
            if output in nets:
                swapped = f"{gate.group(1)}{gate.group(2)}or2{gate.group(3)}{gate.group(4)}"
                body = body[:gate.start()] + swapped + body[gate.start(5):]
                print(f"eco netlists: {gate.group(5).strip()} (and2{gate.group(3)}) is now or2{gate.group(3)}, "
                      f"before {nets[output]}")
                return rebuild(text, top, header, ports, body, end)
    fail(f"no two-input AND feeds a register of {', '.join(prefixes)}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="netlist copies for the ECO equivalence proof")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare", help="remove ports and cut register inputs")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--top", required=True)
    prepare.add_argument("--remove-port", action="append", default=[], help="port, or one bit as name[n]")
    prepare.add_argument("--cut", action="append", default=[], help="register whose data pin is cut, by name")
    prepare.add_argument("--pin", default="D")
    pairing = prepare.add_mutually_exclusive_group()
    pairing.add_argument("--golden", help="free the registers that this golden netlist lacks")
    pairing.add_argument("--candidate", help="add the inputs for the new registers of this candidate")
    prepare.add_argument("--map", help="used spares of the candidate; every other spare is taken out")
    prepare.add_argument("--lib", action="append", default=[], help="Liberty file, for the cells' pins")

    fault = commands.add_parser("fault", help="copy with one AND gate swapped to an OR")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--top", required=True)
    fault.add_argument("--unit", action="append", required=True, help="instance name prefix, in order of choice")
    fault.add_argument("--exclude", action="append", default=[], help="register left alone, by name")
    fault.add_argument("--pin", default="D")

    args = parser.parse_args()
    text = read(args.netlist)

    if args.command == "prepare":
        golden = read(args.golden) if args.golden else None
        candidate = read(args.candidate) if args.candidate else None

        # The map describes the candidate. The golden is a release whose
        # spares are all free, so it loses them all.
        if args.map:
            if not args.lib:
                fail("--map needs the libraries (--lib)")
            if not (golden or candidate):
                fail("--map needs --golden or --candidate")
            cells = read_cells(args.lib)
            used = read_map(args.map)
            removed = set(args.remove_port)
            if golden:
                golden = take_spares(golden, args.top, cells, {}, removed, "golden", quiet=True)
                text = take_spares(text, args.top, cells, used, removed, "candidate", golden)
            else:
                text = take_spares(text, args.top, cells, {}, removed, "golden")
                candidate = take_spares(candidate, args.top, cells, used, removed, "candidate", text, quiet=True)

        text = remove_ports(text, args.top, args.remove_port)
        text = cut_registers(text, args.top, args.cut, args.pin)
        if golden:
            text = free_registers(text, args.top, new_registers(golden, text, args.top), True)
        if candidate:
            text = free_registers(text, args.top, new_registers(text, candidate, args.top), False)
    else:
        text = inject_fault(text, args.top, args.unit, set(args.exclude), args.pin)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
