#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rxp_model import BEAT_BYTES, DESC_PER_QUEUE, QUEUES_PER_SLICE, SLICES, buffer_bytes  # noqa: E402

BEAT_BITS = 8 * BEAT_BYTES
CACHED = 0
AWAIT = 1


class SliceFlow:
    def __init__(self, d, size_code, lengths, rng):
        self.d = d
        self.buffer = buffer_bytes(size_code)
        self.lengths = lengths
        self.rng = rng
        self.slots = [[CACHED] * d for _ in range(QUEUES_PER_SLICE)]
        self.head = [0] * QUEUES_PER_SLICE
        self.pending = [0] * QUEUES_PER_SLICE
        self.report_order = collections.deque()
        self.fills = collections.deque()
        self.beats = 0
        self.pause_cycles = 0
        self._next_packet()

    def _next_packet(self):
        self.queue = self.rng.randrange(QUEUES_PER_SLICE)
        length = self.lengths(self.rng)
        self.total_beats = math.ceil(length / BEAT_BYTES)
        self.buffer_beats = {(k * self.buffer) // BEAT_BYTES for k in range(math.ceil(length / self.buffer))}
        self.beat = 0

    def cycle(self, now):
        state_busy = False
        if self.beat in self.buffer_beats:
            slot = self.head[self.queue]
            if self.slots[self.queue][slot] != CACHED:
                self.pause_cycles += 1
                return state_busy
            state_busy = True
            self.slots[self.queue][slot] = AWAIT
            self.head[self.queue] = (slot + 1) % self.d
            if self.pending[self.queue] == 0:
                self.report_order.append(self.queue)
            self.pending[self.queue] += 1
        self.beats += 1
        self.beat += 1
        if self.beat == self.total_beats:
            self._next_packet()
        return state_busy

    def apply_fill(self, now, state_busy):
        if state_busy or not self.fills or self.fills[0][0] > now:
            return
        _, queue, slot = self.fills.popleft()
        self.slots[queue][slot] = CACHED

    def take_report(self):
        if not self.report_order:
            return None
        queue = self.report_order.popleft()
        count = self.pending[queue]
        self.pending[queue] = 0
        return queue, count


def run(d, size_code, lengths, cycles, warmup, round_trip, path, seed):
    rng = random.Random(seed)
    slices = [SliceFlow(d, size_code, lengths, rng) for _ in range(SLICES)]
    next_slot = [[0] * QUEUES_PER_SLICE for _ in range(SLICES)]
    reports = [collections.deque() for _ in range(SLICES)]
    index_free = [0] * SLICES
    requests = collections.deque()
    report_delay = path // 4
    fill_delay = path - report_delay
    start_beats = [0] * SLICES

    for now in range(warmup + cycles):
        if now == warmup:
            start_beats = [s.beats for s in slices]

        # Slice stream, fill port and report
        for index, flow in enumerate(slices):
            busy = flow.cycle(now)
            flow.apply_fill(now, busy)
            report = flow.take_report()
            if report is not None:
                reports[index].append((now + report_delay, report))

        # Ring-index read-modify-write, one each two cycles per slice
        for index in range(SLICES):
            if index_free[index] <= now and reports[index] and reports[index][0][0] <= now:
                _, (queue, count) = reports[index].popleft()
                requests.append((index, queue, next_slot[index][queue], count))
                next_slot[index][queue] = (next_slot[index][queue] + count) % d
                index_free[index] = now + 2

        # One descriptor request a cycle for all slices
        if requests:
            index, queue, slot, count = requests.popleft()
            for k in range(count):
                slices[index].fills.append((now + round_trip + fill_delay, queue, (slot + k) % d))

    gbps = [(s.beats - b) * BEAT_BITS / cycles for s, b in zip(slices, start_beats)]
    return gbps


def uniform_lengths(rng):
    return rng.randint(64, 1518)


def minimum_lengths(rng):
    return 64


def main():
    parser = argparse.ArgumentParser(description="Derive the sustained rates of the slice at a chosen D.")
    parser.add_argument("--d", type=int, default=DESC_PER_QUEUE)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--round-trip", type=int, default=256)
    parser.add_argument("--path", type=int, default=16, help="report, request and fill path in cycles")
    parser.add_argument("--seed", type=int, default=1, help="first seed")
    parser.add_argument("--runs", type=int, default=5, help="seeds run for each figure")
    parser.add_argument("--limit", type=float, default=255.0, help="line rate to keep, Gb/s per slice")
    arguments = parser.parse_args()

    lengths = range(64, 1519)
    average_beats = sum(math.ceil(length / BEAT_BYTES) for length in lengths) / len(lengths)
    average_bytes = sum(lengths) / len(lengths)
    print(f"D = {arguments.d}, round trip {arguments.round_trip} + {arguments.path} cycles, {arguments.cycles} cycles measured")
    print(f"uniform 64 to 1,518 bytes: {average_bytes:.1f} bytes in {average_beats:.2f} beats a packet on average")
    print(f"counted in bytes, one beat a cycle carries {BEAT_BITS * average_bytes / (BEAT_BYTES * average_beats):.1f} Gb/s per slice")
    print()

    def sweep(size_code, lengths):
        per_slice = []
        in_all = []
        for seed in range(arguments.seed, arguments.seed + arguments.runs):
            gbps = run(arguments.d, size_code, lengths, arguments.cycles, arguments.warmup, arguments.round_trip, arguments.path, seed)
            per_slice += gbps
            in_all.append(sum(gbps))
        return per_slice, in_all

    print("sustained workload, uniform 64 to 1,518 bytes, random queues")
    print("size code  buffer  most buffers a packet  Gb/s per slice, lowest  Gb/s in all, lowest")
    smallest = None
    for size_code in range(0, 5):
        per_slice, in_all = sweep(size_code, uniform_lengths)
        most = math.ceil(1518 / buffer_bytes(size_code))
        print(f"{size_code:9d}  {buffer_bytes(size_code):6d}  {most:21d}  {min(per_slice):22.2f}  {min(in_all):20.2f}")
        if smallest is None and min(per_slice) >= arguments.limit:
            smallest = (size_code, per_slice, in_all)
    print()

    if smallest is None:
        print(f"no size code up to 4 keeps {arguments.limit} Gb/s per slice")
        return 1
    size_code, per_slice, in_all = smallest
    print(f"smallest size code at or above {arguments.limit} Gb/s per slice: {size_code} ({buffer_bytes(size_code)} bytes)")
    print(f"over {arguments.runs} runs: {sum(per_slice) / len(per_slice):.2f} Gb/s per slice on average, lowest slice {min(per_slice):.2f}")
    print(f"in all: {sum(in_all) / len(in_all):.1f} Gb/s on average, lowest {min(in_all):.1f}")
    print()

    print("minimum-size packets, 64 bytes, random queues")
    requests = 1 / SLICES
    index_updates = 1 / 2
    fill_port = 1 / 2
    bound = min(requests, index_updates, fill_port) * 2 * BEAT_BITS
    print(f"bound from descriptor supply: {bound:.1f} Gb/s per slice, {SLICES * bound:.1f} Gb/s in all")
    per_slice, in_all = sweep(size_code, minimum_lengths)
    print(f"over {arguments.runs} runs: {sum(per_slice) / len(per_slice):.1f} Gb/s per slice on average, lowest slice {min(per_slice):.1f}")
    print(f"in all: {sum(in_all) / len(in_all):.1f} Gb/s on average, lowest {min(in_all):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
