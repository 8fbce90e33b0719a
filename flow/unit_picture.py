# ---------------------------------------------------------------------------
# unit_picture.py  Partition layout with standard cells coloured by unit
# ---------------------------------------------------------------------------

# Usage: openroad -python -no_splash -exit flow/unit_picture.py DATABASE PNG [RUN]
# Each pixel takes the colour of the unit that covers most of the pixels
# around it, paler where the cells cover less than CROWDED of them. Fill and
# tap cells are left out. RUN, when given, is named in the footer.

import os
import re
import struct
import sys
import zlib
from array import array

import odb

CROWDED    = 0.45
REACH      = 2
MAP_HEIGHT = 600
WIDTH      = 400

UNITS = [
    ("loader",        ["u_loader"],    (230, 159,   0)),
    ("bank arbiter",  ["u_arbiter"],   (204,  51,  17)),
    ("window engine", ["u_window"],    (  0, 158, 115)),
    ("compactor",     ["u_compactor"], (  0, 114, 178)),
    ("credit",        ["u_credit"],    (238,  51, 119)),
    ("memory BIST",   ["u_mbist"],     (136,  34, 170)),
    ("SRAM port mux", ["u_halo0", "u_halo1", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_bitmap"],
                                       (120,  80,  40)),
    ("other",         [],              (175, 175, 175)),
]
OVER   = ["SRAM port mux", "memory BIST", "bank arbiter", "credit"]
MACROS = ["u_halo0", "u_bank0", "u_bank1", "u_bitmap", "u_halo1", "u_bank2", "u_bank3"]

WHITE       = (255, 255, 255)
BLACK       = (0, 0, 0)
DARK        = (70, 70, 70)
MACRO_FILL  = (222, 226, 234)
MACRO_EDGE  = (40, 40, 60)
DIE_EDGE    = (120, 120, 120)


def fail(message):
    sys.exit(f"unit_picture: {message}")


if len(sys.argv) not in (3, 4):
    fail("usage: unit_picture.py DATABASE PNG [RUN]")
database_path, picture_path = sys.argv[1], sys.argv[2]
run = sys.argv[3] if len(sys.argv) == 4 else None

# ------------------------------- Font and canvas ---------------------------

# Copied from flow/ir_map.py, which parses its own arguments on import and
# so cannot be imported here. Glyphs of 5 x 8 dots, one byte a row.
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


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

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


# ------------------------------- Database ----------------------------------

# read_db aborts the process on a missing file, so the path is checked first.
if not os.path.isfile(database_path) or not os.access(database_path, os.R_OK):
    fail(f"cannot read {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"no block in {database_path}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width  = die.dx() / dbu
die_height = die.dy() / dbu
if die_width <= 0 or die_height <= 0:
    fail(f"empty die area in {database_path}")

# ------------------------------- Units -------------------------------------

unit_of = {}
for index, (_, instances, _) in enumerate(UNITS):
    for instance in instances:
        unit_of[instance] = index
OTHER = len(UNITS) - 1
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# A name's first element ends at the first slash not escaped by a backslash,
# so a tree buffer named clkbuf_0_u_window\/issue_clk belongs to no unit.
first_element = re.compile(r"((?:[^/\\]|\\.)*)/")

cells = []
counts = [0] * len(UNITS)
macros = {}
for instance in block.getInsts():
    master = instance.getMaster()
    name = instance.getName()
    found = first_element.match(name)
    top = found.group(1) if found else name
    if master.isBlock():
        if top in macros:
            fail(f"two macros under {top}")
        macros[top] = (instance.getBBox(), master.getName())
        continue
    if master.getType() in LEFT_OUT:
        continue
    if not instance.isPlaced():
        fail(f"{name} is not placed")
    unit = unit_of.get(top, OTHER)
    counts[unit] += 1
    bound = instance.getBBox()
    cells.append((bound.xMin(), bound.yMin(), bound.xMax(), bound.yMax(), unit))

if sorted(macros) != sorted(MACROS):
    fail(f"macros {sorted(macros)} in {database_path}, expected {sorted(MACROS)}")
for index, (label, instances, _) in enumerate(UNITS[:OTHER]):
    if counts[index] == 0:
        fail(f"no cells of {label} ({', '.join(instances)}) in {database_path}")

# ------------------------------- Coverage ----------------------------------

scale = MAP_HEIGHT / die_height
map_width  = round(die_width * scale)
map_height = MAP_HEIGHT
if map_width > WIDTH - 20:
    fail(f"map of {map_width} px does not fit {WIDTH} px")

# Covered share of each pixel, one plane per unit.
planes = [array("d", bytes(8 * map_width * map_height)) for _ in UNITS]
for x_low, y_low, x_high, y_high, unit in cells:
    left   = (x_low  - die.xMin()) / dbu * scale
    right  = (x_high - die.xMin()) / dbu * scale
    top    = map_height - (y_high - die.yMin()) / dbu * scale
    bottom = map_height - (y_low  - die.yMin()) / dbu * scale
    plane = planes[unit]
    for row in range(max(0, int(top)), min(map_height, int(bottom) + 1)):
        height = min(bottom, row + 1) - max(top, row)
        if height <= 0:
            continue
        for column in range(max(0, int(left)), min(map_width, int(right) + 1)):
            width = min(right, column + 1) - max(left, column)
            if width > 0:
                plane[row * map_width + column] += width * height


def blend(rgb, share):
    return tuple(round(255 + (channel - 255) * share) for channel in rgb)

# ------------------------------- Layout ------------------------------------

TITLE, BODY, SMALL = 2, 2, 1
margin = 12
title = "swa_part units, routed"
footer = [
    f"{die_width:.1f} x {die_height:.1f} um die, north up, fill and taps left out",
    "other: clock tree, hold, port and repair buffers",
]
if run:
    footer.insert(0, f"routed database of run {run}")
else:
    footer.insert(0, f"routed database {os.path.basename(database_path)}")

legend_columns = 2
legend_row = 8 * BODY + 4 + 8 * SMALL + 6
legend_rows = -(-len(UNITS) // legend_columns)
map_x = (WIDTH - map_width) // 2
map_y = margin + 8 * TITLE + 10
legend_y = map_y + map_height + 14
footer_y = legend_y + legend_rows * legend_row + 6
height = footer_y + len(footer) * (8 * SMALL + 4) + margin

canvas = Canvas(WIDTH, height)
canvas.text((WIDTH - text_width(title, TITLE)) // 2, margin, title, TITLE)

# Cells
# The shares are summed over five by five pixels first, so that a unit
# reads as one region and not as rows of dots.
smooth = [array("d", bytes(8 * map_width * map_height)) for _ in UNITS]
for plane, target in zip(planes, smooth):
    across = array("d", bytes(8 * map_width * map_height))
    for row in range(map_height):
        base = row * map_width
        for column in range(map_width):
            across[base + column] = sum(plane[base + max(0, column - REACH):base + min(map_width, column + REACH + 1)])
    for row in range(map_height):
        for column in range(map_width):
            target[row * map_width + column] = sum(across[other * map_width + column]
                                                   for other in range(max(0, row - REACH), min(map_height, row + REACH + 1)))

# The small units are painted over the others wherever they cover a
# quarter of a pixel, or the arbiter and credit cells would be lost among
# the window engine's.
over = [index for index, (label, _, _) in enumerate(UNITS) if label in OVER]
for row in range(map_height):
    line = bytearray()
    for column in range(map_width):
        index = row * map_width + column
        painted = [unit for unit in over if planes[unit][index] >= 0.25]
        if painted:
            line += bytes(UNITS[painted[-1]][2])
            continue
        shares = [plane[index] for plane in smooth]
        covered = sum(shares) / (2 * REACH + 1) ** 2
        if covered <= 0:
            line += bytes(WHITE)
            continue
        unit = max(range(len(UNITS)), key=lambda each: shares[each])
        line += bytes(blend(UNITS[unit][2], min(1.0, covered / CROWDED)))
    offset = 3 * ((map_y + row) * WIDTH + map_x)
    canvas.pixels[offset:offset + len(line)] = line
canvas.frame(map_x - 1, map_y - 1, map_width + 2, map_height + 2, DIE_EDGE)

# Macros
for name in MACROS:
    bound, master = macros[name]
    left   = map_x + round((bound.xMin() - die.xMin()) / dbu * scale)
    right  = map_x + round((bound.xMax() - die.xMin()) / dbu * scale)
    top    = map_y + map_height - round((bound.yMax() - die.yMin()) / dbu * scale)
    bottom = map_y + map_height - round((bound.yMin() - die.yMin()) / dbu * scale)
    canvas.box(left, top, right - left, bottom - top, MACRO_FILL)
    canvas.frame(left, top, right - left, bottom - top, MACRO_EDGE, 2)
    size = re.search(r"\d+x\d+", master)
    lines = [name] + ([size.group(0)] if size else [])
    text_y = (top + bottom) // 2 - (len(lines) * 12 - 4) // 2
    for number, text in enumerate(lines):
        if text_width(text, SMALL) > right - left - 4:
            fail(f"label {text} wider than macro {name}")
        canvas.text((left + right - text_width(text, SMALL)) // 2, text_y + 12 * number, text, SMALL,
                    MACRO_EDGE if number == 0 else DARK)

# Legend
column_width = (WIDTH - 2 * margin) // legend_columns
for index, (label, instances, rgb) in enumerate(UNITS):
    x = margin + (index % legend_columns) * column_width
    y = legend_y + (index // legend_columns) * legend_row
    if text_width(label, BODY) + 20 > column_width:
        fail(f"legend entry {label} wider than its column")
    canvas.box(x, y, 14, 14, rgb)
    canvas.frame(x, y, 14, 14, DARK)
    canvas.text(x + 20, y, label, BODY)
    detail = instances[0] if len(instances) == 1 else ("in the SRAM wrappers" if instances else "not in a unit")
    canvas.text(x + 20, y + 8 * BODY + 4, detail, SMALL, DARK)

for index, line in enumerate(footer):
    if text_width(line, SMALL) > WIDTH - 2 * margin:
        fail(f"footer line {line!r} too wide")
    canvas.text(margin, footer_y + index * (8 * SMALL + 4), line, SMALL, DARK)

canvas.png(picture_path)
summary = ", ".join(f"{label} {count}" for (label, _, _), count in zip(UNITS, counts))
print(f"unit_picture: {summary}; {len(macros)} macros; {WIDTH}x{height} px to {picture_path}")
