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

SIDES = ("max", "min")
EXCEPTION = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b(.*)$")
PORT_QUERY = re.compile(r"-(from|to|through)\s+\[get_ports\s+(\{[^{}]*\}|[^\s\]]+)\s*\]")


def model_name(mode, corner):
    return f"fme_{corner}" if mode == "func" else f"fme_{mode}_{corner}"


def declared_ports(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    ports = []
    started = False
    with path.open() as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", line)
            if not match:
                if started:
                    break
                continue
            started = True
            name = match.group(4)
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    if not ports:
        fail(f"{path}: no port declarations")
    return ports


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


def exceptions(path, ports):
    # An exception from or to a port can end inside the block, where a model
    # cannot show it, so every side of a port that an exception names is
    # left out, with the exception as its reason.
    if not path.is_file():
        fail(f"{path} does not exist")
    found = {}
    for line in path.read_text().splitlines():
        match = EXCEPTION.match(line)
        if not match:
            continue
        command, options = match.groups()
        named = []
        for _, query in PORT_QUERY.findall(options):
            for pattern in query.strip("{}").split():
                wildcard = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
                named += [port for port in ports if wildcard.fullmatch(port)]
        if not named:
            continue
        if command == "set_max_delay" or "-setup" in options.split():
            sides = ["max"]
        elif command == "set_min_delay" or "-hold" in options.split():
            sides = ["min"]
        else:
            sides = list(SIDES)
        reason = " ".join([command] + PORT_QUERY.sub("", options).split())
        for port in named:
            for side in sides:
                found[(port, side)] = reason
    return found


def read_ports(path):
    ports = {}
    for port, direction, side, slack, state in read_table(path, 5):
        if side not in SIDES:
            fail(f"{path}: unknown side '{side}' of {port}")
        if (state == "timed") != (slack != "-"):
            fail(f"{path}: {port} {side} has slack '{slack}' but state '{state}'")
        ports[(port, side)] = (float(slack) if state == "timed" else None, state)
    return ports


def untimed_reason(state):
    if state == "clock":
        return "clock port"
    if state.startswith("constant"):
        return f"case analysis, held at {state.split()[1]}"
    return "no timing path in this mode"


def read_allowances(entries):
    """Listed ports whose model may be pessimistic by up to a bound, by mode."""
    allowances = {}
    for entry in entries:
        fields = entry.split()
        if len(fields) != 4 or fields[2] not in SIDES:
            fail(f"cannot read the allowance '{entry}', which needs mode, port, side and bound in ns")
        mode, port, side, bound = fields
        try:
            allowances[(mode, port, side)] = float(bound)
        except ValueError:
            fail(f"cannot read the bound of the allowance '{entry}'")
    return allowances


def compare_mode(arguments, mode, ports):
    failed = False
    left_out = {}
    allowances = {(port, side): bound for (allowed_mode, port, side), bound in arguments.allowances.items()
                  if allowed_mode == mode}
    used = set()
    sdc_reasons = exceptions(arguments.handoff_dir / f"fme_{mode}.sdc", ports)
    for corner in arguments.corners:
        name = model_name(mode, corner)
        counts = arc_counts(arguments.handoff_dir / f"{name}.lib")
        if not all(counts.values()):
            print(f"{mode} {corner}: {name}.lib lacks some kind of arc: {counts}")
            failed = True

        views = {view: read_ports(arguments.folder / f"ports_{view}_{mode}_{corner}.tsv")
                 for view in ("flat", "model")}
        for view, timed in views.items():
            for port, side in sorted(set(timed) - {(port, side) for port in ports for side in SIDES}):
                print(f"{mode} {corner}: {port} {side} is in the {view} timing but not a port of the netlist")
                failed = True

        worst = (0.0, None)
        compared = 0
        problems = []
        for port in ports:
            for side in SIDES:
                key = (port, side)
                missing = [view for view, timed in views.items() if key not in timed]
                if missing:
                    problems.append(f"{port} {side} has no figure in the {' and '.join(missing)} timing")
                    continue
                (flat, flat_state), (model, model_state) = views["flat"][key], views["model"][key]
                if key in sdc_reasons:
                    left_out.setdefault((sdc_reasons[key], port, side), []).append(corner)
                elif flat is not None and model is not None:
                    compared += 1
                    difference = model - flat
                    if abs(difference) > abs(worst[0]) or worst[1] is None:
                        worst = (difference, key)
                    if key in allowances and -allowances[key] <= difference < -arguments.tolerance:
                        used.add(key)
                        print(f"{mode} {corner}: {port} {side} flat {flat:.4f} ns, model {model:.4f} ns, "
                              f"pessimistic within its allowance of {allowances[key] * 1000:.1f} ps")
                    elif abs(difference) > arguments.tolerance:
                        problems.append(f"{port} {side} flat {flat:.4f} ns, model {model:.4f} ns")
                elif flat is None and model is None and flat_state == model_state:
                    left_out.setdefault((untimed_reason(flat_state), port, side), []).append(corner)
                elif flat is None and model is None:
                    problems.append(f"{port} {side} is untimed for different reasons, "
                                    f"flat ({flat_state}) and model ({model_state})")
                elif flat is None:
                    problems.append(f"{port} {side} is timed by the model ({model:.4f} ns) but not flat ({flat_state})")
                else:
                    problems.append(f"{port} {side} is timed flat ({flat:.4f} ns) but not by the model ({model_state})")

        where = f"{worst[1][0]} {worst[1][1]}" if worst[1] else "-"
        print(f"{mode} {corner}: {counts['setup']} setup, {counts['hold']} hold, "
              f"{counts['clock-to-output']} clock-to-output arcs; {compared} port slacks compared, "
              f"largest difference {worst[0] * 1000:+.1f} ps at {where}")
        for problem in problems:
            print(f"{mode} {corner}: {problem}")
        if problems or compared == 0:
            failed = True

    # An allowance that no corner needs is stale and fails.
    for port, side in sorted(set(allowances) - used):
        print(f"{mode}: the allowance of {port} {side} is needed at no corner")
        failed = True

    # Ports left out, by reason, with the corners where they were
    grouped = {}
    for (reason, port, side), corners in left_out.items():
        label = reason if corners == arguments.corners else f"{reason} (only at {' '.join(corners)})"
        grouped.setdefault(label, []).append(f"{port} {side}")
    for label, entries in sorted(grouped.items()):
        print(f"{mode}: not compared, {label}: {', '.join(entries)}")
    return failed


def compare_ports(arguments):
    ports = declared_ports(arguments.netlist)
    arguments.allowances = read_allowances(arguments.allow)
    failed = False
    for mode in arguments.modes:
        failed |= compare_mode(arguments, mode, ports)
    if failed:
        fail(f"the timing models differ from the flat block by more than {arguments.tolerance * 1000:.1f} ps, "
             "or a port has no figure")
    allowed = f", apart from {len(arguments.allowances)} listed pessimistic port" if arguments.allowances else ""
    print(f"timing models agree with the flat block within {arguments.tolerance * 1000:.1f} ps{allowed}")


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
    ports.add_argument("--handoff-dir", required=True, type=pathlib.Path)
    ports.add_argument("--netlist", required=True, type=pathlib.Path)
    ports.add_argument("--modes", required=True, nargs="+")
    ports.add_argument("--corners", required=True, nargs="+")
    ports.add_argument("--tolerance", required=True, type=float)
    ports.add_argument("--allow", action="append", default=[],
                       help="'MODE PORT SIDE BOUND': the model may be pessimistic by up to BOUND ns")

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
