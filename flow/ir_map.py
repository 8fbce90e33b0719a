# ---------------------------------------------------------------------------
# ir_map.py  Static IR drop map from a sign-off voltage table
# ---------------------------------------------------------------------------

# Usage: python3 flow/ir_map.py VOLTAGE_CSV NET SUPPLY_V PNG [CELL_UM [ZOOM]]
# Each square of CELL_UM shows the worst drop of the pins inside it, from
# white (no drop) through yellow to red at the largest drop of the table,
# drawn ZOOM pixels wide. Squares with no pin are grey.

import csv
import struct
import sys
import zlib

# ------------------------------- Table -------------------------------------

table, net, supply, picture = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
cell_um = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0
zoom    = int(sys.argv[6]) if len(sys.argv) > 6 else 2

points = []
with open(table) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = supply - voltage if supply > 0 else voltage
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"ir_map: no pins in {table}")

x_low  = min(point[0] for point in points)
x_high = max(point[0] for point in points)
y_low  = min(point[1] for point in points)
y_high = max(point[1] for point in points)
scale  = 1.0 / cell_um
width  = int((x_high - x_low) * scale) + 1
height = int((y_high - y_low) * scale) + 1
worst  = max(point[2] for point in points)

# ------------------------------- Raster ------------------------------------

grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int((x - x_low) * scale)
    row    = height - 1 - int((y - y_low) * scale)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop


def colour(drop):
    if drop is None:
        return (235, 235, 235)
    share = drop / worst if worst > 0 else 0.0
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


# ------------------------------- PNG ---------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


lines = []
for line in grid:
    pixels = b"".join(bytes(colour(cell)) * zoom for cell in line)
    lines.extend([b"\x00" + pixels] * zoom)
raw = b"".join(lines)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

print(f"ir_map: {net} worst drop {worst * 1000:.1f} mV ({100 * worst / (supply or 0.7):.2f}%), "
      f"{len(points)} pins, {width}x{height} squares of {cell_um:.1f} um")
