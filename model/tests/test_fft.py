import numpy as np
import pytest

from fpe_model.fft import TWIDDLES, bitrev7, fft128, twiddle


def random_lines(rng, width, lines=64):
    # magnitude within 0.7 of full scale, as the chirp multiplier delivers
    limit = int(0.7 * 2 ** (width - 1))
    return rng.integers(-limit, limit + 1, (lines, 128)), rng.integers(-limit, limit + 1, (lines, 128))


@pytest.mark.parametrize("width", [14, 16, 18])
def test_matches_numpy(width):
    rng = np.random.default_rng(width)
    re, im = random_lines(rng, width)
    out_re, out_im = fft128(re, im, width)
    exact = np.fft.fft(re + 1j * im, axis=1)
    error = out_re + 1j * out_im - exact
    assert 10 * np.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2)) > 85
    # rounding of three twiddle stages plus twiddle quantisation
    bound = 40 + 1e-4 * np.abs(re + 1j * im).sum(axis=1, keepdims=True)
    assert np.all(np.abs(error) < bound)


def test_output_positions_are_bit_reversed():
    re = np.zeros(128, dtype=np.int64)
    re[3] = 1000
    natural_re, _ = fft128(re, np.zeros(128, dtype=np.int64), 16)
    position_re, _ = fft128(re, np.zeros(128, dtype=np.int64), 16, natural=False)
    for p in range(128):
        assert position_re[0, p] == natural_re[0, bitrev7(p)]


def test_constant_input_is_exact():
    re = np.full(128, 1000, dtype=np.int64)
    out_re, out_im = fft128(re, -re, 16)
    assert out_re[0, 0] == 128000 and out_im[0, 0] == -128000
    assert not out_re[0, 1:].any() and not out_im[0, 1:].any()


def test_full_scale_worst_case_fits():
    width = 16
    limit = int(0.7071 * 2 ** (width - 1))
    n = np.arange(128)
    for k in (0, 1, 37, 64):
        phase = np.exp(2j * np.pi * k * n / 128)
        fft128(np.round(limit * phase.real), np.round(limit * phase.imag), width)


def test_overflow_is_caught():
    re = np.full(128, 1 << 15, dtype=np.int64)
    with pytest.raises(ArithmeticError):
        fft128(re, re, 16)


def test_twiddles_clear_of_rounding_ties():
    for size in TWIDDLES:
        for m in range(size):
            for value in (32768 * np.cos(2 * np.pi * m / size), -32768 * np.sin(2 * np.pi * m / size)):
                assert abs(value - np.floor(value) - 0.5) > 1e-6
    assert twiddle(0, 128) == (32768, 0)
    assert twiddle(32, 128) == (0, -32768)
