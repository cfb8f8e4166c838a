#!/usr/bin/env python3
# ============================================================================
# compare_masks.py
# Layer-by-layer comparison of two GDS files of a level
# ============================================================================

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer names and stack
# ----------------------------------------------------------------------------


def layer_names(path):
    """GDS layer and datatype to the name that the layer properties give it."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        if not source or not name:
            continue
        numbers = source.split("@")[0].split("/")
        words = name.replace("/", " ").split()
        if len(numbers) != 2 or len(words) < 3:
            continue
        names[(int(numbers[0]), int(numbers[1]))] = " ".join(words[2:])
    return names


def layer_stack(path):
    """Layers of the technology LEF, lowest first."""
    stack = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                stack.append(words[1])
    return stack


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_masks: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# Labels are compared in each cell by string and place, since a region
# holds no text
def text_differences(first, second, first_index, second_index):
    differences = 0
    names = {cell.name for cell in first.each_cell()} | {cell.name for cell in second.each_cell()}
    for name in names:
        counts = []
        for layout, index in ((first, first_index), (second, second_index)):
            cell = layout.cell(name)
            texts = Counter()
            if cell is not None and index is not None:
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    texts[(text.string, text.x, text.y)] += 1
            counts.append(texts)
        differences += sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())
    return differences


def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("reference", help="GDS of the earlier stepping")
    parser.add_argument("changed", help="GDS of the later stepping")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "KLayout", "asap7.lyp"),
                        help="KLayout layer properties that name the GDS layers")
    parser.add_argument("--technology-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF that orders the layers")
    parser.add_argument("--lowest-changed", default="V1",
                        help="lowest layer that may differ; every layer below it must match")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge of the XOR in um")
    arguments = parser.parse_args()

    for path in (arguments.layer_properties, arguments.technology_lef):
        if not os.path.isfile(path):
            sys.exit(f"compare_masks: {path} is missing")
    names = layer_names(arguments.layer_properties)
    stack = layer_stack(arguments.technology_lef)
    if arguments.lowest_changed not in stack:
        sys.exit(f"compare_masks: {arguments.lowest_changed} is not a layer of {arguments.technology_lef}")
    upper = set(stack[stack.index(arguments.lowest_changed):])

    first, first_top = read(arguments.reference)
    second, second_top = read(arguments.changed)
    if first.dbu != second.dbu or first_top.name != second_top.name:
        sys.exit("compare_masks: the files differ in database unit or top cell")

    first_layers = layer_indexes(first)
    second_layers = layer_indexes(second)

    # A layer that the layer properties do not name counts as a base layer.
    # The XOR runs flat in tiles on several threads, which took a fifth of
    # the time of a hierarchical one. A polygon cut by a tile edge counts
    # once in each tile.
    base_failures = 0
    print(f"{'layer':<10} {'name':<18} {'class':<6} {'shapes':>8} {'area_um2':>12} {'texts':>7}")
    for key in sorted(set(first_layers) | set(second_layers)):
        name = names.get(key, "unnamed")
        is_upper = name.split()[0] in upper
        difference = db.Region()
        processor = db.TilingProcessor()
        for label, layout, top, layers in (("a", first, first_top, first_layers),
                                           ("b", second, second_top, second_layers)):
            index = layers.get(key)
            if index is None:
                index = layout.layer(db.LayerInfo(*key))
            processor.input(label, top.begin_shapes_rec(index))
        processor.output("difference", difference)
        processor.dbu = first.dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.threads = arguments.threads
        processor.queue("_output(difference, a ^ b)")
        processor.execute(f"XOR of {key[0]}/{key[1]}")
        shapes = difference.count()
        area = difference.area() * first.dbu * first.dbu
        texts = text_differences(first, second, first_layers.get(key), second_layers.get(key))
        label = "upper" if is_upper else "base"
        print(f"{key[0]:>4}/{key[1]:<5} {name:<18} {label:<6} {shapes:>8} {area:>12.4f} {texts:>7}")
        if not is_upper and (shapes or texts):
            base_failures += 1

    if base_failures:
        print(f"RESULT FAIL: {base_failures} layers below {arguments.lowest_changed} differ")
        return 1
    print(f"RESULT PASS: every layer below {arguments.lowest_changed} matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
