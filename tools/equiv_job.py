#!/usr/bin/env python3
# ============================================================================
# equiv_job.py
# Job file and netlist copy without scan outputs or spares
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ESCAPED = r"\\\S+\s"
STATEMENT = re.compile(r"(?:%s|[^;\\])*;" % ESCAPED)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(%s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$" % ESCAPED, re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:%s|[^()\\])*?)\s*\)" % ESCAPED)
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+?)\d+$")


def strip_ports(text, ports):
    """Turn output ports of the top module into inner wires."""
    for port in ports:
        name = re.escape(port)
        text = re.sub(r"([(,])\s*%s\s*(?=[,)])" % name, r"\1", text, count=1)
        text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", text,
                      count=1, flags=re.M)
    text = re.sub(r"\(\s*,", "(", text, count=1)
    text = re.sub(r",\s*,", ",", text)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
    return text


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def read_cells(paths):
    """Input and output pins of every cell, and whether its output follows its only input."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), {})
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
                if match:
                    pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                    pin_depth = depth
            elif pin is not None and depth == pin_depth + 1:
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
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        follows = len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"] == inputs[0]
        kinds[name] = {"inputs": inputs, "outputs": outputs, "follows": follows}
    return kinds


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def net_key(text):
    return text.strip()


def net_text(key):
    return key + " " if key.startswith("\\") else key


def remove_spares(text, top, cells, removed_ports):
    """Delete every spare_* instance, and join the scan path around each spare flop."""
    match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not match:
        sys.exit(f"equiv job: no module {top} in the netlist")
    start = match.start()
    end = text.find("endmodule", start)
    if end < 0:
        sys.exit(f"equiv job: module {top} has no end")
    body = text[start:end]

    # Statements of the top module
    statements = []
    outputs = set()
    assigned = defaultdict(list)
    for found in STATEMENT.finditer(body):
        statement = found.group(0)
        head = statement.split(None, 1)[0] if statement.strip() else ""
        instance = None
        if head == "output":
            declared = re.match(r"\s*output\s*(\[(\d+):(\d+)\])?\s*(%s|\w+)\s*;" % ESCAPED, statement)
            if not declared:
                sys.exit(f"equiv job: cannot read port: {statement.strip()[:100]}")
            if declared.group(1):
                low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                outputs.update(f"{net_key(declared.group(4))}[{bit}]" for bit in range(low, high + 1))
            else:
                outputs.add(net_key(declared.group(4)))
        elif head == "assign":
            sides = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", statement, re.S)
            if not sides:
                sys.exit(f"equiv job: cannot read assignment: {statement.strip()[:100]}")
            assigned[net_key(sides.group(2))].append(net_key(sides.group(1)))
        elif head not in ("module", "input", "inout", "wire", ""):
            parsed = INSTANCE.match(statement)
            if not parsed:
                sys.exit(f"equiv job: cannot read statement: {statement.strip()[:100]}")
            offset = parsed.start(3)
            pins = {pin.group(1): (net_key(pin.group(2)), offset + pin.start(2), offset + pin.end(2))
                    for pin in PIN.finditer(parsed.group(3))}
            instance = {"cell": parsed.group(1), "name": net_key(parsed.group(2)), "pins": pins}
        statements.append((found.start(), found.end(), statement, head, instance))
    tail = body[statements[-1][1]:] if statements else body

    instances = [item[4] for item in statements if item[4]]
    spares = {item["name"]: item for item in instances if item["name"].startswith("spare_")}
    if not spares:
        print("spares: none in the netlist")
        return text
    for spare in spares.values():
        if spare["cell"] not in cells:
            sys.exit(f"equiv job: spare {spare['name']} is a {spare['cell']}, which no library holds")

    # Drivers and loads of every net
    loads = defaultdict(list)
    drivers = {}
    for instance in instances:
        kind = cells.get(instance["cell"])
        for pin, (net, _, _) in instance["pins"].items():
            if not net or net.startswith("{") or "'" in net:
                continue
            if kind and pin in kind["outputs"]:
                drivers[net] = instance
            else:
                loads[net].append((instance, pin))
    for net, targets in assigned.items():
        for target in targets:
            loads[net].append(({"name": f"assign {target}", "cell": None, "pins": {}}, "="))

    def is_flop(instance):
        return "SCD" in cells[instance["cell"]]["inputs"] and "Q" in instance["pins"]

    # A spare flop's Q net hands over to the net on its SCD, through any
    # spare flops in front of it.
    def scan_source(flop):
        seen = set()
        while flop["name"] not in seen:
            seen.add(flop["name"])
            source = flop["pins"].get("SCD", ("",))[0]
            before = drivers.get(source)
            if not source or before is None or before["name"] not in spares or not is_flop(before):
                return source
            flop = before
        return ""

    # Scan inputs, removed ports, and buffers that lead to nothing else
    def scan_load(instance, pin, depth=0):
        kind = cells.get(instance["cell"])
        if kind is None or depth > 64:
            return False
        if pin == "SCD" and "SCD" in kind["inputs"]:
            return True
        if not kind["follows"]:
            return False
        output = instance["pins"].get(kind["outputs"][0], ("",))[0]
        if not output or (output in outputs and output.split("[")[0] not in removed_ports):
            return False
        return all(scan_load(load, name, depth + 1) for load, name in loads[output]
                   if load["name"] not in spares)

    edits = {}
    counts = Counter()
    bypassed = 0
    functional = 0
    for spare in sorted(spares.values(), key=lambda item: item["name"]):
        kind = SPARE.match(spare["name"])
        counts[kind.group(2) if kind else spare["cell"]] += 1
        source = scan_source(spare) if is_flop(spare) else ""
        for pin in cells[spare["cell"]]["outputs"]:
            net = spare["pins"].get(pin, ("",))[0]
            if not net:
                continue
            users = [(instance, load) for instance, load in loads[net] if instance["name"] not in spares]
            if net in outputs and net.split("[")[0] not in removed_ports:
                users.append(({"name": "port", "cell": None}, net))
            for instance, load in users:
                if pin == "Q" and source and scan_load(instance, load):
                    edits[(instance["name"], load)] = source
                    bypassed += 1
                else:
                    functional += 1
                    print(f"spares: FUNCTIONAL LOAD {spare['name']}/{pin} drives {instance['name']}/{load} "
                          f"on net {net}, which is left undriven")

    # Nets that only spares used lose their wires.
    referenced = set()
    for instance in instances:
        if instance["name"] in spares:
            continue
        for pin, (net, _, _) in instance["pins"].items():
            referenced.add(edits.get((instance["name"], pin), net))
    referenced.update(assigned)
    referenced.update(target for targets in assigned.values() for target in targets)
    orphans = set()
    for spare in spares.values():
        orphans.update(net for net, _, _ in spare["pins"].values() if net not in referenced)

    # Copy without the spares
    parts = [text[:start]]
    position = 0
    for begin, finish, statement, head, instance in statements:
        parts.append(body[position:begin])
        position = finish
        if instance and instance["name"] in spares:
            continue
        if head == "wire" and net_key(statement.strip()[4:-1]) in orphans:
            continue
        if instance:
            changes = [(instance["pins"][pin], edits[(instance["name"], pin)])
                       for pin in instance["pins"] if (instance["name"], pin) in edits]
            for (_, low, high), new in sorted(changes, key=lambda change: -change[0][1]):
                statement = statement[:low] + net_text(new) + statement[high:]
        parts.append(statement)
    parts.append(tail)
    parts.append(text[end:])

    print(f"spares: {len(spares)} taken out of the copy")
    for kind, count in sorted(counts.items()):
        print(f"  {kind:<10} {count:5d}")
    print(f"spares: {bypassed} scan loads moved from spare flops to their scan inputs, "
          f"{functional} other loads left undriven")
    return "".join(parts)


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--registers", choices=["paired", "free"], default="paired")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Spare flops have no partner in the RTL, so every spare leaves the copy.
    # A spare flop's Q loads on the scan path move to its SCD net, which
    # keeps the chain whole. Any other load of a spare keeps its net, now
    # without a driver, so that the proof cannot pass on it.
    text = Path(args.netlist).read_text()
    text = remove_spares(text, args.top, read_cells(args.lib), set(args.remove_port))

    # The scan outputs only exist after the stitch, so they come off both sides.
    text = strip_ports(text, args.remove_port)
    (inputs / "net.v").write_text(text)

    constants = ", ".join(f"{name.split('=')[0]}: {name.split('=')[1]}" for name in args.hold)
    resets = ", ".join(f"{name.split('=')[0]}: {name.split('=')[1]}" for name in args.reset)
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    reference = Path(args.reference).resolve()
    stages = Path(args.stages).resolve()
    # Paired registers are compared from the first frame, so the reset and
    # its mode only go into a job with free registers.
    if args.registers == "paired":
        claim = "registers: paired\n"
    else:
        claim = f"mode: replace\nreset: {{{resets}}}\nreset_cycles: {args.reset_cycles}\n"

    job = f"""input_paths:
  - ['{reference}', '{reference}.boxes']
  - ['in/net.v', '{reference}.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
{claim}golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
hints: ['{stages}']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'equiv.json'
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
