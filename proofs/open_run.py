#!/usr/bin/env python3
"""Sequential equivalence of the design against a change of the scheduler's open-run end.

The script copies the scheduler's source (fbs_ms.sv), applies a patch to the copy, builds a miter of
the design against the patched design with Yosys and decides it with ABC. rtl/ is only read.

Scope: the top fbs with its wiring. The scheduler (fbs_ms) and the in-flight table (fbs_pt), the only
reader of run_ending, are RTL. Every other block and every SRAM macro is cut: its outputs become free
inputs that both copies share, and its inputs become outputs that the miter compares in every frame,
together with the top's outputs. A cut block whose inputs are equal in both copies in every cycle gives
equal outputs, since it is the same block from the same state, so the proof holds for the whole top.
Both kept blocks run on core_clk alone, which a check confirms, so one AIGER frame is one core clock
cycle, and checks confirm that no instance of another module remains.

The front end reads the kit's clock gate cell as a black box, and the script reads each gate as a clock
enable. The gate's latch is open while the clock is low and catches ENA | SE, and its output is the
clock ANDed with the latch, so the output rises exactly at the clock edges before which ENA | SE was 1
in the low phase. A flop on that output therefore equals a flop on the gate's clock that loads only
when ENA | SE is 1. The script makes that change in each copy's netlist (the flop moves to the gate's
clock, a multiplexer holds its value while ENA | SE is 0, and the gate is removed), and scan_en stays a
free input. A gate whose output reaches no load at all is removed as it is. These are the SRAM
wrappers' gates, whose only load is a macro clock pin that the cut models ignore. That loses nothing,
since the ENA of each is a compared port and its SE a shared input, which a check confirms, so both
copies' macros see the same edges. A gate whose output reaches anything but the rising-edge clock of a
flop stops the run.

Both copies start with every flop at 0. Every input and the core reset are free in every frame, so
every reset sequence is covered, and so is none.

ABC runs signal correspondence by induction (scorr), then its sequential equivalence check (dprove),
whose bounded model check finds a counterexample if the miter can differ. The run passes only on
ABC's own message that the miter output is unsatisfiable or that the networks are equivalent.

The script also checks the induction step of a stated invariant: every flop of the two copies is
equal, except run_ending and entry_last, which are equal while run_valid and entry_valid are 1. From
any two states that meet it, with any inputs, every compared port is equal and the next states meet it
again (ABC's iprove on a combinational AIGER file that the script writes). Two equal start states meet
it, so this covers any equal start state, not only the zero state.

With --expect counterexample the run passes only when ABC reports the miter output asserted in some
frame, the counterexample, replayed in this script's own simulation of the AIGER file, shows a compared
port that differs, and the invariant does not hold. Any other ending fails with a one-line reason.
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

# The modules that the macro cut models replace, and the blocks that the proof cuts, with the
# number of instances of each in the top
MACRO_MODULES = {"fakeram_256x64", "fakeregfile_128x64"}
CUT_BLOCKS = {"fbs_fi": 1, "fbs_fb": 1, "fbs_sd": 1, "fbs_rp": 1, "fbs_cfg": 1, "fbs_reset_sync": 2}
CUT_MACROS = {"proof_cut_ram_256x64": 1, "proof_cut_regfile_128x64": 6}

# The kit's clock gate cell, and the flop cells that may sit on its output
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATED_FLOPS = {"$dff", "$dffe", "$adff", "$adffe"}

# The invariant of the induction step: every flop of one copy equals the same flop of the other, except
# each flop named here, which equals the other copy's only while the guard flop named with it is 1. With the surviving mutant, run_ending may differ only while run_valid is 0, and entry_last
# only while entry_valid is 0.
SPLIT_FLOPS = {"u_ms.run_ending": "u_ms.run_valid", "u_ms.entry_last": "u_ms.entry_valid"}

LABEL = {"name": "prove-open-run"}


def fail(reason):
    print(f"{LABEL['name']}: FAIL: {reason}", flush=True)
    sys.exit(1)


def note(text):
    print(f"{LABEL['name']}: {text}", flush=True)


def run(command, log_path, timeout, what):
    """Runs a command with its output in a log; a time-out, a crash or a non-zero exit fails."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{what} did not end within {timeout} s (log {log_path})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        last = read_lines(log_path)[-1:] or ["(empty log)"]
        fail(f"{what} ended with exit code {result.returncode}: {last[0].strip()} (log {log_path})")
    return seconds


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return []


