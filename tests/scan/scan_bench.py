#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Chain lengths and design instance for the scan test
# ============================================================================

"""Include files of the scan testbench for one level's netlist."""

# A chain of the top that passes through a partition takes its length from
# that partition's chain description. Inputs other than clocks, resets and
# scan are tied low.

import argparse
import re
import sys
from pathlib import Path

TESTBENCH_PORTS = {
    "clk": "clk",
    "reg_clk": "reg_clk",
    "rst_n": "rst_n",
    "reg_rst_n": "reg_rst_n",
    "scan_en": "scan_en",
    "test_mode": "test_mode",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


def read_description(path):
    """Chains of one description: {number: ("own", flops) or ("through", master, pin)}."""
    chains = {}
    positions = {}
    level = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "level" and len(fields) == 2:
            level = fields[1]
        elif fields[0] == "chain" and len(fields) >= 4 and fields[2] == "clock":
            chains[int(fields[1])] = ("own", int(fields[5]))
            positions[int(fields[1])] = 0
        elif fields[0] == "chain" and len(fields) == 6 and fields[2] == "through":
            chains[int(fields[1])] = ("through", fields[4], int(fields[5]))
        elif fields[0] == "flop" and len(fields) == 4:
            number, position = int(fields[1]), int(fields[2])
            if positions.get(number) != position:
                sys.exit(f"{path}:{line_number}: flop out of order in chain {number}")
            positions[number] += 1
        else:
            sys.exit(f"{path}:{line_number}: unreadable line: {line}")
    for number, chain in chains.items():
        if chain[0] == "own" and positions[number] != chain[1]:
            sys.exit(f"{path}: chain {number} lists {positions[number]} flops, not {chain[1]}")
    if level is None:
        sys.exit(f"{path}: no level line")
    return level, chains


def read_ports(path, module):
    """Ports of the netlist's module as {name: (direction, width)}."""
    ports = {}
    inside = False
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = pattern.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip().lstrip("\\")] = (direction, width)
    if not ports:
        sys.exit(f"{path}: no ports of module {module}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--description", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=PATH of a partition's scan_chains.txt")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder of the include files")
    arguments = parser.parse_args()

    level, chains = read_description(arguments.description)
    partitions = {}
    for entry in arguments.partition:
        master, path = entry.split("=", 1)
        partition_level, partition_chains = read_description(path)
        if partition_level != master:
            sys.exit(f"{path} describes {partition_level}, not {master}")
        partitions[master] = partition_chains

    ports = read_ports(arguments.netlist, level)
    scan_width = ports.get("scan_out", (None, 0))[1]
    if scan_width == 0 or ports.get("scan_in", (None, 0))[1] != scan_width:
        sys.exit(f"{arguments.netlist}: scan_in and scan_out do not match")

    lengths = []
    for number in range(scan_width):
        if number not in chains:
            sys.exit(f"{arguments.description}: no chain {number}")
        chain = chains[number]
        if chain[0] == "own":
            lengths.append(chain[1])
            continue
        _, master, pin = chain
        inner = partitions.get(master, {}).get(pin)
        if inner is None or inner[0] != "own":
            sys.exit(f"chain {number} passes through {master} chain {pin}, which is not described")
        lengths.append(inner[1])

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"// Written by tests/scan/scan_bench.py from {arguments.description}\n"

    with open(out / "scan_chains.svh", "w") as chains_file:
        chains_file.write(header)
        chains_file.write(f"localparam int SCAN_CHAINS = {scan_width};\n")
        chains_file.write("localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{\n")
        chains_file.write(",\n".join(f"  {length}" for length in lengths))
        chains_file.write("\n};\n")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in TESTBENCH_PORTS:
            connections.append(f".{name}({TESTBENCH_PORTS[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            connections.append(f".{name}()")
    with open(out / "scan_dut.svh", "w") as dut_file:
        dut_file.write(header)
        dut_file.write(f"{level} u_dut (\n  ")
        dut_file.write(",\n  ".join(connections))
        dut_file.write("\n);\n")

    print(f"{level}: {scan_width} chains, longest {max(lengths)} flops")


if __name__ == "__main__":
    main()
