#!/usr/bin/env python3
"""Sequential equivalence of the scheduler with and without the descriptor queue's holding register.

The reference form of fbs_ms keeps the 126-bit register hold with hold_valid, loaded when fetched & !issue,
and takes head = hold_valid ? hold : queue_head. The design form has neither and takes head = queue_head, with
head_valid unchanged. rtl/fbs_ms.sv is the design form, and the reference is made from it by a committed
patch that adds the register back (--reference-patch). For a tree whose fbs_ms.sv still holds the register,
--design-patch takes the register out of the design copy instead. Patches apply with patch -p1 to a copy of
the tree given by --root, which is only read. A design patch that changes a file other than fbs_ms.sv
changes it in both copies, since they share every other file.

Assumption. The proof rests on the register files' read clock being stopped whenever their read enable is
low. Each register file keeps a read register that changes only at an edge of its read clock, the clock from
the wrapper's gate on read_enable, and scan_en is 0 (functional mode). In scan shift the gate passes every
edge, and the macro model then loads unknown data, so the proof says nothing about scan_en = 1.

Scope: fbs_ms as the top, with its clock gates and its two SRAM wrappers as RTL. The macro models are
replaced by the proof models of descriptor_hold_macros.sv, whose row contents are cut. Each cut's masked
inputs are compared in every frame and its row is a free input shared by both copies, so equal inputs in
every cycle give equal rows. Every output port of fbs_ms is compared in every frame, every input is free in
every frame, reset included, and both copies start with every flop at 0.

The front end reads the kit's clock gate cell as a black box, and the script reads each gate as a clock
enable. The gate's latch is open while the clock is low and catches ENA | SE, so its output rises exactly at
the clock edges before which ENA | SE was 1, and with scan_en tied to 0 a flop on that output equals a flop
on the gate's clock that loads only when ENA is 1. The script makes that change in each copy's netlist. A gate
that clocks no flop, the write gates and the tracker RAM's gate, is removed, after a check that its ENA is a
compared cut input. A gate whose output reaches anything but the rising-edge clock of a flop stops the run.

ABC runs signal correspondence by induction (scorr), then its sequential equivalence check (dprove). The
run passes only on ABC's own message that the networks are equivalent or that the reduced miter is
unsatisfiable. With --expect counterexample the run passes only when ABC reports the miter output asserted
in some frame and the counterexample, replayed in this script's own simulation of the AIGER file, shows a
compared port that differs. Any other ending fails with a one-line reason.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# The scheduler and the files it needs, by name; the macro models are replaced
SCOPE = ["fbs_pkg.sv", "fbs_clock_gate.sv", "fbs_ram_256x64.sv", "fbs_regfile_128x64.sv", "fbs_ms.sv"]
MACRO_MODULES = {"fakeram_256x64", "fakeregfile_128x64"}
MODELS = ["descriptor_hold_macros.sv", "icg_model.sv"]
CUTS = {"descriptor_hold_cut_regfile": 2, "descriptor_hold_cut_ram": 1}
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATED_FLOPS = {"$dff": "$dffe", "$adff": "$adffe"}
HOLD_NAMES = {"hold", "hold_valid"}

ASSUMPTION = "read data change only at an edge of the gated read clock, with scan_en = 0"

LABEL = {"name": "prove-descriptor-hold"}


def fail(reason):
    print(f"{LABEL['name']}: FAIL: {reason}", flush=True)
    sys.exit(1)


def note(text):
    print(f"{LABEL['name']}: {text}", flush=True)


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return []


def run(command, log_path, timeout, what, cwd=None):
    """Runs a command with its output in a log; a time-out, a crash or a non-zero exit fails."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{what} did not end within {timeout} s (log {log_path})")
    if result.returncode != 0:
        last = read_lines(log_path)[-1:] or ["(empty log)"]
        fail(f"{what} ended with exit code {result.returncode}: {last[0].strip()} (log {log_path})")
    return time.monotonic() - start


