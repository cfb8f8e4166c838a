#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# Flow results held against the pending list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Limits by report key
# ----------------------------------------------------------------------------

# Each entry: report key, lowest passing value, pending keys that excuse a miss
CHECKS = [
    ("slow_setup_ps",      0.0, ["{level}:slack", "flow-setup-{level}"]),
    ("slow_hold_ps",       0.0, ["{level}:slack", "flow-hold-{level}"]),
    ("fast_hold_ps",       0.0, ["{level}:slack", "flow-hold-{level}"]),
    ("worst_slack_ps",     0.0, ["{level}:slack", "flow-setup-{level}"]),
]

COUNTS = [
    ("router_violations",  ["{level}:routing", "flow-drc-{level}"]),
    ("antenna_violations", ["{level}:antenna", "flow-antenna-{level}"]),
]

STAGE_REPORTS = {
    "place": "3_place.txt",
    "cts":   "4_cts.txt",
    "route": "5_route.txt",
    "eco":   "5_eco.txt",
    "final": "6_final.txt",
}


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\S+)\s+(\S+)\s*$", line)
        if not match:
            raise SystemExit(f"check_flow: {path}:{number}: unparsed line: {line!r}")
        figures[match.group(1)] = match.group(2)
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def excused(templates, level, pending):
    for template in templates:
        key = template.format(level=level)
        if key in pending:
            return key
        wildcard = key.replace(level, "wgu_*", 1)
        if wildcard in pending:
            return wildcard
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_REPORTS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Path(args.build) / args.level / "reports" / STAGE_REPORTS[args.stage]
    if not report.exists():
        print(f"check_flow: {report} is missing")
        return 1
    figures = read_report(report)
    pending = read_pending(Path(args.pending))

    failures = 0
    timing_keys = [key for key, _, _ in CHECKS if key in figures]
    if not timing_keys:
        print(f"check_flow: {report} holds no slack figure")
        return 1

    for key, lowest, templates in CHECKS:
        if key not in figures:
            continue
        value = float(figures[key])
        verdict = "ok"
        if value < lowest:
            listed = excused(templates, args.level, pending)
            verdict = f"listed as {listed}" if listed else "FAIL"
            failures += listed is None
        print(f"{args.level:10s} {args.stage:6s} {key:20s} {value:10.1f}  {verdict}")

    for key, templates in COUNTS:
        if key not in figures:
            if args.stage in ("route", "eco", "final") and key == "router_violations":
                print(f"check_flow: {report} has no {key}")
                failures += 1
            continue
        value = int(figures[key])
        verdict = "ok"
        if value > 0:
            listed = excused(templates, args.level, pending)
            verdict = f"listed as {listed}" if listed else "FAIL"
            failures += listed is None
        print(f"{args.level:10s} {args.stage:6s} {key:20s} {value:10d}  {verdict}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
