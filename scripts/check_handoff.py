#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off folder contents and sums
# ============================================================================

import argparse
import gzip
import hashlib
import os
import re
import sys


def head(path, size=4096):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read(size)


def text_head(path, size=65536):
    return head(path, size).decode("ascii", errors="replace")


# ----------------------------------------------------------------------------
# Checks by kind of file
# ----------------------------------------------------------------------------

def check_gds(path, level):
    data = head(path, 64)
    # HEADER record: length 6, type 0x00, data type 0x02
    if data[:4] != b"\x00\x06\x00\x02":
        return "no GDSII header record"
    return None


def check_lef(path, level):
    text = open(path, errors="replace").read()
    if not re.search(r"^MACRO\s+%s\s*$" % re.escape(level), text, re.M):
        return "no MACRO %s" % level
    if not re.search(r"^END\s+%s\s*$" % re.escape(level), text, re.M):
        return "MACRO %s is not closed" % level
    if "PIN " not in text:
        return "no pins"
    return None


def check_lib(path, level, corner):
    text = open(path, errors="replace").read()
    name = "%s_%s" % (level, corner)
    if not re.search(r"^\s*library\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text, re.M):
        return "no library %s" % name
    if not re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(level), text, re.M):
        return "no cell %s" % level
    if "timing ()" not in text and "timing()" not in text:
        return "no timing arcs"
    return None


def check_netlist(path, level):
    text = open(path, errors="replace").read()
    if not re.search(r"^module\s+%s\b" % re.escape(level), text, re.M):
        return "no module %s" % level
    if not text.rstrip().endswith("endmodule"):
        return "does not end with endmodule"
    return None


def check_spef(path, level):
    text = text_head(path)
    if not text.startswith("*SPEF"):
        return "no *SPEF header"
    match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M)
    if not match or match.group(1) != level:
        return "*DESIGN is not %s" % level
    return None


def check_sdc(path, level):
    text = open(path, errors="replace").read()
    if "create_clock" not in text:
        return "no create_clock"
    if not re.search(r"create_clock\b.*-name\s+\{?clk\}?", text):
        return "no clock clk"
    return None


# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------

def expected_files(level, corners, modes):
    files = [("%s.gds" % level, check_gds, ()),
             ("%s.lef" % level, check_lef, ()),
             ("%s.v" % level, check_netlist, ())]
    for corner in corners:
        files.append(("%s_%s.lib" % (level, corner), check_lib, (corner,)))
        files.append(("%s_%s.spef" % (level, corner), check_spef, ()))
    for mode in modes:
        files.append(("%s.%s.sdc" % (level, mode), check_sdc, ()))
    return files


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("folder")
    arguments = parser.parse_args()

    failures = 0
    sums = []
    for name, check, extra in expected_files(arguments.level, arguments.corners, arguments.modes):
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problem = "missing"
        elif os.path.getsize(path) == 0:
            problem = "empty"
        else:
            problem = check(path, arguments.level, *extra)
        if problem:
            failures += 1
            print("FAIL  %-32s %s" % (name, problem))
        else:
            print("pass  %s" % name)
            sums.append("%s  %s" % (md5(path), name))

    if failures:
        print("handoff %s: FAIL, %d of its files missing or malformed" % (arguments.folder, failures))
        return 1
    with open(os.path.join(arguments.folder, "MD5SUMS"), "w") as output:
        output.write("\n".join(sums) + "\n")
    print("handoff %s: pass, %d files" % (arguments.folder, len(sums)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