def prepare_trees(args, out):
    """Copies the scheduler's files into a tree for each copy and applies the patches. Returns the file lists."""
    root = os.path.realpath(args.root)
    by_name = {}
    macros = []
    for path in args.rtl.split():
        real = os.path.realpath(path)
        if not os.path.isfile(real):
            fail(f"missing RTL file {path}")
        if not real.startswith(root + os.sep):
            fail(f"RTL file {path} is not under {args.root}")
        if os.path.basename(os.path.dirname(real)) == "macros":
            macros.append(real)
        else:
            by_name.setdefault(os.path.basename(real), []).append(os.path.relpath(real, root))
    declared = set()
    for path in macros:
        with open(path, errors="replace") as handle:
            declared |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    if declared != MACRO_MODULES:
        fail(f"the macro models declare {sorted(declared)}, the proof models replace {sorted(MACRO_MODULES)}")
    for name in SCOPE:
        if len(by_name.get(name, [])) != 1:
            fail(f"expected one {name} in the RTL list, found {len(by_name.get(name, []))}")
    relative = [by_name[name][0] for name in SCOPE]
    for name in MODELS:
        if not os.path.isfile(os.path.join(HERE, name)):
            fail(f"missing proof model {name}")
    for patch in [args.reference_patch] + args.design_patch:
        if patch and not os.path.isfile(patch):
            fail(f"missing patch {patch}")

    # patch refuses an output path through a symbolic link, and the build folder can be one
    trees = {name: os.path.join(os.path.realpath(out), name) for name in ("reference", "design")}
    for tree in trees.values():
        for path in relative:
            os.makedirs(os.path.dirname(os.path.join(tree, path)), exist_ok=True)
            shutil.copyfile(os.path.join(root, path), os.path.join(tree, path))

    def apply(patch, tree, log):
        run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "-d", tree, "-i",
             os.path.abspath(patch)], os.path.join(out, log), 60, f"patch {patch}")

    scheduler = by_name["fbs_ms.sv"][0]
    for number, patch in enumerate(args.design_patch):
        apply(patch, trees["design"], f"design_patch_{number}.log")
    for path in relative:
        if path != scheduler:
            shutil.copyfile(os.path.join(trees["design"], path), os.path.join(trees["reference"], path))
    if args.reference_patch:
        before = {path: open(os.path.join(trees["reference"], path)).read() for path in relative}
        apply(args.reference_patch, trees["reference"], "reference_patch.log")
        changed = [path for path in relative if open(os.path.join(trees["reference"], path)).read() != before[path]]
        if changed != [scheduler]:
            fail(f"the reference patch must change fbs_ms.sv alone, it changes {changed}")
    for name, tree in trees.items():
        changed = [path for path in relative if open(os.path.join(tree, path)).read() != open(os.path.join(root, path)).read()]
        note(f"{name} copy: {', '.join(changed) if changed else 'as given'}")

    models = [os.path.join(HERE, name) for name in MODELS]
    return {name: [os.path.join(tree, path) for path in relative] + models for name, tree in trees.items()}


def front_script(files, name, out):
    """Yosys commands that read one copy flat, with the gate cell and the cuts as black boxes and scan_en at 0."""
    options = "--top fbs_ms --allow-use-before-declare --ignore-assertions"
    options += "".join(f" --blackboxed-module {module}" for module in sorted(set(CUTS) | {GATE_CELL}))
    lines = [
        f"read_slang {' '.join(files)} {options}",
        "hierarchy -top fbs_ms",
        "proc",
        "flatten",
        "delete t:$scopeinfo",
    ]
    lines += [f"select -assert-count {count} t:{module}" for module, count in sorted(CUTS.items())]
    lines += [
        "select -assert-count 1 w:scan_en",
        "delete -port w:scan_en",
        "connect -set scan_en 1'0",
        # A gate whose output reaches nothing is kept for the check on its enable
        f"setattr -set keep 1 t:{GATE_CELL}",
        "opt_clean -purge",
        f"write_rtlil {out}/{name}_front.il",
        f"write_json {out}/{name}_front.json",
    ]
    return "\n".join(lines) + "\n"


