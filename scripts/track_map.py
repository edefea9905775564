#!/usr/bin/env python3
"""Track use of a routed DEF: a heat map of the signal tracks taken on M4 to M7, and the use of the vertical
tracks along a channel and of the horizontal tracks across a macro.

Usage: track_map.py LAYOUT.def MAP.png [--channel X0,Y0,X1,Y1] [--across X0,Y0,X1,Y1]

Each tile of 2.16 um is cut through its middle, across the layer's direction. A signal segment that crosses the
cut takes a track; a supply strap takes every track within half a pitch of its edges. Use is taken over free
tracks. --channel counts M5 and M7 at cuts 2.16 um apart along a vertical channel (um); --across counts M6 at
cuts 2.16 um apart across a box, such as a macro.
"""
import re
import struct
import sys
import zlib

VERTICAL = ("M5", "M7")
HORIZONTAL = ("M4", "M6")
TILE = 2.16


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if (layer in VERTICAL and axis == "X") or (layer in HORIZONTAL and axis == "Y"):
            tracks[layer] = (int(start), int(count), int(step))
    if set(tracks) != set(VERTICAL + HORIZONTAL):
        sys.exit(f"track_map: tracks of {sorted(set(VERTICAL + HORIZONTAL) - set(tracks))} not found")

    def segments(section, special):
        found = []
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not body:
            sys.exit(f"track_map: no {section} section")
        for statement in re.split(r"\+ ROUTED |\bNEW ", body.group(1))[1:]:
            words = statement.split("\n")[0]
            layer = words.split()[0]
            if layer not in VERTICAL + HORIZONTAL:
                continue
            width = int(words.split()[1]) if special else 0
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", words.split("RECT")[0])
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last and (x, y) != last:
                    found.append((layer, width, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
        return found

    # Routing blockages, such as the notch's, count as straps as wide as they are
    blockages = []
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text):
        if layer in VERTICAL + HORIZONTAL:
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if layer in VERTICAL:
                blockages.append((layer, x1 - x0, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1))
            else:
                blockages.append((layer, y1 - y0, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2))
    return units, die, tracks, segments("NETS", False), segments("SPECIALNETS", True) + blockages


def cut_use(layer, low, high, cut, tracks, signals, straps):
    """Tracks of layer between low and high (across its direction) at the cut: (used, free)."""
    start, count, step = tracks[layer]
    vertical = layer in VERTICAL
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - 1 - start) // step)
    if last < first:
        return 0, 0
    positions = range(start + first * step, start + last * step + 1, step)
    blocked = set()
    for name, width, x0, y0, x1, y1 in straps:
        if name != layer:
            continue
        along0, along1, across0, across1 = (y0, y1, x0, x1) if vertical else (x0, x1, y0, y1)
        if along0 <= cut <= along1:
            edge0, edge1 = across0 - width / 2 - step / 2, across1 + width / 2 + step / 2
            blocked.update(p for p in positions if edge0 < p < edge1)
    used = set()
    for name, _, x0, y0, x1, y1 in signals:
        if name != layer:
            continue
        along0, along1, across = (y0, y1, x0) if vertical else (x0, x1, y0)
        if (x0 == x1) == vertical and along0 <= cut <= along1 and low <= across < high:
            used.add(across)
    free = len(positions) - len(blocked)
    return len(used - blocked), free


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    if share is None:
        return (40, 40, 40)
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (int(510 * share), 200, 60)
    return (255, int(200 * (1 - share) * 2), 60)


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        sys.exit(__doc__)
    options = dict(zip(args[2::2], args[3::2]))
    units, die, tracks, signals, straps = read_def(args[0])
    if not signals:
        sys.exit("track_map: no routed signal segments")
    tile = round(TILE * units)
    columns, rows = die[2] // tile, die[3] // tile
    scale = 8
    pixels = [(0, 0, 0)] * (columns * scale * rows * scale)
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            x0, y0 = column * tile, row * tile
            shares = []
            for layer in VERTICAL:
                used, free = cut_use(layer, x0, x0 + tile, y0 + tile // 2, tracks, signals, straps)
                if free:
                    shares.append(used / free)
            for layer in HORIZONTAL:
                used, free = cut_use(layer, y0, y0 + tile, x0 + tile // 2, tracks, signals, straps)
                if free:
                    shares.append(used / free)
            share = max(shares) if shares else None
            if share is not None:
                worst = max(worst, share)
            for dy in range(scale):
                line = (rows - 1 - row) * scale + dy
                for dx in range(scale):
                    pixels[line * columns * scale + column * scale + dx] = colour(share)
    write_png(args[1], pixels, columns * scale, rows * scale)
    print(f"track_map: {columns} x {rows} tiles of {TILE} um, busiest layer per tile, worst {100 * worst:.0f}%")

    if "--channel" in options:
        x0, y0, x1, y1 = (round(float(v) * units) for v in options["--channel"].split(","))
        uses = []
        for cut in range(y0 + tile // 2, y1, tile):
            used = free = 0
            for layer in VERTICAL:
                layer_used, layer_free = cut_use(layer, x0, x1, cut, tracks, signals, straps)
                used += layer_used
                free += layer_free
            uses.append((used, free, cut))
        if not uses:
            sys.exit("track_map: the channel holds no cut")
        peak = max(uses, key=lambda use: use[0] / use[1])
        print(f"track_map: channel {(x1 - x0) / units:.2f} um wide, M5 and M7 at {len(uses)} cuts: "
              f"mean {sum(u for u, _, _ in uses) / len(uses):.0f} of {sum(f for _, f, _ in uses) / len(uses):.0f} free tracks, "
              f"peak {peak[0]} of {peak[1]} ({100 * peak[0] / peak[1]:.0f}%) at y = {peak[2] / units:.2f} um")
    if "--across" in options:
        x0, y0, x1, y1 = (round(float(v) * units) for v in options["--across"].split(","))
        uses = [cut_use("M6", y0, y1, cut, tracks, signals, straps) + (cut,) for cut in range(x0 + tile // 2, x1, tile)]
        if not uses:
            sys.exit("track_map: the box holds no cut")
        peak = max(uses, key=lambda use: use[0] / max(use[1], 1))
        print(f"track_map: across {(y1 - y0) / units:.2f} um on M6 at {len(uses)} cuts: "
              f"peak {peak[0]} of {peak[1]} free tracks ({100 * peak[0] / max(peak[1], 1):.0f}%) at x = {peak[2] / units:.2f} um")


if __name__ == "__main__":
    main()
