#!/usr/bin/env python3
"""Bit-exact reference model of the masking partition and the QP mapper."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

TILE_COLUMNS = 288
APRON = 16
NEW_COLUMNS = 256
BLOCK = 8
MIN_ROWS = 32
PIXEL_MAX = 1023
MAGNITUDE_MAX = 255
BLOCK_ENERGY_BITS = 14

NORM_CONST_RESET = 0x40

QP_TABLE_SIZE = 64
QP_OFFSET_BITS = 6

REDUCE_TAPS = ((-2, 1), (-1, 4), (0, 6), (1, 4), (2, 1))

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"
PARTITION_RTL = REPOSITORY / "rtl" / "pme_part.sv"


def built_energy_win(path=PARTITION_RTL):
    """The window width that the partition is built with: the default of its ENERGY_WIN parameter."""
    found = re.findall(r"^\s*parameter\s+int\s+ENERGY_WIN\s*=\s*(\d+)", Path(path).read_text(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path} sets ENERGY_WIN {len(found)} times, not once")
    return int(found[0])


# The window width is a build parameter of the partition (3, 5 or 7), set in its RTL.
ENERGY_WIN = built_energy_win()


# Edges

def mirror(index, length):
    index = np.asarray(index)
    return np.where(index < 0, -1 - index, np.where(index >= length, 2 * length - 1 - index, index))


# Pyramid

def reduce(image):
    rows, columns = image.shape
    out_rows = np.arange(rows // 2)
    out_columns = np.arange(columns // 2)

    # vertical pass kept at full precision
    vertical = sum(weight * image[mirror(2 * out_rows + offset, rows), :] for offset, weight in REDUCE_TAPS)

    horizontal = sum(weight * vertical[:, mirror(2 * out_columns + offset, columns)] for offset, weight in REDUCE_TAPS)
    return (horizontal + 128) >> 8


def expand_rows(coarse):
    count = coarse.shape[0]
    rows = np.arange(count)
    above = coarse[mirror(rows - 1, count)]
    below = coarse[mirror(rows + 1, count)]

    fine = np.empty((2 * count,) + coarse.shape[1:], dtype=np.int64)
    fine[0::2] = above + 6 * coarse + below
    fine[1::2] = 4 * coarse + 4 * below
    return fine


def expand(coarse):
    weighted = expand_rows(expand_rows(coarse).T).T
    return (weighted + 32) >> 6


# Energy and normalization

def window_energy(magnitude, energy_win=ENERGY_WIN):
    rows, columns = magnitude.shape
    half = (energy_win - 1) // 2
    row_index = np.arange(rows)
    column_index = np.arange(columns)

    # Rows above row 0 repeat row 0, columns mirror on the band grid.
    total = np.zeros_like(magnitude)
    for back in range(energy_win):
        window_rows = magnitude[np.maximum(row_index - back, 0)]
        for offset in range(-half, half + 1):
            total += window_rows[:, mirror(column_index + offset, columns)]
    return total


def normalize(magnitude, energy, norm_const):
    divisor = norm_const + energy
    quotient = (magnitude * 256) // np.maximum(divisor, 1)
    return np.where(divisor == 0, 0, np.minimum(quotient, MAGNITUDE_MAX))


# Tile

def check_tile(tile):
    rows, columns = tile.shape
    if columns != TILE_COLUMNS:
        raise ValueError(f"tile has {columns} columns, not {TILE_COLUMNS}")
    if rows < MIN_ROWS or rows % BLOCK:
        raise ValueError(f"tile has {rows} rows, not a multiple of {BLOCK} of at least {MIN_ROWS}")
    if tile.min() < 0 or tile.max() > PIXEL_MAX:
        raise ValueError("pixel outside 0 to 1023")


def check_parameters(norm_const, energy_win):
    if not 0 <= norm_const <= 0xFFFF:
        raise ValueError(f"norm constant {norm_const} outside 0 to 65535")
    if energy_win not in (3, 5, 7):
        raise ValueError(f"energy window {energy_win} is not 3, 5 or 7")


def tile_intermediates(tile, norm_const=NORM_CONST_RESET, energy_win=ENERGY_WIN):
    """Every intermediate array of one tile: G0-G3, X0-X2, L0-L3, A0-A3, E0-E3, N0-N3, T and blocks."""
    tile = np.asarray(tile, dtype=np.int64)
    check_tile(tile)
    check_parameters(norm_const, energy_win)
    result = {}

    # Gaussian pyramid
    gaussian = [tile]
    for octave in range(3):
        gaussian.append(reduce(gaussian[octave]))

    # Laplacian bands
    expanded = [expand(gaussian[octave + 1]) for octave in range(3)]
    bands = [gaussian[octave] - expanded[octave] for octave in range(3)] + [gaussian[3]]

    # magnitude, energy, normalized value
    magnitudes = [np.minimum(np.abs(band), MAGNITUDE_MAX) for band in bands]
    energies = [window_energy(magnitude, energy_win) for magnitude in magnitudes]
    normalized = [normalize(magnitude, energy, norm_const) for magnitude, energy in zip(magnitudes, energies)]

    # threshold at new pixels
    rows = tile.shape[0]
    pixel_rows = np.arange(rows)[:, None]
    pixel_columns = np.arange(APRON, APRON + NEW_COLUMNS)[None, :]
    threshold = normalized[0][pixel_rows, pixel_columns]
    for octave in range(1, 4):
        threshold = np.maximum(threshold, normalized[octave][pixel_rows >> octave, pixel_columns >> octave])

    # 8x8 pooling
    blocks = threshold.reshape(rows // BLOCK, BLOCK, NEW_COLUMNS // BLOCK, BLOCK).sum(axis=(1, 3))

    for octave in range(4):
        result[f"G{octave}"] = gaussian[octave]
        if octave < 3:
            result[f"X{octave}"] = expanded[octave]
        result[f"L{octave}"] = bands[octave]
        result[f"A{octave}"] = magnitudes[octave]
        result[f"E{octave}"] = energies[octave]
        result[f"N{octave}"] = normalized[octave]
    result["T"] = threshold
    result["blocks"] = blocks
    return result


def tile_block_energies(tile, norm_const=NORM_CONST_RESET, energy_win=ENERGY_WIN):
    blocks = tile_intermediates(tile, norm_const, energy_win)["blocks"]
    return [int(value) for value in blocks.flatten()]


# Framing

def legal_rows(rows):
    return max(MIN_ROWS, -(-rows // BLOCK) * BLOCK)


def pad_tile(pixels):
    rows = legal_rows(-(-len(pixels) // TILE_COLUMNS))
    tile = np.zeros(rows * TILE_COLUMNS, dtype=np.int64)
    tile[: len(pixels)] = pixels
    return tile.reshape(rows, TILE_COLUMNS)


def ends_legally(count):
    rows = count // TILE_COLUMNS
    return count % TILE_COLUMNS == 0 and rows % BLOCK == 0 and rows >= MIN_ROWS


def frame_tiles(pixels):
    """Cuts a stream of (data, sot, eot) pixels into tiles.

    Returns the padded tiles, the number of framing errors and the number of
    pixels taken into a tile that the stream leaves open (that tile gives no
    blocks here).
    """
    tiles = []
    errors = 0
    current = None

    for data, sot, eot in pixels:
        if not 0 <= data <= PIXEL_MAX:
            raise ValueError(f"pixel {data} outside 0 to 1023")

        # outside a tile
        if current is None:
            if not sot:
                errors += 1
                continue
            current = [data]
            if eot:
                errors += 1
                tiles.append(pad_tile(current))
                current = None
            continue

        # sot inside a tile: the pixel waits for the padded tile to end
        if sot and not eot:
            errors += 1
            tiles.append(pad_tile(current))
            current = [data]
            continue

        # sot with eot counts as eot, so once
        current.append(data)
        if eot:
            if sot or not ends_legally(len(current)):
                errors += 1
            tiles.append(pad_tile(current))
            current = None

    pending = 0 if current is None else len(current)
    return tiles, errors, pending


def block_starts(tiles):
    """blk_sot of every block of a tile sequence: high on the first block of each tile."""
    flags = []
    for tile in tiles:
        count = tile.shape[0] // BLOCK * (NEW_COLUMNS // BLOCK)
        flags.extend([1] + [0] * (count - 1))
    return flags


def partition_stream(pixels, norm_const=NORM_CONST_RESET, energy_win=ENERGY_WIN):
    """Block energies of a pixel stream, in output order, and the framing error count."""
    tiles, errors, _ = frame_tiles(pixels)
    blocks = []
    for tile in tiles:
        blocks.extend(tile_block_energies(tile, norm_const, energy_win))
    return blocks, errors


# QP mapping

def qp_index(block_energy):
    if not 0 <= block_energy < 1 << BLOCK_ENERGY_BITS:
        raise ValueError(f"block energy {block_energy} is not 14 bits")
    if block_energy == 0:
        return 0
    lead = block_energy.bit_length() - 1
    fraction = ((block_energy << 2) >> lead) & 3
    return 4 * lead + fraction + 1


def reset_qp_table():
    return [(index >> 2) - 8 for index in range(QP_TABLE_SIZE)]


def signed_offset(field):
    field &= (1 << QP_OFFSET_BITS) - 1
    return field - (1 << QP_OFFSET_BITS) if field >> (QP_OFFSET_BITS - 1) else field


def offset_field(offset):
    if not -(1 << (QP_OFFSET_BITS - 1)) <= offset < 1 << (QP_OFFSET_BITS - 1):
        raise ValueError(f"offset {offset} is not a signed 6-bit value")
    return offset & ((1 << QP_OFFSET_BITS) - 1)


def program_qp_table(writes, table=None):
    """Table after register writes, given as (entry, written word) pairs; bits 5:0 are kept."""
    table = list(reset_qp_table() if table is None else table)
    for entry, word in writes:
        table[entry] = signed_offset(word)
    return table


def qp_offsets(block_energies, table=None):
    table = reset_qp_table() if table is None else table
    return [table[qp_index(energy)] for energy in block_energies]


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_pixels(path):
    return [(word & 0x3FF, (word >> 11) & 1, (word >> 10) & 1) for word in read_hex(path)]


def read_info(path):
    info = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or ":" not in line:
            continue
        key, value = line.split(":", 1)
        info[key.strip()] = value.strip()
    return info


# Debug dump

def dump_intermediates(tiles, outdir, norm_const=NORM_CONST_RESET, energy_win=ENERGY_WIN):
    """Writes every intermediate of every tile as .npy and as decimal text, one array row a line."""
    outdir = Path(outdir)
    for number, tile in enumerate(tiles):
        tile_dir = outdir / f"tile{number}"
        tile_dir.mkdir(parents=True, exist_ok=True)
        for name, array in tile_intermediates(tile, norm_const, energy_win).items():
            np.save(tile_dir / f"{name}.npy", array)
            np.savetxt(tile_dir / f"{name}.txt", array, fmt="%d")


def case_pixels_path(case):
    path = Path(case)
    return path if path.is_file() else CASES_DIR / f"{case}.pix.hex"


def case_norm_const(pixels_path, override):
    if override is not None:
        return override
    info_path = Path(str(pixels_path).replace(".pix.hex", ".info"))
    if info_path.is_file():
        return int(read_info(info_path).get("norm_const", NORM_CONST_RESET))
    return NORM_CONST_RESET


def main(arguments=None):
    """Command line.

    python3 model/pme_model.py dump CASE OUTDIR   writes the intermediates of every tile
                                                  to OUTDIR/tile<k>/<name>.{npy,txt}
    python3 model/pme_model.py blocks CASE        prints block energies, QP offsets and errors

    CASE is a case name in tests/cases or a path to a .pix.hex file. The norm
    constant comes from the case's .info file unless --norm-const is given.
    """
    parser = argparse.ArgumentParser(description=main.__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=("dump", "blocks"))
    parser.add_argument("case")
    parser.add_argument("outdir", nargs="?")
    parser.add_argument("--norm-const", type=int)
    parser.add_argument("--energy-win", type=int, default=ENERGY_WIN)
    options = parser.parse_args(arguments)

    pixels_path = case_pixels_path(options.case)
    pixels = read_pixels(pixels_path)
    norm_const = case_norm_const(pixels_path, options.norm_const)
    tiles, errors, pending = frame_tiles(pixels)

    if options.command == "dump":
        if options.outdir is None:
            parser.error("dump needs OUTDIR")
        dump_intermediates(tiles, options.outdir, norm_const, options.energy_win)
        print(f"{len(tiles)} tiles written to {options.outdir}")
        return 0

    blocks = [energy for tile in tiles for energy in tile_block_energies(tile, norm_const, options.energy_win)]
    for energy, offset in zip(blocks, qp_offsets(blocks)):
        print(f"{energy:5d} {offset:3d}")
    print(f"tiles {len(tiles)}, blocks {len(blocks)}, frame errors {errors}, open tile pixels {pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
