#!/usr/bin/env python3
"""Wiring and cells of two DEF files compared net by net, shape by shape, in any order of writing."""

import argparse
import re
import sys
from collections import Counter

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NUMBER = re.compile(r"-?\d+$")
NET_PROPERTIES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                  "ORIGINAL", "XTALK", "VOLTAGE"}


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("latin-1").splitlines(keepends=True)
    except OSError as error:
        raise DefError(str(error))


def section(lines, name, path):
    """Line indices of a section's header and of its END line."""
    header = re.compile(rf"{name} (\d+) ;\s*$")
    start = None
    for index, line in enumerate(lines):
        if start is None:
            match = header.match(line)
            if match:
                start, count = index, int(match.group(1))
        elif line.rstrip() == f"END {name}":
            return start, index, count
    raise DefError(f"{path}: no {name} section" if start is None else f"{path}: {name} has no END")


def entries(lines, name, path):
    """Entries of a section as (name, first line, last line), in file order."""
    start, end, count = section(lines, name, path)
    result = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            raise DefError(f"{path}:{index + 1}: unparsed line in {name}: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{path}:{first + 1}: entry {match.group(1)} has no closing ';'")
        result.append((match.group(1), first, index))
        index += 1
    if len(result) != count:
        raise DefError(f"{path}: {name} announces {count} entries and holds {len(result)}")
    return result


def read_lef(paths):
    """Layer order, default widths and via shapes (layer, box) of the LEFs, in DEF units."""
    order, widths, vias = [], {}, {}
    layer = via = via_layer = None
    for path in paths:
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            top = not line.startswith((" ", "\t"))
            if top and words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
                order.append(layer)
            elif top and words[0] == "VIA" and len(words) >= 2:
                via, via_layer = words[1], None
                vias[via] = []
            elif words[0] == "END" and words[1:2] in ([layer], [via]):
                layer = via = None
            elif layer and words[0] == "WIDTH" and len(words) == 2 and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif via and words[0] == "LAYER" and len(words) >= 2:
                via_layer = words[1]
            elif via and via_layer and words[0] == "RECT" and len(words) == 5:
                vias[via].append((via_layer, tuple(round(float(value) * 1000) for value in words[1:])))
    return order, widths, vias


def via_layers(lines, lef):
    """Layers of each via of the DEF's VIAS section or the LEF, from the bottom up."""
    order, _, lef_vias = lef
    layers = {name: sorted({layer for layer, _ in boxes}, key=order.index) for name, boxes in lef_vias.items()}
    if not any(line.startswith("VIAS ") for line in lines):
        return layers
    start, end, _ = section(lines, "VIAS", "DEF")
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            continue
        generated = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if generated:
            layers[match.group(1)] = list(generated.groups())
        else:
            rects = set(re.findall(r"\+ RECT (\S+)", line))
            layers[match.group(1)] = sorted(rects, key=lambda name: order.index(name) if name in order else -1)
    return layers


