#!/usr/bin/env python3
# ============================================================================
# heat_map.py
# Congestion table from global route drawn as a PNG
# ============================================================================
"""Usage: heat_map.py GUIDES LOG OUT.png --dbu-per-micron N [--gcell-um UM]"""

import argparse
import collections
import re
import struct
import sys
import zlib

WIDTH_PIXELS = 800

# Router log lines
PITCH_LINE = re.compile(r"\[INFO GRT-0088\] Layer (\S+)\s+Track-Pitch = ([0-9.]+)")
MIN_LAYER_LINE = re.compile(r"\[INFO GRT-0020\] Min routing layer: (\S+)")
MAX_LAYER_LINE = re.compile(r"\[INFO GRT-0021\] Max routing layer: (\S+)")
ORIGIN_LINE = re.compile(r"\[INFO GRT-0023\] Grid origin: \((-?\d+), (-?\d+)\)")
DIRECTION_LINE = re.compile(r"^(\S+)\s+(Horizontal|Vertical)\s+\d+\s+\d+\s+[0-9.]+%")


def fail(message):
    sys.exit(f"heat_map: {message}")


def keep_once(table, key, value, where):
    if table.setdefault(key, value) != value:
        fail(f"{where}: {key} given as {value} after {table[key]}")


# ---------------------------------------------------------------- router log

def read_log(path):
    pitches = {}
    directions = {}
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            match = PITCH_LINE.search(line)
            if match:
                keep_once(pitches, match.group(1), float(match.group(2)), where)
            match = DIRECTION_LINE.match(line)
            if match:
                keep_once(directions, match.group(1), match.group(2), where)
            match = MIN_LAYER_LINE.search(line)
            if match:
                keep_once(settings, "min layer", match.group(1), where)
            match = MAX_LAYER_LINE.search(line)
            if match:
                keep_once(settings, "max layer", match.group(1), where)
            match = ORIGIN_LINE.search(line)
            if match:
                keep_once(settings, "origin", (int(match.group(1)), int(match.group(2))), where)

    if not pitches:
        fail(f"{path}: no track pitch (GRT-0088)")
    for key, message in (("min layer", "GRT-0020"), ("max layer", "GRT-0021"), ("origin", "GRT-0023")):
        if key not in settings:
            fail(f"{path}: no {key} ({message})")

    # Layers keep the order in which the router lists them.
    order = list(pitches)
    for key in ("min layer", "max layer"):
        if settings[key] not in pitches:
            fail(f"{path}: {key} {settings[key]} has no track pitch")
    low = order.index(settings["min layer"])
    high = order.index(settings["max layer"])
    routing = order[low:high + 1]
    for layer in routing:
        if layer not in directions:
            fail(f"{path}: no direction for {layer} in the resources table (GRT-0053)")
    return pitches, directions, routing, settings["origin"]


# ---------------------------------------------------------------- guides

def read_guides(path, pitches):
    nets = []
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue

            if boxes is None and name is None:
                if len(fields) != 1 or fields[0] in ("(", ")"):
                    fail(f"{where}: expected a net name, found '{line.strip()}'")
                name = fields[0]
                continue

            if boxes is None:
                if fields != ["("]:
                    fail(f"{where}: expected '(' after net {name}, found '{line.strip()}'")
                boxes = []
                continue

            if fields == [")"]:
                nets.append((name, boxes))
                name = None
                boxes = None
                continue

            if len(fields) != 5:
                fail(f"{where}: {len(fields)} fields in a guide of net {name}, expected xlo ylo xhi yhi layer")
            try:
                x0, y0, x1, y1 = (int(field) for field in fields[:4])
            except ValueError:
                fail(f"{where}: coordinate of net {name} is not an integer in '{line.strip()}'")
            if x1 <= x0 or y1 <= y0:
                fail(f"{where}: empty guide of net {name}")
            if fields[4] not in pitches:
                fail(f"{where}: layer {fields[4]} of net {name} has no track pitch in the log")
            boxes.append((number, x0, y0, x1, y1, fields[4]))

    if name is not None:
        fail(f"{path}: net {name} is not closed at the end of the file")
    if not nets:
        fail(f"{path}: no nets")
    return nets


