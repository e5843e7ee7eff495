from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .fft import bitrev7
from .memory_map import bank

LINE = 128
PASS_READS = LINE * LINE
QUEUE_SIZE = 8
PAIR_POSITIONS = [bitrev7(2 * m) for m in range(LINE // 2)]


@dataclass
class ScheduleResult:
    latency: int
    gap: int
    offset: int
    max_queue: int
    max_held: int
    max_wait: int
    pairs: int
    cycles: int


class ScheduleError(AssertionError):
    pass


def sample_index(row, column):
    return row * LINE + column


def line_samples(line, by_row):
    if by_row:
        return [(line, j) for j in range(LINE)]
    return [(j, line) for j in range(LINE)]


def line_pairs(line, by_row):
    pairs = []
    for k in PAIR_POSITIONS:
        if by_row:
            pairs.append(((line, k), (line, k + 64)))
        else:
            pairs.append(((k, line), (k + 64, line)))
    return pairs


def line_starts(first, waits):
    starts = []
    t = first
    for r in range(LINE):
        t += waits[r]
        starts.append(t)
        t += LINE
    return starts


def simulate(latency, gap=200, offset=0, pass1_waits=None, drain_waits=None, next_waits=None,
             queue_size=QUEUE_SIZE, bank_of=bank):
    """Bank reads and pair writes of one frame and the next frame's pass 1 beside its drain.

    Every slot carries the tag of the pass that wrote it (pass p of this frame is p, pass 1
    of the next frame 5) and every pass or drain read checks it. max_queue counts the pairs
    already waiting when a pair arrives, max_held the pairs waiting in any cycle.
    """
    zero = [0] * LINE
    pass1_waits = pass1_waits or zero
    drain_waits = drain_waits or zero
    next_waits = next_waits or zero

    reads = {}
    arrivals = []

    def add_pass(starts, by_row, tag, read_tag):
        for line, start in enumerate(starts):
            if read_tag is not None:
                for j, (row, column) in enumerate(line_samples(line, by_row)):
                    t = start + j
                    if t in reads:
                        raise ScheduleError(f"two reads in cycle {t}")
                    reads[t] = (bank_of(row, column), sample_index(row, column), read_tag)
            for m, pair in enumerate(line_pairs(line, by_row)):
                arrivals.append((start + latency + 2 * m + 2, pair, tag))

    # frame 0, pass 1 from the input fifo
    starts = line_starts(0, pass1_waits)
    add_pass(starts, True, 1, None)
    first = starts[-1] + LINE - 1 + gap + 1

    # passes 2 to 4
    for tag, by_row in ((2, False), (3, False), (4, True)):
        starts = [first + LINE * line for line in range(LINE)]
        add_pass(starts, by_row, tag, tag - 1)
        first = starts[-1] + LINE - 1 + gap + 1

    # drain, and pass 1 of the next frame behind it
    drain = line_starts(first, drain_waits)
    for line, start in enumerate(drain):
        for j, (row, column) in enumerate(line_samples(line, True)):
            reads[start + j] = (bank_of(row, column), sample_index(row, column), 4)
    starts = []
    t = first + offset
    for line in range(LINE):
        t = max(t, drain[line]) + next_waits[line]
        starts.append(t)
        t += LINE
    add_pass(starts, True, 5, None)

    arrivals.sort(key=lambda item: item[0])
    end = max(max(reads), arrivals[-1][0]) + 64
    read_bank = [-1] * (end + 1)
    for t, (b, _, _) in reads.items():
        read_bank[t] = b
    memory = [0] * PASS_READS
    queue = []
    pending_write = None
    next_arrival = 0
    max_queue = 0
    max_held = 0
    max_wait = 0
    written = 0

    for t in range(end):
        # write half of the pair issued last cycle
        write_bank = -1
        if pending_write is not None:
            write_bank, updates = pending_write
            if write_bank == read_bank[t]:
                raise ScheduleError(f"cycle {t}: bank {write_bank} read and written")
            for index, value in updates:
                memory[index] = value
            written += 1
            pending_write = None

        # pass and drain read
        if read_bank[t] >= 0:
            _, index, tag = reads[t]
            if memory[index] != tag:
                row, column = divmod(index, LINE)
                found = memory[index]
                raise ScheduleError(f"cycle {t}: read of ({row},{column}) found tag {found}, expected {tag}")

        # arrivals, counted against the pairs already waiting
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] == t:
            if len(queue) >= queue_size:
                raise ScheduleError(f"cycle {t}: pair queue overflow")
            max_queue = max(max_queue, len(queue))
            queue.append(arrivals[next_arrival])
            next_arrival += 1
        if not queue:
            continue
        max_held = max(max_held, len(queue))

        # issue the head
        arrival, pair, tag = queue[0]
        (row, column), (row2, column2) = pair
        target = bank_of(row, column)
        if target != read_bank[t] and target != read_bank[t + 1] and target != write_bank:
            queue.pop(0)
            max_wait = max(max_wait, t - arrival)
            new = (sample_index(row, column), sample_index(row2, column2))
            base = sample_index(row & 63, column & 63)
            word = (base, base + 64, base + 64 * LINE, base + 64 * LINE + 64)
            updates = [(index, tag if index in new else memory[index]) for index in word]
            pending_write = (target, updates)

    if queue or pending_write is not None or written != len(arrivals):
        raise ScheduleError("pairs left unwritten")
    return ScheduleResult(latency, gap, offset, max_queue, max_held, max_wait, len(arrivals), end)


@lru_cache(maxsize=4)
def bank_table(bank_of):
    return tuple([bank_of(row, column) for column in range(LINE)] for row in range(LINE))


def drain_queue(latency, offset, drain_waits, next_waits=None, bank_of=bank):
    """Pairs waiting at an arrival, pairs held in one cycle and longest wait while the next pass 1
    writes beside the drain.

    A reduced form of simulate for this phase alone, without tags, fast enough to scan offsets.
    """
    next_waits = next_waits or [0] * LINE
    drain = line_starts(0, drain_waits)
    starts = []
    t = offset
    for line in range(LINE):
        t = max(t, drain[line]) + next_waits[line]
        starts.append(t)
        t += LINE
    end = max(starts[-1] + latency, drain[-1]) + 2 * LINE
    table = bank_table(bank_of)
    read_bank = [-1] * (end + 1)
    for line, start in enumerate(drain):
        read_bank[start:start + LINE] = table[line]
    arrivals = [
        (start + latency + 2 * m + 2, table[line][k])
        for line, start in enumerate(starts)
        for m, k in enumerate(PAIR_POSITIONS)
    ]
    arrivals.sort()
    arrivals.append((end, -1))
    queue = []
    next_arrival = 0
    write_bank = -1
    worst = 0
    held = 0
    longest = 0
    t = 0
    while t < end:
        # skip idle cycles
        if not queue and write_bank < 0:
            t = max(t, arrivals[next_arrival][0])
            if t >= end:
                break
        issued = -1
        while arrivals[next_arrival][0] == t:
            worst = max(worst, len(queue))
            queue.append(arrivals[next_arrival])
            next_arrival += 1
        held = max(held, len(queue))
        if queue and queue[0][1] not in (read_bank[t], read_bank[t + 1], write_bank):
            arrival, issued = queue.pop(0)
            longest = max(longest, t - arrival)
        write_bank = issued
        t += 1
    return worst, held, longest


SWEEP_LATENCIES = range(150, 191)
SWEEP_OFFSETS = (0, 1, 2, 3, 5, 13, 64, 128, 129, 384, 1000)
SWEEP_DRAIN_WAITS = (1, 2, 3, 10, 40)


def scan_offsets(wait):
    # A late pass 1 closes on the drain by wait cycles a line and so meets many phases in one
    # frame. Past 2 * LINE a step of 13, prime to the 16-cycle bank pattern, saves time.
    return list(range(0, 2 * LINE)) + list(range(2 * LINE, LINE * (wait + 8), 13))


def sweep(latency, gap=200, seeds=4, bank_of=bank, queue_size=QUEUE_SIZE):
    """Every run pattern at one latency, as (pattern, result) items.

    Full runs cover the offsets of SWEEP_OFFSETS without waits, random waits between the lines of
    pass 1, the drain and the next pass 1, and drains that wait a fixed number of cycles before
    every line. The drain waits are then scanned over the offsets of scan_offsets with the
    reduced model. A queue_size above QUEUE_SIZE measures how far a map overflows the queue.
    """
    runs = []
    for offset in SWEEP_OFFSETS:
        result = simulate(latency, gap, offset, queue_size=queue_size, bank_of=bank_of)
        runs.append(("no waits", result))

    for seed in range(seeds):
        rng = np.random.default_rng(seed * 1000 + latency)
        waits = [[int(w) for w in rng.choice([0, 0, 0, 1, 2, 3, 7, 40], LINE)] for _ in range(3)]
        offset = int(rng.integers(0, 300))
        result = simulate(latency, gap, offset, *waits, queue_size=queue_size, bank_of=bank_of)
        runs.append(("random waits", result))

    for wait in SWEEP_DRAIN_WAITS:
        waits = [wait] * LINE
        for offset in SWEEP_OFFSETS:
            result = simulate(latency, gap, offset, None, waits, queue_size=queue_size,
                              bank_of=bank_of)
            runs.append((f"drain waits {wait}", result))

    for wait in SWEEP_DRAIN_WAITS:
        waits = [wait] * LINE
        for offset in scan_offsets(wait):
            depth, held, longest = drain_queue(latency, offset, waits, bank_of=bank_of)
            result = ScheduleResult(latency, gap, offset, depth, held, longest, LINE * LINE // 2, 0)
            runs.append((f"drain waits {wait}, offset scan", result))
    return runs
