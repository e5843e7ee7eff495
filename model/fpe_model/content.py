import numpy as np

from .chirp import PHASE_MASK, Chirp, quadratic_chirp
from .engine import LINE, SAMPLE_MAX, Config, mag_est

NYQUIST_RATE = 1 / 256


def quantize(field):
    re = np.clip(np.round(field.real), -SAMPLE_MAX, SAMPLE_MAX).astype(np.int64)
    im = np.clip(np.round(field.imag), -SAMPLE_MAX, SAMPLE_MAX).astype(np.int64)
    return re, im


def row_bound(re, im):
    return int(mag_est(re, im).sum(axis=1).max())


def picture():
    """Synthetic amplitude picture in 0..1: disc, ring, bars, ramp and a letter-like block."""
    y, x = np.mgrid[0:LINE, 0:LINE].astype(np.float64)
    image = np.zeros((LINE, LINE))
    image[(x - 40) ** 2 + (y - 44) ** 2 < 18 ** 2] = 1.0
    ring = np.hypot(x - 88, y - 40)
    image[(ring > 12) & (ring < 20)] = 0.8
    for k in range(6):
        image[76:116, 12 + 8 * k:16 + 8 * k] = 0.3 + 0.12 * k
    image[80:112, 70:118] = np.maximum(image[80:112, 70:118], (x[80:112, 70:118] - 70) / 48)
    image[90:100, 84:104] = 0.0
    return image


def second_picture():
    """Amplitude picture in 0..1 with a large bright area: disc, ring, bars and ramp."""
    y, x = np.mgrid[0:LINE, 0:LINE].astype(np.float64)
    image = np.zeros((LINE, LINE))
    radius = np.hypot(x - 70, y - 60)
    image[radius < 25] = 1.0
    image[(radius >= 35) & (radius <= 42)] = 0.8
    image[91:110, (np.arange(LINE) // 8) % 2 == 0] = 0.6
    image[0:20] = np.maximum(image[0:20], x[0:20] / 127)
    return image


def random_phase_image(rng):
    return quantize(SAMPLE_MAX * picture() * np.exp(2j * np.pi * rng.random((LINE, LINE))))


def amplitude_image(image=None):
    return quantize(SAMPLE_MAX * (picture() if image is None else image) + 0j)


def plane_wave(row_freq=3.3, column_freq=-7.6):
    y, x = np.mgrid[0:LINE, 0:LINE]
    return quantize(SAMPLE_MAX * np.exp(2j * np.pi * (row_freq * y + column_freq * x) / LINE))


def focusing_hologram(config, row=37, column=90, phase_only=False):
    """Field that the configured propagation focuses to one output sample.

    Its phase is the quadratic phase of a lens. The amplitude follows the discrete chirp
    transform unless phase_only is set.
    """
    from .reference import chirp_field

    point = np.zeros((LINE, LINE), dtype=np.complex128)
    point[row, column] = 1.0
    back = np.conj(chirp_field(config.output_chirp)) * point
    back = np.conj(chirp_field(config.middle_chirp, by_column=True)) * np.fft.ifft2(back)
    back = np.conj(chirp_field(config.input_chirp)) * np.fft.ifft2(back)
    if phase_only:
        return quantize(SAMPLE_MAX * np.exp(1j * np.angle(back)))
    return quantize(SAMPLE_MAX * back / np.abs(back).max())


def corner_random(rng):
    signs = rng.integers(0, 2, size=(2, LINE, LINE)) * 2 - 1
    return SAMPLE_MAX * signs[0], SAMPLE_MAX * signs[1]


def corner_constant(re_sign=1, im_sign=1):
    full = np.full((LINE, LINE), SAMPLE_MAX, dtype=np.int64)
    return re_sign * full, im_sign * full


def vertical_line(column=40, re_value=SAMPLE_MAX, im_value=SAMPLE_MAX):
    re = np.zeros((LINE, LINE), dtype=np.int64)
    im = np.zeros((LINE, LINE), dtype=np.int64)
    re[:, column] = re_value
    im[:, column] = im_value
    return re, im


def dither(chirp, rng):
    """Fill the low bits of every field, which the rates above leave at zero."""
    fields = [(value + int(rng.integers(1, 1 << 12))) & PHASE_MASK for value in chirp.fields()]
    return Chirp(*fields)


def configuration(input_rates, middle_rates, output_rates, tilt=(0.0, 0.0), seed=0, slm_pitch=0,
                  eyebox_pitch=0):
    """Chirp set from rates in units of the sampling limit of a 128-sample line (1/256 turn)."""
    rng = np.random.default_rng(seed)
    chirps = []
    for index, (line_rate, sample_rate) in enumerate((input_rates, middle_rates, output_rates)):
        line_tilt, sample_tilt = tilt if index == 0 else (0.0, 0.0)
        rates = (line_rate * NYQUIST_RATE, sample_rate * NYQUIST_RATE)
        chirp = quadratic_chirp(*rates, line_tilt, sample_tilt, rng.random())
        chirps.append(dither(chirp, rng))
    return Config(*chirps, slm_pitch=slm_pitch, eyebox_pitch=eyebox_pitch)


def configurations():
    return {
        "near": configuration((0.8, 0.8), (-0.5, -0.5), (0.3, 0.3), (0.0, 0.0), 1, 0x0123, 0x0456),
        "far": configuration((-0.6, -0.6), (0.9, 0.9), (-0.45, -0.45), (0.05, -0.08), 2, 0x2A00, 0x1F40),
        "anisotropic": configuration((0.95, 0.6), (0.5, -0.7), (0.45, -0.2), (-0.1, 0.03), 3, 0x7FFF, 0x3C5A),
    }
