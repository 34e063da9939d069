#!/usr/bin/env python3
# ============================================================================
# heat_map.py
# Congestion table from global route drawn as a PNG
# ============================================================================
"""Usage: heat_map.py TABLE.csv OUT.png"""

import csv
import struct
import sys
import zlib


def read_table(path):
    boxes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        for row in reader:
            if not row:
                continue
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            boxes.append((x0, y0, x1, y1, value))
    if not boxes:
        sys.exit(f"heat_map: no rows in {path} (header {header})")
    return boxes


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
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    boxes = read_table(sys.argv[1])
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    scale = 800.0 / right
    width = int(right * scale) + 1
    height = int(top * scale) + 1
    pixels = [255] * (width * height * 3)
    for x0, y0, x1, y1, value in boxes:
        red, green, blue = colour(value)
        for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                offset = (row * width + x) * 3
                pixels[offset:offset + 3] = [red, green, blue]
    write_png(sys.argv[2], width, height, pixels)
    busiest = max(box[4] for box in boxes)
    print(f"heat_map: {len(boxes)} tiles, busiest {busiest:.1f}%, {width} x {height} pixels")


if __name__ == "__main__":
    main()
