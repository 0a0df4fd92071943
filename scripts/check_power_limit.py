#!/usr/bin/env python3
# ============================================================================
# check_power_limit.py
# Power of one sign-off power run against a bound
# ============================================================================

import argparse
import json
import sys


def fail(label, message):
    print(f"{label} power: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="hold a sign-off power run's figure to a bound")
    parser.add_argument("report", help="report.json of the power run")
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--label", default="shift")
    parser.add_argument("--mode", help="mode that the run must have judged")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(args.label, f"cannot read {args.report}: {error}")

    figures = report.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        fail(args.label, f"{args.report} has no power_mw figure")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("power"), dict):
        fail(args.label, f"{args.report} holds no power check")
    check = checks["power"]
    if check.get("status") != "pass":
        fail(args.label, f"the power check ended {check.get('status')}")
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not totals:
        fail(args.label, "the power check has no total item")
    if args.mode and f"mode {args.mode}," not in totals[0]:
        fail(args.label, f"the power run is not in mode {args.mode}: {totals[0]}")

    power = float(figures["power_mw"])
    if power > args.max_mw:
        fail(args.label, f"{power:.2f} mW, above {args.max_mw:.2f} mW")
    print(f"{args.label} power: PASS: {power:.2f} mW, at most {args.max_mw:.2f} mW")


if __name__ == "__main__":
    main()
