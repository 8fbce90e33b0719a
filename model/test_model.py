#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Self-checks of the window assembler model
# -----------------------------------------------------------------------------

import os
import random
import sys
import tempfile
import traceback

import swa_model
from swa_model import encode_entry


# Eight-row figures
def Geometry(width_tiles, height_tiles, stride, tile_rows=8):
    return swa_model.Geometry(width_tiles, height_tiles, stride, tile_rows)

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


def filled_image(geometry, position):
    return [[position] * geometry.width for _ in range(geometry.height)]


def decode_lane_word(word):
    position = []
    slot = 0
    for channel in range(swa_model.CHANNELS):
        value = 0
        if word >> channel & 1:
            value = (word >> (8 + 8 * slot)) & 0xFF
            slot += 1
        position.append(value - 256 if value >= 128 else value)
    assert word >> (8 + 8 * slot) == 0
    return tuple(position)


def expected_anchors(geometry):
    step = geometry.stride
    return {(row, col)
            for row in range(1, geometry.height + 1, step)
            for col in range(1, geometry.width + 1, step)}

# -----------------------------------------------------------------------------
# Window order and counts
# -----------------------------------------------------------------------------


def test_window_counts():
    cases = [
        (Geometry(1, 1, 1),    256),
        (Geometry(2, 2, 2),    256),
        (Geometry(1, 3, 1),    768),
        (Geometry(8, 1, 1),   2048),
        (Geometry(8, 3, 2),   1536),
        (Geometry(1, 3, 2, 7), 176),
        (Geometry(3, 1, 2, 7), 192),
        (Geometry(2, 3, 1, 6), 1152),
    ]
    for geometry, count in cases:
        anchors = swa_model.window_anchors(geometry)
        assert swa_model.window_count(geometry) == count, geometry
        assert len(anchors) == count, (geometry, len(anchors))
        assert set(anchors) == expected_anchors(geometry), geometry


def test_zero_column_and_final_pass():
    geometry = Geometry(2, 2, 1)
    anchors = swa_model.window_anchors(geometry)

    # Zero column of tile row 0
    start = anchors.index((1, 64))
    assert anchors[start - 1] == (7, 63)
    assert anchors[start:start + 8] == [(row, 64) for row in range(1, 8)] + [(8, 1)]

    # Final pass
    assert anchors[-64:] == [(16, col) for col in range(1, 65)]
    assert anchors[-65] == (15, 64)

    # Odd height at stride 2
    odd = Geometry(1, 3, 2, 7)
    assert swa_model.window_anchors(odd)[-16:] == [(21, col) for col in range(1, 33, 2)]
    assert all(col != 32 for _, col in swa_model.window_anchors(odd))


def test_bad_geometry_rejected():
    for arguments in [(0, 1, 1), (9, 1, 1), (1, 0, 1), (1, 256, 1), (1, 1, 3), (1, 1, 1, 9)]:
        try:
            Geometry(*arguments)
        except ValueError:
            continue
        raise AssertionError(f"Geometry{arguments} accepted")

# -----------------------------------------------------------------------------
# Entries and beats
# -----------------------------------------------------------------------------


def test_empty_image():
    geometry = Geometry(1, 2, 1)
    window_list = swa_model.windows(swa_model.zero_image(geometry), geometry)
    assert len(window_list) == 512
    for window in window_list:
        assert window.count == 0
        assert len(window.beats) == 1
        beat = window.beats[0]
        assert beat.count == 0 and beat.last
        assert swa_model.beat_word(beat) == 1 << 245


def test_single_nonzero():
    geometry = Geometry(1, 1, 1)
    image = swa_model.zero_image(geometry)
    image[5][10] = (0, 0, 0, -7, 0, 0, 0, 0)
    window_list = swa_model.windows(image, geometry)
    found = {window.anchor: window for window in window_list if window.count}
    assert len(found) == 9
    assert found[(5, 10)].beats[0].entries[0] == encode_entry(8, 3, -7)
    assert found[(6, 11)].beats[0].entries[0] == 0x23F9
    assert found[(7, 12)].beats[0].entries[0] == encode_entry(0, 3, -7)
    assert found[(6, 10)].beats[0].entries[0] == encode_entry(5, 3, -7)
    assert found[(6, 11)].beats[0].entries[1:] == (0,) * 15
    assert swa_model.decode_entry(0x23F9) == (4, 3, -7)


def test_dense_window():
    geometry = Geometry(1, 1, 1)
    image = filled_image(geometry, tuple(range(1, 9)))
    window_list = swa_model.windows(image, geometry)
    inner = next(window for window in window_list if window.anchor == (4, 4))
    assert inner.count == 72
    assert [beat.count for beat in inner.beats] == [16, 16, 16, 16, 8]
    assert [beat.last for beat in inner.beats] == [False] * 4 + [True]
    assert inner.beats[1].entries[0] == encode_entry(2, 0, 1)
    assert inner.beats[4].entries[7] == encode_entry(8, 7, 8)
    assert inner.beats[4].entries[8:] == (0,) * 8
    corner = next(window for window in window_list if window.anchor == (1, 1))
    assert corner.count == 32
    assert [beat.count for beat in corner.beats] == [16, 16]
    assert corner.beats[0].entries[0] == encode_entry(4, 0, 1)


