#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Equivalence of an RTL module with its mutant copy
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

MODULE_FILES = {
    "wgu_accum_adder":  ["rtl/wgu_pkg.sv", "rtl/wgu_accum_adder.sv"],
    "wgu_index_memory": ["rtl/wgu_sram_256x64.sv", "rtl/wgu_index_memory.sv"],
    "wgu_walker":       ["rtl/wgu_pkg.sv", "rtl/wgu_fifo.sv", "rtl/wgu_walker.sv"],
    "wgu_lane":         ["rtl/wgu_pkg.sv", "rtl/wgu_clock_gate.sv", "rtl/wgu_fifo.sv",
                         "rtl/wgu_sram_256x64.sv", "rtl/wgu_bf16_product.sv",
                         "rtl/wgu_product_tree.sv", "rtl/wgu_accum_adder.sv",
                         "rtl/wgu_accumulators.sv", "rtl/wgu_walker.sv", "rtl/wgu_lane.sv"],
    "wgu_store_bank":   ["rtl/wgu_clock_gate.sv", "rtl/wgu_sram_256x128.sv",
                         "rtl/wgu_store_bank.sv"],
}

# A proof at the store's ports reads the partition's own file list
LEVEL_DESIGNS = {
    "wgu_store": "designs/wgu_store.json",
}

