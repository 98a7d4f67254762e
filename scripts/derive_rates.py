#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rxp_model import (  # noqa: E402
    BEAT_BYTES,
    DESC_PER_QUEUE,
    LOOK_MAP_ROWS,
    QUEUES_PER_SLICE,
    REQUEST_QUEUE_DEPTH,
    SLICES,
    buffer_bytes,
)

BEAT_BITS = 8 * BEAT_BYTES
CACHED = 0
AWAIT = 1
ROWS = QUEUES_PER_SLICE // 2
REPORT_STAGE = 2
LENGTH_BINS = (16, 64, 256, 512, 1024, 2048, 4096)
STAGES = ("report in slice", "report in top", "look in map", "look in scan", "request queue", "host",
          "completion stream", "completion and fill")
FILL_BUFFER = 2
COMPLETION_BUFFER = 16
BUILT_FILL_PATH = 12


def length_bin(length):
    for index, limit in enumerate(LENGTH_BINS):
        if length < limit:
            return index
    return len(LENGTH_BINS)


def bin_names():
    names = []
    low = 0
    for limit in LENGTH_BINS:
        names.append(f"{low} to {limit - 1}")
        low = limit
    names.append(f"{low} and up")
    return names


class Counts:
    def __init__(self):
        self.on = False
        self.values = collections.Counter()
        self.pause_lengths = [0] * (len(LENGTH_BINS) + 1)
        self.look_waits = [0] * (len(LENGTH_BINS) + 1)

    def add(self, name, amount=1):
        if self.on:
            self.values[name] += amount


class Progress:
    """Running totals of each queue's descriptors, in the order a refill passes them."""

    def __init__(self, round_trip):
        self.round_trip = round_trip
        self.reported = collections.Counter()
        self.applied = collections.Counter()
        self.fetched = collections.Counter()
        self.sent = collections.Counter()
        self.sent_at = {}
        self.returned = collections.Counter()
        self.filled = collections.Counter()

    def send(self, now, key, count):
        for k in range(1, count + 1):
            self.sent_at[key, self.sent[key] + k] = now
        self.sent[key] += count

    def stage(self, now, key, need, d, look_queued):
        if self.reported[key] + d < need:
            return "report in slice"
        if self.applied[key] + d < need:
            return "report in top"
        if self.fetched[key] < need:
            return "look in map" if look_queued else "look in scan"
        if self.sent[key] < need:
            return "request queue"
        if self.returned[key] < need:
            return "host" if now - self.sent_at[key, need] <= self.round_trip else "completion stream"
        return "completion and fill"


class SliceFlow:
    def __init__(self, index, d, size_code, lengths, rng, counts, progress):
        self.index = index
        self.d = d
        self.buffer = buffer_bytes(size_code)
        self.lengths = lengths
        self.rng = rng
        self.counts = counts
        self.progress = progress
        self.slots = [[CACHED] * d for _ in range(QUEUES_PER_SLICE)]
        self.head = [0] * QUEUES_PER_SLICE
        self.pending = [0] * QUEUES_PER_SLICE
        self.report_order = collections.deque()
        self.fills = collections.deque()
        self.beats = 0
        self.pause_start = None
        self.pause_need = 0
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
                if self.pause_start is None:
                    self.pause_start = now
                    self.pause_need = self.progress.filled[(self.index, self.queue)] + 1
                    self.counts.add("pauses")
                # The paused take is retried in one cycle of three, which no fill can use.
                return (now - self.pause_start) % 3 == 0
            if self.pause_start is not None:
                self._end_pause(now)
            state_busy = True
            self.slots[self.queue][slot] = AWAIT
            self.head[self.queue] = (slot + 1) % self.d
            if self.pending[self.queue] == 0:
                self.report_order.append(self.queue)
            self.pending[self.queue] += 1
        self.beats += 1
        self.beat += 1
        if self.beat == self.total_beats:
            self.counts.add("packets")
            self._next_packet()
        return state_busy

    def _end_pause(self, now):
        length = now - self.pause_start
        if self.counts.on:
            self.counts.pause_lengths[length_bin(length)] += 1
            self.counts.add("pause cycles ended", length)
        self.pause_start = None

    def apply_fill(self, now, state_busy):
        if state_busy or not self.fills or self.fills[0][0] > now:
            return
        _, queue, slot = self.fills.popleft()
        self.slots[queue][slot] = CACHED
        self.progress.filled[(self.index, queue)] += 1

    def take_report(self):
        if not self.report_order:
            return None
        queue = self.report_order.popleft()
        count = self.pending[queue]
        self.pending[queue] = 0
        self.progress.reported[(self.index, queue)] += count
        return queue, count


