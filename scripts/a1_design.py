#!/usr/bin/env python3
# ============================================================================
# a1_design.py
# Design descriptions of the patched A1 RTL
# ============================================================================

import argparse
import json
import os
import sys


def moved(path, folder, rtl_dir, copy_dir):
    if not path.startswith(folder + "/"):
        return path
    name = path[len(folder) + 1:]
    if not os.path.isfile(os.path.join(copy_dir, name)):
        sys.exit(f"a1_design: {name} is missing from the patched copy in {copy_dir}")
    return os.path.join(rtl_dir, name)


def main():
    parser = argparse.ArgumentParser(description="Write A1 copies of the design descriptions.")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL, as the descriptions name it")
    parser.add_argument("--copy", help="folder where the patched RTL stands now (default: --rtl)")
    parser.add_argument("--tb", help="folder of the patched testbench, as the descriptions name it")
    parser.add_argument("--tb-copy", help="folder where the patched testbench stands now (default: --tb)")
    parser.add_argument("--define", action="append", default=[], help="define added to the bench's build")
    parser.add_argument("--output", required=True, help="folder that takes design.json and designs/")
    parser.add_argument("descriptions", nargs="+", help="descriptions of the A0 checkout")
    arguments = parser.parse_args()
    copy_dir = arguments.copy or arguments.rtl

    for name in arguments.descriptions:
        with open(name) as source:
            design = json.load(source)

        # RTL of the design and of the bench's surroundings moves to the copy
        design["files"] = [moved(path, "rtl", arguments.rtl, copy_dir) for path in design["files"]]
        bench = design.get("bench")
        if bench:
            bench["files"] = [moved(path, "rtl", arguments.rtl, copy_dir) for path in bench["files"]]

            # The testbench follows the stepping by its own copy and define
            if arguments.tb:
                tb_copy = arguments.tb_copy or arguments.tb
                bench["files"] = [moved(path, "tb", arguments.tb, tb_copy) for path in bench["files"]]
            if arguments.define:
                bench["defines"] = list(bench.get("defines") or []) + arguments.define

        target = os.path.join(arguments.output, name)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        with open(target, "w") as output:
            json.dump(design, output, indent=2)
            output.write("\n")
        print(f"a1_design: {target}")


if __name__ == "__main__":
    main()
