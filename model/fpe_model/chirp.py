import math
from dataclasses import dataclass

import numpy as np

PHASE_BITS = 40
PHASE_MASK = (1 << PHASE_BITS) - 1
CORDIC_STEPS = 16
PHASOR_MAX = 32767

CORDIC_ANGLES = [math.floor(math.atan(2.0**-i) * 2**20 / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod((1 + 2.0 ** (-2 * i)) ** -0.5 for i in range(CORDIC_STEPS))
CORDIC_X0 = int(math.floor(2 ** 17 * CORDIC_GAIN + 0.5))


@dataclass(frozen=True)
class Chirp:
    phase_seed: int = 0
    line_incr: int = 0
    line_rate: int = 0
    sample_incr: int = 0
    sample_rate: int = 0

    def fields(self):
        return (self.phase_seed, self.line_incr, self.line_rate, self.sample_incr, self.sample_rate)


def quadratic_chirp(line_rate, sample_rate, line_tilt=0.0, sample_tilt=0.0, offset=0.0, center=64):
    """Chirp of phase line_rate*(l-center)^2 + sample_rate*(j-center)^2 + tilts, in turns."""
    def units(turns):
        return int(round(turns * 2 ** PHASE_BITS)) & PHASE_MASK

    return Chirp(
        phase_seed=units(offset + (line_rate + sample_rate) * center * center),
        line_incr=units(line_rate * (1 - 2 * center) + line_tilt),
        line_rate=units(2 * line_rate),
        sample_incr=units(sample_rate * (1 - 2 * center) + sample_tilt),
        sample_rate=units(2 * sample_rate),
    )


def accumulate(seed, incr, rate, count):
    n = np.arange(count, dtype=np.int64)
    return (seed + n * incr + rate * (n * (n - 1) // 2)) & PHASE_MASK


def phase_table(chirp, lines=128, samples=128):
    """Accumulator phase of every (line, sample), exactly as the 40-bit accumulators run."""
    line_phase = accumulate(chirp.phase_seed, chirp.line_incr, chirp.line_rate, lines)
    sample_phase = accumulate(0, chirp.sample_incr, chirp.sample_rate, samples)
    return (line_phase[:, None] + sample_phase[None, :]) & PHASE_MASK


def cordic(phase):
    phase = np.asarray(phase, dtype=np.int64)
    top = phase >> 20
    quadrant = top >> 18
    z = top & 0x3FFFF
    x = np.full(phase.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(phase.shape, dtype=np.int64)

    for i, angle in enumerate(CORDIC_ANGLES):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = np.where(up, x - y_shift, x + y_shift), np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - angle, z + angle)

    if np.abs(x).max(initial=0) >= 1 << 19 or np.abs(y).max(initial=0) >= 1 << 19:
        raise ArithmeticError("cordic register overflow")
    if np.abs(z).max(initial=0) >= 1 << 20:
        raise ArithmeticError("cordic angle overflow")

    c0 = np.clip((x + 2) >> 2, -PHASOR_MAX, PHASOR_MAX)
    s0 = np.clip((y + 2) >> 2, -PHASOR_MAX, PHASOR_MAX)

    # quadrant rotation
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
    return c, s


def phasor_table(chirp, lines=128, samples=128):
    return cordic(phase_table(chirp, lines, samples))
