#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py : picture of a routing congestion heat map
# ==============================================================================
"""congestion_map.py HEATMAP.csv MACROS.txt OUT.png WIDTH

Draws the gcells' congestion (percent of capacity taken) in WIDTH pixels
across, the highest gcell in each pixel, on a ramp from dark blue (0%) through
green and yellow (90%) to red (100% and over), with the macros' outlines in
white, and writes a PNG with the standard library alone. Prints the share of
gcells over 90% and over 100%. A file that has no gcell stops it.
"""

import csv
import struct
import sys
import zlib


def ramp(value):
    """Colour of a congestion value in percent."""
    stops = [(0, (20, 20, 90)), (50, (30, 140, 60)), (90, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    heat_file, macro_file, out_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    die = None
    macros = []
    with open(macro_file) as lines:
        for line in lines:
            kind, *box = line.split()
            box = [float(v) for v in box]
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append(box)
    if die is None:
        sys.exit(f"{macro_file}: no die line")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    grid = [[-1.0] * width for _ in range(height)]
    cells = over90 = over100 = 0
    with open(heat_file) as rows:
        for row in csv.DictReader(rows):
            x0, y0, x1, y1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            value = float(row["value (%)"])
            cells += 1
            over90 += value > 90
            over100 += value > 100
            for py in range(int((y0 - die[1]) * scale), min(height, int((y1 - die[1]) * scale) + 1)):
                for px in range(int((x0 - die[0]) * scale), min(width, int((x1 - die[0]) * scale) + 1)):
                    if value > grid[py][px]:
                        grid[py][px] = value
    if not cells:
        sys.exit(f"{heat_file}: no gcell")
    image = [[ramp(v) if v >= 0 else (0, 0, 0) for v in line] for line in grid]
    for x0, y0, x1, y1 in macros:
        px0, px1 = int((x0 - die[0]) * scale), min(width - 1, int((x1 - die[0]) * scale))
        py0, py1 = int((y0 - die[1]) * scale), min(height - 1, int((y1 - die[1]) * scale))
        for px in range(px0, px1 + 1):
            image[py0][px] = image[py1][px] = (255, 255, 255)
        for py in range(py0, py1 + 1):
            image[py][px0] = image[py][px1] = (255, 255, 255)
    rows = [[c for pixel in line for c in pixel] for line in reversed(image)]
    write_png(out_file, width, height, rows)
    print(f"congestion: {cells} gcells, {100.0 * over90 / cells:.2f}% over 90%, "
          f"{100.0 * over100 / cells:.2f}% over 100%; {out_file}")


if __name__ == "__main__":
    main()
