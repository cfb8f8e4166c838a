#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell checks of a placed or routed level
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

LEVELS = ("wgu_tile", "wgu_store", "wgu_top")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SPARE_PREFIX = "spare_"
AREA_PCT_MIN = 2.0
REACH_UM_MAX = 30.0

# Spare gates and flops keep to LVT and RVT
SPARE_VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R")

# Every cluster holds each of these kinds, by master name
CLUSTER_KINDS = {
    "scan flop": r"SDFH",
    "NAND2": r"NAND2",
    "NOR2": r"NOR2",
    "INV": r"INV",
    "AO21": r"AO21",
    "OA21": r"OA21",
    "XOR2": r"XOR2",
    "BUF": r"BUF",
}

# Logic of the A1 stepping, found by net and instance names, with the spare
# kinds that its change needs within NEAR_UM of its centre. A target gives
# one group for each module that its matches fall in. The kept nets must be
# in the layout, since the change connects to them.
NEAR_UM = 10.0

TARGETS = {
    "wgu_tile": [
        {"label": "rounding logic",
         "nets": r"g_lane\[\d+\]\.u_lane\.u_accum_adder\.(round_or_sticky|result_lsb|round_up)",
         "components": None,
         "needs": [r"AO21|OA21", r"INV"],
         "kept": [r"g_lane\[\d+\]\.u_lane\.u_accum_adder\.round_or_sticky"]},
    ],
    "wgu_store": [],
    "wgu_top": [
        {"label": "load decoder",
         "nets": r"u_load_decoder\.busy_column_load",
         "components": r"u_load_decoder\.(head_data\[[0-4]\]|(head_valid|head_in_pass|packet_open|pass_column_buffer_q)\b).*",
         "needs": [r"SDFH", r"AO21|OA21", r"NAND2|NOR2"],
         "kept": [r"u_load_decoder\.busy_column_load"]},
        {"label": "status register",
         "nets": None,
         "components": r"u_control\.\w+_bits?(\[\d+\])?\$.*",
         "needs": [r"SDFH", r"AO21|OA21", r"NAND2|NOR2"],
         "kept": []},
    ],
}

# Spares of the A0 layout must take their ties on M2 and above, so that the
# A1 stepping can cut them without touching M1
FORBIDDEN_TIE_LAYERS = {"M1"}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []
        self.clocks = []


def read_lef(paths):
    masters = {}
    conflicts = set()
    for path in paths:
        master = None
        pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cls = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    direction = use = None
                elif pin is not None and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                elif pin is not None and words[:2] == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                            if use == "CLOCK":
                                master.clocks.append(pin)
                        elif direction == "OUTPUT":
                            master.outputs.append(pin)
                    pin = None
                elif words[:2] == ["END", master.name]:
                    known = masters.get(master.name)
                    if known and (known.width, known.height) != (master.width, master.height):
                        conflicts.add(master.name)
                    masters.setdefault(master.name, master)
                    master = None
    return masters, conflicts


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def def_statements(lines, start):
    """Statements of a section from the line after its header, each a list
    of tokens without the final semicolon."""
    statement = []
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:1] == ["END"]:
            return
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    units = None
    components = {}
    nets = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            for statement in def_statements(lines, index + 1):
                if statement[0] != "-":
                    continue
                name, master = statement[1], statement[2]
                location = None
                for position, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x = float(statement[position + 2])
                        y = float(statement[position + 3])
                        location = (x, y, statement[position + 5])
                if location is None:
                    raise ValueError(f"component {name} is not placed")
                components[name] = Component(name, master, *location)
        elif words[:1] == ["NETS"]:
            for statement in def_statements(lines, index + 1):
                if statement[0] != "-":
                    continue
                nets[statement[1]] = parse_net(statement[2:])
    if units is None:
        raise ValueError("the DEF gives no UNITS DISTANCE MICRONS")
    for component in components.values():
        component.x /= units
        component.y /= units
    return components, nets