# Behavioural models that stand in for the macros where a proof needs their
# read data to hold between reads
MACRO_MODELS = {
    "fakeram_256x64":  "sim/fakeram_256x64.sv",
    "fakeram_256x128": "sim/fakeram_256x128.sv",
}

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each change is (file, line, text, replacement), as the sign-off command's
# mutant list gives place and change. The line must hold the text exactly
# once, so that an edit of the RTL stops the proof instead of moving it.
MUTANTS = {
    # Survivors. Tile 4 inverts bit 5 of the constant for k = 12 alone, so 39
    # becomes 7.
    "tile_4": ("rtl/wgu_accum_adder.sv", 124,
               "sum_lost[k] = sum_shift > 7'(SUM_LOW + k);",
               "sum_lost[k] = sum_shift > ((k == 12) ? (7'(SUM_LOW + k) ^ 7'd32) : 7'(SUM_LOW + k));"),
    "tile_9": ("rtl/wgu_index_memory.sv", 27,
               "assign write_ready   = !read_enable;",
               "assign write_ready   = 1'b1;"),
    # Tile 15 sticks the register's output. The only other reader of bit 8 is
    # its own increment, which feeds bit 8 alone.
    "tile_15": ("rtl/wgu_walker.sv", 175,
                "&& !fetch_word[8]",
                "&& !1'b0"),
    "tile_93": ("rtl/wgu_lane.sv", 438,
                "|| drain_busy || !accumulators_idle;",
                "|| drain_busy || 1'b1;"),
    "tile_94": ("rtl/wgu_walker.sv", 72,
                "assign row_queue_push = row_push && !row_flush && !row_drop;",
                "assign row_queue_push = row_push && !1'b0 && !row_drop;"),
    # Tile 109 inverts the reset of the write of element 6. The shift's write
    # comes after it and wins outside reset, so element 6 holds in reset.
    "tile_109": ("rtl/wgu_lane.sv", 209,
                 "stage_valid[s] <= 1'b0;",
                 "if (s != 6) stage_valid[s] <= 1'b0;"),
    "store_26": ("rtl/wgu_store_bank.sv", 72,
                 ".force_on    (!reset_n),",
                 ".force_on    (reset_n),"),
    "store_93": ("rtl/wgu_clock_gate.sv", 17,
                 "assign open_request = enable | force_on;",
                 "assign open_request = 1'b1 | force_on;"),
    "top_109": ("rtl/wgu_store_bank.sv", 42,
                "assign enable  = read_valid || write_valid;",
                "assign enable  = 1'b1 || write_valid;"),

    # Mutants that the bench catches, as bad inputs of the proofs above
    "tile_28": ("rtl/wgu_accum_adder.sv", 130,
                "accumulator_aligned[0] | (|(accumulator_significand & accumulator_lost));",
                "accumulator_aligned[0] | 1'b0;"),
    "top_1": ("rtl/wgu_walker.sv", 71,
              "row_push && !row_flush && !row_last",
              "row_push && 1'b0 && !row_last"),
    "tile_7": ("rtl/wgu_lane.sv", 181,
               "(!slot_known ||",
               "(!1'b1 ||"),
    "top_26": ("rtl/wgu_clock_gate.sv", 17,
               "assign open_request = enable | force_on;",
               "assign open_request = 1'b0;"),
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# form: sequential compares the ports in every cycle after a common reset;
# stages compares the function of a pipeline whose registers are taken out.
# macros: box compares the macro pins, model simulates the macro. An extra
# proof runs by its name alone and is left out of the list. The store's
# reference reads some slots past their end, which it writes as x in the
# same place in both copies, so an x of the golden may take any value there.
PROOFS = {
    "tile_4":     dict(mutant="tile_4",   top="wgu_accum_adder",  form="stages",     macros="box",   expect="equivalent"),
    "tile_4_seq": dict(mutant="tile_4",   top="wgu_accum_adder",  form="sequential", macros="box",   expect="equivalent", extra=True),
    "tile_9":     dict(mutant="tile_9",   top="wgu_index_memory", form="sequential", macros="box",   expect="different"),
    "tile_15":    dict(mutant="tile_15",  top="wgu_walker",       form="sequential", macros="box",   expect="different"),
    "tile_93":    dict(mutant="tile_93",  top="wgu_lane",         form="sequential", macros="model", expect="equivalent", held_reset=True),
    "tile_93_short": dict(mutant="tile_93", top="wgu_lane",      form="sequential", macros="model", expect="different", extra=True),
    "tile_94":    dict(mutant="tile_94",  top="wgu_walker",       form="sequential", macros="box",   expect="equivalent"),
    "tile_109":   dict(mutant="tile_109", top="wgu_lane",         form="sequential", macros="model", expect="different", held_reset=True),
    "store_26":   dict(mutant="store_26", top="wgu_store_bank",   form="sequential", macros="model", expect="different", held_reset=True),
    "store_93":   dict(mutant="store_93", top="wgu_store_bank",   form="sequential", macros="model", expect="different", held_reset=True),
    "top_109":    dict(mutant="top_109",  top="wgu_store_bank",   form="sequential", macros="model", expect="different", held_reset=True),

    # At the store's ports, with the mutant in its own bank alone
    "store_26_store":  dict(mutant="store_26", top="wgu_store", bank=10, form="sequential", macros="box", expect="different",  golden_x="dont_care"),
    "store_100_store": dict(mutant="store_26", top="wgu_store", bank=3,  form="sequential", macros="box", expect="different",  golden_x="dont_care"),
    "store_93_store":  dict(mutant="store_93", top="wgu_store", bank=8,  form="sequential", macros="box", expect="equivalent", golden_x="dont_care"),
    "top_109_store":   dict(mutant="top_109",  top="wgu_store", bank=8,  form="sequential", macros="box", expect="different",  golden_x="dont_care"),

    # Bad inputs, each of which has to end in a difference
    "tile_28":      dict(mutant="tile_28", top="wgu_accum_adder", form="stages",     macros="box",   expect="different"),
    "top_1":        dict(mutant="top_1",   top="wgu_walker",      form="sequential", macros="box",   expect="different"),
    "tile_7":       dict(mutant="tile_7",  top="wgu_lane",        form="sequential", macros="model", expect="different", held_reset=True),
    "top_26":       dict(mutant="top_26",  top="wgu_store_bank",  form="sequential", macros="model", expect="different", held_reset=True),
    "top_26_store": dict(mutant="top_26",  top="wgu_store", bank=8, form="sequential", macros="box", expect="different", golden_x="dont_care"),
}

EXIT_WORDS = {0: "equivalent", 1: "different", 2: "undecided"}


def fail(message):
    sys.exit(f"mutant_proof: {message}")


# ----------------------------------------------------------------------------
# Mutant copy
# ----------------------------------------------------------------------------

def apply_change(text, change, name):
    path, line, old, new = change
    lines = text.split("\n")
    if line > len(lines) or lines[line - 1].count(old) != 1:
        fail(f"{name}: {path}:{line} does not hold '{old}' exactly once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    return "\n".join(lines)


def write_copies(root, folder, files, change=None, name=""):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        with open(os.path.join(root, path)) as source:
            text = source.read()
        if change is not None and change[0] == path:
            text = apply_change(text, change, name)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)
    return copies


# ----------------------------------------------------------------------------
# One bank apart
# ----------------------------------------------------------------------------

# The store's bank under proof takes copies of the bank, its data gate, its
# macro wrapper and the macro model under names of their own. The mutant
# then stands in that bank alone, and its macro holds its read data between
# reads as the model does, while the other banks' macros are boxes. Golden
# and mutant are split alike, so that their names still pair.
BANK_PARTS = {
    "rtl/wgu_store_bank.sv":   ("wgu_store_bank",   {"u_sram": "wgu_sram_256x128", "u_data_gate": "wgu_clock_gate"}),
    "rtl/wgu_clock_gate.sv":   ("wgu_clock_gate",   {}),
    "rtl/wgu_sram_256x128.sv": ("wgu_sram_256x128", {"u_macro": "fakeram_256x128"}),
    "sim/fakeram_256x128.sv":  ("fakeram_256x128",  {}),
}


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        fail(f"no {what}")
    return text


def write_bank_apart(root, folder, bank, change=None, name=""):
    copies = []
    for path, (module, instances) in BANK_PARTS.items():
        with open(os.path.join(root, path)) as source:
            text = source.read()
        if change is not None and change[0] == path:
            text = apply_change(text, change, name)
        text = replace_once(text, r"^module\s+" + module + r"\b", f"module {module}_proof",
                            f"module {module} in {path}")
        for instance, child in instances.items():
            text = replace_once(text, r"^([ \t]*)" + child + r"(\s+)" + instance + r"\b",
                                r"\g<1>" + child + r"_proof\g<2>" + instance,
                                f"instance {instance} of {child} in {path}")
        copy = os.path.join(folder, f"{module}_proof.sv")
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)

    store = os.path.join(folder, "wgu_store.sv")
    with open(store) as source:
        text = source.read()
    match = re.search(r"^([ \t]*)wgu_store_bank #\(.*?^[ \t]*\);\n", text, flags=re.M | re.S)
    if match is None:
        fail("no bank instance in wgu_store.sv")
    block = match.group(0)
    indent = match.group(1)
    split = (f"{indent}if (b == {bank}) begin : g_proof\n"
             + block.replace("wgu_store_bank #(", "wgu_store_bank_proof #(", 1)
             + f"{indent}end else begin : g_plain\n" + block + f"{indent}end\n")
    with open(store, "w") as target:
        target.write(text[:match.start()] + split + text[match.end():])
    return copies


