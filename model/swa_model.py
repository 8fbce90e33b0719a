#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swa_model.py  Reference model of the sparse window assembler
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys
import zlib
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Parameters
# -----------------------------------------------------------------------------

TILE_ROWS        = 6
TILE_COLS        = 32
MAX_WIDTH_TILES  = 8
MAX_HEIGHT_TILES = 255
CHANNELS         = 8
LANES            = 8
LANE_BITS        = 72
ENTRY_BITS       = 15
BEAT_ENTRIES     = 16
COUNT_BITS       = 5
BEAT_BITS        = ENTRY_BITS * BEAT_ENTRIES
EXPECTED_BITS    = 1 + COUNT_BITS + BEAT_BITS
TAG_BITS         = 14
WINDOW_SIZE      = 3
TAPS             = WINDOW_SIZE * WINDOW_SIZE
MAX_ENTRIES      = TAPS * CHANNELS

TAG_COL_LSB      = 3
TAG_TILE_LSB     = 8
TAG_FIRST_ROW    = 11
TAG_LAST_ROW     = 12
TAG_LAST_TILE    = 13

EMPTY_SHARE      = 0.5
DENSE_SHARE      = 0.03
SPARSE_DENSITY   = 0.2
DENSE_BLOCKS     = 3

REPOSITORY       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT   = os.path.join(REPOSITORY, "build", "model")

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Geometry:
    width_tiles:  int
    height_tiles: int
    stride:       int = 1
    tile_rows:    int = TILE_ROWS

    def __post_init__(self):
        if not 1 <= self.width_tiles <= MAX_WIDTH_TILES:
            raise ValueError(f"width_tiles {self.width_tiles} outside 1..{MAX_WIDTH_TILES}")
        if not 1 <= self.height_tiles <= MAX_HEIGHT_TILES:
            raise ValueError(f"height_tiles {self.height_tiles} outside 1..{MAX_HEIGHT_TILES}")
        if self.stride not in (1, 2):
            raise ValueError(f"stride {self.stride} is not 1 or 2")
        if not 3 <= self.tile_rows <= 8:
            raise ValueError(f"tile_rows {self.tile_rows} outside 3..8")

    @property
    def width(self):
        return self.width_tiles * TILE_COLS

    @property
    def height(self):
        return self.height_tiles * self.tile_rows


@dataclass(frozen=True)
class Beat:
    count:   int
    last:    bool
    entries: tuple


@dataclass(frozen=True)
class Window:
    anchor: tuple
    count:  int
    beats:  tuple

# -----------------------------------------------------------------------------
# Images
# -----------------------------------------------------------------------------

# An image is a list of rows, each a list of positions, and a position is a
# tuple of CHANNELS signed INT8 values in which zero means absent.


def zero_image(geometry):
    empty = (0,) * CHANNELS
    return [[empty] * geometry.width for _ in range(geometry.height)]


def random_value(rng):
    value = rng.randint(-128, 126)
    if value >= 0:
        value += 1
    return value


def dense_position(rng):
    return tuple(random_value(rng) for _ in range(CHANNELS))


def sparse_position(rng, density):
    return tuple(random_value(rng) if rng.random() < density else 0 for _ in range(CHANNELS))


def mixed_image(geometry, rng):
    image = []
    for _ in range(geometry.height):
        row = []
        for _ in range(geometry.width):
            choice = rng.random()
            if choice < EMPTY_SHARE:
                row.append((0,) * CHANNELS)
            elif choice < 1 - DENSE_SHARE:
                row.append(sparse_position(rng, SPARSE_DENSITY))
            else:
                row.append(dense_position(rng))
        image.append(row)

    # Dense blocks
    # One block sits on the bottom-right corner, so the zero column and the
    # final pass also carry multi-beat windows.
    corners = [(geometry.height - 3, geometry.width - 4)]
    for _ in range(DENSE_BLOCKS - 1):
        corners.append((rng.randrange(geometry.height - 3), rng.randrange(geometry.width - 4)))
    for top, left in corners:
        for row in range(top, top + 3):
            for col in range(left, left + 4):
                image[row][col] = dense_position(rng)
    return image


def lane_images(geometry, seed):
    rng = random.Random(seed)
    return [mixed_image(geometry, rng) for _ in range(LANES)]

# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------


def lane_word(position):
    bitmap = 0
    packed = 0
    slot = 0
    for channel, value in enumerate(position):
        if value != 0:
            bitmap |= 1 << channel
            packed |= (value & 0xFF) << (8 * slot)
            slot += 1
    return bitmap | (packed << 8)