def nondefault_rules(lines, path):
    """Width and spacing of each layer of each non-default rule."""
    rules = {}
    try:
        start, end, _ = section(lines, "NONDEFAULTRULES", path)
    except DefError:
        return rules
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            rules[name] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)? SPACING (\d+)", line)
        if match and name:
            rules[name][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return rules


def segment_box(shape, width):
    """Box of a regular segment shape, its ends extended by half the width unless given."""
    (x1, y1, e1), (x2, y2, e2) = shape[5], shape[6]
    half = width // 2
    first = half if e1 is None else e1
    second = half if e2 is None else e2
    if y1 == y2:
        return (min(x1, x2) - first, y1 - half, max(x1, x2) + second, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - first, x1 + half, max(y1, y2) + second)
    return None


def net_boxes(shapes, widths, vias):
    """Metal boxes of a net's regular shapes: segments, patches and via landings."""
    boxes = []
    for shape in shapes:
        if shape[1] == "segment" and shape[2] in widths:
            box = segment_box(shape, widths[shape[2]])
            if box:
                boxes.append((shape[2], box))
        elif shape[1] == "rect":
            boxes.append((shape[2], shape[4:8]))
        elif shape[1] == "via":
            for layer, (x1, y1, x2, y2) in vias.get(shape[2], []):
                boxes.append((layer, (shape[5] + x1, shape[6] + y1, shape[5] + x2, shape[6] + y2)))
    return boxes


def distance(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def ndr_crowding(nets, changed, rules, widths, vias):
    """Shapes of the changed nets that come closer to a non-default-rule wire than its rule's spacing.

    Only the rule's own segments count; the TAPER ones near pins keep the default rule.
    """
    cell = 2000
    grid = {}
    for (name, special), parsed in nets.items():
        rule = next((p.split()[1] for p in parsed[2] if p.startswith("NONDEFAULTRULE ")), None)
        if special or rule not in rules or name in changed:
            continue
        for shape in parsed[4]:
            if shape[1] != "segment" or shape[3] or shape[2] not in rules[rule]:
                continue
            width, spacing = rules[rule][shape[2]]
            box = segment_box(shape, width)
            if not box:
                continue
            for x in range((box[0] - spacing) // cell, (box[2] + spacing) // cell + 1):
                for y in range((box[1] - spacing) // cell, (box[3] + spacing) // cell + 1):
                    grid.setdefault((shape[2], x, y), []).append((name, box, spacing))
    faults = set()
    for name in changed:
        parsed = nets.get((name, False))
        if not parsed:
            continue
        for layer, box in net_boxes(parsed[4], widths, vias):
            for x in range(box[0] // cell, box[2] // cell + 1):
                for y in range(box[1] // cell, box[3] // cell + 1):
                    for other, other_box, spacing in grid.get((layer, x, y), []):
                        gap = distance(box, other_box)
                        if gap < spacing:
                            faults.add((name, other, layer, round(gap)))
    return sorted(faults)


def point(tokens, index, previous, where):
    """A point ( x y [ext] ) at tokens[index], with '*' taken from the previous point."""
    try:
        close = tokens.index(")", index)
    except ValueError:
        raise DefError(f"{where}: unclosed point")
    values = tokens[index + 1:close]
    if len(values) not in (2, 3) or not all(NUMBER.match(v) or v == "*" for v in values):
        raise DefError(f"{where}: bad point ( {' '.join(values)} )")
    if "*" in values[:2] and previous is None:
        raise DefError(f"{where}: '*' without a previous point")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = None
    if len(values) == 3:
        extension = None if values[2] == "*" else int(values[2])
    return (x, y, extension), close + 1


def other_layer(via, layer, vias, where):
    """The layer on which a path goes on after a via."""
    if vias is None:
        return f"{layer}/{via}"
    if via not in vias:
        raise DefError(f"{where}: via {via} is defined neither in the DEF nor in the LEF")
    layers = vias[via]
    if layer not in (layers[0], layers[-1]):
        raise DefError(f"{where}: via {via} does not land on {layer}")
    return layers[-1] if layer == layers[0] else layers[0]


def regular_statement(tokens, where, vias):
    """Shapes of one regular routing statement: LAYER [TAPER|TAPERRULE r|STYLE n] elements."""
    if not tokens:
        raise DefError(f"{where}: empty routing statement")
    layer, index, rule, mask = tokens[0], 1, "", None
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            rule, index = "TAPER", index + 1
        else:
            if index + 1 >= len(tokens):
                raise DefError(f"{where}: {tokens[index]} without a value")
            rule, index = f"{tokens[index]} {tokens[index + 1]}", index + 2
    shapes, current, after_via = [], None, None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if after_via:
                layer = other_layer(after_via, layer, vias, where)
                after_via = None
            new, index = point(tokens, index, current, where)
            if current is not None:
                ends = sorted([current, new], key=lambda p: (p[0], p[1], -1 if p[2] is None else p[2]))
                shapes.append(("segment", layer, rule, mask, *ends))
                mask = None
            current = new
        elif token == "MASK":
            if index + 1 >= len(tokens) or not NUMBER.match(tokens[index + 1]):
                raise DefError(f"{where}: MASK without a number")
            mask, index = tokens[index + 1], index + 2
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if current is None or len(values) != 6 or values[0] != "(" or values[5] != ")" \
                    or not all(NUMBER.match(v) for v in values[1:5]):
                raise DefError(f"{where}: bad RECT")
            dx1, dy1, dx2, dy2 = map(int, values[1:5])
            shapes.append(("rect", layer, mask, current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2))
            mask, index = None, index + 7
        elif token == "VIRTUAL":
            new, index = point(tokens, index + 1, current, where)
            shapes.append(("virtual", layer, current, new))
            current = new
        elif re.match(r"[A-Za-z_][\w\[\]./$-]*$", token):
            if current is None:
                raise DefError(f"{where}: via {token} without a point")
            index += 1
            orient = ""
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient, index = tokens[index], index + 1
            shapes.append(("via", token, orient, mask, current[0], current[1]))
            mask, after_via = None, token
        else:
            raise DefError(f"{where}: unparsed token {token}")
    if current is not None and not shapes:
        shapes.append(("point", layer, rule, current))
    return shapes


def special_statement(tokens, where):
    """Shapes of one special wiring statement: LAYER WIDTH [+ SHAPE s] [+ STYLE n] [+ MASK n] elements."""
    if len(tokens) < 2 or not NUMBER.match(tokens[1]):
        raise DefError(f"{where}: special wire without layer and width")
    layer, width, index, options = tokens[0], int(tokens[1]), 2, {}
    while index + 2 <= len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        if index + 2 >= len(tokens):
            raise DefError(f"{where}: + {tokens[index + 1]} without a value")
        options[tokens[index + 1]] = tokens[index + 2]
        index += 3
    shape_type = options.get("SHAPE", "")
    shapes, current = [], None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            new, index = point(tokens, index, current, where)
            if current is not None:
                ends = sorted([current, new], key=lambda p: (p[0], p[1], -1 if p[2] is None else p[2]))
                shapes.append(("swire", layer, width, shape_type, options.get("MASK"), *ends))
            current = new
        elif re.match(r"[A-Za-z_][\w\[\]./$-]*$", token):
            if current is None:
                raise DefError(f"{where}: via {token} without a point")
            index += 1
            array = ""
            if tokens[index:index + 1] == ["DO"]:
                values = tokens[index + 1:index + 8]
                if len(values) != 7 or values[1] != "BY" or values[3] != "STEP":
                    raise DefError(f"{where}: bad via array")
                array, index = " ".join(values), index + 8
            shapes.append(("svia", token, layer, width, shape_type, array, current[0], current[1]))
        else:
            raise DefError(f"{where}: unparsed token {token}")
    return shapes


def statements(text, starts, where):
    """Routing statements of an entry's wiring text, split at '+ ROUTED' (and the like) and NEW."""
    tokens = text.replace(";", " ").split()
    result, start, current = [], None, None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in starts:
            # A shield's wiring names the net it shields.
            start = tokens[index + 1:index + 3] if tokens[index + 1] == "SHIELD" else tokens[index + 1:index + 2]
            current = list(start)
            result.append(current)
            index += len(start) + 1
            continue
        if token == "NEW":
            if current is None:
                raise DefError(f"{where}: NEW before any wiring")
            current = list(start)
            result.append(current)
        elif current is None:
            raise DefError(f"{where}: unparsed token {token}")
        else:
            current.append(token)
        index += 1
    return result


def header(text, where, special):
    """Connections and properties of a net's header text."""
    tokens = text.replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: bad net header")
    connections, properties = [], []
    index = 2
    while index < len(tokens):
        if tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise DefError(f"{where}: unclosed connection")
            inside = tokens[index + 1:close]
            if len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
                raise DefError(f"{where}: bad connection ( {' '.join(inside)} )")
            connections.append(" ".join(inside[:2]))
            index = close + 1
        elif tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_PROPERTIES:
            if index + 2 >= len(tokens):
                raise DefError(f"{where}: + {tokens[index + 1]} without a value")
            properties.append(f"{tokens[index + 1]} {tokens[index + 2]}")
            index += 3
        else:
            raise DefError(f"{where}: unparsed token {tokens[index]}")
    return sorted(connections), sorted(properties)


def wiring_line(line, starts):
    stripped = line.lstrip()
    return stripped.startswith("NEW ") or any(stripped.startswith(f"+ {start} ") for start in starts)


def parse_net(lines, first, last, path, vias, special):
    """A net entry: name, connections, properties, index of its first wiring line (or None), shapes."""
    starts = SPECIAL_STARTS if special else ROUTE_STARTS
    where = f"{path}:{first + 1}"
    wiring = next((i for i in range(first, last + 1) if wiring_line(lines[i], starts)), None)
    head_end = last + 1 if wiring is None else wiring
    name = lines[first].split()[1]
    connections, properties = header("".join(lines[first:head_end]), where, special)
    shapes = []
    if wiring is not None:
        for i in range(wiring, last + 1):
            if not wiring_line(lines[i], starts):
                raise DefError(f"{path}:{i + 1}: unparsed line in the wiring of {name}: {lines[i].strip()[:80]}")
        for statement in statements("".join(lines[wiring:last + 1]), starts, where):
            size = 2 if statement[0] == "SHIELD" else 1
            status = " ".join(statement[:size])
            if special:
                shapes += [(status, *shape) for shape in special_statement(statement[size:], where)]
            else:
                shapes += [(status, *shape) for shape in regular_statement(statement[size:], where, vias)]
    return name, connections, properties, wiring, shapes


def parse_nets(lines, path, vias, special):
    name = "SPECIALNETS" if special else "NETS"
    nets = {}
    if special and not any(line.startswith("SPECIALNETS ") for line in lines):
        return nets
    for net, first, last in entries(lines, name, path):
        if net in nets:
            raise DefError(f"{path}:{first + 1}: net {net} twice in {name}")
        nets[net] = parse_net(lines, first, last, path, vias, special) + (first, last)
    return nets


def components(lines, path):
    result = {}
    for name, first, last in entries(lines, "COMPONENTS", path):
        result[name] = " ".join("".join(lines[first:last + 1]).split())
    return result


def shape_layers(shape, vias):
    kind = shape[1]
    if kind in ("via", "svia"):
        return vias.get(shape[2], [shape[2]])
    return [shape[2]]


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring and cells of two DEF files.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", help="file of nets that may differ, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for widths and vias")
    parser.add_argument("--show", type=int, default=40, help="differing nets listed")
    parser.add_argument("--frozen-layers", nargs="+", default=[],
                        help="layers on which no shape may change, not even on an allowed net")
    args = parser.parse_args()

    try:
        allowed = set()
        if args.allow:
            allowed = {line.strip() for line in read_lines(args.allow) if line.strip()}
        lef = read_lef(args.lef)
        files = {}
        for label, path in (("before", args.before), ("after", args.after)):
            lines = read_lines(path)
            vias = via_layers(lines, lef)
            nets = {}
            for special in (False, True):
                for name, parsed in parse_nets(lines, path, vias, special).items():
                    nets[(name, special)] = parsed
            files[label] = (nets, components(lines, path), vias, nondefault_rules(lines, path))
            del lines
        _, widths, via_boxes = lef
    except DefError as error:
        print(f"def-wires: FAIL: {error}")
        sys.exit(2)

    before_nets, before_cells, vias, _ = files["before"]
    after_nets, after_cells, after_vias, rules = files["after"]
    vias = {**after_vias, **vias}

    # Cells
    cell_faults = []
    for name in sorted(set(before_cells) | set(after_cells)):
        if before_cells.get(name) != after_cells.get(name):
            cell_faults.append(f"{name}: {before_cells.get(name, 'absent')} -> {after_cells.get(name, 'absent')}")
    print(f"def-wires: {len(before_cells)} cells before, {len(after_cells)} after, {len(cell_faults)} differ")
    for fault in cell_faults[:args.show]:
        print(f"  cell {fault}")

    # Nets
    names = sorted({name for name, _ in before_nets} | {name for name, _ in after_nets})
    changed_layers = Counter()
    held_layers = Counter()
    differing, outside, on_frozen = [], [], []
    for name in names:
        reasons = []
        layers = set()
        sides = []
        for nets in (before_nets, after_nets):
            regular, special = nets.get((name, False)), nets.get((name, True))
            sides.append((regular, special))
        for kind, index in (("regular", 0), ("special", 1)):
            first, second = sides[0][index], sides[1][index]
            if first is None and second is None:
                continue
            if first is None or second is None:
                reasons.append(f"{kind} net only {'after' if first is None else 'before'}")
            empty = (None, [], [], None, [])
            first, second = first or empty, second or empty
            if first[1] != second[1]:
                reasons.append(f"{kind} connections differ")
            if first[2] != second[2]:
                reasons.append(f"{kind} properties differ")
            removed = Counter(first[4]) - Counter(second[4])
            added = Counter(second[4]) - Counter(first[4])
            if removed or added:
                reasons.append(f"{kind} shapes -{sum(removed.values())} +{sum(added.values())}")
                for shape in list(removed) + list(added):
                    layers.update(shape_layers(shape, vias))
        if not reasons:
            continue
        differing.append(name)
        for layer in layers:
            changed_layers[layer] += 1
            if name not in allowed:
                held_layers[layer] += 1
        frozen_changed = sorted(layers & set(args.frozen_layers))
        if frozen_changed:
            on_frozen.append(f"{name} on {' '.join(frozen_changed)}")
        line = f"{name}: {', '.join(reasons)}; layers {' '.join(sorted(layers)) or 'none'}"
        if name not in allowed:
            outside.append(line)
        if len(differing) <= args.show:
            print(f"  net {line}{'' if name in allowed else '  (not allowed)'}")
    if len(differing) > args.show:
        print(f"  ... {len(differing) - args.show} more")

    print(f"def-wires: {len(names)} nets, {len(differing)} differ, {len(outside)} of them outside the allowed list")
    every_layer = sorted({layer for shapes in vias.values() for layer in shapes} | set(changed_layers))
    print("def-wires: layers with changed shapes: "
          + (" ".join(f"{layer} ({changed_layers[layer]} nets)" for layer in sorted(changed_layers)) or "none"))
    print(f"def-wires: layers without a changed shape: {' '.join(l for l in every_layer if l not in changed_layers)}")

    # Clock spacing
    # The held clock nets keep their shapes but not their rule's spacing in the router's view, and the
    # router's own check does not measure it, so the new wires are measured against it here.
    crowded = ndr_crowding(after_nets, [name for name in differing if name in allowed], rules, widths, via_boxes)
    print(f"def-wires: {len(crowded)} shapes of changed nets within the spacing of a non-default rule")
    for name, other, layer, gap in crowded[:args.show]:
        print(f"  {name} on {layer}, {gap} from {other}")

    if args.frozen_layers:
        print(f"def-wires: {len(on_frozen)} nets changed on the frozen layers {' '.join(args.frozen_layers)}")
        for line in on_frozen[:args.show]:
            print(f"  {line}")

    unlisted = sorted(allowed - set(names))
    if unlisted:
        print(f"def-wires: {len(unlisted)} allowed nets are in neither file: {' '.join(unlisted[:5])}")
    if outside or cell_faults or unlisted or crowded or on_frozen:
        for line in outside[:args.show]:
            print(f"def-wires: FAIL: {line}")
        for line in on_frozen[:args.show]:
            print(f"def-wires: FAIL: frozen layer changed: {line}")
        if held_layers:
            print(f"def-wires: FAIL: held nets changed on {' '.join(sorted(held_layers))}")
        print(f"def-wires: FAIL: {len(outside)} nets outside the allowed list and {len(cell_faults)} cells differ, "
              f"{len(crowded)} shapes crowd a non-default rule, {len(on_frozen)} nets changed on frozen layers")
        sys.exit(1)
    print("def-wires: PASS: only allowed nets differ")


if __name__ == "__main__":
    main()
