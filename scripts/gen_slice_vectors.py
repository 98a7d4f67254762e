#!/usr/bin/env python3
import argparse
import collections
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rxp_model import (  # noqa: E402
    AWAIT,
    CACHED,
    DESC_PER_QUEUE,
    EMPTY,
    GEN_MASK,
    FillOp,
    Outcome,
    Slice,
    buffer_bytes,
)
from slice_vectors import (  # noqa: E402
    encode_fill_port,
    encode_packet,
    encode_wait,
    encode_write,
    format_expected,
    format_hex,
)

SEED = 4099
WAIT_CYCLES = 16
TARGET_WRITES = 1000
MAX_LENGTH = 9000
OUTPUT = ROOT / "tests" / "cases" / "slice_vectors"


class Scenario:
    def __init__(self, d, seed):
        self.d = d
        self.model = Slice(d)
        self.random = random.Random(seed)
        self.ops = []
        self.writes = []
        self.fills_since_wait = set()
        self.packets_since_wait = set()
        self.counts = collections.Counter()

    # FILL PORT

    def fill_port(self, op):
        assert op.queue not in self.packets_since_wait, f"fill on queue {op.queue} would race a packet"
        self.fills_since_wait.add(op.queue)
        self.ops.append(encode_fill_port(op))
        assert self.model.apply(op) == []

    def fill(self, queue, slot, address=None, gen=None):
        state = self.model.queues[queue]
        if address is None:
            address = self.address()
        if gen is None:
            gen = state.gen
        if gen != state.gen:
            self.counts["stale fills"] += 1
        elif state.slots[slot] is CACHED:
            self.counts["fills to a CACHED slot"] += 1
        self.fill_port(FillOp.fill(queue, slot, gen, address))

    def notice(self, queue, slot, count, gen=None):
        state = self.model.queues[queue]
        if gen is None:
            gen = state.gen
        self.counts["ring-empty notices"] += 1
        if slot + count > self.d:
            self.counts["notices that wrap"] += 1
        if any(state.slots[(slot + k) % self.d] is CACHED for k in range(min(count, self.d))):
            self.counts["notices naming a CACHED slot"] += 1
        self.fill_port(FillOp.notice(queue, slot, gen, count))

    def configure(self, queue, gen, enable, size_code):
        state = self.model.queues[queue]
        self.counts["configurations"] += 1
        if gen != state.gen:
            self.counts["generation changes"] += 1
        if state.head != 0:
            self.counts["configurations with head away from slot 0"] += 1
        self.fill_port(FillOp.configure(queue, gen & GEN_MASK, enable, size_code))

    def fill_all(self, queue):
        for slot in range(self.d):
            if self.model.queues[queue].slots[slot] is not CACHED:
                self.fill(queue, slot)

    # PACKETS AND WAITS

    def wait(self, cycles=WAIT_CYCLES):
        self.ops.append(encode_wait(cycles))
        self.fills_since_wait.clear()
        self.packets_since_wait.clear()

    def capacity(self, queue):
        state = self.model.queues[queue]
        if not state.enable or state.slots[state.head] is EMPTY:
            return MAX_LENGTH
        taken = 0
        for k in range(self.d):
            slot_state = state.slots[(state.head + k) % self.d]
            if slot_state is CACHED:
                taken += 1
            elif slot_state is EMPTY:
                return MAX_LENGTH
            else:
                break
        return min(taken * buffer_bytes(state.size_code), MAX_LENGTH)

    def packet(self, queue, length):
        assert queue not in self.fills_since_wait, f"packet on queue {queue} would race a fill"
        assert 64 <= length <= self.capacity(queue), f"packet on queue {queue} would pause"
        state = self.model.queues[queue]
        disabled = not state.enable
        seed = self.random.getrandbits(32)
        self.packets_since_wait.add(queue)
        self.ops.append(encode_packet(queue, length, seed))

        writes = self.model.packet(queue, length, seed)
        assert not self.model.waiting
        self.writes += writes

        outcome = self.model.last_outcome
        if outcome is Outcome.DROPPED:
            self.counts["packets dropped, queue disabled" if disabled else "packets dropped, head slot EMPTY"] += 1
            return
        self.counts[f"packets {outcome.value}"] += 1
        self.counts[f"packets written at size code {state.size_code}"] += 1
        if outcome is Outcome.WRITTEN and length > buffer_bytes(state.size_code):
            self.counts["packets written into two or more buffers"] += 1
        for write in writes:
            if write.first == 0 and write.line % 64 == 0 and not write.sop:
                self.counts["writes that start a 4 KB page"] += 1

    # RANDOM CHOICES

    def address(self):
        pick = self.random.random()
        if pick < 0.3:
            page = self.random.getrandbits(40) << 12
            return page + 4096 - self.random.randint(1, 192)
        if pick < 0.5:
            return self.random.getrandbits(50) << 6
        if pick < 0.6:
            return (1 << 63) | self.random.getrandbits(62)
        return self.random.getrandbits(48)

    def length(self, queue, limit):
        state = self.model.queues[queue]
        size = buffer_bytes(state.size_code)
        after_head = state.slots[(state.head + 1) % self.d]
        pick = self.random.random()
        if after_head is not AWAIT and size < 4000 and pick < 0.3:
            length = self.random.randint(size + 1, min(2 * size, MAX_LENGTH))
        elif pick < 0.45:
            length = self.random.randint(64, 1518)
        elif pick < 0.55 and size <= 2048:
            length = size + self.random.choice([-1, 0, 1])
        elif pick < 0.85:
            length = self.random.randint(64, 160)
        elif pick < 0.98:
            length = self.random.randint(64, min(limit, 2000))
        else:
            length = self.random.randint(4000, MAX_LENGTH)
        return max(64, min(length, limit))