def parse_net(tokens):
    """Connections and the layers of wires and patches of a net."""
    connections = []
    layers = set()
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    routed = False
    layer = None
    points = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if layer is not None and points >= 2:
                layers.add(layer)
            layer = tokens[position + 1]
            points = 0
            routed = True
            position += 2
            continue
        if word == "(" and layer is not None:
            points += 1
            position = tokens.index(")", position) + 1
            continue
        if word == "RECT" and layer is not None:
            layers.add(layer)
            position = tokens.index(")", position) + 1
            continue
        if word == "+" and layer is not None:
            if points >= 2:
                layers.add(layer)
            layer = None
        position += 1
    if layer is not None and points >= 2:
        layers.add(layer)
    return {"connections": connections, "layers": layers, "routed": routed}


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def centre(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


class Bins:
    """Points by square, for the nearest point within one square."""

    def __init__(self, points, size):
        self.size = size
        self.points = points
        self.bins = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.bins.setdefault(key, []).append(point)

    def nearest(self, x, y):
        best = None
        bx, by = int(x // self.size), int(y // self.size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for point in self.bins.get((bx + dx, by + dy), ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point)
        if best is None:
            for point in self.points:
                distance = math.hypot(point[0] - x, point[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, point)
        return best


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell checks of one level")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--block", action="append", default=[],
                        help="master of a hardened block that no LEF of the kit holds")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed, so tie wiring is judged")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lef_files:
        print(f"SPARES FAIL no LEF in {args.lef_dir}")
        return 1
    masters, conflicts = read_lef(lef_files)
    try:
        components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"SPARES FAIL cannot read {args.def_file}: {error}")
        return 1

    # Cells by class
    cells = []
    spares = []
    ties = {}
    for component in components.values():
        master = masters.get(component.master)
        if master is None:
            if component.master not in args.block:
                fail(f"{component.name}: master {component.master} is in no LEF")
            continue
        if component.master in conflicts:
            fail(f"{component.name}: master {component.master} has two sizes in the LEFs")
        if master.cls.startswith("BLOCK") or master.cls in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if not master.cls.startswith("CORE"):
            continue
        cells.append(component)
        if master.cls in ("CORE TIEHIGH", "CORE TIELOW"):
            ties[component.name] = component
        if plain(component.name).startswith(SPARE_PREFIX) and component.name not in ties:
            spares.append(component)

    if not cells:
        fail("no standard cells in the DEF")
    if not spares:
        fail(f"no spare cells (instances named {SPARE_PREFIX}*)")

    # Area share
    cell_area = sum(masters[c.master].width * masters[c.master].height for c in cells)
    spare_area = sum(masters[c.master].width * masters[c.master].height for c in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if share < AREA_PCT_MIN:
        fail(f"spare area {share:.2f}% of cell area, under {AREA_PCT_MIN}%")

    # Kinds, threshold voltage and scan flops
    flops = []
    for spare in spares:
        master = masters[spare.master]
        if not spare.master.endswith(SPARE_VT_SUFFIXES):
            fail(f"{plain(spare.name)}: {spare.master} is neither LVT nor RVT")
        if master.clocks:
            if "SE" not in master.inputs or "SI" not in master.inputs:
                fail(f"{plain(spare.name)}: {spare.master} is not a scan flop")
            flops.append(spare)

    # Reach of the spare flops
    worst = (0.0, None)
    if flops:
        bins = Bins([centre(f, masters[f.master]) + (f,) for f in flops], REACH_UM_MAX)
        for cell in cells:
            x, y = centre(cell, masters[cell.master])
            distance, _ = bins.nearest(x, y)
            if distance > worst[0]:
                worst = (distance, cell)
        if worst[0] > REACH_UM_MAX:
            fail(f"{plain(worst[1].name)} is {worst[0]:.1f} um from the nearest spare flop")
    else:
        fail("no spare flop")

    # Ties, outputs and wiring
    pins = {}
    for net_name, net in nets.items():
        for instance, pin in net["connections"]:
            pins[(instance, pin)] = net_name
    spare_names = {s.name for s in spares}
    floating = 0
    driving = 0
    crossing = 0
    tie_nets = set()
    for spare in spares:
        master = masters[spare.master]
        for pin in master.inputs:
            net_name = pins.get((spare.name, pin))
            sources = [] if net_name is None else [
                instance for instance, _ in nets[net_name]["connections"] if instance in ties]
            if not sources:
                floating += 1
                if floating <= 5:
                    fail(f"{plain(spare.name)}/{pin} is not tied")
                continue
            tie_nets.add(net_name)
        for pin in master.outputs:
            net_name = pins.get((spare.name, pin))
            if net_name is not None and len(nets[net_name]["connections"]) > 1:
                driving += 1
                if driving <= 5:
                    fail(f"{plain(spare.name)}/{pin} drives net {plain(net_name)}")
    for net_name in tie_nets:
        others = [instance for instance, _ in nets[net_name]["connections"]
                  if instance not in spare_names and instance not in ties]
        if others:
            crossing += 1
            if crossing <= 5:
                fail(f"tie net {plain(net_name)} also reaches {plain(others[0])}")
    if floating > 5:
        fail(f"{floating} spare inputs are not tied in all")
    if driving > 5:
        fail(f"{driving} spare outputs drive nets in all")

    wiring = "not judged (placed DEF)"
    if args.routed:
        unrouted = [n for n in tie_nets if not nets[n]["routed"]]
        low = [n for n in tie_nets if nets[n]["layers"] & FORBIDDEN_TIE_LAYERS]
        for net_name in unrouted[:5]:
            fail(f"tie net {plain(net_name)} is not routed")
        for net_name in low[:5]:
            fail(f"tie net {plain(net_name)} has wiring on {sorted(nets[net_name]['layers'] & FORBIDDEN_TIE_LAYERS)}")
        if len(unrouted) > 5 or len(low) > 5:
            fail(f"{len(unrouted)} tie nets unrouted and {len(low)} on M1 in all")
        wiring = f"{len(tie_nets) - len(unrouted) - len(low)} of {len(tie_nets)} on M2 and above"

    # Clusters
    clusters = {}
    for spare in spares:
        match = re.match(re.escape(SPARE_PREFIX) + r"(.+)_\d+_\w+$", plain(spare.name))
        if match is None:
            fail(f"{plain(spare.name)} does not name its cluster")
            continue
        clusters.setdefault(match.group(1), []).append(spare)
    for name, members in sorted(clusters.items()):
        missing = [kind for kind, pattern in CLUSTER_KINDS.items()
                   if not any(re.match(pattern, m.master) for m in members)]
        if missing:
            fail(f"cluster {name} lacks {', '.join(missing)}")
    sizes = sorted(len(members) for members in clusters.values())

    # Spares beside the logic of the A1 stepping
    target_lines = []
    spare_points = [centre(s, masters[s.master]) + (s,) for s in spares]
    for target in TARGETS[args.level]:
        label = target["label"]
        groups = {}
        if target["nets"]:
            expression = re.compile(target["nets"] + "$")
            for net_name, net in nets.items():
                if expression.match(plain(net_name)):
                    module = plain(net_name).rsplit(".", 1)[0]
                    for instance, _ in net["connections"]:
                        if instance in components and components[instance].master in masters:
                            groups.setdefault(module, []).append(components[instance])
        if target["components"]:
            expression = re.compile(target["components"] + "$")
            for component in components.values():
                if expression.match(plain(component.name)):
                    groups.setdefault(plain(component.name).rsplit(".", 1)[0], []).append(component)
        for kept in target["kept"]:
            expression = re.compile(kept + "$")
            if not any(expression.match(plain(net_name)) for net_name in nets):
                fail(f"{label}: kept net {kept} is not in the DEF")
        if not groups:
            fail(f"{label}: no net or instance of the target is in the DEF")
        for module, members in sorted(groups.items()):
            points = [centre(m, masters[m.master]) for m in members]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            near = [p[2] for p in spare_points if math.hypot(p[0] - x, p[1] - y) <= NEAR_UM]
            lacking = [need for need in target["needs"]
                       if not any(re.match(need, s.master) for s in near)]
            if lacking:
                fail(f"{label} {module}: no spare {', '.join(lacking)} within {NEAR_UM:g} um")
            target_lines.append((f"{label} {module}",
                                 f"{len(near)} spares within {NEAR_UM:g} um of ({x:.1f}, {y:.1f})"))

    # Figures
    figures = [
        ("level", args.level),
        ("cells", f"{len(cells)}"),
        ("cell_area_um2", f"{cell_area:.1f}"),
        ("spare_cells", f"{len(spares)}"),
        ("spare_flops", f"{len(flops)}"),
        ("spare_area_um2", f"{spare_area:.1f}"),
        ("spare_area_pct", f"{share:.2f}"),
        ("worst_reach_um", f"{worst[0]:.1f}"),
        ("worst_reach_cell", plain(worst[1].name) if worst[1] else "-"),
        ("clusters", f"{len(clusters)}"),
        ("cells_per_cluster", f"{sizes[0]} to {sizes[-1]}" if sizes else "-"),
        ("tie_nets", f"{len(tie_nets)}"),
        ("tie_wiring", wiring),
    ] + target_lines
    for name, value in figures:
        print(f"{name:<40} {value}")

    if failures:
        print(f"SPARES FAIL {len(failures)} findings")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
