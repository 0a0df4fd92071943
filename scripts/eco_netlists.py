#!/usr/bin/env python3
# ============================================================================
# eco_netlists.py
# Netlist copies for the ECO equivalence proof
# ============================================================================

import argparse
import re
import sys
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
        text = remove_ports(text, args.top, args.remove_port)
        text = cut_registers(text, args.top, args.cut, args.pin)
        if args.golden:
            text = free_registers(text, args.top, new_registers(read(args.golden), text, args.top), True)
        if args.candidate:
            text = free_registers(text, args.top, new_registers(text, read(args.candidate), args.top), False)
    else:
        text = inject_fault(text, args.top, args.unit, set(args.exclude), args.pin)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
