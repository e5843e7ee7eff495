#!/usr/bin/env python3
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model import content  # noqa: E402
from fpe_model.chirp import phasor_table  # noqa: E402
from fpe_model.engine import (BYPASS, LINE, SAMPLE_MAX, drain_shift, mag_est, pre_multiply,  # noqa: E402
                              run_frame, store)
from fpe_model.fft import fft128  # noqa: E402
from fpe_model.reference import reference, snr_db  # noqa: E402

WIDTH = 18
GOAL_DB = 60.0


def required_inputs(config, rng):
    """One frame of each required class, with random placement where the class allows it."""
    row, column = rng.integers(0, LINE, size=2)
    return {
        "random-phase image": content.random_phase_image(rng),
        "amplitude image": content.amplitude_image(),
        "amplitude image, second picture": content.amplitude_image(content.second_picture()),
        "plane wave": content.plane_wave(*rng.uniform(-60, 60, size=2)),
        "focusing hologram": content.focusing_hologram(config, row, column),
        "full-scale corners": content.corner_random(rng),
    }


def random_set(rng, input_rates):
    middle = tuple(rng.uniform(-1, 1, size=2))
    output = tuple(rng.uniform(-1, 1, size=2))
    tilt = tuple(rng.uniform(-0.1, 0.1, size=2))
    return content.configuration(input_rates, middle, output, tilt, int(rng.integers(1 << 30)))


def sweep_point(task):
    """Worst SNR over the required classes for one random chirp set."""
    seed, line_rate, sample_rate = task
    rng = np.random.default_rng(seed)
    config = random_set(rng, (line_rate, sample_rate))
    worst, worst_class = np.inf, None
    for name, (re, im) in required_inputs(config, rng).items():
        figure = snr_db(run_frame(re, im, config, WIDTH, content.row_bound(re, im)), reference(re + 1j * im, config))
        if figure < worst:
            worst, worst_class = figure, name
    return line_rate, sample_rate, worst, worst_class


def hindsight_frame(re, im, config, width, choose):
    """The bit-true frame with each pass's store shift picked by choose(pass, FFT outputs)."""
    phasors = [phasor_table(chirp) for chirp in config.chirps]
    shifts = []
    for index in range(4):
        by_column = index in (1, 2)
        lines_re, lines_im = (re.T, im.T) if by_column else (re, im)
        phasor = {0: phasors[0], 2: phasors[1]}.get(index)
        c, s = phasor if phasor is not None else BYPASS
        out_re, out_im = fft128(*pre_multiply(lines_re, lines_im, c, s, width), width, "ignore")
        shift = choose(index, out_re, out_im)
        shifts.append(shift)
        lines_re, lines_im, _ = store(out_re, out_im, shift)
        re, im = (lines_re.T, lines_im.T) if by_column else (lines_re, lines_im)
    dn = drain_shift(int(mag_est(re, im).max()))
    c, s = phasors[2]
    half = 1 << (14 - dn)
    out_re = np.clip((re * c - im * s + half) >> (15 - dn), -SAMPLE_MAX, SAMPLE_MAX)
    out_im = np.clip((re * s + im * c + half) >> (15 - dn), -SAMPLE_MAX, SAMPLE_MAX)
    exponent = sum(shifts) - 4 * (width - 17) - dn
    return (out_re + 1j * out_im) * 2.0 ** exponent, shifts


def smallest_shift(out_re, out_im):
    """Smallest store shift at which no component clamps."""
    largest = max(int(np.abs(out_re).max()), int(np.abs(out_im).max()))
    shift = 0
    while (largest + ((1 << shift) >> 1)) >> shift > SAMPLE_MAX:
        shift += 1
    return shift


