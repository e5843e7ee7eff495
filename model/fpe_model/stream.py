from dataclasses import dataclass

from .engine import run_frame
from .packets import (
    BEAT_MASK,
    CONFIG_BEATS,
    FRAME_BEATS,
    TRAILER_CYCLES_MASK,
    TYPE_CONFIG,
    TYPE_FRAME,
    beats_to_samples,
    decode_config,
    header_fields,
    output_header,
    sample_beats,
    trailer,
)


@dataclass
class OutputFrame:
    frame_number: int
    config: object
    result: object
    re: object
    im: object

    def beats(self):
        """Expected output packet as (value, mask) pairs."""
        out = [(output_header(self.frame_number, self.result.exponent, self.config), BEAT_MASK)]
        out += [(beat, BEAT_MASK) for beat in sample_beats(self.result.out_re, self.result.out_im)]
        out.append((trailer(self.result), TRAILER_CYCLES_MASK))
        return out


class StreamModel:
    """Input beats to output packets, packet by packet, with no timing."""

    def __init__(self, width, staging=None):
        self.width = width
        self.staging = staging
        self.outputs = []
        self.errors = 0
        self.kind = None
        self.remaining = 0
        self.payload = []
        self.header = 0

    def feed(self, beats):
        for beat in beats:
            self.feed_beat(beat)
        return self

    def feed_beat(self, beat):
        if self.remaining == 0:
            self.start_packet(beat)
            return
        self.remaining -= 1
        if self.kind is None:
            return
        self.payload.append(beat)
        if self.remaining == 0:
            self.finish_packet()

    def start_packet(self, beat):
        kind, length = header_fields(beat)
        self.header = beat
        self.payload = []
        self.remaining = length
        if kind == TYPE_FRAME and length == FRAME_BEATS:
            self.kind = TYPE_FRAME
        elif kind == TYPE_CONFIG and length == CONFIG_BEATS:
            self.kind = TYPE_CONFIG
        else:
            self.kind = None
            self.errors += 1

    def finish_packet(self):
        if self.kind == TYPE_CONFIG:
            self.staging = decode_config(self.payload)
        elif self.kind == TYPE_FRAME:
            self.run_frame()
        self.kind = None
        self.payload = []

    def run_frame(self):
        if self.staging is None:
            raise ValueError("frame before any configuration")
        frame_number = (self.header >> 80) & 0xFFFF
        row_bound = self.header & 0x7FFFFF
        re, im = beats_to_samples(self.payload)
        result = run_frame(re, im, self.staging, self.width, row_bound)
        self.outputs.append(OutputFrame(frame_number, self.staging, result, re, im))

    @property
    def in_packet(self):
        return self.remaining != 0

    def reset_core(self):
        """stream_rx drops the rest of the packet in progress, the parser restarts."""
        self.kind = None
        self.payload = []

    def reset_stream(self):
        """stream_rx restarts at a packet boundary: the next beat is a header."""
        self.kind = None
        self.payload = []
        self.remaining = 0
