import numpy as np
import pytest

from fpe_model import content
from fpe_model.engine import (
    NO_BOUND,
    SUM_MARGIN,
    clog2,
    drain_shift,
    mag_est,
    pre_multiply,
    run_frame,
    store_shift,
)
from fpe_model.chirp import phasor_table
from fpe_model.fft import fft128
from fpe_model.reference import reference, snr_db


def test_clog2():
    assert [clog2(v) for v in (0, 1, 2, 3, 4, 5, 2048, 2049)] == [0, 0, 1, 2, 2, 3, 11, 12]


@pytest.mark.parametrize("width", [14, 15, 16, 17, 18])
def test_store_shift_range(width):
    assert store_shift(0, width) == 0
    assert store_shift(NO_BOUND, width) == width - 9


def test_drain_shift():
    peaks = (0, 1, 2, 3, 16383, 16384, 32767, 32768, 49152)
    assert [drain_shift(v) for v in peaks] == [14, 14, 13, 13, 1, 0, 0, -1, -1]


def test_mag_est_never_below_magnitude():
    values = np.concatenate([np.arange(-32768, -32700), np.arange(-300, 300), np.arange(32700, 32768)])
    re, im = np.meshgrid(values, values)
    estimate = mag_est(re, im)
    magnitude = np.hypot(re, im)
    assert np.all(estimate >= magnitude)
    assert np.all(estimate <= 1.118034 * magnitude + 1)
    assert mag_est(-32768, -32768) == 49152


def coherent_lines():
    """Lines whose line sum is reached by one FFT output."""
    full = np.full(128, 32767)
    zero = np.zeros(128, dtype=np.int64)
    yield full, zero
    yield full, full
    yield -full, full
    n = np.arange(128)
    tone = np.exp(2j * np.pi * 5 * n / 128)
    yield np.round(32767 * tone.real).astype(np.int64), np.round(32767 * tone.imag).astype(np.int64)
    line = zero.copy()
    line[40] = -32768
    yield line, line


@pytest.mark.parametrize("width", [14, 15, 16, 17, 18])
def test_store_never_overflows(width):
    c, s = phasor_table(content.configurations()["near"].input_chirp)
    for x_re, x_im in coherent_lines():
        line_sum = int(mag_est(x_re, x_im).sum())
        shift = store_shift(line_sum, width)
        for phasor in ((np.full(128, 32767), np.zeros(128, dtype=np.int64)), (c[7], s[7])):
            f_re, f_im = pre_multiply(x_re, x_im, phasor[0], phasor[1], width)
            out_re, out_im = fft128(f_re, f_im, width)
            peak = np.abs(out_re + 1j * out_im).max()
            assert peak <= 2.0 ** (width - 17) * (line_sum + SUM_MARGIN)
            assert peak <= 2.0 ** (shift + 15)


@pytest.mark.parametrize("width", [16, 17])
def test_corner_frames_store_without_clamping(width):
    rng = np.random.default_rng(9)
    for config in content.configurations().values():
        for re, im in (content.corner_random(rng), content.corner_constant(), content.vertical_line()):
            result = run_frame(re, im, config, width, content.row_bound(re, im))
            assert sum(result.clamps) == 0


def test_row_bound_flag():
    config = content.configurations()["near"]
    re, im = content.amplitude_image()
    bound = content.row_bound(re, im)
    assert not run_frame(re, im, config, 16, bound).bound_exceeded
    assert not run_frame(re, im, config, 16, 0).bound_exceeded
    low = run_frame(re, im, config, 16, bound - 1)
    assert low.bound_exceeded
    assert low.line_sums[0] == bound - 1
    assert run_frame(re, im, config, 16, 0).line_sums[0] == NO_BOUND


@pytest.mark.parametrize("width", [14, 16, 18])
def test_exponent_matches_reference(width):
    rng = np.random.default_rng(4)
    config = content.configurations()["far"]
    re, im = content.random_phase_image(rng)
    result = run_frame(re, im, config, width, content.row_bound(re, im))
    expected = reference(re + 1j * im, config)
    assert snr_db(result, expected) > 45
    assert result.exponent == sum(result.store_shifts) - 4 * (width - 17) - result.drain_shift


def test_weak_input_chirp_misses_60_db_with_any_store_shifts():
    from snr_range import best_in_hindsight

    config = content.configuration((0.0, 0.0), (-0.5, -0.5), (0.3, 0.3), (0.0, 0.0), 1)
    for re, im in (content.amplitude_image(), content.plane_wave(3.3, -7.6)):
        assert best_in_hindsight(re, im, config) < 60.0


def test_hindsight_search_reaches_the_store_rule():
    from snr_range import best_in_hindsight

    config = content.configurations()["near"]
    re, im = content.amplitude_image()
    rule = snr_db(run_frame(re, im, config, 18, content.row_bound(re, im)), reference(re + 1j * im, config))
    assert best_in_hindsight(re, im, config) >= rule