def rtlil_cells(lines, start, end):
    """The cells between two lines: name -> (first line with its attributes, cell line, end line)."""
    cells = {}
    number = start
    while number < end:
        match = re.match(r"  cell (\S+) (\S+)$", lines[number])
        if match:
            first = number
            while first > start and lines[first - 1].startswith("  attribute "):
                first -= 1
            last = number + 1
            while lines[last] != "  end":
                last += 1
            cells[match.group(2)] = (first, number, last)
            number = last
        number += 1
    return cells


def connection(lines, block, port):
    for number in range(block[1] + 1, block[2]):
        match = re.match(r"    connect \\(\S+) (.+)$", lines[number])
        if match and match.group(1) == port:
            return number, match.group(2)
    fail(f"cell {lines[block[1]].split()[2]} has no connection of {port}")


def enable_gated_flops(out, name):
    """Reads every clock gate of one copy as a clock enable and writes the copy's netlist without gates.
    Returns the number of gates that clock flops, of flop bits they clock and of gates that clock nothing."""
    with open(f"{out}/{name}_front.json") as handle:
        design = json.load(handle)
    module = design["modules"].get("fbs_ms")
    if module is None:
        fail(f"the {name} copy has no module fbs_ms")
    cells = module["cells"]
    wires = set(module["netnames"])
    holds = HOLD_NAMES & wires
    if holds != (HOLD_NAMES if name == "reference" else set()):
        fail(f"the {name} copy names {sorted(holds) or 'neither of'} {sorted(HOLD_NAMES)}")

    readers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                fail(f"no direction for port {port} of cell {cell_name} ({cell['type']})")
            if directions[port] != "output":
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((cell_name, port))
    for port_name, port in module["ports"].items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers.setdefault(bit, []).append((None, port_name))
    compared = set()
    for cell in cells.values():
        if cell["type"] in CUTS:
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    compared.update(bits)

    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        if sorted(connections) != ["CLK", "ENA", "GCLK", "SE"] or any(len(bits) != 1 for bits in connections.values()):
            fail(f"clock gate {cell_name} does not connect one bit to each of CLK, ENA, GCLK and SE")
        if connections["SE"] != ["0"]:
            fail(f"the SE of clock gate {cell_name} is not tied to 0 with scan_en")
        if not isinstance(connections["GCLK"][0], int):
            fail(f"the output of clock gate {cell_name} is tied to a constant")
        flops = []
        for reader, port in readers.get(connections["GCLK"][0], []):
            kind = cells[reader]["type"] if reader else "output port"
            if kind in GATED_FLOPS and port == "CLK" and int(cells[reader]["parameters"]["CLK_POLARITY"], 2) == 1:
                flops.append(reader)
            else:
                fail(f"the output of clock gate {cell_name} reaches {kind} {reader or port} at {port}, "
                     "which is not the rising-edge clock of a flop")
        if not flops and connections["ENA"][0] not in compared:
            fail(f"clock gate {cell_name} clocks nothing, but its ENA is not a compared cut input")
        gates[cell_name] = flops

    def rtlil_name(cell_name):
        return cell_name if cells[cell_name]["hide_name"] else "\\" + cell_name

    lines = read_lines(f"{out}/{name}_front.il")
    try:
        top = lines.index("module \\fbs_ms")
        bottom = lines.index("end", top)
    except ValueError:
        fail(f"no module fbs_ms in {out}/{name}_front.il")
    blocks = rtlil_cells(lines, top + 1, bottom)
    removed = set()
    bits = 0
    for gate, flops in sorted(gates.items()):
        block = blocks[rtlil_name(gate)]
        removed.update(range(block[0], block[2] + 1))
        clock = connection(lines, block, "CLK")[1]
        enable = connection(lines, block, "ENA")[1]
        # Each flop takes the gate's clock and loads only while ENA is 1
        for flop in flops:
            flop_block = blocks[rtlil_name(flop)]
            kind = cells[flop]["type"]
            bits += int(cells[flop]["parameters"]["WIDTH"], 2)
            clock_line, _ = connection(lines, flop_block, "CLK")
            lines[flop_block[1]] = lines[flop_block[1]].replace(f"cell {kind} ", f"cell {GATED_FLOPS[kind]} ", 1)
            lines[clock_line] = f"    connect \\CLK {clock}\n    connect \\EN {enable}"
            lines[flop_block[1]] += "\n    parameter \\EN_POLARITY 1"
    kept = [line for number, line in enumerate(lines) if number not in removed]
    with open(f"{out}/{name}.il", "w") as handle:
        handle.write("\n".join(kept) + "\n")
    used = sum(1 for flops in gates.values() if flops)
    return used, bits, len(gates) - used


