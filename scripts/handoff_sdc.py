#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Stand-alone hand-off SDC from the committed constraints
# ============================================================================

import argparse
import ast
import os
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
EXISTS = re.compile(r"^\[\s*info\s+exists\s+::(?:env\((\w+)\)|(\w+))\s*\]$")
EXPR_CALL = re.compile(r"\[\s*expr\s+\{([^{}\[\]]*)\}\s*\]")
NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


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
# Tcl that the constraints use
# ----------------------------------------------------------------------------

def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[":
            opening = text[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                fail(f"{where}: unbalanced '{opening}'")
            index += 1
            word = text[start:index]
            words.append(word[1:-1] if opening == "{" else word)
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def numeric(value, where):
    if not NUMBER.match(value):
        fail(f"{where}: '{value}' is not a number")
    return value


def resolve_if(text, where):
    """The variable and value that an if-block of settings gives.

    Only a chain of 'info exists' tests on a global or an environment
    variable is read, each branch one 'set' of the same variable. No Tcl
    interpreter runs here, so a global never exists; an environment variable
    does if the generator's environment has it.
    """
    words = tcl_words(text, where)
    branches = []
    position = 0
    while position < len(words):
        keyword = words[position]
        if keyword == "else" and branches and position + 2 == len(words):
            branches.append((None, words[position + 1]))
            break
        if keyword != ("elseif" if branches else "if") or position + 3 > len(words):
            fail(f"{where}: cannot read the if-block at '{keyword}'")
        branches.append((words[position + 1], words[position + 2]))
        position += 3

    names = set()
    choices = []
    for condition, body in branches:
        statement = body.strip()
        if "\n" in statement or ";" in statement:
            fail(f"{where}: an if-branch holds more than one command: '{statement}'")
        parts = statement.split()
        if len(parts) != 3 or parts[0] != "set":
            fail(f"{where}: an if-branch that is not one 'set': '{statement}'")
        names.add(parts[1])
        value = parts[2]
        if condition is None:
            choices.append((True, numeric(value, where), "the constraints' default"))
            continue
        test = EXISTS.match(condition.strip())
        if not test:
            fail(f"{where}: cannot read the condition '{condition.strip()}'")
        environment, variable = test.groups()
        if variable is not None:
            if value != f"$::{variable}":
                fail(f"{where}: a branch on ::{variable} sets '{value}'")
            choices.append((False, None, None))
        else:
            if value != f"$::env({environment})":
                fail(f"{where}: a branch on the environment's {environment} sets '{value}'")
            given = os.environ.get(environment)
            choices.append((given is not None, given and given.strip(), f"{environment} in the environment"))
    if len(names) != 1:
        fail(f"{where}: the branches of an if-block set different variables")

    for taken, value, origin in choices:
        if taken:
            return names.pop(), numeric(value, where), origin
    fail(f"{where}: the if-block sets {names.pop()} in no branch")


def tcl_arithmetic(node, where):
    # Tcl's expr divides two integers rounding down, and everything else as
    # floating point.
    if isinstance(node, ast.Constant) and type(node.value) in (int, float):
        return node.value
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.UAdd, ast.USub)):
        value = tcl_arithmetic(node.operand, where)
        return -value if isinstance(node.op, ast.USub) else value
    if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
        left, right = tcl_arithmetic(node.left, where), tcl_arithmetic(node.right, where)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if right == 0:
            fail(f"{where}: division by zero")
        if isinstance(left, int) and isinstance(right, int):
            return left // right
        return left / right
    fail(f"{where}: cannot compute '{ast.unparse(node)}'")


def resolve_expr(text, where):
    # A braced expression of numbers is computed and written as a number.
    def compute(match):
        formula = match.group(1).strip()
        try:
            tree = ast.parse(formula, mode="eval")
        except SyntaxError:
            fail(f"{where}: cannot compute the expression '{formula}'")
        result = tcl_arithmetic(tree.body, where)
        if isinstance(result, int):
            return str(result)
        return f"{result:.6f}".rstrip("0").rstrip(".")
    resolved = EXPR_CALL.sub(compute, text)
    if re.search(r"\[\s*expr\b", resolved):
        fail(f"{where}: cannot compute the expression in '{text}'")
    return resolved


# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

def substitute(text, variables, where):
    def replace(match):
        name = match.group(2)
        if name not in variables:
            fail(f"{where}: ${name} is not set by the constraints")
        return variables[name]
    # A dollar sign inside braces is part of a name, such as a register's.
    if "$" in VARIABLE.sub("", re.sub(r"\{[^{}]*\}", "{}", text)):
        fail(f"{where}: cannot resolve the variable in '{text}'")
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
    index = -1
    while index + 1 < len(lines):
        index += 1
        number, line = lines[index]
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

        # The block is read up to the brace that closes its last branch, and
        # the variable that it sets is written out as a literal.
        if re.match(r"if\s*\{", text):
            block = [text]
            depth = text.count("{") - text.count("}")
            while depth > 0:
                index += 1
                if index == len(lines):
                    fail(f"{where}: if-block without its closing brace")
                block.append(lines[index][1].strip())
                depth += block[-1].count("{") - block[-1].count("}")
            name, value, origin = resolve_if("\n".join(block), where)
            variables[name] = value
            output.append(f"# {name} written out as {value} ({origin}), since this file reads no variable")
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
                variables[name] = merge_ports(resolve_expr(substitute(value, variables, where), where), where)
            continue

        resolved = resolve_expr(substitute(text, variables, where), where)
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
