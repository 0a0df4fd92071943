#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Stand-alone hand-off SDC from the committed constraints
# ============================================================================

import argparse
import pathlib
import re
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_model",
}
QUERY_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
    "get_ports",
}
HELPER_CALL = re.compile(r"^\[\s*at_mean_arrival\s+(\S+)\s*\]$")
VARIABLE = re.compile(r"(\{\*\})?\$(\w+)")
INLINE_SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]$")
CONCAT = re.compile(r"^\[\s*concat\s+(.*)\]$")
SECTION_RULE = "# " + "-" * 76
PORT_QUERY = re.compile(r"\s*\[get_ports\s+(\{[^{}]*\}|[^\s\[\]{}]+)\s*\]")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def logical_lines(path):
    lines = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        lines.append((number, pending + line))
        pending = ""
    if pending:
        fail(f"{path}: ends inside a continued line")
    return lines


def without_banner(lines):
    # The banner of an inlined file would otherwise sit in the middle of the
    # output, naming the wrong file.
    rest = list(lines)
    while rest and (rest[0][1].startswith("#") or not rest[0][1].strip()):
        if rest[0][1].startswith("# ---"):
            break
        rest.pop(0)
    return rest


def arrivals(path):
    found = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        parts = line.split("\t")
        if len(parts) != 2:
            fail(f"{path}: unreadable line '{line}'")
        clock, pin = parts
        if pin:
            found[clock] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
        else:
            found[clock] = f"-clock {clock}"
    if not found:
        fail(f"{path}: no clock")
    return found


# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

def substitute(text, variables, where):
    def replace(match):
        name = match.group(2)
        if name not in variables:
            fail(f"{where}: ${name} is not set by the constraints")
        return variables[name]
    return VARIABLE.sub(replace, text)


def merge_ports(value, where):
    # A list joined from port queries becomes one query of all their
    # patterns, which selects the same ports in the same order.
    match = CONCAT.match(value)
    if not match:
        return value
    patterns = []
    rest = match.group(1)
    while rest.strip():
        query = PORT_QUERY.match(rest)
        if not query:
            fail(f"{where}: concat of something other than get_ports: '{rest.strip()}'")
        patterns += query.group(1).strip("{}").split()
        rest = rest[query.end():]
    if not patterns:
        fail(f"{where}: concat of no ports")
    return f"[get_ports {{{' '.join(patterns)}}}]"


def check_plain(text, where):
    command = text.split()[0]
    if command not in SDC_COMMANDS:
        fail(f"{where}: '{command}' is not a plain SDC command")
    unbraced = re.sub(r"\{[^{}]*\}", "{}", text)
    for query in re.findall(r"\[\s*([A-Za-z_]\w*)", unbraced):
        if query not in QUERY_COMMANDS:
            fail(f"{where}: '[{query}' is not an SDC object query")


def drop_empty_title(output):
    # A section whose only line sourced another file is left without a body.
    while output and not output[-1].strip():
        output.pop()
    if len(output) >= 3 and output[-1].startswith("# ---") and output[-3].startswith("# ---"):
        del output[-3:]


def section_title(lines, index):
    def is_rule(at):
        return 0 <= at < len(lines) and lines[at][1].startswith("# ---")
    text = lines[index][1]
    if text.startswith("# ") and not is_rule(index) and is_rule(index - 1) and is_rule(index + 1):
        return text[2:].strip()
    return None


def rewrite(path, variables, clocks, helper, output, inlined=False):
    lines = logical_lines(path)
    if inlined:
        lines = without_banner(lines)
    title = None
    reopen = None
    for index, (number, line) in enumerate(lines):
        where = f"{path}:{number}"
        text = line.strip()

        # Lines that follow an inlined file in the same section get the
        # section's title again, or they would read as part of its last one.
        if reopen and text:
            if not text.startswith("# ---"):
                output += ["", SECTION_RULE, f"# {reopen}", SECTION_RULE, ""]
            reopen = None

        if not text or text.startswith("#"):
            title = section_title(lines, index) or title
            output.append(line)
            continue

        if text.startswith("source "):
            target = text.split(None, 1)[1]
            if target == helper:
                continue
            match = INLINE_SOURCE.match(text)
            if not match:
                fail(f"{where}: cannot follow '{text}'")
            inner = path.parent / match.group(1)
            if not inner.is_file():
                fail(f"{where}: {inner} does not exist")
            drop_empty_title(output)
            rewrite(inner, variables, clocks, helper, output, inlined=True)
            reopen = title
            continue

        if text.startswith("set ") and not text.startswith("set_"):
            parts = text.split(None, 2)
            if len(parts) != 3:
                fail(f"{where}: unreadable '{text}'")
            name, value = parts[1], parts[2]
            call = HELPER_CALL.match(value)
            if call:
                if call.group(1) not in clocks:
                    fail(f"{where}: no arrival was resolved for clock {call.group(1)}")
                variables[name] = clocks[call.group(1)]
            else:
                variables[name] = merge_ports(substitute(value, variables, where), where)
            continue

        resolved = substitute(text, variables, where)
        check_plain(resolved, where)
        output.append(line[: len(line) - len(line.lstrip())] + resolved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--arrivals", required=True, type=pathlib.Path)
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    for path in (arguments.sdc, arguments.arrivals):
        if not path.is_file():
            fail(f"{path} does not exist")

    body = []
    rewrite(arguments.sdc, {}, arrivals(arguments.arrivals), arguments.helper, body)

    rule = "# " + "=" * 76
    header = [
        rule,
        f"# {arguments.out.name}",
        f"# Hand-off constraints of fme, {arguments.mode} mode",
        rule,
        "",
        f"# Generated by scripts/handoff_sdc.py from {arguments.sdc} for the",
        "# final layout. Port budgets count from the register nearest the mean",
        "# clock arrival, which is named by -reference_pin.",
    ]
    body += [
        "",
        SECTION_RULE,
        "# Clock tree",
        SECTION_RULE,
        "",
        "set_propagated_clock [all_clocks]",
    ]
    lines = header + [""] + [line for _, line in without_banner(list(enumerate(body, 1)))]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines)).rstrip() + "\n"
    arguments.out.write_text(text)
    print(f"{arguments.out}: {sum(1 for line in body if line.strip() and not line.lstrip().startswith('#'))} commands")


if __name__ == "__main__":
    main()
