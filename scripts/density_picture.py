# ---------------------------------------------------------------------
# density_picture.py  Heat map PNG of a density_map.tcl CSV
# ---------------------------------------------------------------------
# Run as: python3 scripts/density_picture.py CSV PNG [SCALE]

import csv
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 8

with open(source) as handle:
    tiles = list(csv.DictReader(handle))
if not tiles:
    sys.exit(f"density_picture: {source} holds no tiles")

tile = float(tiles[0]["tile"])
columns = int(max(float(t["x"]) for t in tiles) / tile) + 1
rows = int(max(float(t["y"]) for t in tiles) / tile) + 1


# White below 40%, then yellow to red at 100%; grey where there are no rows
def colour(row_area, cell_area):
    if row_area < 0.25 * tile * tile:
        return (150, 150, 150)
    density = min(1.0, cell_area / row_area)
    if density < 0.4:
        return (255, 255, 255)
    step = (density - 0.4) / 0.6
    return (255, int(255 * (1 - step)), int(80 * (1 - step)))


grid = {}
for t in tiles:
    grid[int(float(t["x"]) / tile), int(float(t["y"]) / tile)] = colour(
        float(t["row_area"]), float(t["cell_area"]))

raw = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        line += bytes(grid.get((column, row), (150, 150, 150))) * scale
    raw += bytes(line) * scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                 + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
