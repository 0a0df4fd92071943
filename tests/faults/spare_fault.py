#!/usr/bin/env python3
# ============================================================================
# spare_fault.py
# Netlist copy with a spare gate driving a register
# ============================================================================

import argparse
import re
import sys

ESCAPED = r"\\\S+\s"
STATEMENT = re.compile(r"(?:%s|[^;\\])*;" % ESCAPED)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(%s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$" % ESCAPED, re.S)


def fail(text):
    print(f"spare fault: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def liberty_cells(path):
    """Output pins of every cell, and the cells with an ff group."""
    outputs = {}
    registers = set()
    cell = pin = None
    for line in read(path).splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            outputs.setdefault(cell, [])
            continue
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        elif re.match(r'ff\s*\(', line) and cell:
            registers.add(cell)
        elif re.match(r'direction\s*:\s*"?output', line) and cell and pin:
            outputs[cell].append(pin)
    if not outputs:
        fail(f"no cell in {path}")
    return outputs, registers


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="fme")
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clues", required=True, help="file for the names that the proof must report")
parser.add_argument("--spare", help="spare gate, by default the first spare nand")
parser.add_argument("--register", help="register, by default the first one by name")
args = parser.parse_args()

outputs, registers = liberty_cells(args.liberty)
text = read(args.netlist)
match = re.search(r"\bmodule\s+%s\b" % re.escape(args.top), text)
if not match:
    fail(f"{args.netlist} has no module {args.top}")
start = match.start()
end = text.find("endmodule", start)
if end < 0:
    fail(f"module {args.top} has no end in {args.netlist}")

# ----------------------------------------------------------------------------
# Spare and register
# ----------------------------------------------------------------------------

instances = {}
for found in STATEMENT.finditer(text, start, end):
    parsed = INSTANCE.match(found.group(0))
    if parsed and parsed.group(1) not in ("module", "assign", "wire", "input", "output", "inout"):
        instances[parsed.group(2).strip()] = (parsed.group(1), found.start(), found.end(), found.group(0))
if not instances:
    fail(f"{args.netlist} has no instance in {args.top}")

spare = args.spare or next((name for name in sorted(instances) if re.fullmatch(r"spare_\w+_nand\d+", name)), None)
if spare not in instances:
    fail(f"no spare gate {spare or 'spare_*_nand*'} in {args.netlist}")
spare_cell = instances[spare][0]
if spare_cell in registers or len(outputs.get(spare_cell, [])) != 1:
    fail(f"{spare} is a {spare_cell}, not a gate with one output")
spare_pin = outputs[spare_cell][0]
if re.search(r"\.%s\s*\(" % spare_pin, instances[spare][3]):
    fail(f"{spare}/{spare_pin} is not open")


def data_net(statement):
    found = re.search(r"\.D\s*\(\s*((?:%s|[^()\\])*?)\s*\)" % ESCAPED, statement)
    return found.group(1).strip() if found else ""


def compared(name):
    cell, _, _, statement = instances[name]
    net = data_net(statement)
    return cell in registers and not name.startswith("spare_") and net and "'" not in net


register = args.register or next((name for name in sorted(instances) if compared(name)), None)
if register not in instances or not compared(register):
    fail(f"no compared register {register or ''} with a D net in {args.netlist}")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# The spare's output gets a net of its own, and the register's D pin moves
# from its real driver to that net.
net = f"{spare}_{spare_pin.lower()}"
_, spare_start, spare_end, spare_statement = instances[spare]
_, register_start, register_end, register_statement = instances[register]
old_net = data_net(register_statement)
spare_statement = re.sub(r"\)\s*;\s*$", f",\n    .{spare_pin}({net}));", spare_statement.rstrip())
register_statement = re.sub(r"(\.D\s*\()\s*((?:%s|[^()\\])*?)\s*\)" % ESCAPED, lambda found: f"{found.group(1)}{net})",
                            register_statement, count=1)

declared = min(item[1] for item in instances.values())
edits = sorted([(spare_start, spare_end, spare_statement), (register_start, register_end, register_statement),
                (declared, declared, f"\n wire {net};")], reverse=True)
copy = text
for low, high, replacement in edits:
    copy = copy[:low] + replacement + copy[high:]

with open(args.out, "w") as file:
    file.write(copy)
# The proof's log gives escaped names without their backslash.
with open(args.clues, "w") as file:
    file.write(net + "\n" + register.lstrip("\\") + "\n")
print(f"spare fault: {spare}/{spare_pin} drives {register}/D on net {net}, in place of {old_net}")
print(f"spare fault: copy in {args.out}")
