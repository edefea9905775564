#!/usr/bin/env python3
"""The listed nets' wiring from a scratch routed DEF, spliced into the patched DEF byte for byte."""

import argparse
import sys

from def_wires_compare import DefError, components, entries, parse_net, read_lines


def fail(reason):
    print(f"def-splice: FAIL: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Splice the listed nets' wiring from a routed DEF into a patched DEF.")
parser.add_argument("patched")
parser.add_argument("routed")
parser.add_argument("nets", help="file of the changed nets, one a line")
parser.add_argument("output")
args = parser.parse_args()

try:
    listed = []
    for line in read_lines(args.nets):
        if line.strip() and line.strip() not in listed:
            listed.append(line.strip())
    if not listed:
        fail(f"{args.nets} names no net")

    # Every net entry of both files is read, so that an unknown line stops the splice.
    files = []
    for path in (args.patched, args.routed):
        lines = read_lines(path)
        nets = {}
        for name, first, last in entries(lines, "NETS", path):
            if name in nets:
                raise DefError(f"{path}:{first + 1}: net {name} twice in NETS")
            nets[name] = parse_net(lines, first, last, path, None, False) + (first, last)
        files.append((lines, nets))
    (patched_lines, patched_nets), (routed_lines, routed_nets) = files

    patched_cells = components(patched_lines, args.patched)
    routed_cells = components(routed_lines, args.routed)
except DefError as error:
    fail(str(error))

# The scratch route must have seen the patched cells where they are.
moved = sorted(name for name in set(patched_cells) | set(routed_cells) if patched_cells.get(name) != routed_cells.get(name))
if moved:
    fail(f"{len(moved)} cells differ between {args.patched} and {args.routed}: {' '.join(moved[:5])}")

replacements = {}
for name in listed:
    for path, nets in ((args.patched, patched_nets), (args.routed, routed_nets)):
        if name not in nets:
            fail(f"{name} is not in the NETS of {path}")
    _, connections, _, _, _, first, last = patched_nets[name]
    _, routed_connections, _, wiring, _, _, routed_last = routed_nets[name]
    if connections != routed_connections:
        only_patched = sorted(set(connections) - set(routed_connections))
        only_routed = sorted(set(routed_connections) - set(connections))
        fail(f"{name} connects ({') ('.join(only_patched)}) only in {args.patched} "
             f"and ({') ('.join(only_routed)}) only in {args.routed}")
    if wiring is None and len(connections) > 1:
        fail(f"{name} has {len(connections)} connections and no wiring in {args.routed}")

    # The patched header loses its closing ';' when wiring follows it.
    patched_wiring = patched_nets[name][3]
    head = patched_lines[first:last + 1 if patched_wiring is None else patched_wiring]
    body = head[-1].rstrip("\r\n")
    ending = head[-1][len(body):]
    if body.endswith(";"):
        body = body[:-1].rstrip()
    if wiring is None:
        head = head[:-1] + [f"{body} ;{ending}"]
        replacements[first] = (last, head)
    else:
        head = head[:-1] + [f"{body}{ending}"]
        replacements[first] = (last, head + routed_lines[wiring:routed_last + 1])

output = []
index = 0
while index < len(patched_lines):
    if index in replacements:
        last, lines = replacements[index]
        output += lines
        index = last + 1
    else:
        output.append(patched_lines[index])
        index += 1

try:
    with open(args.output, "wb") as handle:
        handle.write("".join(output).encode("latin-1"))
except OSError as error:
    fail(str(error))
print(f"def-splice: {len(listed)} nets take their wiring from {args.routed}, written to {args.output}")
