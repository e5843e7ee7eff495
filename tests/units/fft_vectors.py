#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fpe_model.chirp import cordic  # noqa: E402
from fpe_model.engine import BYPASS, pre_multiply  # noqa: E402
from fpe_model.fft import POINTS, fft128  # noqa: E402
from fpe_model.rtl_params import fft_width  # noqa: E402

# case codes, named the same way in fft128_tb.sv
RANDOM, CHIRPED, IMPULSE, TONE, DC, CORNER = range(6)


def sample_line(rng, width, low=-32768, high=32767):
    re = rng.integers(low, high + 1, POINTS)
    im = rng.integers(low, high + 1, POINTS)
    return re, im


def bypass_line(re, im, width):
    return pre_multiply(re, im, *BYPASS, width)


def chirped_line(rng, width):
    re, im = sample_line(rng, width)
    c, s = cordic(rng.integers(0, 1 << 40, POINTS))
    return pre_multiply(re, im, c, s, width)


def impulse_line(width, position, value):
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[position], im[position] = value
    return bypass_line(re, im, width)


def tone_line(width, frequency, amplitude=32767):
    n = np.arange(POINTS)
    phase = 2 * np.pi * frequency * n / POINTS
    re = np.round(amplitude * np.cos(phase)).astype(np.int64)
    im = np.round(amplitude * np.sin(phase)).astype(np.int64)
    return bypass_line(re, im, width)


def corner_line(rng, width):
    # stored components at both ends of the 16-bit range, -32768 included
    values = np.array([-32768, -32767, 32767])
    return bypass_line(rng.choice(values, POINTS), rng.choice(values, POINTS), width)


def lines(rng, width):
    # pass A, back to back
    yield RANDOM, bypass_line(*sample_line(rng, width), width)
    yield CHIRPED, chirped_line(rng, width)
    yield CHIRPED, chirped_line(rng, width)
    yield IMPULSE, impulse_line(width, 0, (32767, 0))
    yield IMPULSE, impulse_line(width, 77, (-32768, -32768))
    yield TONE, tone_line(width, 1)
    yield TONE, tone_line(width, 37)
    yield DC, bypass_line(np.full(POINTS, -32768), np.full(POINTS, -32768), width)
    # pass B, gaps between lines
    yield CORNER, corner_line(rng, width)
    yield CORNER, corner_line(rng, width)
    yield TONE, tone_line(width, 64)
    yield RANDOM, bypass_line(*sample_line(rng, width, -40, 40), width)
    yield IMPULSE, impulse_line(width, 127, (-32768, 32767))
    # pass C, cut by a reset during a stall after its last line
    yield CHIRPED, chirped_line(rng, width)
    yield CORNER, corner_line(rng, width)
    yield TONE, tone_line(width, 100)
    # pass D, after the reset
    yield RANDOM, bypass_line(*sample_line(rng, width), width)
    yield CHIRPED, chirped_line(rng, width)
    yield TONE, tone_line(width, 5.5)
    yield CORNER, corner_line(rng, width)
    yield DC, bypass_line(np.full(POINTS, 32767), np.full(POINTS, -32767), width)


# first line of each pass, and the last line of the pass that a reset cuts
PASS_STARTS = (0, 8, 13, 16)
CUT_LINE = 15


def hex_word(values, bits):
    return [f"{int(v) & ((1 << bits) - 1):0{(bits + 3) // 4}x}" for v in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "fpe_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    width = fft_width(args.package)
    rng = np.random.default_rng(args.seed)
    cases = list(lines(rng, width))

    text = [f"W {width} {len(cases)}"]
    for index, (case, (re, im)) in enumerate(cases):
        # the model raises on any input or stage outside its width
        out_re, out_im = fft128(re, im, width, natural=False)
        gap = 0 if index < PASS_STARTS[1] or index >= PASS_STARTS[3] else int(rng.integers(1, 41))
        text.append(f"L {case} {gap} {int(index in PASS_STARTS)} {int(index == CUT_LINE)}")
        text += [f"{a} {b}" for a, b in zip(hex_word(re, width), hex_word(im, width))]
        text += [f"{a} {b}" for a, b in zip(hex_word(out_re[0], width + 7), hex_word(out_im[0], width + 7))]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text) + "\n")
    print(f"fft vectors: {len(cases)} lines at FFT_WIDTH {width} in {args.output}")


if __name__ == "__main__":
    main()
