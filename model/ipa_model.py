"""Bit-exact reference model of Carambola-IPA."""

from typing import NamedTuple

import numpy as np

ROWS = 66
COLUMNS = 66
SAMPLES_PER_BEAT = 12
BEATS_PER_TILE = 363
TILE_SAMPLES = ROWS * COLUMNS
BLOCKS = 8

K = np.array([1, 3, 5, 7, 10, 14, 18, 22, 26, 30, 34, 38, 43, 49, 55, 61], dtype=np.int64)
MODES = np.arange(2, 67)
RECORDS_PER_TILE = 85


class Beat(NamedTuple):
    tuser: int
    tlast: int
    tdata: int


class Tile(NamedTuple):
    number: int
    first_beat: int
    beats: int
    samples: np.ndarray
    faulty: bool
    E: int


# Bank map

def bank_map(mode):
    if mode == 66:
        return 7, 2, 0
    q = (mode - 2) >> 3
    r = (mode - 2) & 7
    return (q + r) & 7, q >> 2, q & 3


def mode_at(bank, word, counter):
    if word == 2:
        return 66
    q = 4 * word + counter
    return 2 + 8 * q + ((bank - q) % 8)


# Beats

def pack_beat(samples, tuser=0, tlast=0):
    tdata = 0
    for i, sample in enumerate(samples):
        if not 0 <= sample <= 1023:
            raise ValueError(f"sample {sample} is not a 10-bit value")
        tdata |= int(sample) << (10 * i)
    return Beat(tuser, tlast, tdata)


def unpack_beat(beat):
    return [(beat.tdata >> (10 * i)) & 0x3FF for i in range(SAMPLES_PER_BEAT)]


def tile_beats(samples):
    flat = np.asarray(samples).reshape(-1)
    beats = []
    for n in range(BEATS_PER_TILE):
        chunk = flat[SAMPLES_PER_BEAT * n:SAMPLES_PER_BEAT * (n + 1)]
        beats.append(pack_beat(chunk, tuser=int(n == 0), tlast=int(n == BEATS_PER_TILE - 1)))
    return beats


def beat_word(beat):
    return (beat.tuser << 129) | (beat.tlast << 128) | beat.tdata


def word_beat(word):
    return Beat((word >> 129) & 1, (word >> 128) & 1, word & ((1 << 128) - 1))


# Framing

def error_block_row(beats, long_tile):
    ri = ROWS - 1 if long_tile else (SAMPLES_PER_BEAT * beats) // COLUMNS
    o_err = max(0, ri - 2)
    return o_err // 8


def close_tile(number, first_beat, received, faulty, long_tile):
    flat = np.zeros(TILE_SAMPLES, dtype=np.int64)
    for n, beat in enumerate(received):
        flat[SAMPLES_PER_BEAT * n:SAMPLES_PER_BEAT * (n + 1)] = unpack_beat(beat)
    E = error_block_row(len(received), long_tile) if faulty else BLOCKS
    return Tile(number & 0xFF, first_beat, len(received), flat.reshape(ROWS, COLUMNS), faulty, E)


def frame(beats):
    """Split a beat stream into tiles by the tuser and tlast rules."""
    tiles = []
    received = None
    first_beat = 0

    for index, beat in enumerate(beats):
        if beat.tuser:
            if received is not None:
                tiles.append(close_tile(len(tiles), first_beat, received, True, False))
            received = []
            first_beat = index

        # Beats between tiles, excess beats of a long tile included, are dropped.
        if received is None:
            continue

        received.append(beat)
        if beat.tlast:
            faulty = len(received) < BEATS_PER_TILE
            tiles.append(close_tile(len(tiles), first_beat, received, faulty, False))
            received = None
        elif len(received) == BEATS_PER_TILE:
            tiles.append(close_tile(len(tiles), first_beat, received, True, True))
            received = None

    if received is not None:
        raise ValueError("beat stream ends inside a tile")
    return tiles


# Sobel

def sobel(samples):
    P = np.asarray(samples, dtype=np.int64)
    left = P[0:64, 0:64] + 2 * P[1:65, 0:64] + P[2:66, 0:64]
    right = P[0:64, 2:66] + 2 * P[1:65, 2:66] + P[2:66, 2:66]
    top = P[0:64, 0:64] + 2 * P[0:64, 1:65] + P[0:64, 2:66]
    bottom = P[2:66, 0:64] + 2 * P[2:66, 1:65] + P[2:66, 2:66]
    return right - left, bottom - top


