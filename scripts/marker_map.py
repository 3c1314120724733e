#!/usr/bin/env python3
"""Map the detailed router's violation markers of one level.

Reads the router's marker report (reports/.../5_route_drc.rpt), prints the count by layer, by
kind and by floorplan region, and the densest tiles, and writes a PNG heat map of the markers
per tile over the die, brighter where more markers lie (square-root scale, so that thin
spreads show). The picture and the text are generated
files; this script is their generator.

    marker_map.py REPORT DIE_WIDTH DIE_HEIGHT PARTITION_Y OUT.png [TILE_UM]

PARTITION_Y is the south edge of the partition row, which bounds the route band.
"""

import collections
import re
import struct
import sys
import zlib

MARKER = re.compile(
    r"violation type: ([^\n]+)\n(?:[^\n]*\n)*?\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - "
    r"\( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)")

# Floorplan regions of the top, south to north (doc/plan.rst, Floorplan of the top)
SRAM_ROW_TOP = 34.70
PARTITION_HEIGHT = 131.76


def region(y, partition_y):
    regions = [(SRAM_ROW_TOP, "SRAM row"), (partition_y, "route band"),
               (partition_y + PARTITION_HEIGHT, "partition row"), (1e9, "port strip")]
    for top, name in regions:
        if y < top:
            return name
    raise ValueError(y)


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows (lists of (r, g, b)) as a PNG file."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    report, png = sys.argv[1], sys.argv[5]
    die_w, die_h, partition_y = (float(v) for v in sys.argv[2:5])
    tile = float(sys.argv[6]) if len(sys.argv) == 7 else 4.0
    text = open(report).read()
    markers = MARKER.findall(text)
    declared = text.count("violation type:")
    if declared != len(markers):
        sys.exit(f"marker_map: {declared} markers in {report}, {len(markers)} parsed")
    if not markers:
        sys.exit(f"marker_map: no markers in {report}")
    layers = collections.Counter()
    kinds = collections.Counter()
    regions = collections.Counter()
    tiles = collections.Counter()
    cols = int(die_w // tile) + 1
    rows = int(die_h // tile) + 1
    for kind, x0, y0, x1, y1, layer in markers:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        layers[layer] += 1
        kinds[kind.strip()] += 1
        regions[region(y, partition_y)] += 1
        tiles[(min(int(x // tile), cols - 1), min(int(y // tile), rows - 1))] += 1
    print(f"markers {len(markers)}")
    print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
    print("by kind: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
    print("by region: " + ", ".join(f"{k} {v}" for k, v in regions.most_common()))
    print(f"densest {tile:g} um tiles (x0, y0 in um: markers):")
    for (cx, cy), count in tiles.most_common(20):
        print(f"  {cx * tile:7.1f} {cy * tile:7.1f}: {count}")
    peak = max(tiles.values())
    scale = 4
    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for col in range(cols):
            level = min(1.0, (tiles.get((col, row), 0) / peak) ** 0.5)
            line += [(int(255 * level), int(255 * level * level), 40 if level == 0 else 0)] * scale
        image += [line] * scale
    write_png(png, cols * scale, rows * scale, image)
    print(f"wrote {png}: {cols} x {rows} tiles of {tile:g} um, brightest {peak} markers")


if __name__ == "__main__":
    main()
