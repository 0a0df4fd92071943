#!/usr/bin/env python3
# ============================================================================
# check_grade.py
# Slack of one speed grade from a sign-off run
# ============================================================================

import argparse
import json
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(label, message):
    print(f"{label}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="hold a sign-off run's core clock period and slack in one mode")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--period", type=float, required=True, help="core clock period the run must have timed")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--label", default="grade")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(args.label, f"cannot read {args.report}: {error}")

    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        fail(args.label, f"{args.report} has no figures or checks")
    slack = checks.get("slack")
    if not isinstance(slack, dict):
        fail(args.label, f"{args.report} holds no slack check")
    if "period_clk_ns" not in figures:
        fail(args.label, f"{args.report} has no period_clk_ns figure")
    period = float(figures["period_clk_ns"])
    if abs(period - args.period) > 1e-6:
        fail(args.label, f"the run timed clk at {period} ns, not {args.period} ns")

    lines = []
    failed = []
    for corner in CORNERS:
        for kind in ["setup", "hold"]:
            key = f"{kind}_slack_{args.mode}_{corner}_ns"
            if key not in figures:
                fail(args.label, f"{args.report} has no figure {key}")
            value = float(figures[key])
            lines.append(f"{kind} {corner} {value:+.3f} ns")
            if value < 0:
                failed.append(key)
    # Every item of the mode, recovery, removal and pulse width included
    for item in slack.get("items", []):
        name = item.get("name", "")
        if f"/{args.mode}/" in name and item.get("status") != "pass":
            failed.append(f"{name}: {item.get('text', '')}")

    for line in lines:
        print(f"{args.label}: {args.mode} {line}")
    if failed:
        fail(args.label, "; ".join(failed))
    print(f"{args.label}: PASS: clk at {period} ns, every {args.mode} slack item at every corner met")


if __name__ == "__main__":
    main()