# SCENARIO

def directed(scenario, queues):
    random_choice = scenario.random

    # Reset state
    scenario.packet(17, 64)
    scenario.fill(18, 0, gen=0)
    scenario.wait()
    scenario.packet(18, 200)
    scenario.wait()

    # First configuration
    for index, queue in enumerate(queues):
        scenario.configure(queue, random_choice.randint(1, 15), index % 9 != 8, index % 8)
    for queue in queues:
        if random_choice.random() < 0.3:
            scenario.fill(queue, 0, gen=(scenario.model.queues[queue].gen + 1) & GEN_MASK)

    cut_short, stale_then_notice, head_empty, refilled = queues[10], queues[11], queues[5], queues[6]
    moved = queues[9]
    scenario.fill(cut_short, 0)
    scenario.notice(cut_short, 1, 1)
    scenario.notice(head_empty, 0, 2)
    scenario.fill(head_empty, 0, gen=scenario.model.queues[head_empty].gen ^ 1)
    scenario.fill(stale_then_notice, 0)
    scenario.fill(stale_then_notice, 1, gen=scenario.model.queues[stale_then_notice].gen ^ 8)
    scenario.notice(stale_then_notice, 1, 1)
    scenario.fill_all(refilled)
    scenario.fill(refilled, 0)
    scenario.notice(refilled, 0, 2)
    for queue in queues:
        if scenario.model.queues[queue].enable and queue not in (cut_short, head_empty, stale_then_notice):
            scenario.fill_all(queue)
    scenario.wait()

    # First packets, one state row back to back
    scenario.packet(cut_short, 2 * buffer_bytes(scenario.model.queues[cut_short].size_code) + 100)
    scenario.packet(head_empty, 64)
    scenario.packet(stale_then_notice, MAX_LENGTH)
    scenario.packet(stale_then_notice, 64)
    for queue in queues[:4] + queues[:4]:
        scenario.packet(queue, 64)
    scenario.packet(refilled, 600)
    scenario.packet(moved, 64)
    scenario.wait()

    # Head returns to slot 0 on configuration
    assert scenario.model.queues[moved].head == 1
    scenario.configure(moved, scenario.model.queues[moved].gen + 3, True, 2)
    scenario.fill(moved, 1)
    scenario.fill(moved, 0)
    scenario.wait()
    scenario.packet(moved, 1500)
    scenario.wait()

    # Two buffers at each small size
    two_buffer = [q for q in queues[12:] if scenario.model.queues[q].enable and scenario.model.queues[q].size_code < 4]
    for queue in two_buffer:
        scenario.fill_all(queue)
    scenario.wait()
    for queue in two_buffer:
        size = buffer_bytes(scenario.model.queues[queue].size_code)
        scenario.packet(queue, random_choice.randint(size + 1, min(2 * size, MAX_LENGTH)))
    scenario.wait()


