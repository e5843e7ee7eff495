#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model import content  # noqa: E402
from fpe_model.engine import LINE, SUM_MARGIN, clog2, run_frame, store_shift  # noqa: E402
from fpe_model.packets import (  # noqa: E402
    BEAT_MASK,
    FRAME_BEATS,
    aborted_trailer,
    config_packet,
    frame_packet,
    header,
)
from fpe_model.reference import reference, snr_db  # noqa: E402
from fpe_model.rtl_params import fft_width  # noqa: E402
from fpe_model.stream import StreamModel  # noqa: E402

CASE_FILES = ("input.hex", "expected.hex", "reference.txt", "case.txt")


class Case:
    def __init__(self, name, width, config, about):
        self.name = name
        self.about = about
        self.items = []
        self.expected = []
        self.snr_frames = []
        self.frames = 0
        self.seen = 0
        self.model = StreamModel(width)
        self.send(config_packet(config))

    def send(self, beats):
        self.items += beats
        self.model.feed(beats)

    def directive(self, text):
        self.items.append("@" + text)

    def collect(self, snr=False):
        for output in self.model.outputs[self.seen:]:
            self.add(output.beats(), output if snr else None)
        self.seen = len(self.model.outputs)

    def add(self, beats, output=None):
        if output is not None:
            self.snr_frames.append((self.frames, output))
        self.expected += beats
        self.frames += 1


def frame(number, field, bound=None):
    re, im = field
    if bound is None:
        bound = content.row_bound(re, im)
    return frame_packet(number, re, im, bound)


def sparse_points():
    re = np.zeros((LINE, LINE), dtype=np.int64)
    im = np.zeros((LINE, LINE), dtype=np.int64)
    for (row, column), value in (((37, 90), 3 - 2j), ((5, 17), -4 + 1j), ((100, 64), 2 + 5j), ((64, 3), -1 - 1j)):
        re[row, column] = int(value.real)
        im[row, column] = int(value.imag)
    return re, im


def shift_step(line_sum, width):
    """Line sum S nearest line_sum at which the store shift rises by one from S to S + 1."""
    bits = max(clog2(line_sum + SUM_MARGIN), 33 - width)
    steps = [(1 << n) - SUM_MARGIN for n in (bits - 1, bits)]
    return min(steps, key=lambda step: abs(step - line_sum))


def step_frame(config, width, bound):
    """Random-phase picture in a row band whose S_2 and S_4 sit exactly on store shift steps.

    S_2 and S_4 are the sums kept in the 128 line accumulators of block_scale. The amplitude is
    set by bisection on S_2, then single samples are nudged by a few LSB until S_2 and S_4 both
    land on their steps.
    """
    rng = np.random.default_rng(11)
    rows = np.arange(LINE)[:, None]
    # with this band width S_4 comes within a few hundred of a step once S_2 is on one
    field = content.picture() * np.exp(-(((rows - 64) / 25.5) ** 2))
    field = field * np.exp(2j * np.pi * rng.random((LINE, LINE)))
    field /= np.abs(field).max()

    def sums(re, im):
        return run_frame(re, im, config, width, bound).line_sums

    # amplitude
    start = 75.0
    target_2 = shift_step(sums(*content.quantize(start * field))[1], width)
    low, high = 1.0, 4 * start
    for _ in range(30):
        middle = (low + high) / 2
        if sums(*content.quantize(middle * field))[1] > target_2:
            high = middle
        else:
            low = middle
    re, im = content.quantize(low * field)
    line_sums = sums(re, im)
    target_4 = shift_step(line_sums[3], width)

    # nudges
    def miss(line_sums):
        return 4 * abs(line_sums[1] - target_2) + abs(line_sums[3] - target_4)

    cost = miss(line_sums)
    places = np.argwhere(np.abs(re) + np.abs(im) > 0)
    for _ in range(4000):
        if cost == 0:
            break
        row, column = places[rng.integers(len(places))]
        part = re if rng.random() < 0.5 else im
        old = part[row, column]
        part[row, column] = old + int(rng.choice([-1, 1])) * int(rng.integers(1, 4))
        trial = miss(sums(re, im))
        if trial <= cost:
            cost = trial
        else:
            part[row, column] = old
    assert cost == 0, "store shift steps not reached"
    return re, im


def beat_text(value, mask=BEAT_MASK):
    if mask == BEAT_MASK:
        return f"{value:032x}"
    return f"{value:032x} {mask:032x}"


