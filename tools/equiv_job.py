#!/usr/bin/env python3
# ============================================================================
# equiv_job.py
# Job file and scan-free netlist copy for equivalence
# ============================================================================

import argparse
import re
from pathlib import Path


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

    # The scan outputs only exist after the stitch, so they come off both sides.
    text = Path(args.netlist).read_text()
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