def random_phase(scenario, queues):
    choice = scenario.random
    d = scenario.d

    # Fill-port batch
    for queue in choice.sample(queues, 24):
        state = scenario.model.queues[queue]
        if choice.random() < 0.12:
            gen = state.gen if choice.random() < 0.2 else state.gen + choice.randint(1, 15)
            size_code = choice.randint(0, 7) if choice.random() < 0.5 else state.size_code
            scenario.configure(queue, gen, choice.random() < 0.85, size_code)
        for k in range(d):
            slot = (state.head + k) % d
            if state.slots[slot] is CACHED:
                if choice.random() < 0.05:
                    scenario.fill(queue, slot)
                continue
            if choice.random() < 0.1:
                scenario.fill(queue, slot, gen=state.gen + choice.randint(1, 15))
            pick = choice.random()
            if pick < (0.85 if k == 0 else 0.55):
                scenario.fill(queue, slot)
            elif pick < 0.9 and state.slots[slot] is AWAIT:
                scenario.notice(queue, slot, choice.randint(1, 7))
        if choice.random() < 0.05:
            scenario.notice(queue, choice.randrange(d), choice.randint(d, 7))
    scenario.wait()

    # Packet batch with fills for other queues between them
    for _ in range(choice.randint(8, 16)):
        if choice.random() < 0.15:
            idle = [q for q in queues if q not in scenario.packets_since_wait and scenario.model.queues[q].enable]
            if idle:
                queue = choice.choice(idle)
                scenario.fill(queue, choice.randrange(d))
                scenario.counts["fills between packets"] += 1
        if choice.random() < 0.08:
            queue = choice.randrange(512)
        else:
            queue = choice.choice(queues)
        limit = scenario.capacity(queue)
        if limit < 64 or queue in scenario.fills_since_wait:
            continue
        scenario.packet(queue, scenario.length(queue, limit))
    scenario.wait()


def build(d, seed):
    scenario = Scenario(d, seed)
    queues = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 100, 101, 255, 256, 300, 301, 402, 403, 509, 510, 511]
    queues += sorted(scenario.random.sample(range(10, 500), 11))
    directed(scenario, queues)
    while len(scenario.writes) < TARGET_WRITES:
        random_phase(scenario, queues)
    return scenario


def main():
    parser = argparse.ArgumentParser(description="Write the slice testbench's replay vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=OUTPUT, help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder instead of writing")
    arguments = parser.parse_args()

    scenario = build(DESC_PER_QUEUE, SEED)
    files = {
        "ops.hex": format_hex(scenario.ops),
        "writes.hex": format_hex([encode_write(w) for w in scenario.writes]),
        "expected.txt": format_expected(scenario.model.drop_count, DESC_PER_QUEUE),
    }

    stale = []
    for name, text in files.items():
        path = arguments.out / name
        if arguments.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    if arguments.check:
        if stale:
            print(f"out of date in {arguments.out}: {', '.join(stale)}", file=sys.stderr)
            return 1
        print(f"up to date in {arguments.out}")
        return 0

    kinds = collections.Counter(word >> 124 for word in scenario.ops)
    print(f"operations {len(scenario.ops)}: fill port {kinds[1]}, packets {kinds[2]}, waits {kinds[3]}")
    print(f"host writes {len(scenario.writes)}, st_drop_count {scenario.model.drop_count}")
    for name, count in sorted(scenario.counts.items()):
        print(f"  {name}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
