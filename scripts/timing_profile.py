#!/usr/bin/env python3
"""Timing profile of the core clock from scripts/timing_profile.tcl's output.

  timing_profile.py ends --folder DIR      endpoints whose full paths to draw
                                           (the worst two of each stage)
  timing_profile.py report --folder DIR --period NS
                                           the profile as reStructuredText:
                                           failing endpoints by unit and
                                           stage, a slack histogram, the worst
                                           paths of each stage with depth and
                                           delays, and each SRAM's read and
                                           input slack

Stages follow the specification's latency table (section 5.2); control
registers that sit beside the datapath are listed as control of their unit.
A line of the inputs that can't be read, or an endpoint that no rule names,
stops the script with an error.
"""

import argparse
import collections
import re
import sys

# (unit, stage) by the endpoint's instance name, first match wins
RULES = [
    (r"/RESET_B$", "resets", "recovery of the asynchronous resets"),
    (r"^u_\w+\.u_macro/", "SRAM inputs", "0 read address, enables and data into the SRAMs"),
    (r"^u_engine\.u_align\.capture_", "align", "1 capture beside the window SRAMs"),
    (r"^u_engine\.u_former\.(org\d_captured|bres_captured)", "former", "1 capture beside the original and residual SRAMs"),
    (r"^u_engine\.u_align\.", "align", "0 read control (request and tag)"),
    (r"^u_engine\.u_interp\.(vertical_|left_sum|right_sum|line_)", "interp", "2-3 vertical six-tap"),
    (r"^u_engine\.u_interp\.(horizontal_|centre_|half_|integer_|second_half)", "interp", "3-4 horizontal b and j filters"),
    (r"^u_engine\.u_interp\.", "interp", "5 clip, lattice lines, phase buffer write"),
    (r"^u_engine\.u_bilin\.", "bilin", "6 candidate select, bilinear average, residual"),
    (r"^u_engine\.u_former\.", "former", "6 candidate select, bilinear average, residual"),
    (r"^u_engine\.g_lane\[\d+\]\.u_lane\.row_", "satd_lane", "7 Hadamard rows"),
    (r"^u_engine\.g_lane\[\d+\]\.u_lane\.column_", "satd_lane", "8 Hadamard columns"),
    (r"^u_engine\.g_lane\[\d+\]\.u_lane\.", "satd_lane", "9 absolute sum"),
    (r"^u_engine\.u_cost\.g_accumulator", "cost", "10 partition accumulation"),
    (r"^u_engine\.u_cost\.(g_best|best_|stored_)", "cost", "11 compare-and-update"),
    (r"^u_engine\.u_cost\.", "cost", "10-11 cost control (candidate, vector, difference, rate)"),
    (r"^u_engine\.u_sched\.", "sched", "0 read issue (scheduler)"),
    (r"^(u_cmd|u_result|u_win_load|u_org_load|u_feedthrough|u_\w+_reset)\.", None, "interfaces and resets"),
    (r"^spare_", "spares", "spare flops"),
    (r"^[a-z_]+(\[\d+\])?$", "ports", "output ports"),
]

OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|COUT|SUM|CO|S|L_HI|L_LO|A_DOUT\[\d+\]|A_BIST_\w+)$")


