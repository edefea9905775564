"""Compare the outline, pins and notch of two abstract LEFs of fbs; any difference fails. With --outline, check
a derivative's abstract against its own die and the reference's pins by edge and layer."""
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


# Kit's placement grid (um)
SITE = 0.054
ROW = 0.27


def edge(outline, corner, values):
    """Edge of the L that a pin shape touches: one of the die's four, one of the notch's two, or none."""
    width, height = outline
    notch_x, notch_y = corner
    x0, y0, x1, y1 = min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])
    if x0 == 0:
        return "west edge"
    if y0 == 0:
        return "south edge"
    if x1 == width and y1 <= notch_y:
        return "east edge"
    if y1 == height and x1 <= notch_x:
        return "north edge"
    if x1 == notch_x and y0 >= notch_y:
        return "vertical notch edge"
    if y1 == notch_y and x0 >= notch_x:
        return "horizontal notch edge"
    return "inside"


def check_derivative(width_text, height_text, reference_path, other_path, technology_path):
    """An abstract with an outline of its own: its die, its notch, and the reference's pins by edge and layer."""
    reference = read_abstract(reference_path)
    other = read_abstract(other_path)
    faults = []

    # Outline
    try:
        width, height = number(width_text), number(height_text)
    except ValueError:
        sys.exit(f"compare_lef: no die given ({width_text!r} by {height_text!r})")
    size = other[0]["SIZE"].split()
    if len(size) != 3 or size[1] != "BY" or (number(size[0]), number(size[2])) != (width, height):
        faults.append(f"outline SIZE: {width_text} BY {height_text} against {other[0]['SIZE']}")
    for key in sorted((set(reference[0]) | set(other[0])) - {"SIZE"}):
        if reference[0].get(key) != other[0].get(key):
            faults.append(f"outline {key}: {reference[0].get(key)} against {other[0].get(key)}")

    # Notch
    # The floorplan puts the notch's edges on the site and row grid nearest to 0.4 W and 0.45 H.
    # The kit's M7 gives its type twice, so the layers are taken once each.
    found = notch(other[0], other[2])
    layers = list(dict.fromkeys(routing_layers(technology_path)))
    missing = [layer for layer in layers if layer not in found]
    if missing:
        faults.append(f"no notch obstruction on {' '.join(missing)}")
    for layer in sorted(set(layers) & set(found)):
        notch_width = width - found[layer][0]
        notch_height = height - found[layer][1]
        if abs(notch_width - 0.4 * width) > number(SITE) / 2 or abs(notch_height - 0.45 * height) > number(ROW) / 2:
            faults.append(f"notch on {layer}: {notch_width / 10000:g} x {notch_height / 10000:g} um against "
                          f"0.4 W x 0.45 H = {0.4 * width / 10000:g} x {0.45 * height / 10000:g} um")
    corners = {}
    for layer in layers:
        if layer in found:
            corners.setdefault(found[layer], []).append(layer)
    if len(corners) > 1:
        faults.append("notch differs between layers: " + "; ".join(
            f"{x / 10000:g} {y / 10000:g} on {' '.join(names)}" for (x, y), names in sorted(corners.items())))

    # Pins by name, edge and layer
    # The pin placer alternates the layers of an edge's pair from pin to pin, so a pin's layer can change with
    # its position. Every pin must stay on its edge, on a layer that the base uses on that edge, and every
    # edge must use the base's layers.
    width_text_reference, _, height_text_reference = reference[0]["SIZE"].split()
    reference_outline = (number(width_text_reference), number(height_text_reference))
    reference_corner = notch(reference[0], reference[2]).get(layers[0], reference_outline)
    other_corner = found.get(layers[0], (width, height))
    reference_pins, other_pins = reference[1], other[1]
    for name in sorted(set(reference_pins) - set(other_pins)):
        faults.append(f"pin {name} missing from {other_path}")
    for name in sorted(set(other_pins) - set(reference_pins)):
        faults.append(f"pin {name} missing from {reference_path}")
    places = ({}, {})
    edge_layers = ({}, {})
    for index, (pins, outline, corner) in enumerate(((reference_pins, reference_outline, reference_corner),
                                                      (other_pins, (width, height), other_corner))):
        for name, pin in pins.items():
            for layer, _, values in pin["shapes"]:
                place = edge(outline, corner, values)
                places[index].setdefault(name, set()).add(place)
                edge_layers[index].setdefault(place, set()).add(layer)
    other_layer = 0
    for name in sorted(set(reference_pins) & set(other_pins)):
        first, second = reference_pins[name], other_pins[name]
        for key in sorted((set(first) | set(second)) - {"shapes"}):
            if first.get(key) != second.get(key):
                faults.append(f"pin {name}: {key} {first.get(key)} against {second.get(key)}")
        if places[0].get(name) != places[1].get(name):
            faults.append(f"pin {name}: {', '.join(sorted(places[0].get(name, [])))} against "
                          f"{', '.join(sorted(places[1].get(name, [])))}")
            continue
        for layer, _, values in second["shapes"]:
            place = edge((width, height), other_corner, values)
            if layer not in edge_layers[0].get(place, ()):
                faults.append(f"pin {name}: layer {layer} is not one of the base's on the {place} "
                              f"({' '.join(sorted(edge_layers[0].get(place, [])))})")
        if set(layer for layer, _, _ in first["shapes"]) != set(layer for layer, _, _ in second["shapes"]):
            other_layer += 1
    for place in sorted(set(edge_layers[0]) | set(edge_layers[1])):
        if edge_layers[0].get(place) != edge_layers[1].get(place):
            faults.append(f"{place}: layers {' '.join(sorted(edge_layers[0].get(place, [])))} against "
                          f"{' '.join(sorted(edge_layers[1].get(place, [])))}")
    edges = {}
    for name in other_pins:
        for place in places[1].get(name, ()):
            edges[place] = edges.get(place, 0) + 1

    for fault in faults:
        print(f"lef: FAIL {fault}")
    if faults:
        sys.exit(1)
    corner = found[layers[0]]
    print(f"lef: outline {other[0]['SIZE']}, notch {(width - corner[0]) / 10000:g} x {(height - corner[1]) / 10000:g} um "
          f"on {len(found)} layers, {len(other_pins)} pins on the reference's edges and layers "
          f"({', '.join(f'{place} {count}' for place, count in sorted(edges.items()))}), "
          f"{other_layer} of them on the other layer of their edge's pair")


if len(sys.argv) == 7 and sys.argv[1] == "--outline":
    check_derivative(*sys.argv[2:])
    sys.exit(0)
if len(sys.argv) not in (3, 4):
    sys.exit("usage: compare_lef.py REFERENCE.lef OTHER.lef [TECHNOLOGY.lef]\n"
             "       compare_lef.py --outline WIDTH HEIGHT REFERENCE.lef OTHER.lef TECHNOLOGY.lef")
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
