import numpy as np
import pytest

from fpe_model import content
from fpe_model.packets import (
    TRAILER_CYCLES_MASK,
    beats_to_samples,
    config_packet,
    decode_config,
    frame_packet,
    header,
    sample_beats,
)
from fpe_model.stream import StreamModel

WIDTH = 16


@pytest.fixture(scope="module")
def setup():
    configs = list(content.configurations().values())
    re, im = content.amplitude_image()
    return configs, re, im


def test_config_round_trip(setup):
    configs, _, _ = setup
    for config in configs:
        assert decode_config(config_packet(config)[1:]) == config


def test_sample_round_trip():
    rng = np.random.default_rng(3)
    re = rng.integers(-32768, 32768, (128, 128))
    im = rng.integers(-32768, 32768, (128, 128))
    beats = sample_beats(re, im)
    assert beats[0] & 0xFFFFFFFF == ((int(re[0, 0]) & 0xFFFF) << 16) | (int(im[0, 0]) & 0xFFFF)
    assert (beats[0] >> 96) & 0xFFFF == int(im[0, 3]) & 0xFFFF
    back_re, back_im = beats_to_samples(beats)
    assert np.array_equal(back_re, re) and np.array_equal(back_im, im)


def test_frame_output(setup):
    configs, re, im = setup
    model = StreamModel(WIDTH).feed(config_packet(configs[0]) + frame_packet(0x1234, re, im, 0))
    assert model.errors == 0 and len(model.outputs) == 1
    beats = model.outputs[0].beats()
    assert len(beats) == 4098
    first = beats[0][0]
    assert first >> 120 == 0x81 and (first >> 96) & 0xFFFF == 4097 and (first >> 80) & 0xFFFF == 0x1234
    assert first & 0xFFFF == configs[0].slm_pitch and (first >> 16) & 0xFFFF == configs[0].eyebox_pitch
    assert (first >> 64) & 0xFF == model.outputs[0].result.exponent & 0xFF
    value, mask = beats[-1]
    assert value & 3 == 1 and mask == TRAILER_CYCLES_MASK


def test_unknown_packets_are_skipped(setup):
    configs, re, im = setup
    junk = [
        header(0x55, 3), 1, 2, 3,
        header(0x02, 8), *range(8),
        header(0x01, 4095), *([0] * 4095),
        0,
        header(0x81, 1), header(0x01, 4096),
    ]
    model = StreamModel(WIDTH).feed(config_packet(configs[0]) + junk + frame_packet(7, re, im, 0))
    assert model.errors == 5
    assert [out.frame_number for out in model.outputs] == [7]
    assert model.staging == configs[0]


def test_core_reset_drops_rest_of_packet(setup):
    configs, re, im = setup
    model = StreamModel(WIDTH).feed(config_packet(configs[0]))
    second = config_packet(configs[1])
    model.feed(second[:4])
    model.reset_core()
    model.feed(second[4:])
    assert model.staging == configs[0] and model.errors == 0 and not model.in_packet
    frame = frame_packet(3, re, im, 0)
    model.feed(frame[:1001])
    model.reset_core()
    model.feed(frame[1001:])
    assert model.outputs == [] and not model.in_packet


def test_stream_reset_restarts_at_a_header(setup):
    configs, re, im = setup
    model = StreamModel(WIDTH).feed(config_packet(configs[0]))
    frame = frame_packet(3, re, im, 0)
    model.feed(frame[:501])
    model.reset_stream()
    model.feed([0] * 10)
    assert model.errors == 10 and not model.in_packet
    model.feed(frame)
    assert len(model.outputs) == 1
