import numpy as np

from .chirp import PHASE_BITS, phase_table


def chirp_field(chirp, by_column=False):
    """exp(j*2*pi*phase/2^40) on the raster, lines being columns when by_column is set."""
    phase = phase_table(chirp).astype(np.float64) / 2.0 ** PHASE_BITS
    field = np.exp(2j * np.pi * phase)
    return field.T if by_column else field


def reference(x, config):
    c1 = chirp_field(config.input_chirp)
    c2 = chirp_field(config.middle_chirp, by_column=True)
    c3 = chirp_field(config.output_chirp)
    return c3 * np.fft.fft2(c2 * np.fft.fft2(c1 * np.asarray(x, dtype=np.complex128)))


def snr_db(result, expected):
    error = result.output * 2.0 ** result.exponent - expected
    return 10 * np.log10(np.sum(np.abs(expected) ** 2) / np.sum(np.abs(error) ** 2))
