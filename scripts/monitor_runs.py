#!/usr/bin/env python3
# ============================================================================
# monitor_runs.py
# Testbench runs with the activity monitor bound
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

MONITOR_FILES = [
    "tb/monitor/fme_monitor_pkg.sv",
    "tb/monitor/fme_gate_table.sv",
    "tb/monitor/fme_monitor.sv",
    "tb/monitor/fme_rules.sv",
]


def fail(message):
    sys.exit(f"monitor runs: {message}")


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


LANE_DEFAULT = re.compile(r"parameter int SATD_LANES = \d+")


def lane_copy(files, lanes, folder):
    """Copy the RTL with every SATD_LANES default set to lanes; fail if none is found."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = 0
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        text, count = LANE_DEFAULT.subn(f"parameter int SATD_LANES = {lanes}", text)
        changed += count
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if not changed:
        fail("no SATD_LANES default found in the RTL")
    return copies


def main():
    parser = argparse.ArgumentParser(description="run the design's testbench runs with the monitor bound")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design's")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE --top TOP +ARGS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs; default: every run of the design")
    parser.add_argument("--report", help="file for the MONITOR lines of the workload run")
    parser.add_argument("--lanes", type=int,
                        help="SATD lane count, set as the RTL's default in a scratch copy, since the bench "
                             "does not override parameters")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        fail(f"{args.design} is missing")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench") or fail("the design has no bench")
    period = design["clocks"][0]["period_ns"]
    rtl = args.rtl if args.rtl else design["files"]
    if args.lanes is not None:
        rtl = lane_copy(rtl, args.lanes, os.path.join(args.work, f"rtl_lanes{args.lanes}"))
    files = rtl + bench["files"] + MONITOR_FILES + args.models
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    runs = args.runs if args.runs else bench["plusargs"]
    failed = []
    worst_by_run = {}
    workload_lines = None
    for plusargs in runs:
        name = run_name(plusargs)
        log_path = os.path.join(args.work, f"{name}.log")
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", bench["top"]] \
            + plusargs.split() + [f"+period_ns={period}"]
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            lines = log.read().splitlines()

        broken = [line for line in lines if "MONITOR rule" in line]
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        counted = [line for line in lines if line.startswith("MONITOR run ")]
        latency = [line for line in lines if line.startswith("MONITOR latency ")]
        reasons = []
        notes = []
        if status != 0:
            reasons.append(f"exit {status}")
        if not passed:
            reasons.append("no BENCH PASS")
        if broken:
            reasons.append(f"{len(broken)} rule errors, first: {broken[0].strip()}")
        if not counted:
            reasons.append("no MONITOR run line")
        else:
            unknown = re.search(r"\bunknown (\d+)", counted[-1])
            if not unknown:
                reasons.append("unparsed MONITOR run line")
            elif int(unknown.group(1)) and args.lanes is not None:
                notes.append(f"{unknown.group(1)} clock gates not in the register table, which is the "
                             "synthesized netlist's; not judged in a run at another lane count")
            elif int(unknown.group(1)):
                reasons.append(f"{unknown.group(1)} clock gates missing from the register table (make gate-table)")
        worst = None
        if not latency:
            reasons.append("no MONITOR latency line")
        else:
            found = re.fullmatch(r"MONITOR latency read_to_cost_worst (\d+)", latency[-1].strip())
            if not found:
                reasons.append("unparsed MONITOR latency line")
            else:
                worst = int(found.group(1))
                worst_by_run[plusargs] = worst
        verdict = "PASS" if not reasons else "FAIL"
        shown = "" if worst is None else f"  read-to-cost worst {worst} cycles"
        print(f"{verdict}  {plusargs}{shown}" + ("" if not reasons else "  (" + "; ".join(reasons) + ")"))
        for note in notes:
            print(f"      note: {note}")
        if reasons:
            failed.append(plusargs)
        if "test=workload" in plusargs.split() or plusargs.startswith("+test=workload"):
            workload_lines = [line for line in lines if line.startswith("MONITOR ")]

    if args.report:
        if workload_lines is None:
            fail("no workload run among the runs, so no report")
        with open(args.report, "w") as handle:
            handle.write("\n".join(workload_lines) + "\n")
        for line in workload_lines:
            if line.startswith("MONITOR sram") or line.startswith("MONITOR run"):
                print(line)

    if worst_by_run:
        print(f"read-to-cost latency: worst {max(worst_by_run.values())} cycles over {len(worst_by_run)} runs")
    if failed:
        fail(f"{len(failed)} of {len(runs)} runs failed")
    print(f"monitor runs: {len(runs)} of {len(runs)} runs passed with every rule kept")


if __name__ == "__main__":
    main()
