#!/usr/bin/env python3
# ============================================================================
# eco_equiv_job.py
# Job file for the ECO netlist against the release netlist
# ============================================================================

import argparse
import sys
from pathlib import Path


def pairs(items):
    return ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--golden", required=True, help="relative to the folder")
    parser.add_argument("--candidate", required=True, help="relative to the folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    for name in [args.golden, args.candidate]:
        if not (folder / name).is_file():
            sys.exit(f"eco equiv job: no netlist {folder / name}")
    for lib in args.lib:
        if not Path(lib).is_file():
            sys.exit(f"eco equiv job: no library {lib}")

    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)

    job = f"""input_paths:
  - '{args.golden}'
  - '{args.candidate}'
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
registers: paired
mode: strict
clock: [{clocks}]
control_rule: off
constants: {{{pairs(args.hold)}}}
no_guess: true
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: 'equiv.json'
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
