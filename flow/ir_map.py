# ---------------------------------------------------------------------------
# ir_map.py  Static IR drop map from a sign-off voltage table
# ---------------------------------------------------------------------------

# Usage: python3 flow/ir_map.py IR_DIR NET PNG --level L --workload W --run R
# IR_DIR is the ir folder of one sign-off run, holding NET.voltage.csv and
# NET.log, and VDD.log for the nominal supply. Each square of SQUARE_UM shows
# the worst drop of the pins inside it. Squares without a pin are grey.

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir")
parser.add_argument("net")
parser.add_argument("picture")
parser.add_argument("--level", required=True)
parser.add_argument("--workload", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--square-um", type=float, default=1.0)
parser.add_argument("--width", type=int, default=960)
parser.add_argument("--height", type=int, default=720)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"ir_map: {message}")


# ------------------------------- Sign-off logs -----------------------------

def log_value(net, label):
    path = os.path.join(arguments.ir_dir, f"{net}.log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)\s*V\s*$", text, re.MULTILINE)
    if not found:
        fail(f"{path} has no line '{label}'")
    return float(found.group(1))


# The VSS log gives 0 V as its supply, so the nominal comes from VDD's.
nominal = log_value("VDD", "Supply voltage")
supply = log_value(arguments.net, "Supply voltage")
logged_worst = log_value(arguments.net, "Worstcase IR drop")
if nominal <= 0:
    fail(f"nominal supply of {nominal} V in VDD.log")

# ------------------------------- Table -------------------------------------

table = os.path.join(arguments.ir_dir, f"{arguments.net}.voltage.csv")
points = []
try:
    with open(table) as handle:
        reader = csv.DictReader(handle)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not columns <= set(reader.fieldnames or []):
            fail(f"{table} lacks the columns {sorted(columns)}")
        for row in reader:
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
except OSError as error:
    fail(f"cannot read {table}: {error}")
except ValueError as error:
    fail(f"unparsed value in {table}: {error}")
if not points:
    fail(f"no pins in {table}")

worst_point = max(points, key=lambda point: point[2])
worst = worst_point[2]
# The log rounds to three digits.
if abs(worst - logged_worst) > 0.006 * logged_worst + 2e-6:
    fail(f"worst drop {worst * 1000:.3f} mV in {table}, {logged_worst * 1000:.3f} mV in its log")

# ------------------------------- Raster ------------------------------------

x_low  = min(point[0] for point in points)
x_high = max(point[0] for point in points)
y_low  = min(point[1] for point in points)
y_high = max(point[1] for point in points)
square = arguments.square_um
columns = int((x_high - x_low) / square) + 1
rows    = int((y_high - y_low) / square) + 1

grid = [[None] * columns for _ in range(rows)]
for x, y, drop, _ in points:
    column = int((x - x_low) / square)
    row    = rows - 1 - int((y - y_low) / square)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop

pixels_per_um = min(arguments.width / (columns * square), arguments.height / (rows * square))
map_width  = max(1, round(columns * square * pixels_per_um))
map_height = max(1, round(rows * square * pixels_per_um))

# ------------------------------- Scale -------------------------------------

worst_mv = worst * 1000


def tick_labels_for(step):
    decimals = len(f"{step:.6f}".rstrip("0").split(".")[1])
    count = max(1, math.ceil(worst_mv / step - 1e-9))
    return [f"{index * step:.{decimals}f}" for index in range(count + 1)]


def scale_for(bar_width):
    for step in (mantissa * 10 ** exponent for exponent in range(-3, 4) for mantissa in (1, 2, 2.5, 5)):
        labels = tick_labels_for(step)
        if len(labels) <= 8 and bar_width / (len(labels) - 1) >= text_width(labels[-1], BODY) + 16:
            return step, labels
    fail(f"no colour scale fits {worst_mv:.3f} mV")

STOPS = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
GREY  = (215, 215, 215)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def colour(drop_mv):
    if drop_mv is None:
        return GREY
    share = min(max(drop_mv / scale_mv, 0.0), 1.0) * (len(STOPS) - 1)
    index = min(int(share), len(STOPS) - 2)
    part = share - index
    return tuple(round(low + (high - low) * part) for low, high in zip(STOPS[index], STOPS[index + 1]))


# ------------------------------- Font --------------------------------------

