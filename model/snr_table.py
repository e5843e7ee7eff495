#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model import content  # noqa: E402
from fpe_model.engine import run_frame  # noqa: E402
from fpe_model.reference import reference, snr_db  # noqa: E402

WIDTHS = (14, 15, 16, 17, 18)


def input_classes(config):
    rng = np.random.default_rng(7)
    return {
        "random-phase image": [content.random_phase_image(rng) for _ in range(2)],
        "amplitude image": [content.amplitude_image()],
        "plane wave": [content.plane_wave(3.3, -7.6), content.plane_wave(-20.5, 11.25)],
        "focusing hologram": [
            content.focusing_hologram(config, 37, 90),
            content.focusing_hologram(config, 64, 64),
        ],
        "focusing hologram, phase only": [
            content.focusing_hologram(config, 37, 90, phase_only=True),
            content.focusing_hologram(config, 64, 64, phase_only=True),
        ],
        "full-scale corners": [
            content.corner_random(rng),
            content.corner_random(rng),
            content.corner_constant(1, 1),
            content.corner_constant(1, -1),
            content.corner_constant(-1, -1),
        ],
        "full-scale vertical line": [
            content.vertical_line(40, 32767, 32767),
            content.vertical_line(100, -32767, 32767),
        ],
    }


def worst_snr():
    table = {}
    for config in content.configurations().values():
        for name, fields in input_classes(config).items():
            for re, im in fields:
                expected = reference(re + 1j * im, config)
                for width in WIDTHS:
                    figure = snr_db(run_frame(re, im, config, width, content.row_bound(re, im)), expected)
                    row = table.setdefault(name, {})
                    row[width] = min(row.get(width, np.inf), figure)
    return table


WEAK_RATES = (0.0, 0.1, 0.2, 0.3)


def weak_input_snr(width=18):
    """Lowest SNR of each class under the near set with its input chirp weakened to each rate."""
    table = {}
    for rate in WEAK_RATES:
        config = content.configuration((rate, rate), (-0.5, -0.5), (0.3, 0.3), (0.0, 0.0), 1)
        for name, fields in input_classes(config).items():
            for re, im in fields:
                figure = snr_db(run_frame(re, im, config, width, content.row_bound(re, im)),
                                reference(re + 1j * im, config))
                row = table.setdefault(name, {})
                row[rate] = min(row.get(rate, np.inf), figure)
    return table


def print_table(table, columns, heading):
    first = max(len(name) for name in table)
    rule = "=" * first + "".join("  " + "=" * 6 for _ in columns)
    print(rule)
    print("Input".ljust(first) + "".join(heading(column)[:8].rjust(8) for column in columns))
    print(rule)
    for name, row in table.items():
        print(name.ljust(first) + "".join(f"{row[column]:8.1f}" for column in columns))
    print(rule)


def spot_energy():
    """Share of the reference output energy in the brightest sample, per configuration."""
    for name, config in content.configurations().items():
        shares = []
        for phase_only in (False, True):
            re, im = content.focusing_hologram(config, 37, 90, phase_only=phase_only)
            energy = np.abs(reference(re + 1j * im, config)) ** 2
            shares.append(energy.max() / energy.sum())
        print(f"{name:12s} spot share {shares[0]:.3f}, phase only {shares[1]:.3f}")


def main():
    if "--focus" in sys.argv[1:]:
        spot_energy()
        return
    print_table(worst_snr(), WIDTHS, lambda width: f"  W = {width}")
    print()
    print("W = 18, near set with the input chirp's line and sample rates weakened to r")
    print_table(weak_input_snr(), WEAK_RATES, lambda rate: f"r = {rate:.1f}")


if __name__ == "__main__":
    main()