def write_case(case, directory, banner):
    directory.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        (directory / name).unlink(missing_ok=True)

    lines = [banner] + [item if isinstance(item, str) else beat_text(item) for item in case.items]
    (directory / "input.hex").write_text("\n".join(lines) + "\n")
    lines = [banner] + [beat_text(value, mask) for value, mask in case.expected]
    (directory / "expected.hex").write_text("\n".join(lines) + "\n")

    figures = []
    if case.snr_frames:
        lines = [banner]
        for index, output in case.snr_frames:
            expected = reference(output.re + 1j * output.im, output.config)
            figures.append(snr_db(output.result, expected))
            scaled = expected.ravel() * 2.0 ** -output.result.exponent
            lines.append(f"frame {index}")
            lines += [f"{value.real:.4f} {value.imag:.4f}" for value in scaled]
        (directory / "reference.txt").write_text("\n".join(lines) + "\n")

    snr_list = "".join(f" {index}" for index, _ in case.snr_frames)
    text = [
        banner,
        f"frames {case.frames}",
        f"snr_frames{snr_list}",
        f"errors {case.model.errors}",
        f"about {case.about}",
    ]
    (directory / "case.txt").write_text("\n".join(text) + "\n")
    return figures


def build_cases(width):
    configs = content.configurations()
    near, far, anisotropic = configs["near"], configs["far"], configs["anisotropic"]
    rng = np.random.default_rng(2024)
    cases = []

    case = Case("workload", width, near,
                "one configuration, then random-phase, amplitude and focusing frames back to back")
    case.send(frame(0x0100, content.random_phase_image(rng)))
    case.send(frame(0x0101, content.amplitude_image()))
    case.send(frame(0x0102, content.focusing_hologram(near)))
    case.collect(snr=True)
    cases.append(case)

    case = Case("single", width, far,
                "one plane-wave frame without a row bound")
    case.send(frame(0x0200, content.plane_wave(), bound=0))
    case.collect(snr=True)
    cases.append(case)

    case = Case("gap", width, anisotropic,
                "two frames separated by 40000 idle stream cycles")
    case.send(frame(0x0300, content.amplitude_image()))
    case.directive("idle 40000")
    case.send(frame(0x0301, content.random_phase_image(rng), bound=0))
    case.collect()
    cases.append(case)

    case = Case("config_change", width, near,
                "a configuration changing every field before each of three frames")
    case.send(frame(0x0400, content.random_phase_image(rng)))
    # the last frame understates its row bound, so its trailer flags it
    re, im = content.vertical_line(77, -32767, 32767)
    later = (
        (far, frame(0x1401, content.plane_wave())),
        (anisotropic, frame(0x2402, (re, im), content.row_bound(re, im) - 1)),
    )
    previous = near
    for config, packet in later:
        changed = [a != b for a, b in zip(fields_of(previous), fields_of(config))]
        assert all(changed), "configuration field unchanged"
        case.send(config_packet(config))
        case.send(packet)
        previous = config
    case.collect()
    assert case.model.outputs[-1].result.bound_exceeded
    cases.append(case)

    case = Case("stalls", width, near,
                "two frames for source and sink stalls")
    case.send(frame(0x0500, content.amplitude_image()))
    case.send(frame(0x0501, content.random_phase_image(rng)))
    case.collect()
    cases.append(case)

    case = Case("reset_core_input", width, far,
                "core reset after 1000 sample beats of frame A, whose rest is discarded, then frame B")
    cut = frame(0x0600, content.random_phase_image(rng))
    case.send(cut[:1001])
    case.directive("reset core")
    case.model.reset_core()
    case.send(cut[1001:])
    case.send(frame(0x0601, content.amplitude_image()))
    case.collect()
    cases.append(case)

    case = Case("reset_core_drain", width, near,
                "frame A complete, core reset after 2000 output beats of frame B, then frame C")
    case.send(frame(0x0700, content.plane_wave()))
    case.collect()
    case.send(frame(0x0701, content.amplitude_image()))
    case.directive(f"wait_output {len(case.expected) + 2000}")
    case.directive("reset core")
    drained = case.model.outputs[1].beats()[:2000]
    case.add(drained + [(0, BEAT_MASK)] * (FRAME_BEATS + 1 - len(drained)) + [(aborted_trailer(), BEAT_MASK)])
    case.seen = 2
    case.send(frame(0x0702, content.random_phase_image(rng)))
    case.collect()
    cases.append(case)

    case = Case("reset_stream", width, anisotropic,
                "stream reset after 500 sample beats of frame A, whose zero rest is decoded as headers")
    re, im = content.random_phase_image(rng)
    re.ravel()[500 * 4:] = 0
    im.ravel()[500 * 4:] = 0
    cut = frame(0x0800, (re, im))
    case.send(cut[:501])
    case.directive("reset stream")
    case.model.reset_stream()
    case.send(cut[501:])
    case.send(config_packet(near))
    case.send(frame(0x0801, content.amplitude_image()))
    case.collect()
    cases.append(case)

    case = Case("packets", width, far,
                "unknown packet, configuration inside a frame, core reset inside a configuration")
    case.send([header(0x55, 5)] + [0x0123456789ABCDEF * (k + 1) for k in range(5)])
    inner = config_packet(anisotropic)
    re, im = content.random_phase_image(rng)
    re.ravel()[-len(inner) * 4:] = 0
    im.ravel()[-len(inner) * 4:] = 0
    sender = frame(0x0900, (re, im), bound=0)
    case.send(sender[:1001] + inner + sender[1001:])
    case.directive("wait_trailers 1")
    broken = config_packet(near)
    case.send(broken[:4])
    case.directive("reset core")
    case.model.reset_core()
    case.send(broken[4:])
    case.send(frame(0x0901, content.amplitude_image()))
    case.collect()
    assert case.model.outputs[-1].config == far
    cases.append(case)

    case = Case("snr_corner", width, anisotropic,
                "full-scale corner frame and a full-scale one-pixel vertical line")
    case.send(frame(0x0A00, content.corner_random(rng)))
    case.send(frame(0x0A01, content.vertical_line()))
    case.collect(snr=True)
    cases.append(case)

    case = Case("store_shift", width, near,
                "sparse low-amplitude frame, then a frame whose line sums sit on store shift steps")
    re, im = sparse_points()
    case.send(frame(0x0B00, (re, im)))
    # the largest bound that still stores pass 1 unshifted
    bound = (1 << (32 - width)) - SUM_MARGIN
    re, im = step_frame(near, width, bound)
    case.send(frame(0x0B01, (re, im), bound))
    case.collect()
    low, steps = (output.result for output in case.model.outputs)
    # passes 1 to 3 of the sparse frame clamp a negative shift to 0
    assert max(low.line_sums[:3]) + SUM_MARGIN <= 1 << (31 - width)
    assert not steps.bound_exceeded
    # one flipped bit 6 in a line sum must move its store shift
    for line_sum in (steps.line_sums[0], steps.line_sums[1], steps.line_sums[3]):
        assert store_shift(line_sum ^ 64, width) != store_shift(line_sum, width)
    cases.append(case)

    # weak input chirps leave the field concentrated after the first transform
    weak = content.configuration((0.225, 0.225), (-0.225, -0.225), (-0.325, -0.325), (0.0, 0.0), 4)
    case = Case("weak_chirp", width, weak,
                "weak input chirps: amplitude image with a large bright area, then a plane wave under a second set")
    case.send(frame(0x0C00, content.amplitude_image(content.second_picture())))
    case.send(config_packet(content.configuration((0.15, 0.15), (-0.375, -0.375), (-0.375, -0.375), (0.0, 0.0), 5)))
    case.send(frame(0x0C01, content.plane_wave(-9.23, 20.31)))
    case.collect(snr=True)
    cases.append(case)
    return cases


def fields_of(config):
    values = [value for chirp in config.chirps for value in chirp.fields()]
    return values + [config.slm_pitch, config.eyebox_pitch]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "fpe_pkg.sv")
    args = parser.parse_args()

    width = fft_width(args.package)
    banner = f"// generated by model/gen_cases.py at FFT_WIDTH {width}, do not edit"
    total = 0
    for case in build_cases(width):
        figures = write_case(case, args.out / case.name, banner)
        size = sum(path.stat().st_size for path in (args.out / case.name).iterdir())
        total += size
        snr = " ".join(f"{value:.1f}" for value in figures)
        errors = case.model.errors
        print(f"{case.name:18s}{size / 1e6:6.2f} MB  frames {case.frames}  errors {errors}  snr {snr or '-'}")
    print(f"{'total':18s} {total / 1e6:6.2f} MB at FFT_WIDTH {width}")


if __name__ == "__main__":
    main()
