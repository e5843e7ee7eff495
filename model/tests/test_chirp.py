import numpy as np
import pytest

from fpe_model.chirp import CORDIC_ANGLES, CORDIC_X0, PHASE_MASK, Chirp, cordic, phase_table


def stepped_phases(chirp, lines, samples):
    line_phase, line_incr = chirp.phase_seed, chirp.line_incr
    table = []
    for _ in range(lines):
        phase, incr = line_phase, chirp.sample_incr
        line_phase = (line_phase + line_incr) & PHASE_MASK
        line_incr = (line_incr + chirp.line_rate) & PHASE_MASK
        row = []
        for _ in range(samples):
            row.append(phase)
            phase = (phase + incr) & PHASE_MASK
            incr = (incr + chirp.sample_rate) & PHASE_MASK
        table.append(row)
    return np.array(table, dtype=np.int64)


def test_constants():
    assert CORDIC_ANGLES[0] == 131072
    assert CORDIC_X0 == 79594


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_accumulators_match_stepping(seed):
    rng = np.random.default_rng(seed)
    chirp = Chirp(*[int(v) for v in rng.integers(0, 1 << 40, 5)])
    assert np.array_equal(phase_table(chirp), stepped_phases(chirp, 128, 128))


def test_cordic_error_bound():
    phase = (np.arange(1 << 20, dtype=np.int64) << 20) | (1 << 19)
    c, s = cordic(phase)
    error = np.angle((c + 1j * s) * np.exp(-2j * np.pi * phase / 2.0**40))
    magnitude = np.abs(c + 1j * s)
    assert np.abs(error).max() < 1.3e-4
    assert magnitude.min() > 32760
    assert magnitude.max() < 32772
    assert np.abs(c).max() <= 32767 and np.abs(s).max() <= 32767


def test_cordic_quadrants():
    quarter = 1 << 38
    c, s = cordic(np.array([0, quarter, 2 * quarter, 3 * quarter]))
    assert list(zip(c.tolist(), s.tolist())) == [(32767, 0), (0, 32767), (-32767, 0), (0, -32767)]