def arrival_order(geometry):
    for tile_row in range(geometry.height_tiles):
        for tile in range(geometry.width_tiles):
            for col in range(tile * TILE_COLS, (tile + 1) * TILE_COLS):
                for row in range(tile_row * geometry.tile_rows, (tile_row + 1) * geometry.tile_rows):
                    yield row, col


def position_tag(geometry, row, col):
    tile_row = row // geometry.tile_rows
    tile = col // TILE_COLS
    tag = row % geometry.tile_rows
    tag |= (col % TILE_COLS) << TAG_COL_LSB
    tag |= tile << TAG_TILE_LSB
    tag |= int(tile_row == 0) << TAG_FIRST_ROW
    tag |= int(tile_row == geometry.height_tiles - 1) << TAG_LAST_ROW
    tag |= int(tile == geometry.width_tiles - 1) << TAG_LAST_TILE
    return tag


def input_stream(image, geometry):
    return [(lane_word(image[row][col]), position_tag(geometry, row, col))
            for row, col in arrival_order(geometry)]


def bus_word(images, row, col):
    word = 0
    for lane, image in enumerate(images):
        word |= lane_word(image[row][col]) << (LANE_BITS * lane)
    return word

# -----------------------------------------------------------------------------
# Window order
# -----------------------------------------------------------------------------


def is_anchor(geometry, index, limit):
    if not 1 <= index <= limit:
        return False
    return geometry.stride == 1 or index % 2 == 1


def window_anchors(geometry):
    anchors = []
    height = geometry.height
    width = geometry.width
    for tile_row in range(geometry.height_tiles):
        rows = [row for row in range(tile_row * geometry.tile_rows, (tile_row + 1) * geometry.tile_rows)
                if is_anchor(geometry, row, height)]

        # Tiles
        for tile in range(geometry.width_tiles):
            for col in range(tile * TILE_COLS, (tile + 1) * TILE_COLS):
                if is_anchor(geometry, col, width):
                    anchors.extend((row, col) for row in rows)

        # Zero column
        if is_anchor(geometry, width, width):
            anchors.extend((row, width) for row in rows)

    # Final pass
    if is_anchor(geometry, height, height):
        anchors.extend((height, col) for col in range(1, width + 1) if is_anchor(geometry, col, width))
    return anchors


