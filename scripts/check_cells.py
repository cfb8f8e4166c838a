#!/usr/bin/env python3
# ============================================================================
# check_cells.py
# SLVT share and placed cell count by level
# ============================================================================

import argparse
import os
import sys

from check_floorplan import read_lef_sizes

LEVELS = ("wgu_tile", "wgu_store", "wgu_top")
INSTANCES = {"wgu_tile": 4, "wgu_store": 1, "wgu_top": 1}

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_MAX_PCT = 35.0

# The specification's 290,000 placed cells is an estimate. The sum over the
# six instances may fall short of it, but not exceed it by more than the
# margin, which the power and area budgets were sized with.
PLACED_CELLS = 290000
PLACED_MARGIN_PCT = 10.0

STAGES = ("6_final", "5_route", "3_place")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_components(path):
    """Master of every component in a DEF."""
    masters = []
    in_components = False
    with open(path) as text:
        for line in text:
            if not in_components:
                if line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters.append(words[2])
    raise ValueError(f"{path}: no complete COMPONENTS section")


def find_def(build, level):
    for stage in STAGES:
        path = os.path.join(build, level, f"{stage}.def")
        if os.path.isfile(path):
            return stage, path
    return None, None


def count_level(masters, sizes, classes):
    figures = {"all": 0, "logic": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0, "unknown": set()}
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            figures["unknown"].add(master)
            continue
        if kind.startswith("BLOCK"):
            continue
        figures["all"] += 1
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        width, height = sizes[master]
        figures["logic"] += 1
        figures["area"] += width * height
        if master.endswith(SLVT_SUFFIX):
            figures["slvt"] += 1
            figures["slvt_area"] += width * height
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share and placed cell count by level")
    parser.add_argument("--build", default="build", help="folder holding build/<level>/")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (partition abstracts)")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="DEF of a level in place of its newest stage")
    parser.add_argument("--placed-cells", type=int, default=PLACED_CELLS,
                        help="the specification's placed cells over the six instances")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_paths = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_paths += [os.path.join(platform, f"fakeram_256x{width}.lef") for width in (128, 64)]
    lef_paths += arguments.lef
    sizes, classes = read_lef_sizes(lef_paths)
    for partition in ("wgu_tile", "wgu_store"):
        classes.setdefault(partition, "BLOCK")

    chosen = dict(entry.split("=", 1) for entry in arguments.defs)
    failures = []

    def check(passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label:<32} {detail}")
        if not passed:
            failures.append(label)

    # Per level
    rows = []
    for level in LEVELS:
        if level in chosen:
            stage, path = "given", chosen[level]
        else:
            stage, path = find_def(arguments.build, level)
        if path is None or not os.path.isfile(path):
            check(False, f"{level} layout", "no DEF")
            continue
        try:
            figures = count_level(read_components(path), sizes, classes)
        except (OSError, ValueError) as error:
            check(False, f"{level} layout", str(error))
            continue
        check(stage in ("6_final", "given"), f"{level} final layout", f"{stage} {path}")
        check(not figures["unknown"], f"{level} masters known", ", ".join(sorted(figures["unknown"])[:3]))
        if not figures["logic"]:
            check(False, f"{level} SLVT share", "no logic cells")
            continue
        count_pct = 100.0 * figures["slvt"] / figures["logic"]
        area_pct = 100.0 * figures["slvt_area"] / figures["area"]
        check(count_pct <= SLVT_MAX_PCT and area_pct <= SLVT_MAX_PCT, f"{level} SLVT share",
              f"{count_pct:.1f}% of {figures['logic']} cells, {area_pct:.1f}% of {figures['area']:.1f} um2"
              f" (limit {SLVT_MAX_PCT:.0f}%)")
        rows.append((level, stage, figures))

    # Whole design
    if len(rows) == len(LEVELS):
        logic = sum(INSTANCES[level] * figures["logic"] for level, _, figures in rows)
        every = sum(INSTANCES[level] * figures["all"] for level, _, figures in rows)
        slvt = sum(INSTANCES[level] * figures["slvt"] for level, _, figures in rows)
        print()
        print(f"{'level':<10} {'stage':<8} {'instances':>9} {'logic cells':>12} {'all cells':>10}")
        for level, stage, figures in rows:
            print(f"{level:<10} {stage:<8} {INSTANCES[level]:>9} {figures['logic']:>12} {figures['all']:>10}")
        print(f"{'sum':<10} {'':<8} {sum(INSTANCES.values()):>9} {logic:>12} {every:>10}")
        print("logic cells exclude fill, tap and decap cells, and the comparison uses them")
        print()
        expected = arguments.placed_cells
        ceiling = expected * (1.0 + PLACED_MARGIN_PCT / 100.0)
        check(logic <= ceiling, "placed cells, six instances",
              f"{logic} logic cells, {100.0 * logic / expected:.1f}% of {expected}"
              f" (at most {ceiling:.0f})")
        check(100.0 * slvt / logic <= SLVT_MAX_PCT, "SLVT share, six instances",
              f"{100.0 * slvt / logic:.1f}% of cells")
    else:
        check(False, "placed cells, six instances", "a level is missing")

    if failures:
        print(f"cells: {len(failures)} check(s) failed")
        return 1
    print("cells: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
