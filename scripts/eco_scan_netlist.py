#!/usr/bin/env python3
"""Give a freshly synthesized netlist the scan of a routed one.

Every register of the routed design's chains takes the routed design's name, scan flop master and place in
the same chain, and each scan output is driven from its chain's last flop. Registers pair by their RTL name,
since synthesis appends the kind of flop it inferred. Registers that the routed design does not have are left
as synthesized. The routed design's spare cells, which synthesis never made, are carried over with their tie
nets: spare gates as they are, and spare flops in their chains, clocked from their clock's root and shifted
like the other flops. Usage: eco_scan_netlist.py SYNTH.v ROUTED.v CHAINS.txt OUT.v
"""
import re
import sys

synth_path, routed_path, chains_path, out_path = sys.argv[1:5]

instance_pattern = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n(.*?)\n  \);\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name.lstrip("\\").strip().replace("\\[", "[").replace("\\]", "]")


def register(name):
    return plain(name).split("$")[0]


def fail(message):
    sys.exit(f"eco-scan: {message}")


synth = open(synth_path).read()
instances = {}
for match in instance_pattern.finditer(synth):
    cell, name, body = match.groups()
    key = register(name) if cell.startswith("DFF") else plain(name)
    if key in instances:
        fail(f"two instances of {key} in {synth_path}")
    instances[key] = (match.start(), match.end(), cell, name, dict(pin_pattern.findall(body)))

# Spare cells of the routed design
routed = open(routed_path).read()
spares = {}
for cell, name, body in re.findall(r"^ (\S+) (spare_\S+) \((.*?)\);", routed, re.M | re.S):
    spares[name] = (cell, dict(pin_pattern.findall(body)))
spare_text = []
spare_nets = set()

# Scan flop masters of the routed design
routed_masters = {}
routed_names = {}
for cell, name in re.findall(r"^ (SDF\S+) (\\\S+|\S+)\s+\(", routed, re.M):
    routed_masters[register(name)] = cell
    routed_names[register(name)] = name
if not routed_masters:
    fail(f"no scan flops in {routed_path}")

# Chains in shift order
chains = {}
for line in open(chains_path):
    fields = line.split()
    if fields[0] == "chain":
        chains[int(fields[1])] = {"length": int(fields[2]), "inverted": int(fields[3]), "flops": []}
    elif fields[0] == "flop":
        if fields[2] != "0":
            fail(f"flop {fields[3]} is reached through an inversion, which this script does not rebuild")
        chains[int(fields[1])]["flops"].append(register(fields[3]))
    else:
        fail(f"unparsed line in {chains_path}: {line.strip()}")

edits = {}
for index, chain in sorted(chains.items()):
    if chain["inverted"] or len(chain["flops"]) != chain["length"]:
        fail(f"chain {index} record is inconsistent")
    previous = f"scan_in[{index}]"
    for flop in chain["flops"]:
        if flop in spares:
            cell, pins = spares[flop]
            clock = "apb_clk" if pins.get("CLK", "").endswith("apb_clk") else "core_clk"
            if set(pins) != {"CLK", "QN", "D", "SE", "SI"} or not pins["D"].startswith("spare_"):
                fail(f"spare flop {flop} has pins {sorted(pins)} or an untied data input")
            shift_out = f"{flop}_scan"
            spare_nets.update([pins["D"], shift_out])
            spare_text.append(f"  {cell} {flop} (\n    .QN({shift_out}),\n    .CLK({clock}),\n    .D({pins['D']}),\n"
                              f"    .SE(scan_en),\n    .SI({previous})\n  );\n")
            previous = shift_out
            continue
        if flop not in instances:
            fail(f"chain {index} flop {flop} is not in {synth_path}")
        if flop not in routed_masters:
            fail(f"chain {index} flop {flop} has no scan master in {routed_path}")
        start, end, cell, name, pins = instances[flop]
        if not cell.startswith("DFFHQN") or set(pins) != {"QN", "CLK", "D"}:
            fail(f"register {flop} is {cell} with pins {sorted(pins)}, not a plain flop")
        body = ",\n".join(f"    .{pin}({net})" for pin, net in
                          [("QN", pins["QN"]), ("CLK", pins["CLK"]), ("D", pins["D"]), ("SE", "scan_en"), ("SI", previous)])
        edits[start] = (end, f"  {routed_masters[flop]} {routed_names[flop]} (\n{body}\n  );\n")
        previous = pins["QN"]
    driver = [key for key, value in instances.items() if value[4].get("Y") == f"scan_out[{index}]"]
    if len(driver) != 1:
        fail(f"scan_out[{index}] has {len(driver)} drivers in {synth_path}")
    start, end, cell, name, pins = instances[driver[0]]
    if not cell.startswith("BUF") or set(pins) != {"A", "Y"}:
        fail(f"scan_out[{index}] is driven by {cell}, not a buffer")
    edits[start] = (end, f"  {cell} {name} (\n    .Y(scan_out[{index}]),\n    .A({previous})\n  );\n")

# Spare gates and ties, their inputs on the tie nets and their outputs open
for name, (cell, pins) in sorted(spares.items()):
    if cell.startswith("SDF"):
        if not any(name in chain["flops"] for chain in chains.values()):
            fail(f"spare flop {name} is in no chain")
        continue
    for pin, net in pins.items():
        if not net.startswith("spare_"):
            fail(f"spare {name} pin {pin} is on {net}, not on a spare tie net")
        spare_nets.add(net)
    body = ",\n".join(f"    .{pin}({net})" for pin, net in sorted(pins.items()))
    spare_text.append(f"  {cell} {name} (\n{body}\n  );\n")
end = synth.rindex("endmodule")
header_end = synth.index(");\n", synth.index("module ")) + 3
edits[header_end] = (header_end, "".join(f"  wire {net};\n" for net in sorted(spare_nets)))
edits[end] = (end, "".join(spare_text))

pieces = []
position = 0
for start in sorted(edits):
    end, text = edits[start]
    pieces.append(synth[position:start])
    pieces.append(text)
    position = end
pieces.append(synth[position:])
open(out_path, "w").write("".join(pieces))

chained = sum(len(chain["flops"]) for chain in chains.values())
plain_flops = [key for key, value in instances.items() if value[2].startswith("DFF") and key not in routed_masters]
print(f"eco-scan: {chained} registers in {len(chains)} chains take their scan flop, {len(plain_flops)} registers are new, "
      f"{len(spares)} spare cells carried over")