def window_count(geometry):
    if geometry.stride == 1:
        return geometry.width * geometry.height
    return ((geometry.width + 1) // 2) * ((geometry.height + 1) // 2)

# -----------------------------------------------------------------------------
# Entries and beats
# -----------------------------------------------------------------------------


def encode_entry(tap, channel, value):
    return (tap << 11) | (channel << 8) | (value & 0xFF)


def decode_entry(entry):
    value = entry & 0xFF
    if value >= 128:
        value -= 256
    return entry >> 11, (entry >> 8) & 0x7, value


def window_entries(image, geometry, anchor):
    anchor_row, anchor_col = anchor
    entries = []
    for tap in range(TAPS):
        row = anchor_row - 2 + tap // WINDOW_SIZE
        col = anchor_col - 2 + tap % WINDOW_SIZE
        if not (0 <= row < geometry.height and 0 <= col < geometry.width):
            continue
        for channel, value in enumerate(image[row][col]):
            if value != 0:
                entries.append(encode_entry(tap, channel, value))
    return entries


def beats_per_window(count):
    return max(1, -(-count // BEAT_ENTRIES))


def split_beats(entries):
    total = beats_per_window(len(entries))
    beats = []
    for index in range(total):
        chunk = entries[index * BEAT_ENTRIES:(index + 1) * BEAT_ENTRIES]
        padded = tuple(chunk) + (0,) * (BEAT_ENTRIES - len(chunk))
        beats.append(Beat(len(chunk), index == total - 1, padded))
    return tuple(beats)


def windows(image, geometry):
    result = []
    for anchor in window_anchors(geometry):
        entries = window_entries(image, geometry, anchor)
        result.append(Window(anchor, len(entries), split_beats(entries)))
    return result


def beat_word(beat):
    word = 0
    for index, entry in enumerate(beat.entries):
        word |= entry << (ENTRY_BITS * index)
    word |= beat.count << BEAT_BITS
    word |= int(beat.last) << (BEAT_BITS + COUNT_BITS)
    return word

# -----------------------------------------------------------------------------
# Ideal cycles
# -----------------------------------------------------------------------------

# One beat leaves per cycle with no bubble, so these are lower bounds.


def tile_cycles(entries_per_window, tile_rows=TILE_ROWS):
    return tile_rows * TILE_COLS * beats_per_window(entries_per_window)


def dense_tile_cycles(tile_rows=TILE_ROWS):
    return tile_cycles(MAX_ENTRIES, tile_rows)


def sparse_tile_cycles(tile_rows=TILE_ROWS):
    return tile_cycles(BEAT_ENTRIES, tile_rows)


def ideal_cycles(window_list):
    return sum(len(window.beats) for window in window_list)

# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

# Each case is width_tiles, height_tiles and stride. The first three are kept
# in tests/cases and the others are written on request only.
CASES            = {
    "w1h1_s1": (1, 1, 1),
    "w2h2_s2": (2, 2, 2),
    "w1h3_s1": (1, 3, 1),
    "w8h1_s1": (8, 1, 1),
    "w8h3_s2": (8, 3, 2),
    "w1h3_s2": (1, 3, 2),
}


def case_geometry(name, tile_rows=TILE_ROWS):
    if name not in CASES:
        raise KeyError(f"unknown case {name}, known: {', '.join(CASES)}")
    width_tiles, height_tiles, stride = CASES[name]
    return Geometry(width_tiles, height_tiles, stride, tile_rows)


def case_seed(name):
    return zlib.crc32(name.encode())


def hex_digits(bits):
    return (bits + 3) // 4


def write_lines(path, command, lines):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {command}; do not edit\n")
        for line in lines:
            handle.write(line + "\n")


def listing_lines(geometry, window_list):
    lines = [f"// {len(window_list)} windows, {ideal_cycles(window_list)} beats, "
             f"W {geometry.width}, H {geometry.height}, stride {geometry.stride}"]
    beat_index = 0
    for index, window in enumerate(window_list):
        lines.append(f"window {index} anchor {window.anchor[0]} {window.anchor[1]} "
                     f"n {window.count} beats {len(window.beats)} first_beat {beat_index}")
        for beat in window.beats:
            fields = []
            for entry in beat.entries[:beat.count]:
                tap, channel, value = decode_entry(entry)
                fields.append(f"{tap}/{channel}/{value}")
            lines.append(f"  beat {beat_index} count {beat.count} last {int(beat.last)} " + " ".join(fields))
            beat_index += 1
    return lines


def write_case(name, geometry, output, command, listing=False):
    os.makedirs(output, exist_ok=True)
    images = lane_images(geometry, case_seed(name))
    paths = []

    # Input beats and tags
    input_digits = hex_digits(LANE_BITS * LANES)
    tag_digits = hex_digits(TAG_BITS)
    input_lines = []
    tag_lines = []
    for row, col in arrival_order(geometry):
        input_lines.append(f"{bus_word(images, row, col):0{input_digits}x}")
        tag_lines.append(f"{position_tag(geometry, row, col):0{tag_digits}x}")
    paths.append(os.path.join(output, f"{name}_input.hex"))
    write_lines(paths[-1], command, input_lines)
    paths.append(os.path.join(output, f"{name}_tag.hex"))
    write_lines(paths[-1], command, tag_lines)

    # Expected beats per lane
    beat_totals = []
    expected_digits = hex_digits(EXPECTED_BITS)
    for lane, image in enumerate(images):
        window_list = windows(image, geometry)
        beat_lines = [f"{beat_word(beat):0{expected_digits}x}" for window in window_list for beat in window.beats]
        beat_totals.append(len(beat_lines))
        paths.append(os.path.join(output, f"{name}_lane{lane}.hex"))
        write_lines(paths[-1], command, beat_lines)
        if listing:
            paths.append(os.path.join(output, f"{name}_lane{lane}.txt"))
            write_lines(paths[-1], command, listing_lines(geometry, window_list))

    # Header
    fields = [
        (geometry.width_tiles,   "width_tiles"),
        (geometry.height_tiles,  "height_tiles"),
        (geometry.stride - 1,    "stride (0 = stride 1, 1 = stride 2)"),
        (geometry.tile_rows,     "tile rows"),
        (geometry.width * geometry.height, "input beats"),
        (window_count(geometry), "windows per lane"),
    ]
    fields += [(total, f"expected beats, lane {lane}") for lane, total in enumerate(beat_totals)]
    header_lines = [f"{value:08x}  // {label}" for value, label in fields]
    paths.append(os.path.join(output, f"{name}_header.hex"))
    write_lines(paths[-1], command, header_lines)
    return paths

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the vector files of one case.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--tile-rows", type=int, default=TILE_ROWS)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--listing", action="store_true", help="also write a text listing of every window per lane")
    options = parser.parse_args(arguments)

    geometry = case_geometry(options.case, options.tile_rows)
    command = "python3 model/swa_model.py " + " ".join(sys.argv[1:] if arguments is None else arguments)
    paths = write_case(options.case, geometry, options.output, command.strip(), options.listing)
    size = sum(os.path.getsize(path) for path in paths)
    print(f"swa_model: {options.case} wrote {len(paths)} files, {size // 1024} KB, to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
