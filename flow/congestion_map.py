#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Congestion picture from the global router's guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# Track pitch in um and direction of each routing layer
LAYERS = {
    "M2": (0.036, "h"), "M3": (0.036, "v"), "M4": (0.048, "h"),
    "M5": (0.048, "v"), "M6": (0.064, "h"), "M7": (0.064, "v"),
}


def read_guides(path):
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    return boxes


def read_blocks(path, masters):
    """Die and the outlines of hardened blocks, in database units."""
    die = None
    blocks = []
    sizes = {}
    with open(path) as text:
        content = text.read()
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", content).groups()]
    for master, width, height in masters:
        sizes[master] = (width, height)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", content):
        master = match.group(2)
        if master in sizes:
            x, y = int(match.group(3)), int(match.group(4))
            width, height = sizes[master]
            blocks.append((x, y, x + width, y + height))
    return die, blocks


def lef_sizes(paths, dbu):
    masters = []
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    masters.append((name, round(float(words[1]) * dbu), round(float(words[3]) * dbu)))
    return masters


def colour(usage):
    """Blue under half, through green and yellow to red at full and above."""
    stops = [(0.0, (20, 40, 120)), (0.5, (40, 160, 80)), (0.8, (230, 210, 40)),
             (1.0, (230, 60, 30)), (1.3, (255, 255, 255))]
    usage = min(max(usage, 0.0), stops[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"tEXt", b"Software\x00flow/congestion_map.py"))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Congestion picture from global routing guides")
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the hardened blocks")
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    boxes = read_guides(arguments.guides)
    if not boxes:
        print(f"no guides in {arguments.guides}")
        return 1
    die, blocks = read_blocks(arguments.def_file, lef_sizes(arguments.lef, arguments.dbu))

    # The smallest guide is one gcell
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # Demand is the number of guides through a gcell, capacity its tracks
    demand = {"h": numpy.zeros((rows, columns)), "v": numpy.zeros((rows, columns))}
    capacity = {"h": numpy.zeros((rows, columns)), "v": numpy.zeros((rows, columns))}
    for x0, y0, x1, y1, layer in boxes:
        direction = LAYERS[layer][1]
        demand[direction][(y0 - die[1]) // gcell:(y1 - die[1]) // gcell,
                          (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] += 1

    # Over a hardened block the top has only M7
    open_area = numpy.ones((rows, columns), dtype=bool)
    for x0, y0, x1, y1 in blocks:
        open_area[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell,
                  (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] = False
    tracks = {layer: gcell / (pitch * arguments.dbu) for layer, (pitch, _) in LAYERS.items()}
    for layer, (pitch, direction) in LAYERS.items():
        if layer == "M7":
            capacity[direction] += tracks[layer]
        else:
            capacity[direction] += numpy.where(open_area, tracks[layer], 0.0)

    usage = numpy.maximum(demand["h"] / numpy.maximum(capacity["h"], 1e-9),
                          demand["v"] / numpy.maximum(capacity["v"], 1e-9))
    usage = numpy.where(capacity["h"] + capacity["v"] > 0, usage, 0.0)

    pixels = numpy.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[row, column] = colour(usage[row, column])
            if not open_area[row, column] and usage[row, column] < 0.5:
                pixels[row, column] = (60, 60, 60)
    write_png(arguments.image, pixels[::-1])

    strip = usage[:, :][open_area]
    print(f"gcell {gcell / arguments.dbu:.3f} um, {columns} x {rows}")
    print(f"open gcells over 100%: {100.0 * numpy.mean(strip > 1.0):.2f}%, over 80%: {100.0 * numpy.mean(strip > 0.8):.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
