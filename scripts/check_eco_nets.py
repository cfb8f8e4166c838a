#!/usr/bin/env python3
# ============================================================================
# check_eco_nets.py
# Kept nets of the metal-only changes, by name and slack
# ============================================================================

import argparse
import os
import re
import sys

LANES = 2

# Rounding nets of every lane, and the least setup slack at SS that each must
# keep for two spare gates and their detour
ROUNDING_NETS = ("guard", "round", "sticky", "result_lsb", "round_or_sticky", "round_up")
ROUNDING_SLACK_PS = 110.0

# Nets that must be found by name in the routed netlist or DEF
TILE_NAMED_NETS = ("round_or_sticky", "result_lsb")
TOP_NAMED_NETS = ("busy_column_load",)

ROUNDING_NAME = re.compile(r"^(?:(?P<instance>[^/]+)/)?g_lane\[(?P<lane>\d+)\]\.u_lane\.u_accum_adder\.(?P<net>\w+)$")


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

def read_kept_nets(path):
    slacks = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) < 3 or words[0] != "kept_net":
                continue
            match = ROUNDING_NAME.match(words[1].replace("\\", ""))
            if not match:
                continue
            key = (match.group("instance") or "", int(match.group("lane")), match.group("net"))
            try:
                slacks[key] = float(words[2])
            except ValueError:
                slacks[key] = None
    return slacks


def check_slack(path, instances, check):
    if not os.path.isfile(path):
        check(False, "rounding slack report", f"{path} is missing")
        return
    slacks = read_kept_nets(path)
    for instance in instances:
        for lane in range(LANES):
            worst = None
            missing = []
            low = []
            for net in ROUNDING_NETS:
                value = slacks.get((instance, lane, net), "missing")
                if value == "missing" or value is None:
                    missing.append(f"{net} {'untimed' if value is None else 'not found'}")
                    continue
                worst = value if worst is None else min(worst, value)
                if value < ROUNDING_SLACK_PS:
                    low.append(f"{net} {value:.1f} ps")
            label = f"rounding slack {instance + ' ' if instance else ''}lane {lane}"
            detail = "; ".join(missing + low) or f"worst {worst:.1f} ps"
            check(not missing and not low, label, f"{detail} (at least {ROUNDING_SLACK_PS:.0f} ps)")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def names_in(path, patterns):
    found = {pattern: set() for pattern in patterns}
    compiled = {pattern: re.compile(pattern) for pattern in patterns}
    with open(path, errors="replace") as text:
        for line in text:
            for pattern, expression in compiled.items():
                for match in expression.finditer(line):
                    found[pattern].add(match.group(0))
    return found


def routed_files(directory):
    return [os.path.join(directory, name) for name in ("6_final.v", "6_final.def")
            if os.path.isfile(os.path.join(directory, name))]


def check_names(build, check):
    tile_files = routed_files(os.path.join(build, "wgu_tile"))
    check(bool(tile_files), "tile routed netlist or DEF", ", ".join(tile_files) or "none")
    if tile_files:
        patterns = [rf"g_lane\\?\[{lane}\\?\]\.u_lane\.u_accum_adder\.{net}\b"
                    for lane in range(LANES) for net in TILE_NAMED_NETS]
        found = {pattern: set() for pattern in patterns}
        for path in tile_files:
            for pattern, names in names_in(path, patterns).items():
                found[pattern] |= names
        for lane in range(LANES):
            for net in TILE_NAMED_NETS:
                pattern = rf"g_lane\\?\[{lane}\\?\]\.u_lane\.u_accum_adder\.{net}\b"
                check(bool(found[pattern]), f"tile lane {lane} {net} by name",
                      "found" if found[pattern] else "no net of that name")

    top_files = routed_files(os.path.join(build, "wgu_top"))
    check(bool(top_files), "top routed netlist or DEF", ", ".join(top_files) or "none")
    if top_files:
        for net in TOP_NAMED_NETS:
            pattern = rf"[\w.\\\[\]]*\b{net}\b"
            names = set()
            for path in top_files:
                names |= names_in(path, [pattern])[pattern]
            check(bool(names), f"top {net} by name", ", ".join(sorted(names)[:2]) or "no net of that name")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Kept nets of the metal-only changes")
    parser.add_argument("--build", default="build")
    parser.add_argument("--slack-report", action="append", default=[], metavar="REPORT[:INSTANCES]",
                        help="SS report of flow/flat_timing.tcl; INSTANCES lists the tile instances "
                             "by comma, none for a tile timed alone")
    parser.add_argument("--names", action="store_true", help="also look the kept nets up by name")
    arguments = parser.parse_args()

    failures = []

    def check(passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label:<36} {detail}")
        if not passed:
            failures.append(label)

    if not arguments.slack_report and not arguments.names:
        check(False, "arguments", "nothing to check")
    for entry in arguments.slack_report:
        path, _, instances = entry.partition(":")
        check_slack(path, instances.split(",") if instances else [""], check)
    if arguments.names:
        check_names(arguments.build, check)

    if failures:
        print(f"kept nets: {len(failures)} check(s) failed")
        return 1
    print("kept nets: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