def best_in_hindsight(re, im, config, width=WIDTH):
    """Best SNR over every store shift within one step of the smallest unclamped one, pass by pass.

    The shifts of later passes are searched for each choice of the earlier ones, and clamping is
    allowed, so this bounds from above what any rule with one exponent a pass can reach.
    """
    expected = reference(re + 1j * im, config)
    best = -np.inf
    for offsets in np.ndindex(3, 3, 3, 3):
        def choose(index, out_re, out_im):
            return max(0, smallest_shift(out_re, out_im) + offsets[index] - 1)
        output, _ = hindsight_frame(re, im, config, width, choose)
        error = np.sum(np.abs(output - expected) ** 2)
        best = max(best, 10 * np.log10(np.sum(np.abs(expected) ** 2) / error))
    return best


def weak_input_table():
    """The near set with its input chirp weakened: store rule and best exponents in hindsight."""
    rows = []
    for rate in (0.0, 0.05, 0.1, 0.15, 0.2, 0.3):
        config = content.configuration((rate, rate), (-0.5, -0.5), (0.3, 0.3), (0.0, 0.0), 1)
        for name, (re, im) in (("amplitude image", content.amplitude_image()),
                               ("plane wave (3.3, -7.6)", content.plane_wave(3.3, -7.6)),
                               ("plane wave (-20.5, 11.25)", content.plane_wave(-20.5, 11.25))):
            rule = snr_db(run_frame(re, im, config, WIDTH, content.row_bound(re, im)), reference(re + 1j * im, config))
            rows.append((rate, name, rule, best_in_hindsight(re, im, config)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", type=int, default=1)
    parser.add_argument("--sets", type=int, default=40, help="random chirp sets at each input rate pair")
    parser.add_argument("--hindsight", action="store_true")
    args = parser.parse_args()

    if args.hindsight:
        print("rate  input                        rule   best in hindsight")
        for rate, name, rule, best in weak_input_table():
            print(f"{rate:4.2f}  {name:27s} {rule:6.1f}  {best:6.1f}")
        return

    magnitudes = np.round(np.arange(0.0, 1.0001, 0.05), 2)
    tasks = []
    for line in magnitudes:
        for sample in magnitudes:
            for index in range(args.sets):
                seed = int(1000 * line) * 100_000 + int(1000 * sample) * 100 + index
                signs = np.random.default_rng(seed).choice((-1, 1), size=2)
                tasks.append((seed, float(signs[0] * line), float(signs[1] * sample)))
    with ProcessPoolExecutor(args.j) as pool:
        results = list(pool.map(sweep_point, tasks, chunksize=8))

    # worst figure at each pair of input rate magnitudes
    worst = {}
    for line_rate, sample_rate, figure, name in results:
        key = (abs(line_rate), abs(sample_rate))
        if figure < worst.get(key, (np.inf,))[0]:
            worst[key] = (figure, name, line_rate, sample_rate)
    print("worst SNR (dB) over the required classes, by input line rate (rows) and sample rate (columns)")
    print("      " + "".join(f"{sample:6.2f}" for sample in magnitudes))
    for line in magnitudes:
        print(f"{line:6.2f}" + "".join(f"{worst[(line, sample)][0]:6.1f}" for sample in magnitudes))

    # by the weaker input rate
    print("weaker input rate   sets  holding 60 dB  worst (dB)  worst class")
    for low, high in ((0.0, 0.1), (0.1, 0.3), (0.3, 0.6), (0.6, 1.01)):
        band = [result for result in results if low <= min(abs(result[0]), abs(result[1])) < high]
        holding = sum(result[2] >= GOAL_DB for result in band)
        worst_band = min(band, key=lambda result: result[2])
        print(f"{low:4.1f} to {min(high, 1.0):3.1f}      {len(band):6d}  {100.0 * holding / len(band):12.1f}%  "
              f"{worst_band[2]:10.1f}  {worst_band[3]}")

    worst_all = min(results, key=lambda result: result[2])
    print(f"worst of all: {worst_all[2]:.1f} dB, {worst_all[3]}, input rates {worst_all[0]:.2f}, {worst_all[1]:.2f}")
    print(f"{len(results)} sets of {len(required_inputs(content.configurations()['near'], np.random.default_rng(0)))} frames each")


if __name__ == "__main__":
    main()
