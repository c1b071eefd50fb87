"""Synthetic picture content shared by the reference model and the testbench.

Every sample and vector record is an integer function of channel, slot and
position.  tb/picture_content_pkg.sv holds the same function and must be kept
identical to this file.  Slot s of a channel is slot s - 1 moved by
(MOTION_X, MOTION_Y) luma samples, so the recorded vectors point at good
matches in the reference picture.
"""

import numpy as np

MASK = 0xFFFFFFFF

# per-channel motion in luma samples, even so that chroma moves by whole samples
MOTION_X = (4, -6, 0, -40, 2, 10, 8, -2)
MOTION_Y = (2, 4, 0, 0, -2, -4, 0, 2)

# recorded vectors in quarter samples
RECORD_MVX = (16, -24, 0, -161, 8, 40, 32, -8)
RECORD_MVY = (8, 16, 0, 0, -8, -16, 0, 8)
JITTER = (1, 1, 1, 0, 1, 1, 1, 1)

# from macroblock column SPLIT_COLUMN on, records carry SPLIT_MVX instead
SPLIT_COLUMN = (64, 64, 64, 6, 64, 64, 64, 64)
SPLIT_MVX = (0, 0, 0, 152, 0, 0, 0, 0)

# from macroblock row SPLIT_ROW on, records carry SPLIT_MVY, negated on odd rows
SPLIT_ROW = (64, 64, 64, 3, 64, 64, 64, 64)
SPLIT_MVY = (0, 0, 0, 160, 0, 0, 0, 0)

# from macroblock row DECOY_ROW on, records are inter with DECOY_MVX and no jitter, except word 1 (top right)
# from two rows further on, which keeps RECORD_MVX
DECOY_ROW = (64, 64, 64, 64, 64, 64, 64, 8)
DECOY_MVX = (0, 0, 0, 0, 0, 0, 0, -136)

# one record in INTRA_MODULUS is intra, 0 for none
INTRA_MODULUS = (13, 13, 13, 0, 13, 13, 2, 13)

# slots from SCENE_CUT on show another scene
SCENE_CUT = (16, 16, 16, 16, 16, 2, 16, 16)


def mix(a, b, seed):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    h = (a * 0x9E3779B1 + b * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK
    h ^= h >> 12
    return h


def triangle(t):
    t = t & 511
    return np.where(t < 256, t, 511 - t)


def texture(u, v, seed):
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    coarse = triangle(3 * u + v + 37 * seed) >> 1
    fine = triangle(u - 2 * v + 91 * seed) >> 2
    noise = mix(u >> 1, v >> 1, seed) & 7
    return coarse + fine + noise


def scene_seed(channel, slot):
    return channel * 4 + 1 + (2 if slot >= SCENE_CUT[channel] else 0)


def luma_plane(channel, slot, width, height):
    """Luma samples of a picture of width x height macroblocks, [y, x]."""
    y, x = np.mgrid[0:16 * height, 0:16 * width]
    u = x + slot * MOTION_X[channel]
    v = y + slot * MOTION_Y[channel]
    return texture(u, v, scene_seed(channel, slot)).astype(np.uint8)


def chroma_plane(channel, slot, width, height, plane):
    """Cb (plane 0) or Cr (plane 1) samples, [cy, cx]."""
    y, x = np.mgrid[0:8 * height, 0:8 * width]
    u = x + slot * (MOTION_X[channel] // 2)
    v = y + slot * (MOTION_Y[channel] // 2)
    seed = scene_seed(channel, slot) + 100 * (plane + 1)
    return texture(u, v, seed).astype(np.uint8)


def record_word(channel, slot, mbx, mby, word):
    position = mbx + 64 * mby
    record_hash = int(mix(position, slot + 16 * channel, 77))
    word_hash = int(mix(position, 4 * slot + word + 64 * channel, 99))
    if mby >= DECOY_ROW[channel]:
        mvx = RECORD_MVX[channel] if word == 1 and mby >= DECOY_ROW[channel] + 2 else DECOY_MVX[channel]
        return (1 << 31) | ((RECORD_MVY[channel] & 0x7FFF) << 15) | (mvx & 0x7FFF)
    modulus = INTRA_MODULUS[channel]
    if modulus and record_hash % modulus == 0:
        return word_hash & 0x3FFFFFFF
    mvx = SPLIT_MVX[channel] if mbx >= SPLIT_COLUMN[channel] else RECORD_MVX[channel]
    mvy = RECORD_MVY[channel]
    if mby >= SPLIT_ROW[channel]:
        mvy = -SPLIT_MVY[channel] if mby & 1 else SPLIT_MVY[channel]
    if JITTER[channel]:
        mvx += word_hash % 5 - 2
        mvy += (word_hash >> 8) % 5 - 2
    inter = word == 0 or ((word_hash >> 16) & 7) != 0
    return (int(inter) << 31) | ((mvy & 0x7FFF) << 15) | (mvx & 0x7FFF)


def record_plane(channel, slot, width, height):
    """Vector records in raster order, [mb, word]."""
    records = np.zeros((width * height, 4), dtype=np.uint32)
    for mby in range(height):
        for mbx in range(width):
            for word in range(4):
                records[mby * width + mbx, word] = record_word(channel, slot, mbx, mby, word)
    return records
