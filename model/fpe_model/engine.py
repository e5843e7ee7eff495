from dataclasses import dataclass, field

import numpy as np

from .chirp import Chirp, phasor_table
from .fft import fft128

SAMPLE_MAX = 32767
MAG_EST_MAX = 49152
LINE = 128
NO_BOUND = LINE * MAG_EST_MAX
SUM_MARGIN = 2048
BYPASS = (32768, 0)


@dataclass(frozen=True)
class Config:
    input_chirp: Chirp = Chirp()
    middle_chirp: Chirp = Chirp()
    output_chirp: Chirp = Chirp()
    slm_pitch: int = 0
    eyebox_pitch: int = 0

    @property
    def chirps(self):
        return (self.input_chirp, self.middle_chirp, self.output_chirp)


@dataclass
class FrameResult:
    out_re: np.ndarray
    out_im: np.ndarray
    exponent: int
    store_shifts: list
    drain_shift: int
    bound_exceeded: bool
    line_sums: list
    peak: int
    stored: list = field(default_factory=list)
    clamps: list = field(default_factory=list)

    @property
    def output(self):
        return self.out_re + 1j * self.out_im


def mag_est(re, im):
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) + 1) // 2


def clog2(value):
    return int(value - 1).bit_length() if value > 1 else 0


def store_shift(line_sum, width):
    return max(0, clog2(line_sum + SUM_MARGIN) + width - 32)


def drain_shift(peak):
    if peak > SAMPLE_MAX:
        return -1
    shift = 14
    while peak << shift > SAMPLE_MAX:
        shift -= 1
    return shift


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def pre_multiply(x_re, x_im, c, s, width):
    shift = 32 - width
    half = 1 << (shift - 1)
    re = (x_re * c - x_im * s + half) >> shift
    im = (x_re * s + x_im * c + half) >> shift
    return re, im


def store(re, im, shift):
    re = round_shift(re, shift)
    im = round_shift(im, shift)
    clamps = int(np.count_nonzero(np.abs(re) > SAMPLE_MAX) + np.count_nonzero(np.abs(im) > SAMPLE_MAX))
    return np.clip(re, -SAMPLE_MAX, SAMPLE_MAX), np.clip(im, -SAMPLE_MAX, SAMPLE_MAX), clamps


def line_pass(re, im, phasor, width, shift, on_overflow):
    """One pass over the lines held in the rows of re and im."""
    c, s = phasor if phasor is not None else BYPASS
    f_re, f_im = pre_multiply(re, im, c, s, width)
    f_re, f_im = fft128(f_re, f_im, width, on_overflow)
    return store(f_re, f_im, shift)


def run_frame(x_re, x_im, config, width, row_bound=0, on_overflow="raise"):
    """Bit-true frame: four passes and the drain, with rows of x as the raster rows."""
    x_re = np.asarray(x_re, dtype=np.int64).reshape(LINE, LINE)
    x_im = np.asarray(x_im, dtype=np.int64).reshape(LINE, LINE)
    input_phasor = phasor_table(config.input_chirp)
    middle_phasor = phasor_table(config.middle_chirp)
    output_phasor = phasor_table(config.output_chirp)
    shifts = []
    sums = []
    clamps = []
    stored = []

    # pass 1 rows
    row_sums = mag_est(x_re, x_im).sum(axis=1)
    exceeded = bool(row_bound != 0 and row_sums.max() > row_bound)
    sums.append(row_bound if row_bound else NO_BOUND)
    shifts.append(store_shift(sums[-1], width))
    re, im, n = line_pass(x_re, x_im, input_phasor, width, shifts[-1], on_overflow)
    clamps.append(n)
    stored.append((re, im))

    # pass 2 columns
    sums.append(int(mag_est(re, im).sum(axis=0).max()))
    shifts.append(store_shift(sums[-1], width))
    re, im, n = line_pass(re.T, im.T, None, width, shifts[-1], on_overflow)
    re, im = re.T, im.T
    clamps.append(n)
    stored.append((re, im))

    # pass 3 columns, middle chirp by column line
    sums.append(int(mag_est(re, im).sum(axis=0).max()))
    shifts.append(store_shift(sums[-1], width))
    re, im, n = line_pass(re.T, im.T, middle_phasor, width, shifts[-1], on_overflow)
    re, im = re.T, im.T
    clamps.append(n)
    stored.append((re, im))

    # pass 4 rows
    sums.append(int(mag_est(re, im).sum(axis=1).max()))
    shifts.append(store_shift(sums[-1], width))
    re, im, n = line_pass(re, im, None, width, shifts[-1], on_overflow)
    clamps.append(n)
    stored.append((re, im))

    # drain
    peak = int(mag_est(re, im).max())
    dn = drain_shift(peak)
    c, s = output_phasor
    half = 1 << (14 - dn)
    out_re = np.clip((re * c - im * s + half) >> (15 - dn), -SAMPLE_MAX, SAMPLE_MAX)
    out_im = np.clip((re * s + im * c + half) >> (15 - dn), -SAMPLE_MAX, SAMPLE_MAX)

    exponent = sum(shifts) - 4 * (width - 17) - dn
    return FrameResult(out_re, out_im, exponent, shifts, dn, exceeded, sums, peak, stored, clamps)