def module_names(path):
    with open(path, errors="replace") as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def prepare_sources(rtl_files, patch, out):
    """Returns the file lists of the original and the patched design."""
    for path in rtl_files:
        if not os.path.isfile(path):
            fail(f"missing RTL file {path}")
    scheduler = [path for path in rtl_files if os.path.basename(path) == "fbs_ms.sv"]
    if len(scheduler) != 1:
        fail(f"expected one fbs_ms.sv in the RTL list, found {len(scheduler)}")
    macros = [path for path in rtl_files if os.path.basename(os.path.dirname(path)) == "macros"]
    found = set()
    for path in macros:
        found |= module_names(path)
    if found != MACRO_MODULES:
        fail(f"the macro models declare {sorted(found)}, the cut models replace {sorted(MACRO_MODULES)}")
    kept = [path for path in rtl_files if path not in macros]
    models = [os.path.join(HERE, "open_run_macros.sv"), os.path.join(HERE, "icg_model.sv")]
    for path in models + [patch]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # patch refuses an output path through a symbolic link, and the build folder can be one
    mutant_dir = os.path.join(os.path.realpath(out), "mutant")
    os.makedirs(mutant_dir, exist_ok=True)
    mutant = os.path.join(mutant_dir, "fbs_ms.sv")
    if os.path.exists(mutant):
        os.remove(mutant)
    patch_log = os.path.join(out, "patch.log")
    run(["patch", "--fuzz=0", "--no-backup-if-mismatch", "-o", mutant, scheduler[0], patch], patch_log, 60,
        f"patch {patch} on {scheduler[0]}")
    with open(scheduler[0]) as a, open(mutant) as b:
        original, changed = a.read().splitlines(), b.read().splitlines()
    if len(original) != len(changed):
        fail("the patch changes the number of lines of fbs_ms.sv")
    lines = [n + 1 for n, (x, y) in enumerate(zip(original, changed)) if x != y]
    if not lines:
        fail(f"the patch {patch} leaves fbs_ms.sv unchanged")
    for n in lines:
        note(f"mutant line {n}: {changed[n - 1].strip()}")
    gold = kept + models
    gate = [mutant if path == scheduler[0] else path for path in kept] + models
    return gold, gate


def front_script(files, name, out):
    """Yosys commands that read one copy with the clock gate cell and the cut blocks as black boxes."""
    counts = dict(CUT_MACROS)
    counts.update(CUT_BLOCKS)
    options = "--top fbs --allow-use-before-declare --ignore-assertions"
    options += "".join(f" --blackboxed-module {module}" for module in sorted(set(counts) | {GATE_CELL}))
    lines = [
        f"read_slang {' '.join(files)} {options}",
        "hierarchy -top fbs",
        "proc",
        "delete t:$scopeinfo",
        f"write_rtlil {out}/{name}_front.il",
        f"write_json {out}/{name}_front.json",
    ]
    return "\n".join(lines) + "\n"


def rtlil_cells(lines, start, end):
    """The cells of the module between two lines: name -> (first line with its attributes, cell line, end line)."""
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


def cell_connection(lines, block, port):
    first, cell, last = block
    for number in range(cell + 1, last):
        match = re.match(r"    connect \\(\S+) (.+)$", lines[number])
        if match and match.group(1) == port:
            return number, match.group(2)
    fail(f"cell {lines[cell].split()[2]} has no connection of {port}")


