#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# Wires of a change's nets, routed in a scratch session, put into the edited
# release DEF, whose other nets keep the release's wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"eco splice: {text}")


def net_entries(text, section):
    """{name: (start, end)} of each entry of a DEF section, by offset."""
    begin = re.search(rf"^{section} \d+ ;\s*$", text, re.M)
    if not begin:
        fail(f"no {section} section")
    end = text.index(f"\nEND {section}", begin.end())
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)", text[begin.end():end], re.M):
        start = begin.end() + match.start()
        entries[match.group(1)] = start
    starts = sorted(entries.items(), key=lambda item: item[1])
    spans = {}
    for index, (name, start) in enumerate(starts):
        stop = starts[index + 1][1] if index + 1 < len(starts) else end + 1
        spans[name] = (start, stop)
    return spans


def pins_of(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="splice a change's routed nets into the edited DEF")
    parser.add_argument("--edited", required=True, help="edited release DEF, the change's nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch session's DEF with the change's nets routed")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--branches", required=True,
                        help="nets that kept their wires, each with the pins that its branch joins")
    parser.add_argument("--top-layer", default="Metal4", help="highest layer that a spliced wire may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text()
    routed = Path(args.routed).read_text()
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    edited_spans = net_entries(edited, "NETS")
    routed_spans = net_entries(routed, "NETS")
    upper = re.compile(r"\b(Via4\w*|Metal5|TopVia\w*|TopMetal\w*)\b")
    branches = {}
    for line in Path(args.branches).read_text().splitlines():
        if line.strip():
            words = line.split()
            branches[words[0]] = [tuple(item.rsplit(":", 1)) for item in words[1:]]
    pieces = []
    for name in names:
        if name in branches:
            key = def_name(name)
            branch_key = def_name(name + "__eco_branch")
            if branch_key not in routed_spans:
                branch_key = name + "__eco_branch"
            if key not in edited_spans or branch_key not in routed_spans:
                fail(f"branch net {name} is missing from a DEF")
            old = edited[slice(*edited_spans[key])]
            new = routed[slice(*routed_spans[branch_key])]
            if "+ ROUTED" not in old:
                fail(f"net {name} lost its wires in the edited DEF")
            joined = sorted((inst.replace("\\", ""), pin) for inst, pin in pins_of(new) if inst != "PIN")
            wanted = sorted((inst, pin) for inst, pin in branches[name])
            if joined != wanted:
                fail(f"the branch of {name} joins {joined}, not {wanted}")
            if "+ ROUTED" not in new:
                fail(f"the branch of {name} has no wire")
            if upper.search(new):
                fail(f"the branch of {name} was routed above {args.top_layer}")
            wires = new.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
            wires = re.sub(r"\s*\+\s*USE\s+\w+", "", wires)
            body = old.rstrip()
            if not body.endswith(";"):
                fail(f"entry of {name} does not end with ';'")
            merged = body[:-1].rstrip() + "\n      NEW " + wires.strip() + " ;\n"
            pieces.append((edited_spans[key], merged))
            continue
        key = def_name(name)
        if key not in edited_spans and name in edited_spans:
            key = name
        if key not in edited_spans:
            fail(f"net {name} is not in the edited DEF")
        if key not in routed_spans:
            fail(f"net {name} is not among the routed nets of the scratch DEF")
        old = edited[slice(*edited_spans[key])]
        new = routed[slice(*routed_spans[key])]
        if pins_of(old) != pins_of(new):
            fail(f"net {name} has other pins in the two DEFs")
        if "+ ROUTED" in old:
            fail(f"net {name} still has wires in the edited DEF")
        if upper.search(new):
            fail(f"net {name} was routed above {args.top_layer}")
        if len(pins_of(new)) > 1 and "+ ROUTED" not in new:
            fail(f"net {name} has {len(pins_of(new))} pins and no wire")
        pieces.append((edited_spans[key], new))

    out = []
    position = 0
    for (start, stop), new in sorted(pieces):
        out.append(edited[position:start])
        out.append(new if new.endswith("\n") else new + "\n")
        position = stop
    out.append(edited[position:])
    Path(args.out).write_text("".join(out))
    print(f"eco splice: {len(pieces)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
