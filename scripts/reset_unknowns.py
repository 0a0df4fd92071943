# ============================================================================
# reset_unknowns.py
# Four-state reset run on the RTL or a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys


def fail(text):
    print(f"reset unknowns: FAIL {args.label}: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="rtl or netlist")
parser.add_argument("--sources", nargs="+", required=True, help="models, then the design")
parser.add_argument("--bench", required=True)
parser.add_argument("--top", default="fme_reset_tb")
parser.add_argument("--simulator", required=True, help="command that takes -f FILE --top TOP")
parser.add_argument("--work", required=True)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
file_list = os.path.join(args.work, f"{args.label}.f")
with open(file_list, "w") as file:
    for path in args.sources + [args.bench]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        file.write(os.path.abspath(path) + "\n")

log_path = os.path.join(args.work, f"{args.label}.log")
command = shlex.split(args.simulator) + ["-f", file_list, "--top", args.top]
with open(log_path, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
with open(log_path) as log:
    text = log.read()

for line in text.splitlines():
    if " after reset" in line and "unknown control outputs" not in line:
        print(f"reset unknowns: {args.label}: {line.strip()}")

match = re.search(r'reset check: (\d+) core samples, (\d+) fabric samples, (\d+) unknown', text)
if not match or "reset bench done" not in text:
    fail(f"the bench did not reach its end (exit {status}); see {log_path}")
core, fabric, unknowns = (int(value) for value in match.groups())
print(f"reset unknowns: {args.label}: {core} core and {fabric} fabric samples, {unknowns} unknown")
if core == 0 or fabric == 0:
    fail("no sample was taken")
if unknowns or status != 0:
    fail(f"{unknowns} unknown outputs, exit {status}; see {log_path}")
print(f"reset unknowns: {args.label}: PASS")
