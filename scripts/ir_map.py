#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR-drop map of one rail as a PNG
# ============================================================================
"""Usage: ir_map.py NET.voltage.csv OUT.png --supply VOLTS [--sources TOML] [--net NET] [--scale-mv MV] [--tile-um UM]"""

import argparse
import csv
import math
import os
import sys
import tomllib

from heat_map import write_png

# Columns of the analyzer's voltage file, one row a supply pin. Other
# columns (instance, terminal, layer) are read only for the report.
X_COLUMN = "X location"
Y_COLUMN = "Y location"
VOLTAGE_COLUMN = "Voltage"
NAME_COLUMNS = ("Instance", "Terminal")

WIDTH_PIXELS = 800


def fail(message):
    sys.exit(f"ir_map: {message}")


# ---------------------------------------------------------------- inputs

def read_pins(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [(number, line) for number, line in enumerate(handle, start=1)
                 if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        fail(f"{path} is empty")
    columns = [name.strip() for name in next(csv.reader([lines[0][1]]))]
    missing = [name for name in (X_COLUMN, Y_COLUMN, VOLTAGE_COLUMN) if name not in columns]
    if missing:
        fail(f"{path}: unknown format, no column {', '.join(repr(name) for name in missing)} "
             f"in header {','.join(columns)}")
    x_index = columns.index(X_COLUMN)
    y_index = columns.index(Y_COLUMN)
    voltage_index = columns.index(VOLTAGE_COLUMN)
    name_indexes = [columns.index(name) for name in NAME_COLUMNS if name in columns]

    pins = []
    for number, line in lines[1:]:
        row = next(csv.reader([line]))
        if len(row) != len(columns):
            fail(f"{path}:{number}: {len(row)} fields, the header has {len(columns)}")
        try:
            x = float(row[x_index])
            y = float(row[y_index])
            voltage = float(row[voltage_index])
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: not a finite number where it must be: {line.strip()}")
        name = "/".join(row[index] for index in name_indexes if row[index])
        pins.append((x, y, voltage, name))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def read_sources(path, net):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path} has no [power] sources.{net}")
    for point in points:
        if (len(point) != 3 or not isinstance(point[0], str)
                or not all(isinstance(value, (int, float)) for value in point[1:])):
            fail(f"{path}: source {point} of {net} is not [layer, x, y]")
    return [(float(point[1]), float(point[2])) for point in points]


# ---------------------------------------------------------------- drawing

def colour(share):
    # blue at no drop, green at half the scale, red at the top of it
    share = max(0.0, min(share, 1.0))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage of the corner in V")
    parser.add_argument("--sources", help="TOML file with a [power] sources table")
    parser.add_argument("--net", help="rail name, by default from the file name")
    parser.add_argument("--scale-mv", type=float, help="drop at the red end of the scale")
    parser.add_argument("--tile-um", type=float, default=2.0, help="side of a map tile")
    arguments = parser.parse_args()
    if arguments.tile_um <= 0.0:
        fail("the tile side must be positive")

    net = arguments.net or os.path.basename(arguments.voltages).split(".")[0]
    pins = read_pins(arguments.voltages)
    sources = read_sources(arguments.sources, net) if arguments.sources else []

    # A ground rail rises from 0 V, a power rail falls from the supply.
    voltages = sorted(pin[2] for pin in pins)
    ground = voltages[len(voltages) // 2] < arguments.supply / 2
    drops = [1000.0 * (pin[2] if ground else arguments.supply - pin[2]) for pin in pins]
    # A supply that does not belong to the file puts pins beyond the rail,
    # or leaves none near it.
    least = min(drops)
    if least < -0.001 * 1000.0 * arguments.supply or least > 0.05 * 1000.0 * arguments.supply:
        fail(f"{net}: the pin nearest its rail is {least:.2f} mV from it at {arguments.supply} V, "
             f"so the supply does not fit the file or the rail is not fed")
    worst = max(range(len(pins)), key=lambda index: drops[index])
    scale = arguments.scale_mv or max(drops[worst], 1e-6)

    if min(min(pin[0], pin[1]) for pin in pins) < 0.0:
        fail(f"{net}: a pin lies below or left of the die origin")

    # Each tile shows the worst drop of the pins in it. Tiles without a pin,
    # such as those over a hardened block, stay white.
    tile = arguments.tile_um
    right = tile * (1 + int(max([pin[0] for pin in pins] + [point[0] for point in sources]) // tile))
    top = tile * (1 + int(max([pin[1] for pin in pins] + [point[1] for point in sources]) // tile))
    if right <= 0.0 or top <= 0.0:
        fail(f"{net}: the pins span no area")
    per_um = WIDTH_PIXELS / right
    width = WIDTH_PIXELS
    height = int(top * per_um) + 1
    tiles = {}
    for (x, y, _, _), drop in zip(pins, drops):
        key = (int(x // tile), int(y // tile))
        tiles[key] = max(tiles.get(key, 0.0), drop)

    pixels = [255] * (width * height * 3)
    for (tile_column, tile_row), drop in tiles.items():
        red_green_blue = colour(drop / scale)
        left = int(tile_column * tile * per_um)
        right_edge = min(width, int((tile_column + 1) * tile * per_um) + 1)
        bottom = int(tile_row * tile * per_um)
        top_edge = int((tile_row + 1) * tile * per_um) + 1
        for pixel_row in range(max(0, height - top_edge), height - bottom):
            for pixel_column in range(left, right_edge):
                offset = 3 * (pixel_row * width + pixel_column)
                pixels[offset:offset + 3] = red_green_blue

    # Bump feed points as magenta crosses, a colour outside the scale
    for x, y in sources:
        column = int(x * per_um)
        row = height - 1 - int(y * per_um)
        for step in range(-4, 5):
            for pixel_row, pixel_column in ((row + step, column), (row, column + step)):
                if 0 <= pixel_row < height and 0 <= pixel_column < width:
                    offset = 3 * (pixel_row * width + pixel_column)
                    pixels[offset:offset + 3] = (255, 0, 255)

    write_png(arguments.png, width, height, pixels)

    x, y, voltage, name = pins[worst]
    print(f"ir_map: {net} {'ground' if ground else 'power'} rail, pins {len(pins)}, "
          f"feed points {len(sources)}, colour scale 0 to {scale:.2f} mV, {width} x {height} pixels")
    print(f"ir_map: {net} worst drop {drops[worst]:.2f} mV "
          f"({100.0 * drops[worst] / (1000.0 * arguments.supply):.3f}% of {arguments.supply} V) "
          f"at {name or 'a pin'} ({x:.3f}, {y:.3f}) um, {voltage:.6f} V")


if __name__ == "__main__":
    main()