# ----------------------------------------------------------------------------
# Reset length
# ----------------------------------------------------------------------------

# Outside a proof every reset lasts at least 64 clk cycles (Interface
# Specification, section 9.1), which flushes the unreset pipelines behind
# the clock gates held open in reset. The checker can hold only the first
# reset that long, so the module runs behind a wrapper that stretches every
# reset to 64 cycles.
RESET_HOLD_CYCLES = 64


def write_reset_hold(source_path, top, folder):
    with open(source_path) as source:
        text = source.read()
    match = re.search(r"^module\s+" + top + r"\b.*?\);", text, flags=re.M | re.S)
    if match is None:
        fail(f"no header of {top} in {source_path}")
    header = match.group(0)
    ports = set(re.findall(r"\b(?:input|output)\b[^,;)]*?(\w+)\s*(?:,|\n\s*\))", header))
    parameters = re.findall(r"\bparameter\s+\w+\s+(\w+)\s*=", header)
    hold_bits = (RESET_HOLD_CYCLES - 1).bit_length()

    if "rst_n" in ports:
        reset, clocking = "rst_n", "posedge clk or negedge rst_n"
    elif "reset_n" in ports:
        reset, clocking = "reset_n", "posedge clk"
    else:
        fail(f"{top} has no reset to hold")

    parameter_list = ", ".join(f".{name}({name})" for name in parameters)
    wrapper = (
        header.replace(f"module {top}", f"module {top}_held", 1) + "\n\n"
        f"  logic [{hold_bits - 1}:0] reset_hold;\n\n"
        f"  always_ff @({clocking}) begin\n"
        f"    if (!{reset}) begin\n"
        f"      reset_hold <= {hold_bits}'d{RESET_HOLD_CYCLES - 1};\n"
        f"    end else if (reset_hold != '0) begin\n"
        f"      reset_hold <= reset_hold - 1'b1;\n"
        f"    end\n"
        f"  end\n\n"
        f"  {top} {'#(' + parameter_list + ') ' if parameters else ''}u_module (\n"
        f"    .*,\n"
        f"    .{reset} ({reset} && (reset_hold == '0))\n"
        f"  );\n\n"
        "endmodule\n")
    path = os.path.join(folder, f"{top}_held.sv")
    with open(path, "w") as target:
        target.write(wrapper)
    return path


# ----------------------------------------------------------------------------
# Pipeline stages
# ----------------------------------------------------------------------------

