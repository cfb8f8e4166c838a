#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a netlist without some output ports
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if match is None:
        sys.exit(f"drop_ports: no module {module}")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start = match.start()
    text = text[:start] + f"module {module} (" + ",\n    ".join(kept) + ");" + text[match.end():]

    # The port's net stays behind as a plain wire, so its drivers keep a load
    end = text.find("endmodule", start)
    body = text[start:end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\g<1>" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {module}.{port} is not declared as an output")
    return text[:start] + body + text[end:]


# A metal-only change builds a new register from a spare flop, whose name
# says nothing of the register. The spare flop in use (its D off the spare
# set's tie net) takes the register's synthesized name, which the checker
# reads as a hint for its search and never as a proof.
def name_spare_flop(text, name):
    instance = re.compile(r"^\s*\w+\s+(spare\w*)\s*\((.*?)\);", re.M | re.S)
    used = []
    for match in instance.finditer(text):
        data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", match.group(2))
        if data is None or "CLK(" not in match.group(2):
            continue
        if not data.group(1).endswith("tie_net"):
            used.append(match)
    if len(used) != 1:
        found = ", ".join(match.group(1) for match in used) or "none"
        sys.exit(f"drop_ports: one spare flop in use expected for {name}, found {found}")
    start, end = used[0].span(1)
    return text[:start] + "\\" + name + " " + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without some output ports.")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--spare-flop-name",
                        help="synthesized name of the register that the spare flop in use implements")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()
    text = drop_ports(text, arguments.module, arguments.port)
    if arguments.spare_flop_name:
        text = name_spare_flop(text, arguments.spare_flop_name)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