def enable_gated_flops(out, name):
    """Reads every clock gate of one copy as a clock enable and writes the copy's netlist without gates.
    Returns the number of gates that clock flops, of flop bits that they clock and of gates removed
    because they clock nothing."""
    with open(f"{out}/{name}_front.json") as handle:
        design = json.load(handle)
    module = design["modules"].get("fbs")
    if module is None:
        fail(f"the {name} copy has no module fbs")
    for other, body in design["modules"].items():
        if other != "fbs" and any(cell["type"] == GATE_CELL for cell in body.get("cells", {}).values()):
            fail(f"a clock gate remains in module {other} of the {name} copy")
    cells = module["cells"]

    # Readers of every net bit; module outputs count as readers
    readers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                fail(f"no direction for port {port} of cell {cell_name} ({cell['type']})")
            if directions[port] != "output":
                for index, bit in enumerate(bits):
                    readers.setdefault(bit, []).append((cell_name, port, index))
    for port_name, port in module["ports"].items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers.setdefault(bit, []).append((None, port_name, 0))

    # Nets joined by buffers, the nets compared in every frame and the shared inputs
    joined = {}

    def find(bit):
        while joined.get(bit, bit) != bit:
            bit = joined[bit]
        return bit

    for cell in cells.values():
        if cell["type"] == "$buf":
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                joined[find(y)] = find(a)
    compared, shared = set(), set()
    for cell in cells.values():
        if cell["type"] in CUT_BLOCKS or cell["type"] in CUT_MACROS:
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    compared.update(find(bit) for bit in bits)
    for port in module["ports"].values():
        (shared if port["direction"] == "input" else compared).update(find(bit) for bit in port["bits"])

    # The flops on each gate's output, through buffers
    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        if sorted(connections) != ["CLK", "ENA", "GCLK", "SE"] or any(len(bits) != 1 for bits in connections.values()):
            fail(f"clock gate {cell_name} does not connect one bit to each of CLK, ENA, GCLK and SE")
        pending, flops = list(connections["GCLK"]), []
        if not isinstance(pending[0], int):
            fail(f"the output of clock gate {cell_name} is tied to a constant")
        while pending:
            bit = pending.pop()
            for reader, port, index in readers.get(bit, []):
                kind = cells[reader]["type"] if reader else "output port"
                if kind == "$buf" and port == "A":
                    pending.append(cells[reader]["connections"]["Y"][index])
                elif kind in GATED_FLOPS and port == "CLK" and int(cells[reader]["parameters"]["CLK_POLARITY"], 2) == 1:
                    flops.append(reader)
                else:
                    fail(f"the output of clock gate {cell_name} reaches {kind} {reader or port} at {port}, "
                         "which is not the rising-edge clock of a flop")
        # A gate that clocks nothing must still give both copies the same edges
        if not flops and (find(connections["ENA"][0]) not in compared or find(connections["SE"][0]) not in shared):
            fail(f"clock gate {cell_name} clocks nothing, but its ENA is not compared or its SE is not a shared input")
        gates[cell_name] = flops

    def rtlil_name(cell_name):
        return cell_name if cells[cell_name]["hide_name"] else "\\" + cell_name

    lines = read_lines(f"{out}/{name}_front.il")
    try:
        top = lines.index("module \\fbs")
        bottom = lines.index("end", top)
    except ValueError:
        fail(f"no module fbs in {out}/{name}_front.il")
    blocks = rtlil_cells(lines, top + 1, bottom)
    if any("$proof$" in line for line in lines):
        fail(f"{out}/{name}_front.il already names a net $proof$")
    wires, added, removed = [], [], set()
    flop_bits = 0
    flop_count = 0
    for number, (gate, flops) in enumerate(sorted(gates.items())):
        block = blocks[rtlil_name(gate)]
        removed.update(range(block[0], block[2] + 1))
        if not flops:
            continue
        clock = cell_connection(lines, block, "CLK")[1]
        enable = f"$proof$enable${number}"
        wires.append(f"  wire {enable}")
        added += [
            f"  cell $or $proof$or${number}",
            "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {cell_connection(lines, block, 'ENA')[1]}",
            f"    connect \\B {cell_connection(lines, block, 'SE')[1]}",
            f"    connect \\Y {enable}",
            "  end",
        ]
        # Each flop takes the gate's clock, and its data input holds the flop's value while the enable is 0
        for flop in flops:
            flop_block = blocks[rtlil_name(flop)]
            width = int(cells[flop]["parameters"]["WIDTH"], 2)
            flop_bits += width
            flop_count += 1
            load = f"$proof$load${flop_count}"
            wires.append(f"  wire width {width} {load}")
            clock_line, _ = cell_connection(lines, flop_block, "CLK")
            data_line, data = cell_connection(lines, flop_block, "D")
            lines[clock_line] = f"    connect \\CLK {clock}"
            lines[data_line] = f"    connect \\D {load}"
            added += [
                f"  cell $mux $proof$hold${flop_count}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {cell_connection(lines, flop_block, 'Q')[1]}",
                f"    connect \\B {data}",
                f"    connect \\S {enable}",
                f"    connect \\Y {load}",
                "  end",
            ]
    kept = [line for number, line in enumerate(lines[:bottom]) if number not in removed]
    with open(f"{out}/{name}.il", "w") as handle:
        handle.write("\n".join(kept[:top + 1] + wires + kept[top + 1:] + added + lines[bottom:]) + "\n")
    used = sum(1 for flops in gates.values() if flops)
    return used, flop_bits, len(gates) - used