def join_stages(path):
    """Turn every clocked block of a plain pipeline into logic."""
    out = []
    inside = False
    with open(path) as source:
        for line in source:
            if re.search(r"always_ff\s*@\(posedge clk\)\s*begin", line):
                line = re.sub(r"always_ff\s*@\(posedge clk\)", "always_comb", line)
                inside = True
            elif inside and re.match(r"\s*end\s*$", line):
                inside = False
            elif inside:
                if not re.match(r"\s*\w+\s*<=[^<=]", line):
                    fail(f"{path}: '{line.strip()}' is no plain register load")
                line = line.replace("<=", "=", 1)
            elif "always_ff" in line or "always @" in line:
                fail(f"{path}: a clocked block that is no plain pipeline stage")
            out.append(line)
    with open(path, "w") as target:
        target.write("".join(out))


def check_pipeline(reference_json, top):
    """Every path from an input to an output must pass the same number of
    plain registers, so that joining the stages keeps the function."""
    with open(reference_json) as source:
        module = json.load(source)["modules"][top]

    driver = {}
    for name, cell in module["cells"].items():
        if re.search(r"dff|dlatch|^\$sr$", cell["type"]) and cell["type"] != "$dff":
            fail(f"{top}: register {name} is a {cell['type']}, not a plain flip-flop")
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = (name, cell)

    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    depth = {}

    def level(bit, trail=()):
        if isinstance(bit, str) or bit in inputs:
            return None if isinstance(bit, str) else 0
        if bit in depth:
            return depth[bit]
        if bit in trail:
            fail(f"{top}: a loop through bit {bit}")
        if bit not in driver:
            fail(f"{top}: bit {bit} has no driver")
        name, cell = driver[bit]
        if cell["type"] == "$dff":
            below = level(cell["connections"]["D"][cell["connections"]["Q"].index(bit)], trail + (bit,))
            value = None if below is None else below + 1
        else:
            seen = set()
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for source_bit in cell["connections"][pin]:
                        seen.add(level(source_bit, trail + (bit,)))
            seen.discard(None)
            if len(seen) > 1:
                fail(f"{top}: cell {name} joins paths of {sorted(seen)} registers")
            value = seen.pop() if seen else None
        depth[bit] = value
        return value

    sys.setrecursionlimit(100000)
    outputs = set()
    for port in module["ports"].values():
        if port["direction"] == "output":
            outputs |= {level(bit) for bit in port["bits"]}
    outputs.discard(None)
    if len(outputs) != 1:
        fail(f"{top}: outputs lie behind {sorted(outputs)} registers")
    return outputs.pop()


# ----------------------------------------------------------------------------
# Reference, mutant netlist and job
# ----------------------------------------------------------------------------

