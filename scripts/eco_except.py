#!/usr/bin/env python3
"""Frozen exceptions of the ECO revision from the ECO stage's change list.

The stage writes 7_eco_changes.txt with a line for each new flop and each removed base cell. The
except list in the sign-off configuration must name exactly those. With --write the list in the
configuration is replaced, and without it the script fails if the two differ.
"""

import argparse
import re
import sys


def fail(reason):
    print(f"eco-except: FAIL: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("changes")
parser.add_argument("config")
parser.add_argument("--write", action="store_true")
args = parser.parse_args()

try:
    lines = open(args.changes).read().splitlines()
    config = open(args.config).read()
except OSError as error:
    fail(str(error))

flops, removed = [], []
for number, line in enumerate(lines, 1):
    match = re.fullmatch(r"(flop|removed) (\S+)", line)
    if not match:
        fail(f"{args.changes}:{number}: unparsed line")
    name = match.group(2).replace("\\", "")
    (flops if match.group(1) == "flop" else removed).append(name)
if not flops:
    fail(f"{args.changes} names no new flop")

block = re.search(r"^except = \[\n(.*?)^\]\n", config, re.M | re.S)
if not block:
    fail(f"{args.config} has no except list")
listed = re.findall(r'"([^"]*)"', block.group(1))

wanted = sorted(flops) + sorted(removed)
if args.write:
    rows = []
    for group in (sorted(flops), sorted(removed)):
        row = "   "
        for name in group:
            item = f' "{name}",'
            if len(row) + len(item) > 110:
                rows.append(row)
                row = "   "
            row += item
        rows.append(row)
    text = "\n".join(rows).rstrip(",") + "\n"
    open(args.config, "w").write(config[:block.start(1)] + text + config[block.end(1):])
    print(f"eco-except: wrote {len(flops)} flops and {len(removed)} removed cells to {args.config}")
elif sorted(listed) != sorted(wanted):
    missing = sorted(set(wanted) - set(listed))
    extra = sorted(set(listed) - set(wanted))
    fail(f"{args.config} misses {len(missing)} ({' '.join(missing[:3])}) and has {len(extra)} extra ({' '.join(extra[:3])})")
else:
    print(f"eco-except: PASS {len(flops)} flops and {len(removed)} removed cells, as the ECO stage lists them")