# Glyphs of 5 x 8 dots, one byte a row, bit 4 leftmost, the last row for
# descenders.
GLYPHS = {
    " ": "0000000000000000", "%": "1819020408130300", "(": "0204080808040200", ")": "0804020202040800",
    "+": "0004041F04040000", ",": "000000000C040800", "-": "0000001F00000000", ".": "00000000000C0C00",
    "/": "0001020408100000", ":": "000C0C000C0C0000", "=": "00001F001F000000", "_": "000000000000001F",
    "[": "0E0808080808080E", "]": "0E0202020202020E",
    "0": "0E11131519110E00", "1": "040C040404040E00", "2": "0E11010204081F00", "3": "1F02040201110E00",
    "4": "02060A121F020200", "5": "1F101E0101110E00", "6": "0608101E11110E00", "7": "1F01020408080800",
    "8": "0E11110E11110E00", "9": "0E11110F01020C00",
    "A": "0E1111111F111100", "B": "1E11111E11111E00", "C": "0E11101010110E00", "D": "1C12111111121C00",
    "E": "1F10101E10101F00", "F": "1F10101E10101000", "G": "0E11101711110F00", "H": "1111111F11111100",
    "I": "0E04040404040E00", "J": "0702020202120C00", "K": "1112141814121100", "L": "1010101010101F00",
    "M": "111B151511111100", "N": "1111191513111100", "O": "0E11111111110E00", "P": "1E11111E10101000",
    "Q": "0E11111115120D00", "R": "1E11111E14121100", "S": "0F10100E01011E00", "T": "1F04040404040400",
    "U": "1111111111110E00", "V": "111111110A0A0400", "W": "1111111515150A00", "X": "11110A040A111100",
    "Y": "1111110A04040400", "Z": "1F01020408101F00",
    "a": "00000E010F110F00", "b": "1010161911111E00", "c": "00000E1010110E00", "d": "01010D1311110F00",
    "e": "00000E111F100E00", "f": "0609081C08080800", "g": "00000F11110F010E", "h": "1010161911111100",
    "i": "04000C0404040E00", "j": "020006020202120C", "k": "1010121418141200", "l": "0C04040404040E00",
    "m": "00001A1515111100", "n": "0000161911111100", "o": "00000E1111110E00", "p": "00001E11111E1010",
    "q": "00000F11110F0101", "r": "0000161910101000", "s": "00000E100E011E00", "t": "08081C0808090600",
    "u": "0000111111130D00", "v": "00001111110A0400", "w": "0000111115150A00", "x": "0000110A040A1100",
    "y": "00001111110F010E", "z": "00001F0204081F00",
}
GLYPHS = {char: bytes.fromhex(code) for char, code in GLYPHS.items()}


def text_width(text, size):
    return len(text) * 6 * size - size


# ------------------------------- Canvas ------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x, y, width, height, rgb):
        for row in range(max(0, y), min(self.height, y + height)):
            start = 3 * (row * self.width + max(0, x))
            end = 3 * (row * self.width + min(self.width, x + width))
            if end > start:
                self.pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    def frame(self, x, y, width, height, rgb, thickness=1):
        self.box(x, y, width, thickness, rgb)
        self.box(x, y + height - thickness, width, thickness, rgb)
        self.box(x, y, thickness, height, rgb)
        self.box(x + width - thickness, y, thickness, height, rgb)

    def text(self, x, y, text, size, rgb=BLACK):
        for index, char in enumerate(text):
            glyph = GLYPHS.get(char)
            if glyph is None:
                fail(f"no glyph for {char!r} in {text!r}")
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(x + (index * 6 + column) * size, y + row * size, size, size, rgb)

    def ring(self, centre_x, centre_y, radius, thickness, rgb):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if radius - thickness <= math.hypot(dx, dy) <= radius:
                    self.put(centre_x + dx, centre_y + dy, rgb)

    def png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# ------------------------------- Layout ------------------------------------

TITLE, BODY = 3, 2
LINE = 8 * BODY + 6
margin = 20
rail = f"{arguments.net} (rise above 0 V)" if supply == 0 else f"{arguments.net} (below {nominal:.2f} V)"
title = f"{arguments.level}  {arguments.workload}  {arguments.net}"
worst_text = f"{worst_mv:.{2 if worst_mv < 10 else 1}f} mV"
summary = [
    f"Static IR drop on {rail}",
    f"worst {worst_text} ({100 * worst / nominal:.2f}% of {nominal:.2f} V)",
    f"at {worst_point[3]} ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um",
]
footer = [
    f"sign-off run {arguments.run}, {len(points)} pins",
    f"{square:g} um squares, grey squares hold no pin",
]
bar_label = "IR drop, mV"

