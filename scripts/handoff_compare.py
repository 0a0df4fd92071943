#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py
# Hand-off timing read-back against the flat block
# ============================================================================

import argparse
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"handoff_compare: {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} does not exist")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: expected {columns} fields, found {len(fields)}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


# ----------------------------------------------------------------------------
# Timing model against the flat block
# ----------------------------------------------------------------------------

def arc_counts(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    counts = {"setup": 0, "hold": 0, "clock-to-output": 0}
    for kind in re.findall(r"timing_type\s*:\s*\"?(\w+)", path.read_text()):
        if kind.startswith("setup_"):
            counts["setup"] += 1
        elif kind.startswith("hold_"):
            counts["hold"] += 1
        elif kind in ("rising_edge", "falling_edge"):
            counts["clock-to-output"] += 1
    return counts


def exception_ports(path):
    # A model cannot carry a path exception that ends inside the block.
    if not path.is_file():
        fail(f"{path} does not exist")
    ports = set()
    for line in path.read_text().splitlines():
        if re.match(r"\s*set_max_delay\b", line):
            for group in re.findall(r"-from \[get_ports \{?([^\]}]+)\}?\]", line):
                ports.update(group.split())
    return ports


def compare_ports(arguments):
    failed = False
    skipped = exception_ports(arguments.sdc)
    print(f"not compared, bounded by set_max_delay: {' '.join(sorted(skipped)) or 'none'}")
    for corner in arguments.corners:
        counts = arc_counts(arguments.lib_dir / f"fme_{corner}.lib")
        if not all(counts.values()):
            print(f"{corner}: the model lacks some kind of arc: {counts}")
            failed = True

        flat = {(port, side): (direction, float(slack)) for port, direction, side, slack
                in read_table(arguments.folder / f"ports_flat_{corner}.tsv", 4) if port not in skipped}
        model = {(port, side): (direction, float(slack)) for port, direction, side, slack
                 in read_table(arguments.folder / f"ports_model_{corner}.tsv", 4) if port not in skipped}

        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        worst = (0.0, None)
        misses = []
        for key in sorted(set(flat) & set(model)):
            difference = model[key][1] - flat[key][1]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > arguments.tolerance:
                misses.append((key, flat[key][1], model[key][1]))

        shared = len(set(flat) & set(model))
        print(f"{corner}: {counts['setup']} setup, {counts['hold']} hold, "
              f"{counts['clock-to-output']} clock-to-output arcs; "
              f"{shared} port slacks compared, largest difference "
              f"{worst[0] * 1000:+.1f} ps at {worst[1][0] if worst[1] else '-'} "
              f"{worst[1][1] if worst[1] else ''}")
        for key in only_flat:
            print(f"{corner}: {key[0]} {key[1]} is timed flat ({flat[key][1]:.4f} ns) but not by the model")
        for key in only_model:
            print(f"{corner}: {key[0]} {key[1]} is timed by the model ({model[key][1]:.4f} ns) but not flat")
        for key, flat_slack, model_slack in misses:
            print(f"{corner}: {key[0]} {key[1]} flat {flat_slack:.4f} ns, model {model_slack:.4f} ns")
        if misses or only_flat or only_model or shared == 0:
            failed = True

    if failed:
        fail(f"the timing models differ from the flat block by more than {arguments.tolerance * 1000:.0f} ps")
    print(f"timing models agree with the flat block within {arguments.tolerance * 1000:.0f} ps")


# ----------------------------------------------------------------------------
# Hand-off SDC against the sign-off
# ----------------------------------------------------------------------------

def compare_slacks(arguments):
    if not arguments.report.is_file():
        fail(f"{arguments.report} does not exist")
    figures = json.loads(arguments.report.read_text()).get("figures")
    if not figures:
        fail(f"{arguments.report} has no figures")

    failed = False
    width = max(len(mode) for mode in arguments.modes + ["mode"])
    print(f"{'mode':{width}} {'corner':6} {'check':6} {'sign-off':>10} {'hand-off':>10} {'difference':>11}  endpoint")
    for mode in arguments.modes:
        for corner in arguments.corners:
            rows = read_table(arguments.folder / f"slack_{mode}_{corner}.txt", 3)
            found = {label: (float(slack), endpoint) for label, slack, endpoint in rows}
            for label in ("setup", "hold"):
                keys = [key for key in figures
                        if re.fullmatch(rf"{label}_slack_{mode}_{corner}_\w+_ns", key)]
                if len(keys) != 1:
                    fail(f"no single figure {label}_slack_{mode}_{corner}_*_ns in {arguments.report}")
                if label not in found:
                    fail(f"slack_{mode}_{corner}.txt has no {label} slack")
                signoff = float(figures[keys[0]])
                handoff, endpoint = found[label]
                difference = handoff - signoff
                mark = "" if abs(difference) <= arguments.tolerance else "  MISS"
                failed |= bool(mark)
                print(f"{mode:{width}} {corner:6} {label:6} {signoff:10.4f} {handoff:10.4f} "
                      f"{difference * 1000:+9.1f} ps  {endpoint}{mark}")

    if failed:
        fail(f"a slack differs from the sign-off's by more than {arguments.tolerance * 1000:.0f} ps")
    print(f"hand-off slacks equal the sign-off's within {arguments.tolerance * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports")
    ports.add_argument("--folder", required=True, type=pathlib.Path)
    ports.add_argument("--lib-dir", required=True, type=pathlib.Path)
    ports.add_argument("--corners", required=True, nargs="+")
    ports.add_argument("--tolerance", required=True, type=float)
    ports.add_argument("--sdc", required=True, type=pathlib.Path)

    slacks = commands.add_parser("slacks")
    slacks.add_argument("--folder", required=True, type=pathlib.Path)
    slacks.add_argument("--report", required=True, type=pathlib.Path)
    slacks.add_argument("--modes", required=True, nargs="+")
    slacks.add_argument("--corners", required=True, nargs="+")
    slacks.add_argument("--tolerance", required=True, type=float)

    arguments = parser.parse_args()
    if arguments.command == "ports":
        compare_ports(arguments)
    else:
        compare_slacks(arguments)


if __name__ == "__main__":
    main()
