#!/usr/bin/env python3
"""Checks the front-half streams that front_tb.sv wrote against the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
import pme_model as model  # noqa: E402

# Slot of each coarse row's work, counted from the tile's first slot
BAND_SLOT = {1: (2, 10), 2: (4, 23), 3: (8, 15)}
RING = {1: (1, 8), 2: (2, 2), 3: (3, 4)}


class Checker:
    def __init__(self, limit):
        self.failures = []
        self.limit = limit
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)
            if len(self.failures) <= self.limit:
                print("  mismatch:", message)


def read_dump(path, checker):
    slots, l0, lc, errors, end, window = [], [], [], 0, None, None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "LC" and fields[3] != "3":
            fields[8] = "0"
        if any(not field.isalnum() or "x" in field or "z" in field for field in fields[1:8]):
            checker.expect(False, f"unknown value: {line}")
            continue
        if not fields:
            continue
        kind = fields[0]
        if kind == "W":
            window = int(fields[1])
        elif kind == "S":
            slots.append(tuple(int(value) for value in fields[1:]))
        elif kind == "L0":
            l0.append(tuple(int(value) for value in fields[1:]))
        elif kind == "LC":
            # only band 3 carries a history
            lc.append(tuple(int(value) for value in fields[1:8]) + (int(fields[8], 16),))
        elif kind == "E":
            errors += 1
        elif kind == "END":
            end = tuple(int(value) for value in fields[1:])
    return window, slots, l0, lc, errors, end


def tile_starts(slots):
    # (slot number, rows) of each tile from the slot tags at column 0
    starts = []
    for number, _count, real, first in slots:
        if real and first:
            starts.append([number, 1])
        elif real and starts and number == starts[-1][0] + starts[-1][1]:
            starts[-1][1] += 1
    return starts


def split_rows(samples, key):
    # consecutive samples with one key form one row
    rows = []
    for sample in samples:
        if rows and key(rows[-1][-1]) == key(sample):
            rows[-1].append(sample)
        else:
            rows.append([sample])
    return rows


def check_l0(checker, tiles, starts, l0):
    rows = [l0[index : index + 288] for index in range(0, len(l0), 288)]
    expected_rows = sum(tile.shape[0] for tile in tiles)
    checker.expect(len(l0) == 288 * expected_rows, f"L0 has {len(l0)} samples, expected {288 * expected_rows}")
    row_number = 0
    for tile_number, (tile, (start, _)) in enumerate(zip(tiles, starts)):
        magnitudes = model.tile_intermediates(tile)["A0"]
        for row in range(tile.shape[0]):
            if row_number >= len(rows):
                return
            samples = rows[row_number]
            row_number += 1
            columns = [sample[2] for sample in samples]
            checker.expect(columns == list(range(288)), f"tile {tile_number} L0 row {row}: columns out of order")
            checker.expect(samples[0][0] == start + row + 4,
                           f"tile {tile_number} L0 row {row} starts in slot {samples[0][0]}, expected {start + row + 4}")
            checker.expect(all(sample[4] == (row == 0) for sample in samples),
                           f"tile {tile_number} L0 row {row}: first flag")
            got = np.array([sample[3] for sample in samples])
            if len(got) == 288:
                bad = np.nonzero(got != magnitudes[row])[0]
                checker.expect(len(bad) == 0, f"tile {tile_number} L0 row {row}: {len(bad)} magnitudes differ, "
                               f"first at column {bad[0] if len(bad) else 0}: got {got[bad[0]] if len(bad) else 0}, "
                               f"expected {magnitudes[row][bad[0]] if len(bad) else 0}")


def check_lc(checker, tiles, starts, lc, window):
    # spacing and order of the coarse stream
    steps = [sample[1] for sample in lc]
    checker.expect(all(later - earlier >= 2 for earlier, later in zip(steps, steps[1:])),
                   "coarse samples closer than two steps")
    rows = split_rows(lc, key=lambda sample: sample[2])
    # a band's row is a run of columns 0 to width-1; runs of one band may abut
    runs = []
    for run in rows:
        band = run[0][2]
        width = 288 >> band
        for index in range(0, len(run), width):
            runs.append(run[index : index + width])

    by_band = {1: [], 2: [], 3: []}
    for run in runs:
        by_band[run[0][2]].append(run)

    for band in (1, 2, 3):
        width = 288 >> band
        expected_rows = sum(tile.shape[0] >> band for tile in tiles)
        checker.expect(len(by_band[band]) == expected_rows,
                       f"band {band} has {len(by_band[band])} rows, expected {expected_rows}")
        band_rows = iter(by_band[band])
        for tile_number, (tile, (start, _)) in enumerate(zip(tiles, starts)):
            magnitudes = model.tile_intermediates(tile)[f"A{band}"]
            period, offset = BAND_SLOT[band]
            shift, positions = RING[band]
            for row in range(tile.shape[0] >> band):
                samples = next(band_rows, None)
                if samples is None:
                    return
                slot = start + period * row + offset
                name = f"tile {tile_number} band {band} row {row}"
                checker.expect([sample[3] for sample in samples] == list(range(width)), f"{name}: columns")
                checker.expect(samples[0][0] == slot, f"{name} starts in slot {samples[0][0]}, expected {slot}")
                checker.expect(samples[-1][0] <= slot + 1, f"{name} ends in slot {samples[-1][0]}")
                checker.expect(all(sample[5] == (row == 0) for sample in samples), f"{name}: first flag")
                ring = ((slot % 160) >> shift) % positions
                checker.expect(all(sample[6] == ring for sample in samples),
                               f"{name}: ring {samples[0][6]}, expected {ring}")
                got = np.array([sample[4] for sample in samples])
                if len(got) == width:
                    bad = np.nonzero(got != magnitudes[row])[0]
                    checker.expect(len(bad) == 0, f"{name}: {len(bad)} magnitudes differ, first at column "
                                   f"{bad[0] if len(bad) else 0}: got {got[bad[0]] if len(bad) else 0}, "
                                   f"expected {magnitudes[row][bad[0]] if len(bad) else 0}")
                if band == 3 and len(samples) == width:
                    history = np.array([sample[7] for sample in samples], dtype=object)
                    for back in range(window - 1):
                        older = magnitudes[max(row - 1 - back, 0)]
                        byte = np.array([(value >> (8 * back)) & 0xFF for value in history])
                        bad = np.nonzero(byte != older)[0]
                        checker.expect(len(bad) == 0, f"{name}: history byte {back} differs in {len(bad)} columns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pixels", help="the case's .pix.hex file")
    parser.add_argument("dump", help="the stream file that front_tb.sv wrote")
    parser.add_argument("--no-refusal", action="store_true",
                        help="fail when pix_ready refused an offered pixel before the last tile ended")
    parser.add_argument("--limit", type=int, default=10)
    options = parser.parse_args()

    pixels = model.read_pixels(options.pixels)
    tiles, model_errors, pending = model.frame_tiles(pixels)
    checker = Checker(options.limit)
    window, slots, l0, lc, errors, end = read_dump(options.dump, checker)

    checker.expect(end is not None, "the bench did not finish")
    starts = tile_starts(slots)
    checker.expect(len(starts) == len(tiles), f"{len(starts)} tiles ran, the model frames {len(tiles)}")
    for number, (tile, (_, rows)) in enumerate(zip(tiles, starts)):
        checker.expect(rows == tile.shape[0], f"tile {number} ran {rows} rows, the model has {tile.shape[0]}")
    checker.expect(errors == model_errors, f"{errors} framing errors, the model counts {model_errors}")
    checker.expect(pending == 0, "the case leaves a tile open")
    if options.no_refusal and end is not None:
        checker.expect(end[3] == 0, f"pix_ready refused {end[3]} offered pixels")

    check_l0(checker, tiles, starts, l0)
    check_lc(checker, tiles, starts, lc, window)

    print(f"{Path(options.dump).name}: {len(tiles)} tiles, {len(l0)} L0 and {len(lc)} coarse samples, "
          f"{checker.checks} checks, {len(checker.failures)} failed")
    print("FRONT PASS" if not checker.failures else "FRONT FAIL")
    return 0 if not checker.failures else 1


if __name__ == "__main__":
    sys.exit(main())