class IdealIndex:
    """Every report and its request in one update, and a request queue without limit."""

    def __init__(self, index, d, counts, progress, requests):
        self.index = index
        self.d = d
        self.counts = counts
        self.progress = progress
        self.requests = requests
        self.reports = collections.deque()
        self.next_slot = [0] * QUEUES_PER_SLICE
        self.free_at = 0

    def has_room(self):
        return True

    def offer(self, ready, queue, count):
        self.reports.append((ready, queue, count))

    def look_queued(self, queue):
        return True

    def cycle(self, now):
        if self.free_at > now:
            self.counts.add("ring-index cycles in the pipeline")
            return
        if not self.reports or self.reports[0][0] > now:
            self.counts.add("ring-index cycles free and unused")
            return
        _, queue, count = self.reports.popleft()
        key = (self.index, queue)
        self.progress.applied[key] += count
        self.progress.fetched[key] += count
        self.requests.append((self.index, queue, self.next_slot[queue], count))
        self.next_slot[queue] = (self.next_slot[queue] + count) % self.d
        self.free_at = now + 2
        self.counts.add("op report with request")

    def pop(self):
        pass

    def end_cycle(self, now):
        pass


class BuiltIndex:
    """The ring index, look map and request queue of one slice, cycle by cycle as built.

    A look holds its request-queue entry from its issue until the read port takes the request, and
    a report that finds no free entry leaves its queue to the look map.
    """

    def __init__(self, index, d, counts, progress, request_depth, map_rows):
        self.index = index
        self.d = d
        self.counts = counts
        self.progress = progress
        self.map_rows = map_rows
        self.reports = collections.deque()
        self.want = [False] * QUEUES_PER_SLICE
        self.want_since = [0] * QUEUES_PER_SLICE
        self.left_to_scan = [False] * QUEUES_PER_SLICE
        self.room = [0] * QUEUES_PER_SLICE
        self.next_slot = [0] * QUEUES_PER_SLICE
        self.issued = {}
        self.prefer_look = False
        self.credit = request_depth
        self.reserved = False
        self.next_reserved = False
        self.release = False
        self.popped = False
        self.fifo = collections.deque()
        self.rows = collections.deque()
        self.taken_queued = False
        self.taken_scan = False
        self.scan_wanted = False
        self.scanning = False
        self.scan_row = 0

    def has_room(self):
        return len(self.reports) < REPORT_STAGE

    def offer(self, ready, queue, count):
        self.reports.append((ready, queue, count))

    def look_queued(self, queue):
        return any(row == queue // 2 for row, _ in self.rows)

    def head(self, now):
        return self.fifo[0] if self.fifo and self.fifo[0][0] < now else None

    def pop(self):
        self.fifo.popleft()
        self.popped = True

    def cycle(self, now):
        counts = self.counts

        # ISSUE
        issue_free = (now - 1) not in self.issued and (now - 3) not in self.issued
        in_s2 = self.issued.get(now - 2)
        s2_row = in_s2["queue"] // 2 if in_s2 else None
        queued = len(self.rows) > 0
        report_valid = bool(self.reports) and self.reports[0][0] <= now
        look_valid = queued or self.scanning
        if queued:
            look_queue = 2 * self.rows[0][0] + self.rows[0][1]
        else:
            look_queue = 2 * self.scan_row
        reservable = self.credit > 0
        report_can = report_valid and self.reports[0][1] // 2 != s2_row
        look_can = look_valid and reservable and look_queue // 2 != s2_row
        report_go = issue_free and report_can and not (look_can and self.prefer_look)
        look_take = issue_free and look_can and not (report_can and not self.prefer_look)
        reserve = look_take or (report_go and reservable)

        if not issue_free:
            counts.add("ring-index cycles in the pipeline")
        elif report_go:
            _, queue, count = self.reports.popleft()
            self.issued[now] = {"report": True, "look": reserve, "queue": queue, "count": count, "scan": False}
            self.prefer_look = True
            counts.add("op report with look" if reserve else "op report only")
        elif look_take:
            self.issued[now] = {"report": False, "look": True, "queue": look_queue, "count": 0, "scan": not queued}
            self.prefer_look = False
            counts.add("op look from map" if queued else "op look from scan")
        else:
            counts.add("ring-index cycles free and unused")
            if look_valid and not reservable:
                counts.add("ring-index cycles free and unused, request entry reserved")

        # S3
        release = False
        op = self.issued.get(now - 3)
        if op is not None:
            queue = op["queue"]
            key = (self.index, queue)
            if op["report"]:
                self.room[queue] += op["count"]
                self.progress.applied[key] += op["count"]
            look_now = op["look"] and (self.want[queue] or op["report"])
            request = look_now and self.room[queue] >= 1
            was_wanting = self.want[queue]
            if request:
                count = min(self.room[queue], self.d)
                self.fifo.append((now, queue, self.next_slot[queue], count))
                self.room[queue] -= count
                self.next_slot[queue] = (self.next_slot[queue] + count) % self.d
                self.progress.fetched[key] += count
                counts.add("requests from report" if op["report"] else "requests from look")
            elif op["look"] and not op["report"]:
                counts.add("looks that found nothing")
                if op["scan"]:
                    counts.add("scan looks that found nothing")
            if look_now:
                self.want[queue] = request and self.room[queue] > 0
            elif not op["report"]:
                self.want[queue] = False
            else:
                self.want[queue] = True
            if self.want[queue] and not was_wanting:
                self.want_since[queue] = now
            elif was_wanting and not self.want[queue] and counts.on:
                counts.look_waits[length_bin(now - self.want_since[queue])] += 1
                counts.add("look waits")
                counts.add("look wait cycles", now - self.want_since[queue])
                if self.left_to_scan[queue]:
                    counts.add("look waits left to the scan")
                    counts.add("look wait cycles left to the scan", now - self.want_since[queue])
            if not self.want[queue]:
                self.left_to_scan[queue] = False
            release = op["look"] and not request

        # S4 AND THE LOOK MAP
        # A taken row leaves the map one cycle after its pick, as in the RTL.
        pop = self.taken_queued
        overflow = False
        push = None
        op = self.issued.pop(now - 4, None)
        if op is not None:
            row = op["queue"] // 2
            low, high = self.want[2 * row], self.want[2 * row + 1]
            if low or high:
                present = any(entry[0] == row for entry in self.rows)
                if not present and (len(self.rows) < self.map_rows or pop):
                    push = (row, 0 if low else 1)
                    counts.add("look map pushes")
                elif not present:
                    overflow = True
                    counts.add("look map overflows")
                    for queue in (2 * row, 2 * row + 1):
                        self.left_to_scan[queue] = self.want[queue]

        # REGISTERS
        counts.add("look map occupancy", len(self.rows))
        if self.scanning:
            counts.add("scan cycles")
        if pop:
            self.rows.popleft()
        if push is not None:
            self.rows.append(push)
        start_scan = not self.scanning and not queued and self.scan_wanted
        if overflow:
            self.scan_wanted = True
        elif not self.scanning and not queued:
            self.scan_wanted = False
        if start_scan:
            self.scanning = True
            self.scan_row = 0
            counts.add("scan passes")
        elif self.taken_scan:
            self.scanning = self.scan_row != ROWS - 1
            self.scan_row = (self.scan_row + 1) % ROWS
        self.taken_queued = look_take and queued
        self.taken_scan = look_take and not queued
        self.release = release
        self.next_reserved = reserve

    def end_cycle(self, now):
        self.credit += int(self.popped) + int(self.release) - int(self.reserved)
        self.reserved = self.next_reserved
        self.popped = False


class CompletionPath:
    """The completion stream, completion stage and fill ports, cycle by cycle as built.

    The stage's buffer is one single-port macro for all four slices. While a read of it is on its
    way to a fill port, no completion passes the buffer and none is stored.
    """

    def __init__(self, slices, round_trip, extra, counts, progress):
        self.slices = slices
        self.round_trip = round_trip
        self.extra = extra
        self.counts = counts
        self.progress = progress
        self.stream = collections.deque()
        self.skid = collections.deque()
        self.buffers = [collections.deque() for _ in slices]
        self.read_stage = None
        self.read_out = None
        self.read_pointer = 0
        self.ports = [None] * len(slices)

    def request(self, now, slice_index, queue, slot, count):
        # dr_valid rises the cycle after the pick, and the host answers a round trip after that.
        self.stream.append((now + 1 + self.round_trip + 1 + self.extra, slice_index, queue, slot, count))

    def cycle(self, now):
        counts = self.counts
        port_free = [port is None for port in self.ports]
        stream_ready = len(self.skid) < 2

        # FILL PORTS
        for index, port in enumerate(self.ports):
            flow = self.slices[index]
            if port is not None and len(flow.fills) < FILL_BUFFER:
                queue, slot, remaining = port
                flow.fills.append((now + 1, queue, slot))
                self.ports[index] = None if remaining == 1 else [queue, (slot + 1) % flow.d, remaining - 1]

        # COMPLETION STAGE
        busy = [False] * len(self.slices)
        for read in (self.read_stage, self.read_out):
            if read is not None:
                busy[read[0]] = True
        want = [bool(self.buffers[k]) and port_free[k] and not busy[k] for k in range(len(self.slices))]
        grant = None
        for turn in range(len(self.slices)):
            index = (self.read_pointer + turn) % len(self.slices)
            if want[index]:
                grant = index
                break
        head = self.skid[0] if self.skid and self.skid[0][0] < now else None
        bypass = store = False
        if head is not None:
            index = head[1]
            bypass = port_free[index] and not self.buffers[index] and not busy[index] and self.read_out is None
            store = not bypass and len(self.buffers[index]) < COMPLETION_BUFFER and grant is None
        if self.read_out is not None:
            index, entry = self.read_out
            self.ports[index] = list(entry)
        elif bypass:
            self.ports[head[1]] = list(head[2:])
        if store:
            self.buffers[head[1]].append(head[2:])
        if bypass or store:
            self.skid.popleft()
        self.read_out = self.read_stage
        self.read_stage = None
        if grant is not None:
            self.read_stage = (grant, self.buffers[grant].popleft())
            self.read_pointer = (grant + 1) % len(self.slices)

        # COMPLETION STREAM
        if self.stream and self.stream[0][0] <= now:
            if stream_ready:
                _, index, queue, slot, count = self.stream.popleft()
                self.skid.append((now, index, queue, slot, count))
                self.progress.returned[(index, queue)] += count
                counts.add("completions")
            else:
                counts.add("completion stream held")


def run(d, size_code, lengths, cycles, warmup, round_trip, path, seed, scheduler="built",
        request_depth=REQUEST_QUEUE_DEPTH, map_rows=LOOK_MAP_ROWS, counts=None):
    rng = random.Random(seed)
    counts = counts if counts is not None else Counts()
    progress = Progress(round_trip)
    slices = [SliceFlow(index, d, size_code, lengths, rng, counts, progress) for index in range(SLICES)]
    requests = collections.deque()
    if scheduler == "ideal":
        indices = [IdealIndex(index, d, counts, progress, requests) for index in range(SLICES)]
    else:
        indices = [BuiltIndex(index, d, counts, progress, request_depth, map_rows) for index in range(SLICES)]
    report_delay = path // 4
    fill_delay = path - report_delay
    # The built completion path has cycles of its own, which stand in for that many of the fill path.
    completion = None
    if scheduler == "built":
        completion = CompletionPath(slices, round_trip, max(0, fill_delay - BUILT_FILL_PATH), counts, progress)
    returns = collections.deque()
    start_beats = [0] * SLICES
    pointer = 0

    for now in range(warmup + cycles):
        if now == warmup:
            start_beats = [s.beats for s in slices]
            counts.on = True

        # Slice stream, fill port and report
        for flow, index in zip(slices, indices):
            busy = flow.cycle(now)
            flow.apply_fill(now, busy)
            if flow.pause_start is not None and counts.on:
                counts.add("paused cycles")
                key = (flow.index, flow.queue)
                counts.add("pause: " + progress.stage(now, key, flow.pause_need, d, index.look_queued(flow.queue)))
            if index.has_room():
                report = flow.take_report()
                if report is not None:
                    index.offer(now + report_delay, *report)

        # Ring index of each slice
        for index in indices:
            index.cycle(now)

        # One descriptor request a cycle for all slices
        request = None
        if scheduler == "ideal":
            if requests:
                request = requests.popleft()
        else:
            for turn in range(SLICES):
                slice_index = (pointer + turn) % SLICES
                head = indices[slice_index].head(now)
                if head is not None:
                    indices[slice_index].pop()
                    request = (slice_index,) + head[1:]
                    pointer = (slice_index + 1) % SLICES
                    break
        if request is None:
            counts.add("request port idle")
        else:
            counts.add("request port busy")
            slice_index, queue, slot, count = request
            progress.send(now, (slice_index, queue), count)
            if completion is not None:
                completion.request(now, slice_index, queue, slot, count)
            else:
                returns.append((now + round_trip + 2, (slice_index, queue), count))
                for k in range(count):
                    slices[slice_index].fills.append((now + round_trip + fill_delay, queue, (slot + k) % d))

        # Completions and fills
        if completion is not None:
            completion.cycle(now)
        while returns and returns[0][0] <= now:
            _, key, count = returns.popleft()
            progress.returned[key] += count

        for index in indices:
            index.end_cycle(now)

    gbps = [(s.beats - b) * BEAT_BITS / cycles for s, b in zip(slices, start_beats)]
    return gbps


def uniform_lengths(rng):
    return rng.randint(64, 1518)


def minimum_lengths(rng):
    return 64


def print_counts(counts, cycles):
    values = counts.values
    slots = SLICES * cycles // 2
    print(f"counts of the first run over {cycles} cycles, all four slices ({slots} ring-index op slots)")
    for name in sorted(values):
        if name.startswith("op "):
            print(f"  {name}: {values[name]} ({100 * values[name] / slots:.1f}% of op slots)")
        elif not name.startswith("pause: "):
            print(f"  {name}: {values[name]}")
    paused = values["paused cycles"]
    for stage in STAGES:
        share = 100 * values["pause: " + stage] / paused if paused else 0.0
        print(f"  paused cycles, {stage}: {values['pause: ' + stage]} ({share:.1f}%)")
    for name, count in zip(bin_names(), counts.pause_lengths):
        print(f"  pauses of {name} cycles: {count}")
    if counts.look_waits != [0] * len(counts.look_waits):
        for name, count in zip(bin_names(), counts.look_waits):
            print(f"  look waits of {name} cycles: {count}")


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
    parser.add_argument("--scheduler", choices=("built", "ideal"), default="built",
                        help="the ring index as built, or one update for a report and its request with no queue limit")
    parser.add_argument("--request-depth", type=int, default=REQUEST_QUEUE_DEPTH, help="request-queue entries a slice")
    parser.add_argument("--look-rows", type=int, default=LOOK_MAP_ROWS, help="rows of a slice's look map")
    parser.add_argument("--minsize", action="store_true", help="only the minimum-size case, with its counts")
    arguments = parser.parse_args()

    def sweep(size_code, lengths, counts=None):
        per_slice = []
        in_all = []
        for seed in range(arguments.seed, arguments.seed + arguments.runs):
            gbps = run(arguments.d, size_code, lengths, arguments.cycles, arguments.warmup, arguments.round_trip,
                       arguments.path, seed, arguments.scheduler, arguments.request_depth, arguments.look_rows,
                       counts if seed == arguments.seed else None)
            per_slice += gbps
            in_all.append(sum(gbps))
        return per_slice, in_all

    print(f"D = {arguments.d}, round trip {arguments.round_trip} + {arguments.path} cycles, {arguments.cycles} cycles measured")
    if arguments.scheduler == "built":
        print(f"ring index as built: {arguments.request_depth} request-queue entries and {arguments.look_rows} look-map rows a slice")
    else:
        print("ideal ring index: a report and its request in one update, no limit on queued requests")

    size_code = 3
    if not arguments.minsize:
        lengths = range(64, 1519)
        average_beats = sum(math.ceil(length / BEAT_BYTES) for length in lengths) / len(lengths)
        average_bytes = sum(lengths) / len(lengths)
        print(f"uniform 64 to 1,518 bytes: {average_bytes:.1f} bytes in {average_beats:.2f} beats a packet on average")
        print(f"counted in bytes, one beat a cycle carries {BEAT_BITS * average_bytes / (BEAT_BYTES * average_beats):.1f} Gb/s per slice")
        print()

        print("sustained workload, uniform 64 to 1,518 bytes, random queues")
        print("size code  buffer  most buffers a packet  Gb/s per slice, lowest  Gb/s in all, lowest")
        smallest = None
        for code in range(0, 5):
            per_slice, in_all = sweep(code, uniform_lengths)
            most = math.ceil(1518 / buffer_bytes(code))
            print(f"{code:9d}  {buffer_bytes(code):6d}  {most:21d}  {min(per_slice):22.2f}  {min(in_all):20.2f}")
            if smallest is None and min(per_slice) >= arguments.limit:
                smallest = (code, per_slice, in_all)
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
    counts = Counts()
    per_slice, in_all = sweep(size_code, minimum_lengths, counts)
    print(f"over {arguments.runs} runs: {sum(per_slice) / len(per_slice):.1f} Gb/s per slice on average, lowest slice {min(per_slice):.1f}")
    print(f"in all: {sum(in_all) / len(in_all):.1f} Gb/s on average, lowest {min(in_all):.1f}")
    if arguments.minsize:
        print_counts(counts, arguments.cycles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
