"""Compare the outline, pins and notch of two abstract LEFs of fbs; any difference fails."""
import re
import sys


def number(text):
    return round(float(text) * 10000)


def read_abstract(path):
    """Outline, pins and obstructions of the one macro in a LEF. A line that fits no statement is an error."""
    macro = None
    outline = {}
    pins = {}
    obstructions = []
    state = "top"
    pin = None
    layer = None
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            known = True
            if state == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                    pass
                elif keyword == "UNITS":
                    state = "units"
                elif keyword == "MACRO" and macro is None:
                    macro = words[1]
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    known = False
            elif state == "units":
                if keyword == "DATABASE":
                    outline["units"] = " ".join(words[1:])
                elif words == ["END", "UNITS"]:
                    state = "top"
                else:
                    known = False
            elif state == "macro":
                if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                    outline[keyword] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "PIN":
                    pin = words[1]
                    if pin in pins:
                        sys.exit(f"compare_lef: {path}:{count}: pin {pin} given twice")
                    pins[pin] = {"shapes": []}
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                elif words == ["END", macro]:
                    state = "top"
                else:
                    known = False
            elif state == "pin":
                if keyword in ("DIRECTION", "USE", "SHAPE") or keyword.startswith("ANTENNA"):
                    pins[pin][keyword] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "PORT":
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    known = False
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and layer and words[-1] == ";":
                    shape = (layer, keyword, tuple(number(value) for value in words[1:-1]))
                    if state == "port":
                        pins[pin]["shapes"].append(shape)
                    else:
                        obstructions.append(shape)
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                    layer = None
                else:
                    known = False
            else:
                known = False
            if not known:
                sys.exit(f"compare_lef: {path}:{count}: unexpected line in {state}: {line.strip()}")
    if state != "done" or macro is None or "SIZE" not in outline or not pins:
        sys.exit(f"compare_lef: {path} holds no complete macro")
    outline["MACRO"] = macro
    return outline, pins, obstructions


def notch(outline, obstructions):
    """Lower-left corner, by layer, of the widest obstruction that reaches the macro's north-east corner.

    The abstract's own obstructions of routed metal can also end at that corner and differ between two
    layouts, so each layer keeps only the furthest extent of the rectangles that reach it."""
    width, _, height = outline["SIZE"].split()
    corner = (number(width), number(height))
    found = {}
    for layer, kind, values in obstructions:
        if kind == "RECT" and (max(values[0], values[2]), max(values[1], values[3])) == corner:
            low = (min(values[0], values[2]), min(values[1], values[3]))
            known = found.get(layer, low)
            found[layer] = (min(known[0], low[0]), min(known[1], low[1]))
    return found


def shapes(found):
    text = "; ".join(f"{layer} {kind} " + " ".join(f"{value / 10000:g}" for value in values) for layer, kind, values in sorted(found)[:3])
    return text + (" ..." if len(found) > 3 else "")


def routing_layers(path):
    layers = []
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
    if not layers:
        sys.exit(f"compare_lef: {path} names no routing layer")
    return layers


if len(sys.argv) not in (3, 4):
    sys.exit("usage: compare_lef.py REFERENCE.lef OTHER.lef [TECHNOLOGY.lef]")
reference_path, other_path = sys.argv[1:3]
reference = read_abstract(reference_path)
other = read_abstract(other_path)
faults = []

# Outline
for key in sorted(set(reference[0]) | set(other[0])):
    if reference[0].get(key) != other[0].get(key):
        faults.append(f"outline {key}: {reference[0].get(key)} against {other[0].get(key)}")

# Pins
reference_pins, other_pins = reference[1], other[1]
for name in sorted(set(reference_pins) - set(other_pins)):
    faults.append(f"pin {name} missing from {other_path}")
for name in sorted(set(other_pins) - set(reference_pins)):
    faults.append(f"pin {name} missing from {reference_path}")
for name in sorted(set(reference_pins) & set(other_pins)):
    first, second = reference_pins[name], other_pins[name]
    for key in sorted(set(first) | set(second)):
        if key == "shapes":
            if sorted(first[key]) != sorted(second[key]):
                faults.append(f"pin {name}: shapes differ, {shapes(first[key])} against {shapes(second[key])}")
        elif first.get(key) != second.get(key):
            faults.append(f"pin {name}: {key} {first.get(key)} against {second.get(key)}")

# Notch
reference_notch = notch(reference[0], reference[2])
other_notch = notch(other[0], other[2])
if reference_notch != other_notch:
    faults.append(f"notch obstructions differ on layers "
                  f"{sorted(layer for layer in set(reference_notch) | set(other_notch) if reference_notch.get(layer) != other_notch.get(layer))}")
if len(sys.argv) == 4:
    for path, found in ((reference_path, reference_notch), (other_path, other_notch)):
        missing = [layer for layer in routing_layers(sys.argv[3]) if layer not in found]
        if missing:
            faults.append(f"{path} has no notch obstruction on {' '.join(missing)}")

for fault in faults:
    print(f"lef: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"lef: same outline ({reference[0]['SIZE']}), {len(reference_pins)} pins with the same shapes, "
      f"notch on {len(reference_notch)} layers")