text_widths = [text_width(title, TITLE)] + [text_width(line, BODY) for line in summary + footer]
width = max(map_width, 400, *text_widths) + 2 * margin
bar_width = min(600, width - 2 * margin - 30)
step, tick_labels = scale_for(bar_width)
scale_mv = step * (len(tick_labels) - 1)
map_x = (width - map_width) // 2
map_y = margin + 8 * TITLE + 10 + len(summary) * LINE + 10
bar_y = map_y + map_height + 24 + LINE
height = bar_y + 24 + 8 + LINE + 16 + len(footer) * LINE + margin

canvas = Canvas(width, height)
canvas.text(margin, margin, title, TITLE)
for index, line in enumerate(summary):
    canvas.text(margin, margin + 8 * TITLE + 10 + index * LINE, line, BODY)

# Map
for row in range(map_height):
    grid_row = min(rows - 1, int(row / map_height * rows))
    line = grid[grid_row]
    pixels = b"".join(bytes(colour(None if line[min(columns - 1, int(column / map_width * columns))] is None
                                    else 1000 * line[min(columns - 1, int(column / map_width * columns))]))
                      for column in range(map_width))
    offset = 3 * ((map_y + row) * width + map_x)
    canvas.pixels[offset:offset + len(pixels)] = pixels
canvas.frame(map_x - 1, map_y - 1, map_width + 2, map_height + 2, BLACK)

# Worst point
marker_x = map_x + round((worst_point[0] - x_low) * pixels_per_um)
marker_y = map_y + map_height - 1 - round((worst_point[1] - y_low) * pixels_per_um)
canvas.ring(marker_x, marker_y, 11, 4, WHITE)
canvas.ring(marker_x, marker_y, 10, 2, BLACK)
canvas.box(marker_x - 16, marker_y, 8, 1, BLACK)
canvas.box(marker_x + 9, marker_y, 8, 1, BLACK)
canvas.box(marker_x, marker_y - 16, 1, 8, BLACK)
canvas.box(marker_x, marker_y + 9, 1, 8, BLACK)
label_width = text_width(worst_text, BODY) + 8
label_x = marker_x + 16 if marker_x + 16 + label_width <= map_x + map_width else marker_x - 16 - label_width
label_x = max(map_x, label_x)
label_y = min(max(map_y, marker_y - 22 - 8 * BODY), map_y + map_height - 8 * BODY - 8)
if label_y + 8 * BODY + 8 > marker_y - 12 and label_y < marker_y + 12:
    label_y = marker_y + 16 if marker_y + 16 + 8 * BODY + 8 <= map_y + map_height else marker_y - 24 - 8 * BODY
canvas.box(label_x, label_y, label_width, 8 * BODY + 8, WHITE)
canvas.frame(label_x, label_y, label_width, 8 * BODY + 8, BLACK)
canvas.text(label_x + 4, label_y + 4, worst_text, BODY)

# Colour bar
bar_x = margin + 10
canvas.text(bar_x, bar_y - LINE, bar_label, BODY)
for column in range(bar_width):
    canvas.box(bar_x + column, bar_y, 1, 24, colour(scale_mv * column / (bar_width - 1)))
canvas.frame(bar_x - 1, bar_y - 1, bar_width + 2, 26, BLACK)
for index, label in enumerate(tick_labels):
    tick_x = bar_x + round(index * step / scale_mv * (bar_width - 1))
    canvas.box(tick_x, bar_y + 24, 1, 6, BLACK)
    label_left = min(max(tick_x - text_width(label, BODY) // 2, margin), width - margin - text_width(label, BODY))
    canvas.text(label_left, bar_y + 32, label, BODY)
worst_x = bar_x + round(worst_mv / scale_mv * (bar_width - 1))
canvas.box(worst_x - 1, bar_y - 4, 3, 32, BLACK)

for index, line in enumerate(footer):
    canvas.text(margin, bar_y + 32 + 8 * BODY + 16 + index * LINE, line, BODY)

canvas.png(arguments.picture)
print(f"ir_map: {arguments.level} {arguments.workload} {arguments.net} worst {worst_mv:.3f} mV "
      f"({100 * worst / nominal:.3f}% of {nominal:.2f} V) at {worst_point[3]}, {len(points)} pins, "
      f"{width}x{height} px to {arguments.picture}")