def gcell_grid(path, nets, origin, tile):
    """Columns and rows of the grid, with the far edges where the router
    stretches its last column and row to the die."""
    ox, oy = origin
    far_x = set()
    far_y = set()
    for name, boxes in nets:
        for number, x0, y0, x1, y1, layer in boxes:
            where = f"{path}:{number}"
            if x0 < ox or y0 < oy:
                fail(f"{where}: guide of net {name} lies outside the grid origin {origin}")
            if (x0 - ox) % tile or (y0 - oy) % tile:
                fail(f"{where}: guide of net {name} does not start on the {tile} DBU gcell grid")
            if (x1 - ox) % tile:
                far_x.add(x1)
            if (y1 - oy) % tile:
                far_y.add(y1)

    right = max(x1 for name, boxes in nets for number, x0, y0, x1, y1, layer in boxes)
    top = max(y1 for name, boxes in nets for number, x0, y0, x1, y1, layer in boxes)
    for edges, far, axis in ((far_x, right, "x"), (far_y, top, "y")):
        if len(edges) > 1 or (edges and edges != {far}):
            fail(f"{path}: guides end off the {tile} DBU gcell grid in {axis} at {sorted(edges)[:4]}")

    columns = max(1, (right - ox) // tile)
    rows = max(1, (top - oy) // tile)
    for name, boxes in nets:
        for number, x0, y0, x1, y1, layer in boxes:
            if (x0 - ox) // tile >= columns or (y0 - oy) // tile >= rows:
                fail(f"{path}:{number}: guide of net {name} starts beyond the last gcell")
    widths = [tile] * columns
    heights = [tile] * rows
    widths[-1] = right - ox - (columns - 1) * tile
    heights[-1] = top - oy - (rows - 1) * tile
    return columns, rows, widths, heights


def common_width(nets):
    widths = collections.Counter(x1 - x0 for name, boxes in nets for number, x0, y0, x1, y1, layer in boxes)
    return widths.most_common(1)[0][0]


# ---------------------------------------------------------------- usage

def count_usage(nets, routing, origin, tile, columns, rows):
    """Nets over each gcell and layer. A net counts once in a gcell however
    many of its guides overlap there, because a via guide repeats the wire
    guides beside it."""
    ox, oy = origin
    index = {layer: position for position, layer in enumerate(routing)}
    counts = [0] * (len(routing) * rows * columns)
    skipped = collections.Counter()
    for name, boxes in nets:
        covered = set()
        for number, x0, y0, x1, y1, layer in boxes:
            if layer not in index:
                skipped[layer] += 1
                continue
            c0 = (x0 - ox) // tile
            c1 = max(c0 + 1, (x1 - ox) // tile)
            r0 = (y0 - oy) // tile
            r1 = max(r0 + 1, (y1 - oy) // tile)
            for row in range(r0, r1):
                base = (index[layer] * rows + row) * columns
                covered.update(range(base + c0, base + c1))
        for key in covered:
            counts[key] += 1
    return counts, skipped


# ---------------------------------------------------------------- picture

def colour(value):
    # blue at 0%, green at 50%, red at 100% and above
    share = max(0.0, min(value / 100.0, 1.0))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.removeprefix("Usage: "))
    parser.add_argument("guides")
    parser.add_argument("log")
    parser.add_argument("png")
    parser.add_argument("--dbu-per-micron", type=int, required=True)
    parser.add_argument("--gcell-um", type=float)
    arguments = parser.parse_args()
    dbu = arguments.dbu_per_micron
    if dbu <= 0:
        fail(f"database units per micron must be positive, not {dbu}")

    pitches, directions, routing, origin = read_log(arguments.log)
    nets = read_guides(arguments.guides, pitches)

    if arguments.gcell_um is not None:
        tile = round(arguments.gcell_um * dbu)
        if tile <= 0 or abs(tile - arguments.gcell_um * dbu) > 1e-6:
            fail(f"gcell of {arguments.gcell_um} um is not a whole number of DBU")
    else:
        tile = common_width(nets)
    columns, rows, widths, heights = gcell_grid(arguments.guides, nets, origin, tile)
    counts, skipped = count_usage(nets, routing, origin, tile, columns, rows)

    # Usage per layer
    guides = sum(len(boxes) for name, boxes in nets)
    print(f"heat_map: {columns} x {rows} gcells of {tile / dbu:.3f} um at {dbu} DBU/um, "
          f"{len(nets)} nets, {guides} guides")
    for layer, number in sorted(skipped.items()):
        print(f"heat_map: {number} guides on {layer} outside {routing[0]} to {routing[-1]} not counted")
    print(f"{'layer':<8}{'direction':<12}{'tracks':>8}{'max':>10}{'mean':>10}{'over 100%':>12}")
    busiest = [0.0] * (rows * columns)
    for position, layer in enumerate(routing):
        pitch = pitches[layer] * dbu
        horizontal = directions[layer] == "Horizontal"
        total = 0.0
        peak = 0.0
        over = 0
        for row in range(rows):
            base = (position * rows + row) * columns
            for column in range(columns):
                span = heights[row] if horizontal else widths[column]
                usage = 100.0 * counts[base + column] * pitch / span
                total += usage
                peak = max(peak, usage)
                over += usage > 100.0
                tile_index = row * columns + column
                busiest[tile_index] = max(busiest[tile_index], usage)
        print(f"{layer:<8}{directions[layer]:<12}{tile / pitch:>8.1f}{peak:>9.1f}%"
              f"{total / (rows * columns):>9.1f}%{over:>12}")

    # One tile a gcell, north up
    scale = max(1, WIDTH_PIXELS // max(columns, rows))
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(busiest[row * columns + column])
            for y in range((rows - 1 - row) * scale, (rows - row) * scale):
                offset = (y * width + column * scale) * 3
                pixels[offset:offset + 3 * scale] = bytes((red, green, blue)) * scale
    write_png(arguments.png, width, height, pixels)
    over = sum(usage > 100.0 for usage in busiest)
    print(f"heat_map: busiest layer per tile, {over} tiles over 100%, peak {max(busiest):.1f}%, "
          f"{width} x {height} pixels")


if __name__ == "__main__":
    main()