def test_beat_word():
    beat = swa_model.Beat(2, True, (0x23F9, 0x7FFF) + (0,) * 14)
    assert swa_model.beat_word(beat) == (1 << 245) | (2 << 240) | (0x7FFF << 15) | 0x23F9

# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------


def test_lane_word():
    assert swa_model.lane_word((0, 5, 0, 0, 0, 0, -1, 0)) == 0xFF0542
    assert swa_model.lane_word(tuple(range(1, 9))) == 0x0807060504030201FF
    assert swa_model.lane_word((0,) * 8) == 0


def test_arrival_order_and_tags():
    geometry = Geometry(2, 3, 1)
    order = list(swa_model.arrival_order(geometry))
    assert len(order) == 64 * 24
    assert order[:9] == [(row, 0) for row in range(8)] + [(0, 1)]
    assert order[256] == (0, 32)
    assert order[512] == (8, 0)
    assert swa_model.position_tag(geometry, 9, 37) == 0x2129
    assert swa_model.position_tag(geometry, 23, 0) == 0x1007
    assert swa_model.position_tag(Geometry(1, 1, 1), 0, 0) == 0x3800

    # Stream of one nonzero
    single = Geometry(1, 1, 1)
    image = swa_model.zero_image(single)
    image[5][10] = (0, 0, 0, -7, 0, 0, 0, 0)
    stream = swa_model.input_stream(image, single)
    assert len(stream) == 256
    assert [index for index, (word, _) in enumerate(stream) if word] == [85]
    assert stream[85] == (0xF908, 0x3855)

    # Seven rows a tile
    short = list(swa_model.arrival_order(Geometry(1, 2, 1, 7)))
    assert short[:8] == [(row, 0) for row in range(7)] + [(0, 1)]
    assert short[224] == (7, 0)
    assert swa_model.position_tag(Geometry(1, 2, 1, 7), 13, 31) == 0x30FE


def test_stream_round_trip():
    geometry = Geometry(2, 2, 1, 7)
    for image in swa_model.lane_images(geometry, 5)[:2]:
        rebuilt = swa_model.zero_image(geometry)
        stream = swa_model.input_stream(image, geometry)
        for (row, col), (word, tag) in zip(swa_model.arrival_order(geometry), stream):
            assert tag & 0x7 == row % 7 and (tag >> 3) & 0x1F == col % 32
            rebuilt[row][col] = decode_lane_word(word)
        assert rebuilt == image


def test_random_values():
    rng = random.Random(1)
    values = {swa_model.random_value(rng) for _ in range(20000)}
    assert 0 not in values
    assert min(values) == -128 and max(values) == 127
    assert len(values) == 255

# -----------------------------------------------------------------------------
# Ideal cycles and files
# -----------------------------------------------------------------------------


def test_ideal_cycles():
    assert swa_model.dense_tile_cycles(8) == 1280
    assert swa_model.sparse_tile_cycles(8) == 256
    assert swa_model.dense_tile_cycles(7) == 1120
    assert swa_model.sparse_tile_cycles(6) == 192
    assert [swa_model.beats_per_window(n) for n in (0, 1, 16, 17, 32, 33, 72)] == [1, 1, 1, 2, 2, 3, 5]


def test_case_files():
    geometry = swa_model.case_geometry("w1h1_s1", 8)
    with tempfile.TemporaryDirectory() as folder:
        swa_model.write_case("w1h1_s1", geometry, folder, "test")
        lines = {}
        for name in os.listdir(folder):
            with open(os.path.join(folder, name)) as handle:
                lines[name] = handle.read().splitlines()
        assert all(text[0].startswith("// Generated by") for text in lines.values())
        header = [int(line.split()[0], 16) for line in lines["w1h1_s1_header.hex"][1:]]
        assert header[:6] == [1, 1, 0, 8, 256, 256]
        assert len(lines["w1h1_s1_input.hex"]) == 257
        assert all(len(line) == 144 for line in lines["w1h1_s1_input.hex"][1:])
        for lane in range(swa_model.LANES):
            beats = lines[f"w1h1_s1_lane{lane}.hex"][1:]
            assert len(beats) == header[6 + lane]
            assert all(len(line) == 62 for line in beats)
            assert sum(int(line, 16) >> 245 for line in beats) == 256
        assert len(set(lines[f"w1h1_s1_lane{lane}.hex"][1][:62] for lane in range(swa_model.LANES))) > 1

# -----------------------------------------------------------------------------
# Runner without pytest
# -----------------------------------------------------------------------------


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"test_model: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