# Binning

def binning(gx, gy):
    """Mode and weight of every gradient; mode 0 where the weight is 0."""
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    ax = np.abs(gx)
    ay = np.abs(gy)
    weight = (ax + ay) >> 5

    family_h = ay >= ax
    mn = np.where(family_h, ax, ay)
    mx = np.where(family_h, ay, ax)
    idx = (64 * mn[..., None] > K * mx[..., None]).sum(axis=-1)
    same = ((gx > 0) & (gy > 0)) | ((gx < 0) & (gy < 0))

    mode_h = np.where(same, 18 - idx, 18 + idx)
    mode_v = np.where(same, 50 + idx, 50 - idx)
    mode = np.where(family_h, mode_h, mode_v)
    return np.where(weight > 0, mode, 0), weight


# Histograms and merge

def block_histograms(mode, weight):
    """Counts by [block row][block column][mode], modes 2..66 used."""
    histogram = np.zeros((BLOCKS, BLOCKS, 67), dtype=np.int64)
    o, u = np.indices(mode.shape)
    np.add.at(histogram, (o // 8, u // 8, mode), weight)
    histogram[:, :, 0] = 0
    return histogram


def sum_children(histogram):
    return (histogram[0::2, 0::2] + histogram[0::2, 1::2]
            + histogram[1::2, 0::2] + histogram[1::2, 1::2])


def merge(h8):
    h16 = sum_children(h8)
    h32 = sum_children(h16) >> 2
    h64 = sum_children(h32) >> 2
    return h16, h32, h64


# Selection

def top3(counts):
    """Three (mode, count) pairs, heaviest first, ties to the lower mode."""
    counts = np.asarray(counts)[2:67]
    order = np.lexsort((MODES, -counts))[:3]
    return [(int(MODES[i]), int(counts[i])) for i in order]


# Records

def pack_record(tile_number, level, column, row, top, error):
    (m0, w0), (m1, w1), (m2, w2) = top
    record = tile_number & 0xFF
    record |= level << 8
    record |= column << 10
    record |= row << 13
    record |= m0 << 16
    record |= m1 << 23
    record |= m2 << 30
    record |= w0 << 37
    record |= w1 << 53
    record |= w2 << 69
    record |= int(error) << 85
    return record


def unpack_record(record):
    return {
        "tile": record & 0xFF,
        "level": (record >> 8) & 3,
        "column": (record >> 10) & 7,
        "row": (record >> 13) & 7,
        "modes": [(record >> 16) & 0x7F, (record >> 23) & 0x7F, (record >> 30) & 0x7F],
        "weights": [(record >> 37) & 0xFFFF, (record >> 53) & 0xFFFF, (record >> 69) & 0xFFFF],
        "error": (record >> 85) & 1,
        "zero": record >> 86,
    }


def record_order():
    """(k, level, column, row) of the 85 records of a tile, in emission order."""
    order = []
    for k in range(BLOCKS):
        order += [(k, 0, c, k) for c in range(8)]
        if k % 2 == 1:
            order += [(k, 1, c, (k - 1) // 2) for c in range(4)]
        if k in (3, 7):
            order += [(k, 2, c, (k - 3) // 4) for c in range(2)]
        if k == 7:
            order += [(k, 3, 0, 0)]
    return order


def tile_histograms(samples):
    gx, gy = sobel(samples)
    mode, weight = binning(gx, gy)
    h8 = block_histograms(mode, weight)
    return (h8,) + merge(h8)


def tile_records(samples, tile_number=0, E=BLOCKS):
    levels = tile_histograms(samples)
    records = []
    for k, level, column, row in record_order():
        top = top3(levels[level][row, column])
        records.append(pack_record(tile_number, level, column, row, top, k >= E))
    return records


def run(beats):
    """Records of a beat stream sent from a core reset with enable set."""
    tiles = frame(beats)
    records = []
    for tile in tiles:
        records += tile_records(tile.samples, tile.number, tile.E)
    return tiles, records