def classify(pin):
    for pattern, unit, stage in RULES:
        if re.search(pattern, pin):
            if unit is None:
                unit = pin.split(".")[0]
            return unit, stage
    raise SystemExit(f"timing_profile: no rule names endpoint {pin}")


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            raise SystemExit(f"timing_profile: {path} has header {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"timing_profile: {path}:{number} can't be read: {line!r}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise SystemExit(f"timing_profile: {path} is empty")
    return rows


def endpoints(folder):
    rows = read_tsv(f"{folder}/endpoints.tsv", ["pin", "slack_ns"])
    # An SRAM's clock pin is no data endpoint (its slack is the clock's own).
    # The SRAMs count among the registers too, so their pins may come twice.
    rows = [row for row in rows if not row["pin"].endswith("/A_CLK")]
    rows = list({row["pin"]: row for row in reversed(rows)}.values())[::-1]
    return [(row["pin"], float(row["slack_ns"])) + classify(row["pin"]) for row in rows]


def worst_ends(ends, count=2):
    by_stage = collections.defaultdict(list)
    for pin, slack, unit, stage in ends:
        by_stage[stage].append((slack, pin))
    chosen = []
    for stage in sorted(by_stage):
        chosen += [pin for _, pin in sorted(by_stage[stage])[:count]]
    return chosen


def parse_paths(path):
    """Paths of paths.rpt: heading -> dict of start, end, slack, depth,
    cell and wire delay, largest fanout."""
    text = open(path).read()
    blocks = re.split(r"^(endpoint \S+|read path of \S+|input path of \S+)$", text, flags=re.M)
    paths = {}
    for heading, body in zip(blocks[1::2], blocks[2::2]):
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not (start and end and slack):
            raise SystemExit(f"timing_profile: path '{heading}' can't be read")
        # The data path runs from the launch clock's register or port to the
        # data arrival time line.
        data = body.split("data arrival time")[0]
        lines = data.splitlines()
        launch = 0
        for index, line in enumerate(lines):
            if re.search(r"/(CLK|A_CLK) \(", line) or re.search(r"^\s.*\^?v? (\S+) \(in\)", line):
                launch = index
        cells = set()
        cell_delay = wire_delay = 0.0
        fanout = 0
        for line in lines[launch + 1:]:
            match = re.match(r"^\s*([-0-9. ]+?)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if not match:
                continue
            numbers = match.group(1).split()
            if len(numbers) < 2:
                raise SystemExit(f"timing_profile: path line can't be read: {line!r}")
            delay = float(numbers[-2])
            pin = match.group(2)
            if "/" not in pin:
                continue
            instance, name = pin.rsplit("/", 1)
            if OUTPUT_PINS.match(name):
                cells.add(instance)
                cell_delay += delay
                if len(numbers) == 5:
                    fanout = max(fanout, int(numbers[0]))
            else:
                wire_delay += delay
        paths[heading] = dict(start=start.group(1), end=end.group(1), slack=float(slack.group(1)),
                              depth=len(cells), cell=cell_delay, wire=wire_delay, fanout=fanout)
    return paths


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    out += [" ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def short(name, length=58):
    return name if len(name) <= length else "..." + name[-(length - 3):]


def report(folder, period):
    ends = endpoints(folder)
    macros = read_tsv(f"{folder}/macros.tsv", ["macro", "read_slack_ns", "read_end", "input_slack_ns", "input_pin"])
    paths = parse_paths(f"{folder}/paths.rpt")
    failing = [e for e in ends if e[1] < 0]
    worst = min(e[1] for e in ends)
    tns = sum(e[1] for e in failing)
    print(f"Core clock at {period} ns, slow corner: {len(ends)} endpoints with a setup slack, "
          f"{len(failing)} failing, worst {worst:+.3f} ns, total {tns:.2f} ns.\n")

    # Failing endpoints by unit and stage
    groups = collections.defaultdict(list)
    for pin, slack, unit, stage in ends:
        groups[(stage, unit)].append(slack)
    rows = []
    for (stage, unit), slacks in sorted(groups.items()):
        fails = [s for s in slacks if s < 0]
        rows.append((stage, unit, len(slacks), len(fails), f"{min(slacks):+.3f}", f"{sum(fails):.2f}"))
    print("Endpoints by stage and unit\n")
    print(table(["stage", "unit", "endpoints", "failing", "worst ns", "total ns"], rows))
    print()

    # Histogram
    edges = [-0.5, -0.4, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.5, 1.0]
    counts = collections.Counter()
    for _, slack, _, _ in ends:
        label = None
        if slack < edges[0]:
            label = f"below {edges[0]:+.1f}"
        else:
            for low, high in zip(edges, edges[1:]):
                if low <= slack < high:
                    label = f"{low:+.1f} to {high:+.1f}"
                    break
            if label is None:
                label = f"{edges[-1]:+.1f} and above"
        counts[label] += 1
    order = [f"below {edges[0]:+.1f}"] + [f"{l:+.1f} to {h:+.1f}" for l, h in zip(edges, edges[1:])] + [f"{edges[-1]:+.1f} and above"]
    print("Histogram of setup slack (ns)\n")
    print(table(["slack", "endpoints", ""], [(o, counts[o], "x" * min(60, (counts[o] + 99) // 100)) for o in order]))
    print()

    # Worst paths of each stage
    rows = []
    for pin in worst_ends(ends):
        path = paths.get(f"endpoint {pin}")
        if path is None:
            raise SystemExit(f"timing_profile: no path to {pin} in paths.rpt")
        stage = classify(pin)[1]
        rows.append((stage, short(path["start"], 46), short(path["end"], 46), f"{path['slack']:+.3f}", path["depth"],
                     f"{path['cell']:.2f}", f"{path['wire']:.2f}", path["fanout"]))
    print("Worst two paths of each stage (depth in cells, cell and wire delay of the data path in ns, "
          "largest fanout)\n")
    print(table(["stage", "start", "end", "slack", "depth", "cells", "wires", "fanout"], rows))
    print()

    # SRAMs
    rows = []
    for macro in macros:
        rows.append((macro["macro"].replace(".u_macro", ""), f"{float(macro['read_slack_ns']):+.3f}",
                     short(macro["read_end"], 40), f"{float(macro['input_slack_ns']):+.3f}", macro["input_pin"].split("/")[-1]))
    print("SRAMs: worst read path (to its capture register) and worst path into the SRAM's inputs\n")
    print(table(["SRAM", "read ns", "read end", "input ns", "input pin"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["ends", "report"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--period", type=float, default=6.25)
    args = parser.parse_args()
    if args.command == "ends":
        print("\n".join(worst_ends(endpoints(args.folder))))
    else:
        report(args.folder, args.period)


if __name__ == "__main__":
    main()
