#!/usr/bin/env python3
"""Writes the band magnitudes, energies, normalized values and block energies of a case for the back-end benches.

python3 tests/unit/back/prepare.py CASE ENERGY_WIN OUTDIR
"""

import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
import pme_model as model  # noqa: E402


def write_hex(path, values, digits):
    path.write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


def main(arguments):
    case, energy_win, outdir = arguments[0], int(arguments[1]), Path(arguments[2])
    outdir.mkdir(parents=True, exist_ok=True)

    pixels_path = model.case_pixels_path(case)
    norm_const = model.case_norm_const(pixels_path, None)
    tiles, _, _ = model.frame_tiles(model.read_pixels(pixels_path))
    results = [model.tile_intermediates(tile, norm_const, energy_win) for tile in tiles]

    # meta: tile count, norm constant, then the rows of every tile
    write_hex(outdir / "meta.hex", [len(tiles), norm_const] + [tile.shape[0] for tile in tiles], 4)
    for band in range(4):
        write_hex(outdir / f"a{band}.hex", [v for r in results for v in r[f"A{band}"].flatten()], 2)
        write_hex(outdir / f"e{band}.hex", [v for r in results for v in r[f"E{band}"].flatten()], 4)
        write_hex(outdir / f"n{band}.hex", [v for r in results for v in r[f"N{band}"].flatten()], 2)
    write_hex(outdir / "pixels.hex", [len(model.read_pixels(pixels_path))], 8)
    write_hex(outdir / "blocks.hex", [v for r in results for v in r["blocks"].flatten()], 4)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
