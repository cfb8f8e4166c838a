#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan checks of a placed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

LEVELS = ("wgu_tile", "wgu_store", "wgu_top")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Placed utilization may lie this far under the level's target, which leaves
# room for the clock tree, hold buffers and spare cells
UTILIZATION_ROOM = 8.0

TOP_ASPECT = (1.5, 1.7)
TOP_CHANNEL_MAX = 12.0

ROUTING_LAYERS = {
    "wgu_tile": ("M2", "M6"),
    "wgu_store": ("M2", "M6"),
    "wgu_top": ("M2", "M7"),
}

# Edge of every port, by pattern, first match wins
PIN_SIDES = {
    "wgu_tile": [
        (r"col_(req|rsp)_", "east"),
        (r".", "north"),
    ],
    "wgu_store": [
        (r"col_(req|rsp)_\w+\[", "lanes"),
        (r".", "south"),
    ],
    "wgu_top": [
        (r"(load|drain)_", "south"),
        (r"clk$", "south"),
        (r".", "west"),
    ],
}

SRAM_ORIENTATIONS = {"N"}
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Values of ::env as the flow's settings file leaves them."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [array names ::env]] {\n"
        "  puts \"$name\\x1f[string map {\\n \\x1e} $::env($name)]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, check=True)
    settings = {}
    for line in result.stdout.split("\n"):
        name, _, value = line.partition("\x1f")
        settings[name] = value.replace("\x1e", "\n")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["location"] = (float(words[index + 2]), float(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"layer": None, "location": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry["location"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "USE":
                entry["use"] = words[index + 1]
        design["pins"][name] = entry
    elif section == "NETS":
        pins = []
        layers = set()
        index = 2
        while index < len(words):
            if words[index] == "(":
                pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                if carries_metal(words, index + 2):
                    layers.add(words[index + 1])
            index += 1
        design["nets"][name] = {"pins": pins, "layers": layers}


def carries_metal(words, index):
    """Whether a routed segment starting at its first point is a wire or patch.

    A segment that is a via alone names the via's lower layer, as M1 under
    every VIA12 of a pin, and puts no wire on that layer.
    """
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if words[index] == "TAPER" else 2
    if index >= len(words) or words[index] != "(":
        return True
    index = words.index(")", index) + 1
    return index < len(words) and words[index] in ("(", "RECT")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, label, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {label:<28} {detail}")
        if not passed:
            self.failures.append(label)


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / dbu for value in component["location"])
    return (x, y, x + width, y + height)


def edge_of(location, die, dbu):
    x, y = (value / dbu for value in location)
    x0, y0, x1, y1 = (value / dbu for value in die)
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def check_level(level, def_path, settings, lef_paths, report):
    sizes, classes = read_lef_sizes(lef_paths)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    report.check(not unknown, "masters known", ", ".join(unknown[:5]))
    if unknown:
        return

    unplaced = [name for name, c in components.items() if c["location"] is None]
    report.check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced")

    blocks = {name: c for name, c in components.items()
              if classes.get(c["master"], "").startswith("BLOCK")}

    # Utilization
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in components.items():
        if classes.get(component["master"], "").startswith("CORE SPACER"):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    if level != "wgu_top":
        target = float(settings["UTILIZATION_TARGET"])
        utilization = 100.0 * used / core_area
        report.check(target - UTILIZATION_ROOM <= utilization <= target, "utilization",
                     f"{utilization:.1f}% against a target of {target:.0f}%")

    # Macro orientation
    srams = {name: c for name, c in blocks.items() if c["master"].startswith("fakeram")}
    wrong = [f"{name} {c['orient']}" for name, c in srams.items()
             if c["orient"] not in SRAM_ORIENTATIONS]
    report.check(srams and not wrong, "SRAM orientation R0",
                 f"{len(srams)} SRAMs " + "; ".join(wrong[:3]))

    if "MACRO_PLACES" in settings:
        expected = {}
        for entry in settings["MACRO_PLACES"].replace("{", " ").replace("}", "\n").splitlines():
            fields = entry.split()
            if len(fields) == 5:
                expected[(fields[0], int(fields[1]))] = (fields[2], float(fields[3]), float(fields[4]))
        mismatched = []
        for name, component in blocks.items():
            number = re.search(r"(\d+)$", name)
            key = (component["master"], int(number.group(1)) if number else 0)
            if key not in expected:
                mismatched.append(f"{name} not listed")
                continue
            orientation, x, y = expected[key]
            box = box_of(component, sizes, dbu)
            if DEF_ORIENTATIONS.get(component["orient"]) != orientation \
                    or abs(box[0] - x) > 0.001 or abs(box[1] - y) > 0.001:
                mismatched.append(f"{name} {component['orient']} {box[0]:.3f} {box[1]:.3f}")
        report.check(not mismatched and len(blocks) == len(expected), "block places",
                     "; ".join(mismatched[:3]))

    # Keep-outs around macros
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    keepouts = []
    for name, block in blocks.items():
        x0, y0, x1, y1 = box_of(block, sizes, dbu)
        keepouts.append((x0 - halo_x + 0.001, y0 - halo_y + 0.001,
                         x1 + halo_x - 0.001, y1 + halo_y - 0.001, name))
    intruders = []
    for name, component in components.items():
        if name in blocks or component["location"] is None:
            continue
        x0, y0, x1, y1 = box_of(component, sizes, dbu)
        for kx0, ky0, kx1, ky1, block_name in keepouts:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                intruders.append(f"{name} in {block_name}")
                break
    report.check(not intruders, "macro keep-outs", "; ".join(intruders[:3]))

    # Pin sides
    pins = {name: pin for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in pins.items():
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = next(edge for pattern, edge in PIN_SIDES[level] if re.match(pattern, name))
        edge = edge_of(pin["location"], die, dbu)
        if side == "lanes":
            lanes = len([p for p in pins if p.startswith("col_req_valid[")])
            lane = lane_of(name)
            side = "west" if lane < lanes // 2 else "east"
        if edge != side:
            misplaced.append(f"{name} on {edge}, not {side}")
        if pin["layer"] == "M1":
            misplaced.append(f"{name} on M1")
    report.check(not misplaced, "pin sides", "; ".join(misplaced[:3]))

    if level == "wgu_tile":
        height = (die[3] - die[1]) / dbu
        low = [name for name, pin in pins.items() if re.match(r"col_(req|rsp)_", name)
               and (pin["location"][1] / dbu) < height / 2]
        report.check(not low, "lane ports at north end", "; ".join(low[:3]))

    if level == "wgu_top":
        report_top(design, pins, blocks, sizes, dbu, report)

    # Routing layers
    low, high = ROUTING_LAYERS[level]
    report.check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                 "routing layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    on_m1 = [name for name, net in design["nets"].items() if "M1" in net["layers"]]
    report.check(not on_m1, "no signal wire on M1", "; ".join(on_m1[:3]))

    # Scan flops
    plain = [name for name, c in components.items() if c["master"].startswith("DFFHQN")]
    scan = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    report.check(scan and not plain, "scan flops",
                 f"{len(scan)} scan, {len(plain)} plain")
    # Spare flops stay out of every chain until an ECO uses one
    spare_prefix = settings.get("SPARE_PREFIX", "spare_")
    chained = [name for name in scan if not name.split("/")[-1].startswith(spare_prefix)]
    enabled = scan_enabled(design, classes)
    missing = [name for name in chained if name not in enabled]
    report.check(not missing, "scan enable reaches SE",
                 f"{len(chained) - len(missing)} of {len(chained)}, {len(scan) - len(chained)} spare flops left out")


def lane_of(name):
    index = int(re.search(r"\[(\d+)\]", name).group(1))
    widths = {"col_req_valid": 1, "col_req_credit": 1, "col_rsp_valid": 1,
              "col_req_addr": 12, "col_rsp_data": 128}
    return index // widths[name.split("[")[0]]


def scan_enabled(design, classes):
    """Scan flops whose SE is reached from scan_en through buffers and inverter pairs."""
    by_pin = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = net_name
    components = design["components"]
    reached = set()
    frontier = [(net_name, 0) for net_name, net in design["nets"].items()
                if ("PIN", "scan_en") in net["pins"]]
    seen = set()
    while frontier:
        net_name, inversions = frontier.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        for instance, pin in design["nets"][net_name]["pins"]:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if master.startswith("SDFH") and pin == "SE" and inversions % 2 == 0:
                reached.add(instance)
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                output = by_pin.get((instance, "Y"))
                if output:
                    frontier.append((output, inversions + master.startswith("INV")))
    return reached


def report_top(design, pins, blocks, sizes, dbu, report):
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], "outline aspect",
                 f"{width:.1f} x {height:.1f} um, {aspect:.2f} to 1")

    # Channels between partitions and to the north and east edges
    boxes = {name: box_of(c, sizes, dbu) for name, c in blocks.items()
             if c["master"] in ("wgu_tile", "wgu_store")}
    wide = []
    for name, (x0, y0, x1, y1) in boxes.items():
        east = [b[0] - x1 for other, b in boxes.items() if other != name and b[0] >= x1
                and b[1] < y1 and b[3] > y0]
        north = [b[1] - y1 for other, b in boxes.items() if other != name and b[1] >= y1
                 and b[0] < x1 and b[2] > x0]
        gap_east = min(east) if east else die[2] - x1
        gap_north = min(north) if north else die[3] - y1
        for gap, direction in ((gap_east, "east"), (gap_north, "north")):
            if gap > TOP_CHANNEL_MAX:
                wide.append(f"{name} {direction} {gap:.2f} um")
    report.check(boxes and not wide, "channels at most 12 um", "; ".join(wide[:3]))

    # South edge interleaved by 32-bit word from west to east
    order = sorted((pin["location"][0], name) for name, pin in pins.items()
                   if re.match(r"(load|drain)_data\[", name))
    words = []
    for _, name in order:
        bus, index = re.match(r"(\w+)\[(\d+)\]", name).groups()
        word = (bus, int(index) // 32)
        if not words or words[-1] != word:
            words.append(word)
    expected = []
    for group in range(8):
        expected += [("load_data", 2 * group), ("load_data", 2 * group + 1), ("drain_data", group)]
    report.check(words == expected, "south edge interleave",
                 f"{len(words)} words in order" if words == expected else "order differs")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_path",
                        help="placed or final DEF (default build/LEVEL/3_place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/settings/LEVEL.tcl)")
    arguments = parser.parse_args()

    def_path = arguments.def_path or f"build/{arguments.level}/3_place.def"
    settings_path = arguments.settings or f"flow/settings/{arguments.level}.tcl"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

    lef_paths = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_paths += [os.path.join(platform, f"fakeram_256x{width}.lef") for width in (128, 64)]
    settings = read_settings(settings_path)
    lef_paths += settings.get("PARTITION_LEF_FILES", "").split()

    report = Report()
    for path in [def_path, settings_path] + lef_paths:
        if not os.path.isfile(path):
            report.check(False, "inputs", f"{path} is missing")
            break
    else:
        check_level(arguments.level, def_path, settings, lef_paths, report)

    if report.failures:
        print(f"{arguments.level}: {len(report.failures)} check(s) failed")
        return 1
    print(f"{arguments.level}: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