def copy_script(path, name):
    """Yosys commands that read one copy without clock gates, cut it, check it and stash it under name."""
    counts = dict(CUT_MACROS)
    counts.update(CUT_BLOCKS)
    lines = [
        f"read_rtlil {path}",
        "hierarchy -top fbs",
    ]
    for module, count in sorted(counts.items()):
        lines.append(f"select -assert-count {count} t:{module}")
    lines += [
        "expose -evert " + " ".join(f"t:{module}" for module in sorted(counts)),
        # No instance of another module may remain: each is either flattened RTL or cut
        "select -assert-none t:* t:$* %d",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # Every flop of the kept blocks is clocked by core_clk, and there is no latch
        "select -assert-none t:$*latch* t:$sr t:$ff t:$_FF_",
        "select -assert-none t:$*dff* w:core_clk %co1:+[CLK] %d",
        "select -assert-min 1 t:$*dff*",
        f"rename fbs {name}",
        f"design -stash {name}",
    ]
    return lines


def yosys_script(out):
    lines = copy_script(f"{out}/gold.il", "gold") + copy_script(f"{out}/gate.il", "gate")
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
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
    """The proof AIGER has one output, the miter's trigger, and no input beyond the design's."""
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
    if [entry for entry in proof_map if entry[0] == "input"] != [entry for entry in trace_map if entry[0] == "input"]:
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
    # The map names each output bit by its index; constant bits have no name
    output_names = {index: (name, bit) for kind, index, bit, name in trace_map if kind == "output"}
    if not output_names or max(output_names) >= len(outputs):
        fail("the trace map and the trace AIGER file do not agree on the outputs")
    input_indices = sorted(index for kind, index, _, _ in trace_map if kind == "input")
    if input_indices != list(range(len(inputs))):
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
        result = {}
        for index, (name, bit) in output_names.items():
            result[(name, bit)] = literal(values, outputs[index])
        if result.get(("trigger", 0)):
            differing = {}
            for (name, bit), value in result.items():
                if name.startswith("gold_") and result.get(("gate_" + name[5:], bit)) != value:
                    differing.setdefault(name[5:], []).append(bit)
            return frame, differing
        state = {lit >> 1: literal(values, nxt) for lit, nxt, _ in latches}
    return None, {}