def copy_script(path, name):
    """Yosys commands that read one copy without clock gates, cut it, check it and stash it under name."""
    lines = [
        f"read_rtlil {path}",
        "hierarchy -top fbs_ms",
        "expose -evert " + " ".join(f"t:{module}" for module in sorted(CUTS)),
        # No instance of another module may remain
        "select -assert-none t:* t:$* %d",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # Every flop is clocked by clk, and there is no latch
        "select -assert-none t:$*latch* t:$sr t:$ff t:$_FF_",
        "select -assert-none t:$*dff* w:clk %co1:+[CLK] %d",
        "select -assert-min 1 t:$*dff*",
        f"rename fbs_ms {name}",
        f"design -stash {name}",
    ]
    return lines


def miter_script(out):
    lines = copy_script(f"{out}/reference.il", "reference") + copy_script(f"{out}/design.il", "design")
    lines += [
        "design -copy-from reference -as reference reference",
        "design -copy-from design -as design design",
        "miter -equiv -flatten -make_outputs reference design miter",
        "hierarchy -top miter",
        "delete t:$scopeinfo",
        # Every flop of both copies starts at 0
        "setundef -zero -init",
        # Undefined constants, which the front end leaves in branches that assign nothing, are 0 in both copies
        "setundef -zero",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "select -assert-none t:* t:$_AND_ t:$_NOT_ t:$_FF_ t:$_DFF_P_ %u %u %u %d",
        f"write_aiger -ascii -zinit -map {out}/trace.map {out}/trace.aag",
        "cd miter",
        "delete -port w:gold_* w:gate_*",
        "cd ..",
        "opt_clean",
        f"write_aiger -zinit -map {out}/proof.map {out}/proof.aig",
    ]
    return "\n".join(lines) + "\n"


def read_map(path):
    entries = []
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        entries.append((fields[0], int(fields[1]), int(fields[2]), fields[3]))
    return entries


def check_aiger(out):
    """The proof AIGER has the miter's trigger as its one output and no input beyond the design's."""
    proof_map = read_map(f"{out}/proof.map")
    trace_map = read_map(f"{out}/trace.map")
    with open(f"{out}/proof.aig", "rb") as handle:
        header = handle.readline().decode(errors="replace").split()
    if len(header) < 6 or header[0] != "aig":
        fail(f"unexpected AIGER header in {out}/proof.aig: {' '.join(header)}")
    inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
    map_inputs = [entry for entry in proof_map if entry[0] == "input"]
    if inputs != len(map_inputs):
        fail(f"the AIGER file has {inputs} inputs and its map {len(map_inputs)}: some flop has no initial value")
    if outputs != 1 or [entry[3] for entry in proof_map if entry[0] == "output"] != ["trigger"]:
        fail("the proof AIGER file must have the miter trigger as its one output")
    if map_inputs != [entry for entry in trace_map if entry[0] == "input"]:
        fail("the inputs of the proof and trace AIGER files are not in the same order")
    compared = {}
    for kind, _, bit, name in trace_map:
        if kind == "output" and name.startswith("gold_"):
            compared[name[5:]] = compared.get(name[5:], 0) + 1
    shared = {}
    for kind, _, bit, name in map_inputs:
        shared[name[3:]] = shared.get(name[3:], 0) + 1
    return inputs, latches, compared, shared


