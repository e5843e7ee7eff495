import numpy as np

from .chirp import Chirp, PHASE_MASK
from .engine import Config, LINE

TYPE_FRAME = 0x01
TYPE_CONFIG = 0x02
TYPE_OUTPUT = 0x81
FRAME_BEATS = 4096
CONFIG_BEATS = 7
OUTPUT_BEATS = FRAME_BEATS + 1
BEAT_MASK = (1 << 128) - 1
SAMPLES_PER_BEAT = 4

STATUS_COMPLETE = 0b01
STATUS_ABORTED = 0b10
TRAILER_CYCLES_MASK = BEAT_MASK ^ (((1 << 64) - 1) << 48)


def header(kind, length, frame_number=0, low=0):
    return (kind << 120) | ((length & 0xFFFF) << 96) | ((frame_number & 0xFFFF) << 80) | low


def header_fields(beat):
    return (beat >> 120) & 0xFF, (beat >> 96) & 0xFFFF


def frame_header(frame_number, row_bound):
    return header(TYPE_FRAME, FRAME_BEATS, frame_number, row_bound & 0x7FFFFF)


def sample_beats(re, im):
    """Raster beats of a frame, four samples a beat with sample 0 in the low word."""
    re = np.asarray(re, dtype=np.int64).reshape(-1, SAMPLES_PER_BEAT)
    im = np.asarray(im, dtype=np.int64).reshape(-1, SAMPLES_PER_BEAT)
    words = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
    beats = []
    for w in words.tolist():
        beats.append(w[0] | (w[1] << 32) | (w[2] << 64) | (w[3] << 96))
    return beats


def beats_to_samples(beats):
    shifts = [32 * s for s in range(SAMPLES_PER_BEAT)]
    words = np.array([[(b >> shift) & 0xFFFFFFFF for shift in shifts] for b in beats], dtype=np.int64)
    re = ((words >> 16) ^ 0x8000) - 0x8000
    im = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    return re.reshape(LINE, LINE), im.reshape(LINE, LINE)


def frame_packet(frame_number, re, im, row_bound):
    return [frame_header(frame_number, row_bound)] + sample_beats(re, im)


def config_packet(config):
    payload = []
    for chirp in config.chirps:
        phase_seed, line_incr, line_rate, sample_incr, sample_rate = [v & PHASE_MASK for v in chirp.fields()]
        payload.append(phase_seed | (line_incr << 40) | (line_rate << 80))
        payload.append(sample_incr | (sample_rate << 40))
    payload.append((config.slm_pitch & 0xFFFF) | ((config.eyebox_pitch & 0xFFFF) << 16))
    return [header(TYPE_CONFIG, CONFIG_BEATS)] + payload


def decode_config(payload):
    chirps = []
    for c in range(3):
        first, second = payload[2 * c], payload[2 * c + 1]
        chirps.append(
            Chirp(
                phase_seed=first & PHASE_MASK,
                line_incr=(first >> 40) & PHASE_MASK,
                line_rate=(first >> 80) & PHASE_MASK,
                sample_incr=second & PHASE_MASK,
                sample_rate=(second >> 40) & PHASE_MASK,
            )
        )
    pitch = payload[6]
    return Config(*chirps, slm_pitch=pitch & 0xFFFF, eyebox_pitch=(pitch >> 16) & 0xFFFF)


def output_header(frame_number, exponent, config):
    low = ((exponent & 0xFF) << 64) | ((config.eyebox_pitch & 0xFFFF) << 16) | (config.slm_pitch & 0xFFFF)
    return header(TYPE_OUTPUT, OUTPUT_BEATS, frame_number, low)


def trailer(result):
    value = STATUS_COMPLETE | (int(result.bound_exceeded) << 2)
    for p, shift in enumerate(result.store_shifts):
        value |= (shift & 0xF) << (8 + 4 * p)
    value |= (result.drain_shift & 0x1F) << 24
    return value


def aborted_trailer():
    return STATUS_ABORTED
