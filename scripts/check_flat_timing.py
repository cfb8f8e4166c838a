#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py
# Worst slack of the flat hierarchy by mode and corner
# ============================================================================

import argparse
import re
import sys

MODES = ("func", "shift")
EXPECTED_INSTANCES = {
    "wgu_top": {"wgu_tile": 4, "wgu_store": 1},
    "wgu_tile": {},
    "wgu_store": {},
}


def read_report(path):
    report = {"slack": {}, "instances": {}, "unannotated": {}, "end": False, "unparsed": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("top", "corner", "top_stage", "top_netlist", "top_spef") and len(words) == 2:
                report[key] = words[1]
            elif key in ("setup_ps", "hold_ps") and len(words) == 4:
                try:
                    report["slack"][(key[:-3], words[1], words[2])] = float(words[3])
                except ValueError:
                    report["unparsed"].append(line.rstrip())
            elif key == "instances" and len(words) >= 2:
                report["instances"][words[1]] = [word.split("=") for word in words[2:]]
            elif key == "unannotated" and len(words) == 3 and words[2].isdigit():
                report["unannotated"][words[1]] = int(words[2])
            elif key == "unannotated_pin" and len(words) == 3:
                report.setdefault("unannotated_pins", []).append(f"{words[1]} {words[2]}")
            elif key == "clocks" and len(words) == 3 and words[2] in ("propagated", "ideal"):
                report.setdefault("clocks", {})[words[1]] = words[2]
            elif key in ("kept_pattern", "kept_net"):
                report.setdefault("kept", []).append(words[1:])
            elif key == "end" and len(words) == 1:
                report["end"] = True
            else:
                report["unparsed"].append(line.rstrip())
    return report


def main():
    parser = argparse.ArgumentParser(description="Worst slack of the flat hierarchy")
    parser.add_argument("--top", default="wgu_top", choices=sorted(EXPECTED_INSTANCES))
    parser.add_argument("--corner", required=True, choices=("ss", "ff"))
    parser.add_argument("report")
    arguments = parser.parse_args()

    failures = []

    def check(passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label:<30} {detail}")
        if not passed:
            failures.append(label)

    try:
        report = read_report(arguments.report)
    except OSError as error:
        print(f"FAIL  report                         {error}")
        return 1

    check(report.get("top") == arguments.top, "top", f"{report.get('top')} (expected {arguments.top})")
    check(report.get("corner") == arguments.corner, "corner",
          f"{report.get('corner')} (expected {arguments.corner})")
    stage = report.get("top_stage")
    check(stage in ("final", "place"), "top stage", str(stage))
    check(not report["unparsed"], "every line read", "; ".join(report["unparsed"][:2]))
    check(report["end"], "report complete", "" if report["end"] else "no end line")

    for mode in MODES:
        bound = report["instances"].get(mode)
        if bound is None:
            check(False, f"{mode} partitions bound", "section missing")
        else:
            counts = {}
            for entry in bound:
                module = entry[1] if len(entry) == 2 else "?"
                counts[module] = counts.get(module, 0) + 1
            check(counts == EXPECTED_INSTANCES[arguments.top], f"{mode} partitions bound",
                  ", ".join(f"{count} {module}" for module, count in sorted(counts.items())) or "none")

        unannotated = report["unannotated"].get(mode)
        check(unannotated == 0, f"{mode} parasitics complete",
              "section missing" if unannotated is None else f"{unannotated} loaded drivers without parasitics")

        clocks = report.get("clocks", {}).get(mode)
        check(clocks == ("propagated" if stage == "final" else "ideal"), f"{mode} clocks", str(clocks))

        for side in ("setup", "hold"):
            value = report["slack"].get((side, mode, arguments.corner))
            label = f"{mode} {side} at {arguments.corner.upper()}"
            if value is None:
                check(False, label, "section missing")
            else:
                check(value >= 0.0, label, f"{value:.1f} ps")

    if stage == "place":
        print("note: the top is placed only, so its wires are estimated from the placement"
              " and every clock is ideal")
        print("note: these figures are an estimate until the top's final netlist and SPEF exist")

    if failures:
        print(f"flat timing at {arguments.corner.upper()}: {len(failures)} check(s) failed")
        return 1
    print(f"flat timing at {arguments.corner.upper()}: all checks passed"
          + (" (estimate)" if stage == "place" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