def run(command, log, cwd):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            sys.stderr.write("".join(output.readlines()[-20:]))
        fail(f"'{command[0]}' failed, see {log}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a module equal to its mutant copy.")
    parser.add_argument("proof", nargs="?", help="name of the proof")
    parser.add_argument("--list", action="store_true", help="print the names of the listed proofs")
    parser.add_argument("--build", help="real build folder of the proofs")
    parser.add_argument("--synth-tool", default="gatesyn")
    parser.add_argument("--equiv-tool", default="eqcheck")
    parser.add_argument("--lib", nargs="+", default=[], help="libraries of the cells")
    parser.add_argument("--macro-lib", nargs="+", default=[], help="libraries of the macros")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=900, help="budget in seconds")
    arguments = parser.parse_args()

    if arguments.list:
        print(" ".join(name for name, proof in PROOFS.items() if not proof.get("extra")))
        return
    if arguments.proof not in PROOFS:
        fail(f"no proof named {arguments.proof}")
    if not arguments.build or os.path.realpath(arguments.build) != arguments.build:
        fail("--build must be a real path, because the checker takes no symbolic link")

    proof = PROOFS[arguments.proof]
    change = MUTANTS[proof["mutant"]]
    top = proof["top"]
    root = os.getcwd()
    folder = os.path.join(arguments.build, arguments.proof)
    inputs = os.path.join(folder, "inputs")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    if top in LEVEL_DESIGNS:
        with open(os.path.join(root, LEVEL_DESIGNS[top])) as source:
            files = json.load(source)["files"]
    else:
        files = list(MODULE_FILES[top])
    if change[0] not in files:
        fail(f"{proof['mutant']} changes {change[0]}, which {top} does not read")
    libraries = list(arguments.lib)
    if proof["macros"] == "model":
        files = [MACRO_MODELS[name] for name in MACRO_MODELS] + files
    else:
        libraries += arguments.macro_lib

    # Copies of the sources
    golden_files = write_copies(root, os.path.join(inputs, "golden"), files)
    if "bank" in proof:
        mutant_files = write_copies(root, os.path.join(inputs, "mutant"), files)
        golden_files[1:1] = write_bank_apart(root, os.path.join(inputs, "golden"), proof["bank"])
        mutant_files[1:1] = write_bank_apart(root, os.path.join(inputs, "mutant"), proof["bank"],
                                             change, proof["mutant"])
    else:
        mutant_files = write_copies(root, os.path.join(inputs, "mutant"), files, change, proof["mutant"])
    if proof.get("held_reset"):
        for copies in (golden_files, mutant_files):
            top_file = next(copy for copy in copies if os.path.basename(copy) == f"{top}.sv")
            copies.append(write_reset_hold(top_file, top, os.path.dirname(top_file)))
        top = f"{top}_held"
    if proof["form"] == "stages":
        changed = os.path.basename(change[0])
        reference_json = os.path.join(inputs, "pipeline.json")
        run([arguments.synth_tool, "ref", "--top", top, "--ignore-assertions",
             "-o", os.path.join(inputs, "pipeline.v"), "--json", reference_json] + golden_files,
            os.path.join(folder, "pipeline.log"), root)
        stage_count = check_pipeline(reference_json, top)
        print(f"mutant-proof {arguments.proof}: {top} is a plain pipeline of {stage_count} stages")
        for copy in golden_files + mutant_files:
            if os.path.basename(copy) == changed:
                join_stages(copy)

    # Golden reference and mutant netlist
    library_options = [option for library in libraries for option in ("--lib", library)]
    for role, sources in (("golden", golden_files), ("mutant_ref", mutant_files)):
        run([arguments.synth_tool, "ref", "--top", top, "--ignore-assertions"] + library_options +
            ["--findings", os.path.join(inputs, f"{role}.findings"),
             "-o", os.path.join(inputs, f"{role}.v")] + sources,
            os.path.join(folder, f"{role}.log"), root)

    # The checker reads word-level cells in the golden alone, so the mutant's
    # reference is lowered to generic gates. An x of its reference becomes 0,
    # which is one of the values that the golden's x stands for.
    script = os.path.join(folder, "lower.ys")
    with open(script, "w") as target:
        target.write(f"read_verilog -icells {inputs}/mutant_ref.v\n"
                     f"hierarchy -top {top}\n"
                     "memory_map\n"
                     "techmap\n"
                     "setundef -zero\n"
                     f"write_verilog -noattr -noexpr {inputs}/mutant.v\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "lower.log"), root)

    with open(os.path.join(inputs, "golden.v")) as source:
        header = source.read().split(");", 1)[0]
    ports = set(re.findall(r"\w+", header))
    lines = [
        "input_paths:",
        f"  - {quoted(['inputs/golden.v', 'inputs/golden.v.boxes'])}",
        f"  - {quoted(['inputs/mutant.v', 'inputs/golden.v.boxes'])}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(libraries)}",
        "coarse_cells: true",
        "fine_cells: both",
        f"golden_x: {proof.get('golden_x', 'free')}",
    ]
    if proof["form"] == "stages":
        lines.append("mode: strict")
    else:
        # A module takes the synchronized reset, which one edge applies. A
        # partition takes rst_n through its two-stage synchronizer.
        lines += ["mode: reset", "clock: ['clk']"]
        if proof.get("golden_x", "free") == "free":
            lines.append("unset_registers: coupled")
        if "rst_n" in ports:
            lines += ["reset: {rst_n: 0}", "reset_cycles: 2"]
        elif "reset_n" in ports:
            lines += ["reset: {reset_n: 0}", "reset_cycles: 1"]
        else:
            lines.append("reset_cycles: 1")
    if "scan_en" in ports:
        lines.append("constants: {scan_en: 0}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: check.log",
        "trace_vcd: difference.vcd",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")

    # Check
    start = time.time()
    with open(os.path.join(folder, "check.out"), "w") as output:
        try:
            status = subprocess.run(["timeout", str(arguments.wall + 120), arguments.equiv_tool,
                                     "--config", "job.yaml"], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"{arguments.equiv_tool} did not start: {error}")
    seconds = time.time() - start
    why = ""
    report_path = os.path.join(folder, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as source:
            why = json.load(source).get("why", "")
    verdict = EXIT_WORDS.get(status, f"refused or failed (exit {status})")
    print(f"mutant-proof {arguments.proof}: {verdict} after {seconds:.0f} s, expected {proof['expect']}")
    if why:
        print(f"mutant-proof {arguments.proof}: {why}")
    if verdict != proof["expect"]:
        fail(f"{arguments.proof}: {verdict}, where {proof['expect']} was expected; see {folder}/check.log")


if __name__ == "__main__":
    main()
