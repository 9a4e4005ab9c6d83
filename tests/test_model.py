"""Checks of the partition reference model."""

import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import pme_model as model  # noqa: E402

COLUMNS = model.TILE_COLUMNS
CASES = sorted(path.name[: -len(".info")] for path in model.CASES_DIR.glob("*.info"))


def random_tile(seed, rows=32):
    return np.random.default_rng(seed).integers(0, 1024, (rows, COLUMNS))


def sparse_tile(seed, count=60, high=40):
    rng = np.random.default_rng(seed)
    tile = np.zeros((32, COLUMNS), dtype=np.int64)
    for _ in range(count):
        tile[rng.integers(0, 32), rng.integers(0, COLUMNS)] = rng.integers(1, high)
    return tile


def stream(tile, sot_at=0, eot_at=None):
    flat = [int(value) for value in np.asarray(tile).flatten()]
    eot_at = len(flat) - 1 if eot_at is None else eot_at
    return [(value, int(index == sot_at), int(index == eot_at)) for index, value in enumerate(flat)]


# Literal transcription of the formulas, one sample at a time

def literal_mirror(i, n):
    if i < 0:
        return -1 - i
    if i >= n:
        return 2 * n - 1 - i
    return i


def literal_reduce(g):
    w = [1, 4, 6, 4, 1]
    n, m = len(g), len(g[0])
    out = []
    for i in range(n // 2):
        v = [sum(w[a + 2] * g[literal_mirror(2 * i + a, n)][c] for a in range(-2, 3)) for c in range(m)]
        out.append([(sum(w[b + 2] * v[literal_mirror(2 * j + b, m)] for b in range(-2, 3)) + 128) >> 8 for j in range(m // 2)])
    return out


def literal_taps(i, n):
    q = i >> 1
    if i % 2 == 0:
        return [(literal_mirror(q - 1, n), 1), (q, 6), (literal_mirror(q + 1, n), 1)]
    return [(q, 4), (literal_mirror(q + 1, n), 4)]


def literal_expand(coarse):
    n, m = len(coarse), len(coarse[0])
    out = []
    for i in range(2 * n):
        row = []
        for j in range(2 * m):
            total = sum(wr * wc * coarse[r][c] for r, wr in literal_taps(i, n) for c, wc in literal_taps(j, m))
            row.append((total + 32) >> 6)
        out.append(row)
    return out


def literal_partition(tile, norm_const, energy_win):
    g = [tile.tolist()]
    for k in range(3):
        g.append(literal_reduce(g[k]))
    bands = []
    for k in range(3):
        x = literal_expand(g[k + 1])
        bands.append([[g[k][i][j] - x[i][j] for j in range(len(x[0]))] for i in range(len(x))])
    bands.append(g[3])

    h = (energy_win - 1) // 2
    normalized = []
    for band in bands:
        a = [[min(abs(value), 255) for value in row] for row in band]
        rows, columns = len(a), len(a[0])
        n = []
        for i in range(rows):
            row = []
            for j in range(columns):
                e = sum(a[max(i - u, 0)][literal_mirror(j + v, columns)] for u in range(energy_win) for v in range(-h, h + 1))
                d = norm_const + e
                row.append(0 if d == 0 else min(255, (a[i][j] * 256) // d))
            n.append(row)
        normalized.append(n)

    rows = len(tile)
    t = [[max(normalized[k][i >> k][c >> k] for k in range(4)) for c in range(16, 272)] for i in range(rows)]
    blocks = []
    for bi in range(rows // 8):
        for bj in range(32):
            blocks.append(sum(t[8 * bi + r][8 * bj + c] for r in range(8) for c in range(8)))
    return g, bands, normalized, t, blocks


# Edges and pyramid

def test_mirror_identities():
    for length in (4, 36, 288):
        assert model.mirror(-1, length) == 0
        assert model.mirror(-2, length) == 1
        assert model.mirror(length, length) == length - 1
        assert model.mirror(length + 1, length) == length - 2
        inside = np.arange(length)
        assert (model.mirror(inside, length) == inside).all()
        around = np.arange(-3, length + 3)
        assert (model.mirror(model.mirror(around, length), length) == model.mirror(around, length)).all()


@pytest.mark.parametrize("value", [0, 1, 255, 512, 1023])
def test_reduce_and_expand_keep_constants(value):
    image = np.full((32, COLUMNS), value, dtype=np.int64)
    reduced = model.reduce(image)
    assert reduced.shape == (16, 144)
    assert (reduced == value).all()
    expanded = model.expand(reduced)
    assert expanded.shape == (32, COLUMNS)
    assert (expanded == value).all()


@pytest.mark.parametrize("energy_win", [3, 5, 7])
@pytest.mark.parametrize("value", [1, 100, 512, 1023])
def test_constant_tile(value, energy_win):
    result = model.tile_intermediates(np.full((40, COLUMNS), value), 64, energy_win)
    for octave in range(3):
        assert (result[f"L{octave}"] == 0).all()
    assert (result["L3"] == value).all()
    magnitude = min(value, 255)
    threshold = magnitude * 256 // (64 + energy_win * energy_win * magnitude)
    assert (result["blocks"] == 64 * threshold).all()


def test_reduce_rounds_half_up():
    # 36 x 32 is exactly 4.5 x 256, so the rounding constant decides the centre.
    image = np.zeros((32, COLUMNS), dtype=np.int64)
    image[10, 20] = 32
    reduced = model.reduce(image)
    assert reduced[5, 10] == 5
    assert reduced[5, 9] == 1 and reduced[5, 11] == 1 and reduced[4, 10] == 1
    assert reduced[4, 9] == 0


def test_expand_rounds_half_up():
    # 36 x 8 is exactly 4.5 x 64 at the centre.
    coarse = np.zeros((16, 144), dtype=np.int64)
    coarse[5, 10] = 8
    expanded = model.expand(coarse)
    assert expanded[10, 20] == 5
    assert expanded[11, 20] == 3 and expanded[9, 20] == 3
    assert expanded[11, 21] == 2
    assert expanded[12, 20] == 1
    assert expanded[13, 20] == 0


def test_reduce_stays_in_pixel_range():
    checker = np.where((np.add.outer(np.arange(32), np.arange(COLUMNS))) % 2, 1023, 0)
    for image in (checker, random_tile(1)):
        gaussian = image
        for _ in range(3):
            gaussian = model.reduce(gaussian)
            assert gaussian.min() >= 0 and gaussian.max() <= 1023


@pytest.mark.parametrize(
    "tile, norm_const, energy_win",
    [(random_tile(11), 64, 5), (sparse_tile(12), 0, 5), (random_tile(13), 1, 3), (sparse_tile(14, 120, 12), 7, 7)],
    ids=["random", "sparse_c0", "window3", "window7"],
)
def test_model_matches_literal_formulas(tile, norm_const, energy_win):
    gaussian, bands, normalized, threshold, blocks = literal_partition(tile, norm_const, energy_win)
    result = model.tile_intermediates(tile, norm_const, energy_win)
    for octave in range(4):
        assert (result[f"G{octave}"] == np.array(gaussian[octave])).all()
        assert (result[f"L{octave}"] == np.array(bands[octave])).all()
        assert (result[f"N{octave}"] == np.array(normalized[octave])).all()
    assert (result["T"] == np.array(threshold)).all()
    assert model.tile_block_energies(tile, norm_const, energy_win) == blocks


# Energy and normalization

def test_energy_clamps_rows_above_the_tile():
    magnitude = np.random.default_rng(3).integers(0, 256, (8, 36))
    energy = model.window_energy(magnitude, 5)
    columns = model.mirror(np.arange(-2, 3), 36)
    assert energy[0, 0] == 5 * magnitude[0, columns].sum()
    assert energy[1, 0] == 4 * magnitude[0, columns].sum() + magnitude[1, columns].sum()
    assert energy[7, 35] == magnitude[3:8, 33:36].sum() + magnitude[3:8, 35].sum() + magnitude[3:8, 34].sum()


@pytest.mark.parametrize("tile", [random_tile(21), sparse_tile(22), sparse_tile(23, 300, 5)], ids=["random", "sparse", "dense"])
def test_quotient_below_256_when_const_positive(tile):
    result = model.tile_intermediates(tile, 1)
    for octave in range(4):
        quotient = result[f"A{octave}"] * 256 // (1 + result[f"E{octave}"])
        assert quotient.max() < 256


def test_zero_divisor_and_clamp_with_const_zero():
    black = model.tile_intermediates(np.zeros((32, COLUMNS), dtype=np.int64), 0)
    assert (black["T"] == 0).all()

    sparse = model.tile_intermediates(sparse_tile(31), 0)
    clamped = 0
    for octave in range(4):
        magnitude, energy = sparse[f"A{octave}"], sparse[f"E{octave}"]
        assert (sparse[f"N{octave}"][energy == 0] == 0).all()
        lone = (energy == magnitude) & (magnitude > 0)
        assert (sparse[f"N{octave}"][lone] == 255).all()
        clamped += lone.sum()
    assert clamped > 0


# Window edges and the new cases

def energy_variant(rows_above, columns_outside):
    """window_energy with other rules beyond the tile: rows above as 'zero' or 'mirror', columns outside as 'zero'."""
    def energy(magnitude, energy_win=model.ENERGY_WIN):
        rows, columns = magnitude.shape
        half = (energy_win - 1) // 2
        row_index = np.arange(rows)
        column_index = np.arange(columns)
        total = np.zeros_like(magnitude)
        for back in range(energy_win):
            source = row_index - back
            if rows_above == "zero":
                window_rows = np.where((source >= 0)[:, None], magnitude[np.maximum(source, 0)], 0)
            elif rows_above == "mirror":
                window_rows = magnitude[np.clip(model.mirror(source, rows), 0, rows - 1)]
            else:
                window_rows = magnitude[np.maximum(source, 0)]
            for offset in range(-half, half + 1):
                shifted = column_index + offset
                inside = (shifted >= 0) & (shifted < columns)
                terms = window_rows[:, model.mirror(shifted, columns)]
                total += np.where(inside[None, :], terms, 0) if columns_outside == "zero" else terms
        return total
    return energy


def case_blocks(case, monkeypatch=None, energy=None):
    info = model.read_info(model.CASES_DIR / f"{case}.info")
    pixels = model.read_pixels(model.CASES_DIR / f"{case}.pix.hex")
    if energy is not None:
        monkeypatch.setattr(model, "window_energy", energy)
    blocks, _ = model.partition_stream(pixels, int(info["norm_const"]))
    return np.array(blocks).reshape(-1, 32)


def test_energy_win_set_once_in_the_rtl():
    assert model.ENERGY_WIN in (3, 5, 7)
    settings = [path.name for path in (REPOSITORY / "rtl").glob("*.sv")
                if "ENERGY_WIN =" in path.read_text() or "ENERGY_WIN=" in path.read_text()]
    assert settings == ["pme_part.sv"]
    with pytest.raises(ValueError):
        model.built_energy_win(REPOSITORY / "rtl" / "pme_energy.sv")


def test_stored_columns_reach_a_mirrored_column_only_at_octave_3_with_w_7():
    half = (model.ENERGY_WIN - 1) // 2
    for octave in range(4):
        first = model.APRON >> octave
        last = ((model.APRON + model.NEW_COLUMNS) >> octave) - 1
        mirrored = [column for column in range(first, last + 1)
                    if column - half < 0 or column + half >= model.TILE_COLUMNS >> octave]
        expected = [2, 33] if octave == 3 and half == 3 else []
        assert mirrored == expected


def test_row_clamp_case_depends_on_the_clamp(monkeypatch):
    clamped = case_blocks("row_clamp")
    zero = case_blocks("row_clamp", monkeypatch, energy_variant("zero", "mirror"))
    mirrored = case_blocks("row_clamp", monkeypatch, energy_variant("mirror", "mirror"))
    assert (clamped != zero).all()
    assert (clamped[0] != mirrored[0]).any()


def test_mirror3_case_depends_on_the_mirror_only_at_w_7(monkeypatch):
    mirrored = case_blocks("mirror3")
    zero = case_blocks("mirror3", monkeypatch, energy_variant("clamp", "zero"))
    moved = sorted(set(np.argwhere(mirrored != zero)[:, 1]))
    assert moved == ([0, 31] if model.ENERGY_WIN == 7 else [])
    if model.ENERGY_WIN == 7:
        assert (mirrored[:, [0, 31]] != zero[:, [0, 31]]).all()


@pytest.mark.parametrize("case, norm_const", [("energy_max_c0", 0), ("energy_max_c65535", 65535)])
def test_largest_energy_cases(case, norm_const):
    largest = model.ENERGY_WIN * model.ENERGY_WIN * model.MAGNITUDE_MAX
    info = model.read_info(model.CASES_DIR / f"{case}.info")
    assert int(info["norm_const"]) == norm_const
    tiles, _, _ = model.frame_tiles(model.read_pixels(model.CASES_DIR / f"{case}.pix.hex"))
    result = model.tile_intermediates(tiles[0], norm_const)
    for octave in (0, 3):
        first = model.APRON >> octave
        last = (model.APRON + model.NEW_COLUMNS) >> octave
        stored = result[f"E{octave}"][:, first:last]
        assert stored.max() == largest and (stored == largest).sum() > 0
        quotient = result[f"N{octave}"][:, first:last][stored == largest]
        assert (quotient == (0 if norm_const == 65535 else 255 * 256 // largest)).all()
    if norm_const == 65535:
        assert norm_const + largest >= 1 << 16 and sum(model.read_hex(model.CASES_DIR / f"{case}.blk.hex")) == 0


def test_norm_const_cases_move_offsets_for_every_bit():
    # The top bench writes each case's constant; between them, every bit of NORM_CONST lost, or
    # stuck at 1, must move at least four offsets of some case's first tile.
    names = ["noise", "sparse"] + [case for case in CASES if case.startswith("norm_c")]
    moved = np.zeros((16, 2), dtype=int)
    for case in names:
        norm_const = int(model.read_info(model.CASES_DIR / f"{case}.info")["norm_const"])
        tile = model.frame_tiles(model.read_pixels(model.CASES_DIR / f"{case}.pix.hex"))[0][0]
        offsets = model.qp_offsets(model.tile_block_energies(tile, norm_const))
        for bit in range(16):
            changed = model.qp_offsets(model.tile_block_energies(tile, norm_const ^ (1 << bit)))
            count = sum(a != b for a, b in zip(offsets, changed))
            stuck = 1 - (norm_const >> bit & 1)
            moved[bit, stuck] = max(moved[bit, stuck], count)
    assert moved.min() >= 4, f"offsets moved per bit (lost, stuck at 1): {moved.tolist()}"


# Pooling

@pytest.mark.parametrize("rows", [32, 48])
def test_block_energy_bounds(rows):
    for tile, norm_const in ((random_tile(41, rows), 64), (sparse_tile(42), 0)):
        result = model.tile_intermediates(tile, norm_const)
        blocks = result["blocks"]
        assert blocks.shape == (tile.shape[0] // 8, 32)
        assert blocks.min() >= 0 and blocks.max() <= 16320
        assert blocks.sum() == result["T"].sum()
        assert blocks[1, 2] == result["T"][8:16, 16:24].sum()


def test_block_energy_reaches_its_maximum():
    # A 2x2 patch of 32 leaves a lone G3 sample, so with C = 0 its whole block has T = 255.
    tile = np.zeros((32, COLUMNS), dtype=np.int64)
    tile[8:10, 64:66] = 32
    result = model.tile_intermediates(tile, 0)
    assert np.count_nonzero(result["G3"]) == 1
    assert result["blocks"][1, 6] == 16320


# QP mapping

def test_qp_index_examples():
    examples = {0: 0, 1: 1, 2: 5, 3: 7, 4: 9, 5: 10, 6: 11, 7: 12, 8: 13, 12: 15, 16320: 56, 16383: 56}
    for energy, index in examples.items():
        assert model.qp_index(energy) == index, energy


def test_qp_index_monotonic_and_bounded():
    indices = [model.qp_index(energy) for energy in range(1 << 14)]
    assert all(later >= earlier for earlier, later in zip(indices, indices[1:]))
    assert max(indices) == 56
    assert set(indices) == set(range(57)) - {2, 3, 4, 6, 8}
    with pytest.raises(ValueError):
        model.qp_index(1 << 14)


def test_qp_tables():
    table = model.reset_qp_table()
    assert len(table) == 64
    assert table[0] == -8 and table[3] == -8 and table[4] == -7 and table[56] == 6 and table[63] == 7
    assert model.offset_field(-8) == 0x38 and model.offset_field(7) == 0x07
    assert [model.signed_offset(model.offset_field(offset)) for offset in range(-32, 32)] == list(range(-32, 32))

    programmed = model.program_qp_table([(56, 0x1F), (0, 0x20), (9, 0xFFFFFFC1)])
    assert programmed[56] == 31 and programmed[0] == -32 and programmed[9] == 1
    assert programmed[1:9] == table[1:9]
    assert model.qp_offsets([0, 4, 16320], programmed) == [-32, 1, 31]
    assert model.qp_offsets([0, 4, 16320]) == [-8, -6, 6]


# Framing

def test_legal_tile_has_no_error():
    tile = random_tile(51, 40)
    tiles, errors, pending = model.frame_tiles(stream(tile))
    assert errors == 0 and pending == 0
    assert len(tiles) == 1 and (tiles[0] == tile).all()


def test_early_eot_pads_to_32_rows():
    tile = random_tile(52)
    pixels = stream(tile, eot_at=5 * COLUMNS + 99)[: 5 * COLUMNS + 100]
    tiles, errors, pending = model.frame_tiles(pixels)
    assert errors == 1 and pending == 0
    assert tiles[0].shape == (32, COLUMNS)
    assert (tiles[0].flatten()[: len(pixels)] == tile.flatten()[: len(pixels)]).all()
    assert (tiles[0].flatten()[len(pixels):] == 0).all()


@pytest.mark.parametrize("rows, legal", [(8, 32), (33, 40), (36, 40), (41, 48)])
def test_eot_at_row_end_pads_to_legal_rows(rows, legal):
    pixels = stream(random_tile(53, 48)[:rows])
    tiles, errors, _ = model.frame_tiles(pixels)
    assert errors == 1
    assert tiles[0].shape == (legal, COLUMNS)


def test_stray_pixels_counted_and_dropped():
    tile = random_tile(54)
    pixels = [(5, 0, 0), (6, 0, 1), (7, 0, 0)] + stream(tile) + [(8, 0, 0)] * 4
    tiles, errors, pending = model.frame_tiles(pixels)
    assert errors == 7 and pending == 0
    assert len(tiles) == 1 and (tiles[0] == tile).all()


def test_sot_inside_tile_starts_next_tile():
    first = random_tile(55, 40)
    second = random_tile(56)
    cut = 33 * COLUMNS + 17
    pixels = stream(first)[:cut] + stream(second)
    tiles, errors, pending = model.frame_tiles(pixels)
    assert errors == 1 and pending == 0
    assert tiles[0].shape == (40, COLUMNS)
    assert (tiles[0].flatten()[:cut] == first.flatten()[:cut]).all()
    assert (tiles[0].flatten()[cut:] == 0).all()
    assert (tiles[1] == second).all()


def test_missing_eot_at_legal_end():
    first = random_tile(57)
    pixels = stream(first, eot_at=-1) + stream(random_tile(58))
    tiles, errors, _ = model.frame_tiles(pixels)
    assert errors == 1
    assert [tile.shape[0] for tile in tiles] == [32, 32]
    assert (tiles[0] == first).all()


def test_sot_with_eot():
    tiles, errors, _ = model.frame_tiles([(700, 1, 1)])
    assert errors == 1
    assert tiles[0].shape == (32, COLUMNS) and tiles[0][0, 0] == 700 and tiles[0].sum() == 700

    pixels = stream(random_tile(59))[:101]
    pixels[100] = (pixels[100][0], 1, 1)
    tiles, errors, pending = model.frame_tiles(pixels)
    assert errors == 1 and len(tiles) == 1 and pending == 0
    assert (tiles[0].flatten()[101:] == 0).all()

    pixels = stream(random_tile(60))
    pixels[-1] = (pixels[-1][0], 1, 1)
    tiles, errors, _ = model.frame_tiles(pixels)
    assert errors == 1 and tiles[0].shape == (32, COLUMNS)


def test_open_tile_gives_no_blocks():
    pixels = stream(random_tile(61), eot_at=-1)[:1000]
    blocks, errors = model.partition_stream(pixels)
    assert blocks == [] and errors == 0
    assert model.frame_tiles(pixels)[2] == 1000


def test_stream_concatenates_tiles():
    first, second = random_tile(62), random_tile(63, 40)
    blocks, errors = model.partition_stream(stream(first) + stream(second), 64)
    assert errors == 0
    assert blocks == model.tile_block_energies(first, 64) + model.tile_block_energies(second, 64)
    assert len(blocks) == 32 * 4 + 32 * 5


def test_block_starts_mark_each_tile():
    first, second = random_tile(64), random_tile(65, 40)
    pixels = stream(first) + stream(second)
    tiles, _, _ = model.frame_tiles(pixels)
    flags = model.block_starts(tiles)
    blocks, _ = model.partition_stream(pixels)
    assert len(flags) == len(blocks)
    assert [index for index, flag in enumerate(flags) if flag] == [0, 32 * 4]


def test_block_starts_of_padded_tiles():
    # a short tile is padded to 32 rows and still gives one start
    pixels = stream(random_tile(66))[:1000] + stream(random_tile(67))
    tiles, errors, _ = model.frame_tiles(pixels)
    assert errors == 1
    assert [index for index, flag in enumerate(model.block_starts(tiles)) if flag] == [0, 128]


# Generated cases

def test_cases_present():
    for name in ("noise", "flat", "edge", "min", "tall", "b2b", "frame_err", "norm_c1", "norm_c4000",
                 "row_clamp", "mirror3", "energy_max_c0", "energy_max_c65535"):
        assert name in CASES


@pytest.mark.parametrize("case", CASES)
def test_case_files_match_model(case):
    info = model.read_info(model.CASES_DIR / f"{case}.info")
    for suffix in (".pix.hex", ".blk.hex", ".qp.hex"):
        first_line = (model.CASES_DIR / f"{case}{suffix}").read_text().splitlines()[0]
        assert first_line.startswith("//") and ("model/gen_cases.py" in first_line
                                                or "model/gen_top_cases.py" in first_line)

    pixels = model.read_pixels(model.CASES_DIR / f"{case}.pix.hex")
    assert len(pixels) == int(info["pixels"])
    assert int(info["energy_win"]) == model.ENERGY_WIN

    blocks, errors = model.partition_stream(pixels, int(info["norm_const"]))
    assert blocks == model.read_hex(model.CASES_DIR / f"{case}.blk.hex")
    assert errors == int(info["frame_errors"])
    assert len(blocks) == int(info["blocks"])

    # the benches take blk_sot from the tile rows
    tiles, _, _ = model.frame_tiles(pixels)
    assert [tile.shape[0] for tile in tiles] == [int(rows) for rows in info["rows"].split()]
    assert sum(model.block_starts(tiles)) == int(info["tiles"])
    offsets = [model.signed_offset(field) for field in model.read_hex(model.CASES_DIR / f"{case}.qp.hex")]
    assert offsets == model.qp_offsets(blocks)
