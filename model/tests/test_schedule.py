import numpy as np
import pytest

from fpe_model.rtl_params import read_package
from fpe_model.schedule import QUEUE_SIZE, ScheduleError, drain_queue, simulate

GAP = read_package()["PASS_GAP"]
TWO_CYCLE_DRAIN_WAITS = [0] + [2] * 127


def low_bits_bank(row, column):
    return (row ^ column) & 15


@pytest.mark.parametrize("latency", [150, 151, 162, 170, 180, 190])
@pytest.mark.parametrize("offset", [0, 3, 129, 384])
def test_queue_bound_without_line_waits(latency, offset):
    result = simulate(latency, GAP, offset)
    assert result.max_queue <= 2
    assert result.max_held <= 3


@pytest.mark.parametrize("seed", [1, 2])
def test_queue_bound_with_random_line_waits(seed):
    rng = np.random.default_rng(seed)
    waits = [[int(w) for w in rng.choice([0, 0, 1, 2, 5, 30], 128)] for _ in range(3)]
    result = simulate(int(rng.integers(150, 191)), GAP, int(rng.integers(0, 300)), *waits)
    assert result.max_queue <= 3


def test_two_cycle_drain_waits_keep_the_queue_short():
    result = simulate(162, GAP, 46, None, TWO_CYCLE_DRAIN_WAITS)
    assert result.max_queue <= 2
    assert result.max_held <= 3
    reduced = drain_queue(162, 46, TWO_CYCLE_DRAIN_WAITS)
    assert reduced == (result.max_queue, result.max_held, result.max_wait)


@pytest.mark.parametrize("wait", [1, 2, 3, 10, 40])
@pytest.mark.parametrize("latency", [150, 162, 190])
def test_drain_waits_over_offsets(latency, wait):
    offsets = list(range(0, 256, 2)) + [384, 1000]
    worst = max(drain_queue(latency, offset, [wait] * 128)[0] for offset in offsets)
    assert worst <= 3


def test_low_bits_map_fills_the_queue():
    # the same case with bank = a[3:0] ^ b[3:0] keeps the regression case above meaningful
    result = simulate(162, GAP, 46, None, TWO_CYCLE_DRAIN_WAITS, bank_of=low_bits_bank)
    assert result.max_queue == QUEUE_SIZE - 1
    assert result.max_held == QUEUE_SIZE


def test_short_latency_overwrites_unread_samples():
    # a pass writes its own lines in place, so results must trail the whole line
    with pytest.raises(ScheduleError, match="found tag"):
        simulate(40, GAP)


def test_full_queue_is_reported():
    with pytest.raises(ScheduleError, match="overflow"):
        simulate(162, GAP, queue_size=1)
