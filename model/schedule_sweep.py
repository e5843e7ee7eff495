#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fpe_model.rtl_params import read_package  # noqa: E402
from fpe_model.schedule import sweep  # noqa: E402


def main():
    gap = read_package()["PASS_GAP"]
    steady, waited, scan = sweep(gap=gap)
    latencies = sorted({r.latency for r in steady})
    print(f"full runs {len(steady) + len(waited)}, L {latencies[0]} to {latencies[-1]}, G {gap}, no hazard")
    for label, group in (("without line waits", steady), ("with random line waits", waited)):
        queue = max(group, key=lambda r: r.max_queue)
        held = max(group, key=lambda r: r.max_held)
        wait = max(group, key=lambda r: r.max_wait)
        print(f"{label}: at most {queue.max_queue} pairs waiting when a pair arrives (L {queue.latency}, "
              f"offset {queue.offset}), {held.max_held} in one cycle, longest wait {wait.max_wait} cycles")

    depth = max(item[0] for item in scan)
    hits = [item for item in scan if item[0] == depth]
    _, latency, first, offset, _ = hits[0]
    longest = max(item[4] for item in scan)
    count = len({item[1] for item in hits})
    print(f"drain waiting 2 cycles a line, {len(scan)} runs: at most {depth} pairs waiting at an arrival,")
    print(f"in {len(hits)} runs at {count} latencies (L {latency}, first wait {first}, offset {offset}),")
    print(f"longest wait {longest} cycles")


if __name__ == "__main__":
    main()
