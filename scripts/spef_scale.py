#!/usr/bin/env python3
# ============================================================================
# spef_scale.py
# Scales every capacitance of a SPEF file
# ============================================================================

import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    values = 0
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise ValueError(f"unread line: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            section = keyword
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                raise ValueError(f"unread capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            values += 1
        target.write(line)
    if nets == 0:
        raise ValueError("no *D_NET in the file")
    return nets, values


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file.")
    parser.add_argument("spef")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            nets, values = scale(source, target, args.factor)
    except (OSError, ValueError) as error:
        print(f"spef scale: FAIL: {error}")
        sys.exit(1)
    print(f"spef scale: {nets} nets, {values} capacitances times {args.factor} in {args.out}")


if __name__ == "__main__":
    main()
