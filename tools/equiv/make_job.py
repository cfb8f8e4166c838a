#!/usr/bin/env python3
# ============================================================================
# make_job.py
# Job file of the equivalence check
# ============================================================================

import argparse
import json
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the job file of one equivalence check.")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free",
                        help="what an unknown value of the reference may be")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        sys.exit(f"make_job: {arguments.design} lists no clock")

    constants = {}
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"make_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([arguments.netlist, boxes])}",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]

    # The guard against pulses on clocks and clears takes one clock only
    if len(clocks) > 1:
        lines.append("control_rule: off")

    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"hints: {quoted([arguments.hints])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: check.log",
    ]

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
