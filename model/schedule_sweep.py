#!/usr/bin/env python3
import argparse
import sys
from functools import partial
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model.rtl_params import read_package  # noqa: E402
from fpe_model.schedule import SWEEP_LATENCIES, sweep  # noqa: E402


def summarize(runs):
    patterns = {}
    for pattern, result in runs:
        patterns.setdefault(pattern, []).append(result)

    print(f"{'pattern':34} {'runs':>6} {'waiting':>8} {'held':>5} {'longest wait':>13}  worst case")
    for pattern, group in patterns.items():
        worst = max(group, key=lambda r: (r.max_queue, r.max_held, r.max_wait))
        held = max(r.max_held for r in group)
        longest = max(r.max_wait for r in group)
        latencies = len({r.latency for r in group if r.max_queue == worst.max_queue})
        print(f"{pattern:34} {len(group):6} {worst.max_queue:8} {held:5} {longest:13}  "
              f"L {worst.latency}, offset {worst.offset}, reached at {latencies} latencies")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", "--jobs", type=int, default=2)
    args = parser.parse_args()

    gap = read_package()["PASS_GAP"]
    with Pool(args.jobs) as pool:
        groups = pool.map(partial(sweep, gap=gap), SWEEP_LATENCIES)
    runs = [item for group in groups for item in group]

    print(f"L {SWEEP_LATENCIES[0]} to {SWEEP_LATENCIES[-1]}, G {gap}, no hazard")
    summarize(runs)


if __name__ == "__main__":
    main()