def parse_aag(path):
    lines = read_lines(path)
    header = lines[0].split() if lines else []
    if len(header) < 6 or header[0] != "aag":
        fail(f"unexpected header in {path}")
    count_i, count_l, count_o, count_a = (int(x) for x in header[2:6])
    position = 1
    inputs = [int(lines[position + k]) for k in range(count_i)]
    position += count_i
    latches = []
    for k in range(count_l):
        fields = [int(x) for x in lines[position + k].split()]
        latches.append((fields[0], fields[1], fields[2] if len(fields) > 2 else 0))
    position += count_l
    outputs = [int(lines[position + k]) for k in range(count_o)]
    position += count_o
    ands = [tuple(int(x) for x in lines[position + k].split()) for k in range(count_a)]
    return inputs, latches, outputs, ands


def replay(out, cex_path, trace_map):
    """Simulates the counterexample on the AIGER file with every output; returns the frame at which the
    trigger first rises and the compared ports that differ there."""
    inputs, latches, outputs, ands = parse_aag(f"{out}/trace.aag")
    rows = [line.strip() for line in read_lines(cex_path)]
    rows = [row for row in rows if row and not row.startswith("#") and set(row) <= {"0", "1"}]
    if len(rows) < 2:
        fail(f"the counterexample {cex_path} holds no frame")
    initial, frames = rows[0], rows[1:]
    if set(initial) - {"0"}:
        fail("the counterexample starts from a state with a flop at 1")
    if any(len(row) != len(inputs) for row in frames):
        fail(f"the counterexample's frames do not have {len(inputs)} inputs")
    output_names = {index: (name, bit) for kind, index, bit, name in trace_map if kind == "output"}
    if not output_names or max(output_names) >= len(outputs):
        fail("the trace map and the trace AIGER file do not agree on the outputs")
    if sorted(index for kind, index, _, _ in trace_map if kind == "input") != list(range(len(inputs))):
        fail("the trace map does not name every input in order")

    def literal(values, lit):
        return values[lit >> 1] ^ (lit & 1)

    state = {lit >> 1: init for lit, _, init in latches}
    for frame, row in enumerate(frames):
        values = {0: 0}
        values.update(state)
        for lit, bit in zip(inputs, row):
            values[lit >> 1] = int(bit)
        for lhs, rhs0, rhs1 in ands:
            values[lhs >> 1] = literal(values, rhs0) & literal(values, rhs1)
        result = {key: literal(values, outputs[index]) for index, key in output_names.items()}
        if result.get(("trigger", 0)):
            differing = {}
            for (name, bit), value in result.items():
                if name.startswith("gold_") and result.get(("gate_" + name[5:], bit)) != value:
                    differing.setdefault(name[5:], []).append(bit)
            return frame, differing
        state = {lit >> 1: literal(values, nxt) for lit, nxt, _ in latches}
    return None, {}