def varint(value):
    data = bytearray()
    while value & ~0x7F:
        data.append((value & 0x7F) | 0x80)
        value >>= 7
    data.append(value)
    return bytes(data)


def step_aiger(out, trace_map, path):
    """Writes the induction step of the invariant as a combinational AIGER file whose one output is 1 when
    some pair of current states meets the invariant and its next states or a compared port break it.
    Returns the number of flop pairs, of flops shared by both copies and of guarded pairs, or the reason
    why the flops do not pair. Pairs that the invariant holds equal take one input, which states their
    equality without a constraint."""
    inputs, latches, outputs, ands = parse_aag(f"{out}/trace.aag")
    names = {}
    for kind, index, bit, name in trace_map:
        if kind == "latch":
            names.setdefault(index, []).append((name, bit))
    if sorted(names) != list(range(len(latches))):
        fail("the trace map does not name every flop")

    # Pair each flop of one copy with the flop of the other copy that has the same name
    copy_of = {}
    keys = {}
    for index, aliases in names.items():
        copies = set()
        for name, bit in aliases:
            for copy in ("gold", "gate"):
                if name.startswith(copy + ".") or name.startswith(copy + "_"):
                    copies.add(copy)
                    keys.setdefault((copy, name[5:], bit), set()).add(index)
        if len(copies) != 1:
            copy_of[index] = "shared" if copies else "unnamed"
        else:
            copy_of[index] = copies.pop()
    unnamed = [index for index, copy in copy_of.items() if copy == "unnamed"]
    if unnamed:
        fail(f"{len(unnamed)} flops belong to neither copy, e.g. {names[unnamed[0]]}")
    partner = {}
    for (copy, name, bit), indices in keys.items():
        if copy != "gold":
            continue
        gate = keys.get(("gate", name, bit), set())
        for g in indices:
            if copy_of[g] != "gold":
                continue
            for m in gate:
                if copy_of[m] == "gate":
                    if partner.get(g, m) != m:
                        fail(f"flop {name}[{bit}] pairs with two flops of the other copy")
                    partner[g] = m
    paired = set(partner.values())
    lonely = [index for index, copy in copy_of.items()
              if (copy == "gold" and index not in partner) or (copy == "gate" and index not in paired)]
    if lonely:
        return f"{len(lonely)} flops have no partner in the other copy, e.g. {names[lonely[0]][0][0]}"

    def aliases(index):
        return {(name[5:], bit) for name, bit in names[index]}

    def split_name(index):
        found = [base for base in SPLIT_FLOPS if (base, 0) in aliases(index)]
        return found[0] if found else None

    # Renumber: inputs, then the current state of each flop as an input, then the gates. The two flops of a
    # pair that the invariant holds equal share one input, so that only the guarded pairs are free apart.
    new_var = {0: 0}
    for lit in inputs:
        new_var[lit >> 1] = len(new_var)
    alias_of = {m: g for g, m in partner.items() if split_name(g) is None}
    for index, (lit, _, _) in enumerate(latches):
        if index not in alias_of:
            new_var[lit >> 1] = len(new_var)
    for m, g in alias_of.items():
        new_var[latches[m][0] >> 1] = new_var[latches[g][0] >> 1]
    count_inputs = len(set(new_var.values())) - 1
    gates = []

    def lit_of(old):
        if (old >> 1) not in new_var:
            fail("the trace AIGER file is not in topological order")
        return 2 * new_var[old >> 1] + (old & 1)

    for lhs, rhs0, rhs1 in ands:
        a, b = lit_of(rhs0), lit_of(rhs1)
        new_var[lhs >> 1] = count_inputs + len(gates) + 1
        gates.append((2 * new_var[lhs >> 1], a, b))

    def gate_and(a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        lhs = 2 * (count_inputs + len(gates) + 1)
        gates.append((lhs, a, b))
        return lhs

    def gate_all(literals):
        result = 1
        for lit in literals:
            result = gate_and(result, lit)
        return result

    def equal(a, b):
        return gate_and(gate_and(a, b ^ 1) ^ 1, gate_and(a ^ 1, b) ^ 1)

    def implies(a, b):
        return gate_and(a, b ^ 1) ^ 1

    guard_of = {}
    for base, guard in SPLIT_FLOPS.items():
        found = [g for g in partner if (guard, 0) in aliases(g)]
        if len(found) != 1:
            fail(f"no single flop pair for the guard {guard}")
        guard_of[base] = found[0]
    current = {index: lit_of(lit) for index, (lit, _, _) in enumerate(latches)}
    following = {index: lit_of(nxt) for index, (_, nxt, _) in enumerate(latches)}
    assumed, concluded = [], []
    guarded = 0
    for g, m in sorted(partner.items()):
        name = split_name(g)
        if name is not None:
            guard = guard_of[name]
            guarded += 1
            assumed.append(implies(current[guard], equal(current[g], current[m])))
            concluded.append(implies(following[guard], equal(following[g], following[m])))
        else:
            concluded.append(equal(following[g], following[m]))
    if guarded != len(SPLIT_FLOPS):
        fail(f"found {guarded} of the {len(SPLIT_FLOPS)} guarded flops")
    trigger = [index for kind, index, _, name in trace_map if kind == "output" and name == "trigger"]
    if len(trigger) != 1:
        fail("the trace AIGER file has no trigger output")
    concluded.append(lit_of(outputs[trigger[0]]) ^ 1)
    bad = gate_and(gate_all(assumed), gate_all(concluded) ^ 1)

    with open(path, "wb") as handle:
        handle.write(f"aig {count_inputs + len(gates)} {count_inputs} 0 1 {len(gates)}\n{bad}\n".encode())
        for lhs, a, b in gates:
            high, low = max(a, b), min(a, b)
            handle.write(varint(lhs - high) + varint(high - low))
    shared = sum(1 for copy in copy_of.values() if copy == "shared")
    return len(partner), shared, guarded


def abc_message(log_path):
    """ABC's verdict: ('proved', line), ('cex', frame) or ('open', last line)."""
    lines = read_lines(log_path)
    for number, line in enumerate(lines):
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
    parser.add_argument("--rtl", required=True, help="the design's RTL files, separated by spaces")
    parser.add_argument("--patch", required=True, help="patch for fbs_ms.sv")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expect", choices=["equivalent", "counterexample"], required=True)
    parser.add_argument("--timeout", type=int, default=900, help="time limit of each tool run in seconds")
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
    rtl_files = args.rtl.split()
    if not rtl_files:
        fail("empty RTL list")
    gold, gate = prepare_sources(rtl_files, args.patch, out)

    # Front end of each copy, then its clock gates as clock enables
    seconds = 0.0
    enabled = {}
    for name, files in (("gold", gold), ("gate", gate)):
        script = os.path.join(out, f"{name}_front.ys")
        with open(script, "w") as handle:
            handle.write(front_script(files, name, out))
        seconds += run(["yosys", "-q", "-l", f"{out}/{name}_front.log", script], f"{out}/{name}_front.out",
                       args.timeout, f"Yosys on the {name} copy's front end")
        enabled[name] = enable_gated_flops(out, name)
    for name in ("gold", "gate"):
        used, bits, unused = enabled[name]
        if name == "gold" or enabled["gate"] != enabled["gold"]:
            note(f"{name} clock gates: {used} read as clock enables of {bits} flop bits, "
                 f"{unused} that clock nothing removed")

    script = os.path.join(out, "miter.ys")
    with open(script, "w") as handle:
        handle.write(yosys_script(out))
    seconds += run(["yosys", "-q", "-l", f"{out}/yosys.log", script], f"{out}/yosys.out", args.timeout, "Yosys")
    for path in ("proof.aig", "proof.map", "trace.aag", "trace.map"):
        if not os.path.isfile(f"{out}/{path}") or os.path.getsize(f"{out}/{path}") == 0:
            fail(f"Yosys wrote no {out}/{path}")
    inputs, latches, compared, shared = check_aiger(out)
    note(f"miter of {latches} flops, {inputs} free input bits, built in {seconds:.1f} s")
    note(f"compared in every frame: {len(compared)} ports, {sum(compared.values())} bits that are not constant")
    note(f"shared free inputs: {len(shared)} ports, {sum(shared.values())} bits")
    with open(f"{out}/compared.txt", "w") as handle:
        for name in sorted(compared):
            handle.write(f"compared {name} {compared[name]}\n")
        for name in sorted(shared):
            handle.write(f"shared {name} {shared[name]}\n")

    # Signal correspondence by induction, then ABC's sequential equivalence check on what is left
    prove = (f"read_aiger {out}/proof.aig; print_stats; scorr -F 1; print_stats; dprove; "
             f"write_cex -a {out}/cex.aiw")
    seconds = run(["yosys-abc", "-c", prove], f"{out}/abc.log", args.timeout, "ABC")
    verdict, detail = abc_message(f"{out}/abc.log")

    cex_text = None
    if verdict == "proved":
        note(f"ABC: {detail} ({seconds:.1f} s)")
    elif verdict == "cex":
        trace_map = read_map(f"{out}/trace.map")
        frame, differing = replay(out, f"{out}/cex.aiw", trace_map)
        if frame is None:
            fail(f"ABC reports a counterexample at frame {detail}, but its replay never raises the trigger")
        if frame != detail or not differing:
            fail(f"ABC's counterexample at frame {detail} replays to frame {frame} with no differing port")
        ports = ", ".join(f"{name} ({len(bits)} bit{'s' if len(bits) > 1 else ''})"
                          for name, bits in sorted(differing.items()))
        cex_text = f"counterexample at frame {frame}: {ports}"
        note(f"ABC: {cex_text} ({seconds:.1f} s)")
    else:
        fail(f"ABC ended without a verdict: {detail}")

    # The induction step of the stated invariant, which covers any equal start state
    holds = None
    result = step_aiger(out, read_map(f"{out}/trace.map"), f"{out}/step.aig")
    if isinstance(result, str):
        if args.expect == "equivalent":
            fail(f"the invariant cannot be stated: {result}")
        note(f"induction step: the invariant does not hold, since {result}")
        holds = False
    else:
        pairs, shared_flops, guarded = result
        step = f"read_aiger {out}/step.aig; print_stats; iprove"
        seconds = run(["yosys-abc", "-c", step], f"{out}/step.log", args.timeout, "ABC on the induction step")
        lines = [line.strip() for line in read_lines(f"{out}/step.log")]
        if any(line.startswith("UNSATISFIABLE") for line in lines):
            holds = True
        elif any(line.startswith("SATISFIABLE") for line in lines):
            holds = False
        else:
            fail(f"ABC ended the induction step without a verdict: {lines[-1] if lines else '(empty log)'}")
        note(f"induction step over {pairs} flop pairs ({guarded} guarded) and {shared_flops} merged flops: "
             f"{'UNSATISFIABLE, the invariant holds' if holds else 'SATISFIABLE, the invariant does not hold'} "
             f"({seconds:.1f} s)")

    total = time.monotonic() - start
    if args.expect == "equivalent":
        if verdict != "proved":
            fail(cex_text)
        if holds is False:
            fail("the miter is proved from the zero state, but the stated invariant is not inductive")
        note(f"PASS: no compared port can differ in any frame ({total:.0f} s in all)")
        return
    if verdict != "cex":
        fail("the miter is proved equivalent, but a counterexample was expected")
    if holds is True:
        fail("the induction step holds on a mutant with a counterexample")
    note(f"PASS: the proof fails on this mutant with a counterexample, as it must ({total:.0f} s in all)")


if __name__ == "__main__":
    main()
