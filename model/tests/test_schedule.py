import numpy as np
import pytest

from fpe_model.rtl_params import read_package
from fpe_model.schedule import QUEUE_SIZE, ScheduleError, drain_queue, simulate

GAP = read_package()["PASS_GAP"]
TWO_CYCLE_DRAIN_WAITS = [0] + [2] * 127


@pytest.mark.parametrize("latency", [150, 151, 162, 170, 180, 190])
@pytest.mark.parametrize("offset", [0, 3, 129, 384])
def test_queue_bound_without_line_waits(latency, offset):
    result = simulate(latency, GAP, offset)
    assert result.max_queue <= 3
    assert result.max_held <= 4


@pytest.mark.parametrize("seed", [1, 2])
def test_queue_bound_with_random_line_waits(seed):
    rng = np.random.default_rng(seed)
    waits = [[int(w) for w in rng.choice([0, 0, 1, 2, 5, 30], 128)] for _ in range(3)]
    result = simulate(int(rng.integers(150, 191)), GAP, int(rng.integers(0, 300)), *waits)
    assert result.max_queue <= 4


def test_two_cycle_drain_waits_nearly_fill_the_queue():
    # every drain line shifts the drain reads by two cycles against the pair groups
    result = simulate(150, GAP, 58, None, TWO_CYCLE_DRAIN_WAITS)
    assert result.max_queue == 7 < QUEUE_SIZE
    assert drain_queue(150, 58, TWO_CYCLE_DRAIN_WAITS) == (result.max_queue, result.max_wait)


def test_short_latency_overwrites_unread_samples():
    # a pass writes its own lines in place, so results must trail the whole line
    with pytest.raises(ScheduleError, match="found tag"):
        simulate(40, GAP)


def test_full_queue_is_reported():
    with pytest.raises(ScheduleError, match="overflow"):
        simulate(162, GAP, queue_size=1)