def abc_message(log_path):
    """ABC's verdict: ('proved', line), ('cex', frame) or ('open', last line)."""
    lines = read_lines(log_path)
    for line in lines:
        match = re.search(r'Output 0 of miter "[^"]*" was asserted in frame (\d+)', line)
        if match:
            return "cex", int(match.group(1))
    for number, line in enumerate(lines):
        if line.strip().startswith("Networks are equivalent."):
            return "proved", line.strip()
        if line.strip() == "The network has no latches. Running CEC." and number + 1 < len(lines):
            if lines[number + 1].strip().startswith("UNSATISFIABLE"):
                return "proved", "the reduced miter has no flop and its output is UNSATISFIABLE"
    return "open", (lines[-1].strip() if lines else "(empty log)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="tree that holds the RTL files")
    parser.add_argument("--rtl", required=True, help="the design's RTL files, separated by spaces")
    parser.add_argument("--reference-patch", help="patch that adds the holding register to the reference copy")
    parser.add_argument("--design-patch", action="append", default=[], help="patch of the design copy")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expect", choices=["equivalent", "counterexample"], required=True)
    parser.add_argument("--timeout", type=int, default=600, help="time limit of each tool run in seconds")
    parser.add_argument("--name", default=LABEL["name"], help="name that starts every printed line")
    args = parser.parse_args()

    LABEL["name"] = args.name
    start = time.monotonic()
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    note(f"assumption: {ASSUMPTION}")
    files = prepare_trees(args, out)

    # Front end of each copy, then its clock gates as clock enables
    seconds = 0.0
    enabled = {}
    for name in ("reference", "design"):
        script = os.path.join(out, f"{name}_front.ys")
        with open(script, "w") as handle:
            handle.write(front_script(files[name], name, out))
        seconds += run(["yosys", "-q", "-l", f"{out}/{name}_front.log", script], f"{out}/{name}_front.out",
                       args.timeout, f"Yosys on the {name} copy's front end")
        enabled[name] = enable_gated_flops(out, name)
    for name in ("reference", "design"):
        used, bits, unused = enabled[name]
        note(f"{name} clock gates: {used} read as clock enables of {bits} flop bits, {unused} that clock nothing removed")

    script = os.path.join(out, "miter.ys")
    with open(script, "w") as handle:
        handle.write(miter_script(out))
    seconds += run(["yosys", "-q", "-l", f"{out}/yosys.log", script], f"{out}/yosys.out", args.timeout, "Yosys")
    for path in ("proof.aig", "proof.map", "trace.aag", "trace.map"):
        if not os.path.isfile(f"{out}/{path}") or os.path.getsize(f"{out}/{path}") == 0:
            fail(f"Yosys wrote no {out}/{path}")
    inputs, latches, compared, shared = check_aiger(out)
    note(f"miter of {latches} flops, {inputs} free input bits, built in {seconds:.1f} s")
    note(f"compared in every frame: {len(compared)} ports, {sum(compared.values())} bits that are not constant")
    with open(f"{out}/compared.txt", "w") as handle:
        for name in sorted(compared):
            handle.write(f"compared {name} {compared[name]}\n")
        for name in sorted(shared):
            handle.write(f"shared {name} {shared[name]}\n")

    prove = (f"read_aiger {out}/proof.aig; print_stats; scorr -F 1; print_stats; dprove; "
             f"write_cex -a {out}/cex.aiw")
    seconds = run(["yosys-abc", "-c", prove], f"{out}/abc.log", args.timeout, "ABC")
    verdict, detail = abc_message(f"{out}/abc.log")
    total = time.monotonic() - start

    if verdict == "open":
        fail(f"ABC ended without a verdict: {detail}")
    if verdict == "proved":
        note(f"ABC: {detail} ({seconds:.1f} s)")
        if args.expect != "equivalent":
            fail("the miter is proved equivalent, but a counterexample was expected")
        note(f"PASS: no output of fbs_ms can differ in any frame, given that {ASSUMPTION} ({total:.0f} s in all)")
        return
    frame, differing = replay(out, f"{out}/cex.aiw", read_map(f"{out}/trace.map"))
    if frame is None:
        fail(f"ABC reports a counterexample at frame {detail}, but its replay never raises the trigger")
    if frame != detail or not differing:
        fail(f"ABC's counterexample at frame {detail} replays to frame {frame} with no differing port")
    ports = ", ".join(f"{name} ({len(bits)} bit{'s' if len(bits) > 1 else ''})" for name, bits in sorted(differing.items()))
    note(f"ABC: counterexample at frame {frame}: {ports} ({seconds:.1f} s)")
    if args.expect != "counterexample":
        fail(f"counterexample at frame {frame}")
    note(f"PASS: the proof fails on this input with a counterexample, as it must ({total:.0f} s in all)")


if __name__ == "__main__":
    main()
