#!/usr/bin/env python3
# ============================================================================
# check_net_names.py
# No net of a DEF named like an instance
# ============================================================================

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
REQUIRED = ("COMPONENTS", "NETS")
LISTED = 20

ESCAPE = re.compile(r"\\(.)")


def error(message):
    print(f"net names: FAIL: {message}")
    sys.exit(2)


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_sections(path):
    # Every statement of these sections starts with "- name" on a line of its
    # own and ends with a line whose last token is ";".
    names = {section: {} for section in SECTIONS}
    read = {section: 0 for section in SECTIONS}
    declared = {}
    section, statement = None, False
    try:
        handle = open(path, errors="replace")
    except OSError as problem:
        error(f"cannot read {path}: {problem}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split(maxsplit=2)
                if words and words[0] in SECTIONS:
                    if words[0] in declared:
                        error(f"{path}:{number}: a second {words[0]} section")
                    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                        error(f"{path}:{number}: cannot read the count line '{text[:80]}'")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if statement:
                statement = not (text.endswith(";") and not text.endswith("\\;"))
                continue
            if not text or text.startswith("#"):
                continue
            if text == f"END {section}":
                section = None
                continue
            words = text.split(maxsplit=2)
            if words[0] != "-" or len(words) < 2:
                error(f"{path}:{number}: cannot read '{text[:80]}' in {section}")
            master = words[2].split(maxsplit=1)[0] if section == "COMPONENTS" and len(words) > 2 else ""
            names[section].setdefault(unescape(words[1]), master)
            read[section] += 1
            statement = not (text.endswith(";") and not text.endswith("\\;"))
    if section is not None:
        error(f"{path}: {section} has no END {section}")
    return names, read, declared


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="fail if a net of the DEF has the name of an instance")
    parser.add_argument("def_path", metavar="DEF")
    arguments = parser.parse_args()

    names, read, declared = read_sections(arguments.def_path)
    for section in REQUIRED:
        if section not in declared:
            error(f"{arguments.def_path} has no {section} section")
    for section, count in declared.items():
        if read[section] != count:
            error(f"{arguments.def_path}: {section} declares {count} entries, {read[section]} were read")

    # The sign-off's timer reads a parasitic node NAME:N of such a net as
    # pin N of instance NAME and drops the net's wires (STA-1652), so its
    # electrical check then passes pins over the transition limit.
    instances = names["COMPONENTS"]
    nets = {**names["SPECIALNETS"], **names["NETS"]}
    clashes = sorted(name for name in nets if name in instances)
    if clashes:
        nets_named = "net" if len(clashes) == 1 else "nets"
        print(f"net names: FAIL, {len(clashes)} {nets_named} named like an instance in {arguments.def_path}")
        for name in clashes[:LISTED]:
            print(f"  net {name} and instance {name} ({instances[name]})")
        if len(clashes) > LISTED:
            print(f"  and {len(clashes) - LISTED} more")
        sys.exit(1)
    print(f"net names: PASS, {len(nets)} nets, {len(instances)} instances, no net named like an instance")


if __name__ == "__main__":
    main()
