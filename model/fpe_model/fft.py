import math

import numpy as np

POINTS = 128
TWIDDLE_SHIFT = 15


def bitrev7(p):
    return int(f"{p:07b}"[::-1], 2)


BITREV = np.array([bitrev7(p) for p in range(POINTS)])


def twiddle(m, size):
    c = math.floor(32768 * math.cos(2 * math.pi * m / size) + 0.5)
    d = math.floor(-32768 * math.sin(2 * math.pi * m / size) + 0.5)
    return c, d


def twiddle_block(size):
    """Twiddles of a block after its stage pair, indexed [h, g, n]."""
    quarter = size // 4
    table = np.zeros((2, 2, 2, quarter), dtype=np.int64)
    for h in range(2):
        for g in range(2):
            for n in range(quarter):
                table[:, h, g, n] = twiddle(n * (h + 2 * g), size)
    return table[0], table[1]


TWIDDLES = {128 >> (2 * q): twiddle_block(128 >> (2 * q)) for q in range(3)}


def fit(value, bits, where, on_overflow):
    low = -(1 << (bits - 1))
    if on_overflow == "wrap":
        return ((value - low) & ((1 << bits) - 1)) + low
    if value.size and (value.min() < low or value.max() >= -low):
        raise ArithmeticError(f"fft overflow at {where} ({bits} bits)")
    return value


def fft128(re, im, width, on_overflow="raise", natural=True):
    """Unscaled radix-2^2 DIF FFT of each line (last axis), bit-exact to fft128.

    Returns W+7 bit results in natural frequency order, or in output position order
    when natural is False.
    """
    re = np.array(re, dtype=np.int64).reshape(-1, POINTS)
    im = np.array(im, dtype=np.int64).reshape(-1, POINTS)
    lines = re.shape[0]
    bits = width
    re = fit(re, bits, "input", on_overflow)
    im = fit(im, bits, "input", on_overflow)

    for q in range(3):
        size = POINTS >> (2 * q)
        quarter = size // 4
        shape = (lines, POINTS // size, 2, 2, quarter)
        re = re.reshape(shape)
        im = im.reshape(shape)

        # bf2i across halves
        re = np.stack([re[:, :, 0] + re[:, :, 1], re[:, :, 0] - re[:, :, 1]], axis=2)
        im = np.stack([im[:, :, 0] + im[:, :, 1], im[:, :, 0] - im[:, :, 1]], axis=2)
        bits += 1
        re = fit(re, bits, f"stage {2 * q + 1}", on_overflow)
        im = fit(im, bits, f"stage {2 * q + 1}", on_overflow)

        # bf2ii across quarters, lower half times -j
        b_re = re[:, :, :, 1].copy()
        b_im = im[:, :, :, 1].copy()
        b_re[:, :, 1], b_im[:, :, 1] = im[:, :, 1, 1], -re[:, :, 1, 1]
        re = np.stack([re[:, :, :, 0] + b_re, re[:, :, :, 0] - b_re], axis=3)
        im = np.stack([im[:, :, :, 0] + b_im, im[:, :, :, 0] - b_im], axis=3)
        bits += 1
        re = fit(re, bits, f"stage {2 * q + 2}", on_overflow)
        im = fit(im, bits, f"stage {2 * q + 2}", on_overflow)

        # twiddle
        c, d = TWIDDLES[size]
        half = 1 << (TWIDDLE_SHIFT - 1)
        re, im = (re * c - im * d + half) >> TWIDDLE_SHIFT, (re * d + im * c + half) >> TWIDDLE_SHIFT
        re = fit(re, bits, f"twiddle {q + 1}", on_overflow)
        im = fit(im, bits, f"twiddle {q + 1}", on_overflow)

    # last radix-2 stage
    re = re.reshape(lines, POINTS // 2, 2)
    im = im.reshape(lines, POINTS // 2, 2)
    re = np.stack([re[:, :, 0] + re[:, :, 1], re[:, :, 0] - re[:, :, 1]], axis=2).reshape(lines, POINTS)
    im = np.stack([im[:, :, 0] + im[:, :, 1], im[:, :, 0] - im[:, :, 1]], axis=2).reshape(lines, POINTS)
    bits += 1
    re = fit(re, bits, "stage 7", on_overflow)
    im = fit(im, bits, "stage 7", on_overflow)

    if not natural:
        return re, im
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, BITREV] = re
    out_im[:, BITREV] = im
    return out_re, out_im
