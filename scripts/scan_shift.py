# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CHAINS = 8


def fail(text):
    print(f"scan shift: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Pins, directions and functions of every cell, and whether it has an ff group."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in read(path).splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match and cell is None:
            cell = cells.setdefault(match.group(1), {"pins": {}, "ff": False})
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', line)
            if match and pin is None:
                pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                pin_depth = depth
            elif re.match(r'ff\s*\(', line):
                cell["ff"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        fail(f"no cell in {path}")
    return cells


def classify(cells):
    """Buffers and inverters as (input, output, inverts), and the scan flops."""
    through = {}
    scan_flops = set()
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if cell["ff"] and "SCD" in inputs and "SCE" in inputs:
            scan_flops.add(name)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
            if function == inputs[0]:
                through[name] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
                through[name] = (inputs[0], outputs[0], True)
    return through, scan_flops


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    text = read(path)
    text = re.sub(r'//[^\n]*', '', text)
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1).split(";", 1)[1]

    instances = {}
    aliases = []
    ports = {"input": set(), "output": set()}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r'(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(' + IDENTIFIER + ')$', statement)
            if not match:
                fail(f"cannot read port declaration: {statement[:80]}")
            name = net_name(match.group(4))
            if match.group(2) is None:
                ports[match.group(1)].add(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].add(f"{name}[{bit}]")
        elif head in ("wire", "module", "inout"):
            continue
        elif head == "assign":
            match = re.match(r'assign\s+(' + IDENTIFIER + r')\s*=\s*(' + IDENTIFIER + r'|1\'b[01])$', statement)
            if not match:
                fail(f"cannot read assignment: {statement[:80]}")
            aliases.append((net_name(match.group(2)), net_name(match.group(1))))
        else:
            match = re.match(r'([\w$]+)\s+(' + IDENTIFIER + r')\s*\((.*)\)$', statement, re.S)
            if not match:
                fail(f"cannot read statement: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)):
                # A bus pin takes a concatenation, most significant bit first.
                concatenation = re.fullmatch(r'\s*\{(.*)\}\s*', net, re.S)
                bits = concatenation.group(1).split(",") if concatenation else [net]
                for position, bit in enumerate(bits):
                    if not re.fullmatch(r'\s*(' + IDENTIFIER + r'|1\'b[01])?\s*', bit + " "):
                        fail(f"cannot read pin {pin} of {match.group(2).strip()}: {bit.strip()}")
                    name = f"{pin}[{len(bits) - 1 - position}]" if concatenation else pin
                    if bit.strip():
                        pins[name] = net_name(bit)
            instances[net_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} has no instance in {top}")
    return instances, aliases, ports


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(instances, aliases, ports, through, scan_flops):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    forward = defaultdict(list)
    for source, target in aliases:
        forward[source].append(target)

    def next_stops(net):
        """Scan inputs and scan_out ports reached through buffers, inverters and assignments."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r'scan_out\[\d+\]', net) and net in ports["output"]:
                stops.append(("port", net, inverted))
            for target in forward[net]:
                pending.append((target, inverted))
            for name, cell, pin in loads[net]:
                if cell in scan_flops and pin == "SCD":
                    stops.append(("flop", name, inverted))
                elif cell in through and pin == through[cell][0]:
                    output = instances[name][1].get(through[cell][1])
                    if output:
                        pending.append((output, inverted != through[cell][2]))
        return stops

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in ports["input"]:
            fail(f"the netlist has no port {port}")
        flops = []
        inversions = 0
        net = port
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(stop[1] for stop in stops) or "nothing"
                fail(f"chain {index} forks or ends after {where}: it reaches {found}")
            kind, name, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                fail(f"chain {index} reaches {name} a second time")
            on_chain.add(name)
            flops.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                fail(f"scan flop {name} has no Q net")
        if not flops:
            fail(f"chain {index} holds no flop")
        chains.append({"flops": flops, "inversions": inversions})

    total = sum(1 for cell, _ in instances.values() if cell in scan_flops)
    missed = sorted(name for name, (cell, _) in instances.items() if cell in scan_flops and name not in on_chain)
    return chains, total, missed


def clocks_of(chain, instances):
    return sorted({instances[name][1].get("CLK", "") for name in chain["flops"]})


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

def write_table(path, chains, netlist, run, layout):
    header = ("Chain", "Input", "Output", "Flops", "Spare flops")
    rows = []
    for index, chain in enumerate(chains):
        spares = sum(1 for name in chain["flops"] if name.startswith("spare_"))
        rows.append((str(index), f"``scan_in[{index}]``", f"``scan_out[{index}]``",
                     f"{len(chain['flops']):,}", f"{spares:,}"))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    table += [" ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    total = sum(len(chain["flops"]) for chain in chains)
    name = os.path.basename(path)
    text = [
        "..",
        "   " + "=" * 75,
        f"   {name}",
        f"   Generated scan chain table of {layout}",
        "   " + "=" * 75,
        "",
        f".. Generated by scripts/scan_shift.py from {netlist}",
        f"   (run {run}). Edit the generator, not this file.",
        "",
        f"The chains of {layout} below are traced through the final netlist of run",
        f"{run} by ``scripts/scan_shift.py``. They hold {total:,} flops, spare",
        "flops included, and a tester shifts each chain for its own length.",
        "",
    ] + table
    with open(path, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"scan shift: chain table written to {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fme")
parser.add_argument("--liberty", required=True)
parser.add_argument("--bench", required=True, help="shift testbench")
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--simulator", required=True, help="command that takes -f FILE --top TOP")
parser.add_argument("--work", required=True)
parser.add_argument("--trace-only", action="store_true")
parser.add_argument("--table", help="chain table to write, in reStructuredText")
parser.add_argument("--run", default="", help="run named in the table")
parser.add_argument("--layout", default="fme", help="layout named in the table")
args = parser.parse_args()

cells = read_liberty(args.liberty)
through, scan_flops = classify(cells)
if not scan_flops:
    fail(f"no scan flop in {args.liberty}")
instances, aliases, ports = read_netlist(args.netlist, args.top)
chains, total, missed = trace(instances, aliases, ports, through, scan_flops)

print(f"scan shift: {args.netlist}, {total} scan flops")
print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first / last")
for index, chain in enumerate(chains):
    print(f"{index:>5} {len(chain['flops']):>6} {chain['inversions']:>8}  "
          f"{chain['flops'][0]} / {chain['flops'][-1]}")
if missed:
    fail(f"{len(missed)} scan flops are on no chain, {missed[0]} first")

if args.table:
    write_table(args.table, chains, args.netlist, args.run, args.layout)

if args.trace_only:
    sys.exit(0)

# Simulation
os.makedirs(args.work, exist_ok=True)
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as file:
    for path in args.models + [args.netlist, args.bench]:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        file.write(os.path.abspath(path) + "\n")
lengths = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
command = shlex.split(args.simulator) + ["-f", file_list, "--top", "fme_scan_tb"] + lengths
log_path = os.path.join(args.work, "scan_shift.log")
with open(log_path, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

# Every chain must report, and the bench must reach its end.
results = {}
for line in read(log_path).splitlines():
    match = re.match(r'\s*chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) mismatches', line)
    if match:
        results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    if "mismatch" in line and "chain" in line and not match:
        print(line)
finished = "scan shift bench done" in read(log_path)

faults = 0
for index, chain in enumerate(chains):
    if index not in results:
        print(f"scan shift: chain {index} has no result in {log_path}")
        faults += 1
        continue
    flops, checked, mismatches = results[index]
    print(f"scan shift: chain {index}: {flops} flops, {checked} bits checked, {mismatches} mismatches")
    if flops != len(chain["flops"]) or checked == 0 or mismatches:
        faults += 1
if status != 0 or not finished:
    fail(f"the simulator exited with {status}{'' if finished else ' before the end of the bench'}; see {log_path}")
if faults:
    fail(f"{faults} chains failed; see {log_path}")
print(f"scan shift: PASS, {CHAINS} chains, {total} flops")
