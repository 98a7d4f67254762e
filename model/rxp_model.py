import enum
from dataclasses import dataclass, field, replace

# SIZES

DESC_PER_QUEUE = 2
TOP_DESC_PER_QUEUE_MAX = 2  # the tag holds count less one and first slot in a bit each
SLICES = 4
QUEUES_PER_SLICE = 512
QUEUES = SLICES * QUEUES_PER_SLICE
LINE_BYTES = 64
BEAT_BYTES = 32
MIN_PACKET = 64
MAX_PACKET = 16383
INDEX_MASK = 0xFFFF
GEN_MASK = 0xF
ADDRESS_MASK = (1 << 64) - 1
DROP_COUNT_MAX = 0xFFFF
REQUEST_QUEUE_DEPTH = 1  # request-queue entries of each slice's ring index
LOOK_MAP_ROWS = 4  # rows queued for a look in each slice, with the scan behind them

# FILL PORT OPERATIONS

FILL = 0
RING_EMPTY = 1
CONFIGURE = 2


class SlotState(enum.Enum):
    CACHED = "CACHED"
    AWAIT = "AWAIT"
    EMPTY = "EMPTY"


CACHED = SlotState.CACHED
AWAIT = SlotState.AWAIT
EMPTY = SlotState.EMPTY


class Outcome(enum.Enum):
    WRITTEN = "written"
    CUT_SHORT = "cut short"
    DROPPED = "dropped"
    WAITING = "waiting"


def buffer_bytes(size_code):
    return 256 << size_code


@dataclass(frozen=True)
class FillOp:
    op: int
    queue: int  # local queue number
    slot: int = 0
    gen: int = 0
    data: int = 0
    slice: int = 0  # destination slice, set by the top

    @classmethod
    def fill(cls, queue, slot, gen, address, slice=0):
        return cls(FILL, queue, slot, gen, address & ADDRESS_MASK, slice)

    @classmethod
    def notice(cls, queue, slot, gen, count, slice=0):
        return cls(RING_EMPTY, queue, slot, gen, count, slice)

    @classmethod
    def configure(cls, queue, gen, enable, size_code, slice=0):
        return cls(CONFIGURE, queue, 0, gen, (int(enable) << 3) | size_code, slice)


@dataclass(frozen=True)
class Write:
    queue: int
    line: int
    first: int
    last: int
    sop: bool
    eop: bool
    error: bool
    offset: int  # packet byte offset of the byte at first
    seed: int = 0

    @property
    def address(self):
        return (self.line << 6) + self.first

    @property
    def length(self):
        return self.last - self.first + 1

    def data(self):
        return bytes((self.seed + self.offset + k) & 0xFF for k in range(self.length))


def split_buffer(queue, address, size, offset, seed=0):
    writes = []
    position = 0
    while position < size:
        byte = (address + position) & ADDRESS_MASK
        first = byte % LINE_BYTES
        take = min(LINE_BYTES - first, size - position)
        writes.append(Write(queue, byte >> 6, first, first + take - 1, False, False, False, offset + position, seed))
        position += take
    return writes


# SLICE


@dataclass
class QueueState:
    d: int
    enable: bool = False
    gen: int = 0
    size_code: int = 0
    head: int = 0
    pending: int = 0
    flush: bool = False
    slots: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)

    def __post_init__(self):
        if not self.slots:
            self.slots = [EMPTY] * self.d
            self.descriptors = [0] * self.d


@dataclass
class _Packet:
    queue: int
    length: int
    seed: int
    placed: int = 0
    buffers: int = 0
    writes: list = field(default_factory=list)


class Slice:
    def __init__(self, d=DESC_PER_QUEUE):
        if not 1 <= d <= 4:
            raise ValueError(f"D must be 1 to 4, not {d}")
        self.d = d
        self.queues = [QueueState(d) for _ in range(QUEUES_PER_SLICE)]
        self.drop_count = 0
        self.last_outcome = None
        self._waiting = None

    @property
    def waiting(self):
        return self._waiting is not None

    def apply(self, op):
        if not 0 <= op.queue < QUEUES_PER_SLICE:
            raise ValueError(f"local queue {op.queue} out of range")
        state = self.queues[op.queue]
        gen = op.gen & GEN_MASK

        if op.op == FILL:
            self._check_slot(op.slot)
            if state.enable and gen == state.gen and state.slots[op.slot] is not CACHED:
                state.slots[op.slot] = CACHED
                state.descriptors[op.slot] = op.data & ADDRESS_MASK
        elif op.op == RING_EMPTY:
            self._check_slot(op.slot)
            if gen == state.gen:
                for k in range(op.data & 0x7):
                    slot = (op.slot + k) % self.d
                    if state.slots[slot] is AWAIT:
                        state.slots[slot] = EMPTY
        elif op.op == CONFIGURE:
            state.gen = gen
            state.enable = bool(op.data & 0x8)
            state.size_code = op.data & 0x7
            state.head = 0
            state.pending = 0
            state.flush = True
            state.slots = [AWAIT if state.enable else EMPTY] * self.d
        else:
            raise ValueError(f"fill-port operation {op.op} is not defined")

        if self._waiting is None:
            return []
        return self._advance()

    def packet(self, queue, length, seed=0):
        if self._waiting is not None:
            raise RuntimeError("the stream is paused on an earlier packet")
        if not 0 <= queue < QUEUES_PER_SLICE:
            raise ValueError(f"local queue {queue} out of range")
        if not MIN_PACKET <= length <= MAX_PACKET:
            raise ValueError(f"packet length {length} out of range")
        self._waiting = _Packet(queue, length, seed & 0xFFFFFFFF)
        return self._advance()

    def take_report(self, queue):
        state = self.queues[queue]
        count = state.pending
        flush = state.flush
        state.pending = 0
        state.flush = False
        return count, flush

    def reports(self):
        waiting = [queue for queue in range(QUEUES_PER_SLICE) if self.queues[queue].pending or self.queues[queue].flush]
        return [(queue, *self.take_report(queue)) for queue in waiting]

    def _check_slot(self, slot):
        if not 0 <= slot < self.d:
            raise ValueError(f"slot {slot} out of range for D = {self.d}")

    def _count_drop(self):
        self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)

    def _finish(self, outcome):
        packet = self._waiting
        self._waiting = None
        self.last_outcome = outcome
        return packet.writes

    def _advance(self):
        packet = self._waiting
        state = self.queues[packet.queue]

        while packet.placed < packet.length:
            slot_state = state.slots[state.head]

            if packet.buffers == 0 and (not state.enable or slot_state is EMPTY):
                self._count_drop()
                return self._finish(Outcome.DROPPED)
            if slot_state is AWAIT:
                self.last_outcome = Outcome.WAITING
                return []
            if slot_state is EMPTY:
                packet.writes[-1] = replace(packet.writes[-1], eop=True, error=True)
                self._count_drop()
                return self._finish(Outcome.CUT_SHORT)

            address = state.descriptors[state.head]
            state.slots[state.head] = AWAIT
            state.head = (state.head + 1) % self.d
            state.pending += 1
            size = min(buffer_bytes(state.size_code), packet.length - packet.placed)
            writes = split_buffer(packet.queue, address, size, packet.placed, packet.seed)
            if packet.buffers == 0:
                writes[0] = replace(writes[0], sop=True)
            packet.writes += writes
            packet.placed += size
            packet.buffers += 1

        packet.writes[-1] = replace(packet.writes[-1], eop=True)
        return self._finish(Outcome.WRITTEN)


# CONFIGURATION PACKETS

RING = 1
ENABLE = 2
DOORBELL = 3


def ring_packet(queue, base, ring_code, size_code):
    return RING | (queue << 4) | ((base & ADDRESS_MASK) << 16) | (ring_code << 80) | (size_code << 84)


def enable_packet(queue, enable):
    return ENABLE | (queue << 4) | (int(enable) << 16)


def doorbell_packet(queue, producer):
    return DOORBELL | (queue << 4) | ((producer & INDEX_MASK) << 16)


def decode_packet(cp_data):
    return {
        "op": cp_data & 0xF,
        "queue": (cp_data >> 4) & 0x7FF,
        "base": (cp_data >> 16) & ADDRESS_MASK,
        "ring_code": (cp_data >> 80) & 0xF,
        "size_code": (cp_data >> 84) & 0x7,
        "enable": (cp_data >> 16) & 1,
        "producer": (cp_data >> 16) & INDEX_MASK,
    }


# A lane that the host left out fills its slot with this address. The RTL
# takes whatever the lane holds, which is undefined.
UNFILLED_LANE = 0


def make_tag(queue, gen, count, slot):
    if not 1 <= count <= TOP_DESC_PER_QUEUE_MAX or not 0 <= slot < TOP_DESC_PER_QUEUE_MAX:
        raise ValueError(f"a tag holds a count of 1 or 2 and a slot of 0 or 1, not {count} and {slot}")
    return (queue << 6) | ((gen & GEN_MASK) << 2) | ((count - 1) << 1) | slot


def split_tag(tag):
    return (tag >> 6) & 0x7FF, (tag >> 2) & GEN_MASK, ((tag >> 1) & 1) + 1, tag & 1


# TOP RING INDEX


@dataclass
class Ring:
    base: int = 0
    ring_code: int = 0
    size_code: int = 0
    producer: int = 0
    fetch: int = 0
    credit: int = 0
    next_slot: int = 0
    gen: int = 0
    read_issued: bool = False  # a request was made at the current generation
    enable: bool = False
    flushing: bool = False

    @property
    def size(self):
        return 1 << self.ring_code


@dataclass(frozen=True)
class Request:
    queue: int  # global queue number
    address: int
    count: int
    gen: int
    slot: int

    @property
    def tag(self):
        return make_tag(self.queue, self.gen, self.count, self.slot)


class Top:
    def __init__(self, d=DESC_PER_QUEUE):
        if not 1 <= d <= TOP_DESC_PER_QUEUE_MAX:
            raise ValueError(f"D at the top must be 1 or 2, not {d}")
        self.d = d
        self.rings = [Ring() for _ in range(QUEUES)]

    def config(self, cp_data):
        fields = decode_packet(cp_data)
        queue = fields["queue"]
        ring = self.rings[queue]

        if fields["op"] == RING:
            ring.base = fields["base"]
            ring.ring_code = fields["ring_code"]
            ring.size_code = fields["size_code"]
            ring.producer = 0
            ring.fetch = 0
            ring.credit = 0
            ring.next_slot = 0
            ring.enable = False
            self._move_generation(ring)
            return [self._configure(queue)]

        if fields["op"] == ENABLE:
            if fields["enable"] and not ring.enable:
                ring.credit = (ring.fetch + self.d) & INDEX_MASK
                ring.next_slot = 0
                ring.enable = True
                return [self._configure(queue)] + self.schedule(queue)
            if not fields["enable"] and ring.enable:
                ring.enable = False
                self._move_generation(ring)
                return [self._configure(queue)]
            return []

        if fields["op"] == DOORBELL:
            ring.producer = fields["producer"]
            return self.schedule(queue)

        return []

    def report(self, queue, count, flush=False):
        ring = self.rings[queue]

        # Reports sent before the slice applied the last configuration carry old consumption.
        if ring.flushing and not flush:
            return []
        ring.flushing = False
        ring.credit = (ring.credit + count) & INDEX_MASK
        return self.schedule(queue)

    def look(self, queue):
        ring = self.rings[queue]
        available = (ring.producer - ring.fetch) & INDEX_MASK
        credit = (ring.credit - ring.fetch) & INDEX_MASK

        # Only enabled queues get notices, because a disabled queue's slots are already EMPTY.
        if not ring.enable or credit == 0:
            return None
        if available == 0:
            return FillOp.notice(queue % QUEUES_PER_SLICE, ring.next_slot, ring.gen, credit, queue // QUEUES_PER_SLICE)

        position = ring.fetch % ring.size
        count = min(available, credit, ring.size - position, self.d)
        request = Request(queue, (ring.base + 8 * position) & ADDRESS_MASK, count, ring.gen, ring.next_slot)
        ring.fetch = (ring.fetch + count) & INDEX_MASK
        ring.next_slot = (ring.next_slot + count) % self.d
        ring.read_issued = True
        return request

    def schedule(self, queue):
        events = []
        while True:
            event = self.look(queue)
            if event is None:
                return events
            events.append(event)
            if isinstance(event, FillOp):
                return events
            ring = self.rings[queue]
            at_ring_end = ring.fetch % ring.size == 0
            below_both = ring.fetch != ring.producer and ring.fetch != ring.credit
            if not (at_ring_end or below_both):
                return events

    # A generation that no read carries stays, so that 16 configurations
    # without reads cannot bring back a generation whose read is still out.
    def _move_generation(self, ring):
        if ring.read_issued:
            ring.gen = (ring.gen + 1) & GEN_MASK
        ring.read_issued = False

    def _configure(self, queue):
        ring = self.rings[queue]
        ring.flushing = True
        return FillOp.configure(queue % QUEUES_PER_SLICE, ring.gen, ring.enable, ring.size_code, queue // QUEUES_PER_SLICE)

    def complete(self, tag, descriptors):
        queue, gen, count, first_slot = split_tag(tag)
        fills = []
        for k in range(count):
            slot = (first_slot + k) % self.d
            address = descriptors[k] if k < len(descriptors) else UNFILLED_LANE
            fills.append(FillOp.fill(queue % QUEUES_PER_SLICE, slot, gen, address, queue // QUEUES_PER_SLICE))
        return fills


# TOP WITH SLICES AND HOST MEMORY


class System:
    def __init__(self, d=DESC_PER_QUEUE):
        self.d = d
        self.top = Top(d)
        self.slices = [Slice(d) for _ in range(SLICES)]
        self.memory = {}
        self.outstanding = []
        self.hold_completions = False

    def post(self, queue, descriptors):
        ring = self.top.rings[queue]
        producer = ring.producer
        for descriptor in descriptors:
            self.memory[(ring.base + 8 * (producer % ring.size)) & ADDRESS_MASK] = descriptor & ADDRESS_MASK
            producer = (producer + 1) & INDEX_MASK
        return producer

    def config(self, cp_data):
        writes = self._route(self.top.config(cp_data))
        settled = self.settle()
        return [writes[s] + settled[s] for s in range(SLICES)]

    def complete(self, request, lanes=None):
        self.outstanding.remove(request)
        writes = self._route(self.top.complete(request.tag, self._read(request, lanes)))
        settled = self.settle()
        return [writes[s] + settled[s] for s in range(SLICES)]

    def packet(self, queue, length, seed=0):
        slice_index = queue // QUEUES_PER_SLICE
        writes = self.slices[slice_index].packet(queue % QUEUES_PER_SLICE, length, seed)
        return writes + self.settle()[slice_index]

    def settle(self):
        writes = [[] for _ in range(SLICES)]
        while True:
            progress = False
            for slice_index, slice_model in enumerate(self.slices):
                for local, count, flush in slice_model.reports():
                    queue = slice_index * QUEUES_PER_SLICE + local
                    self._route(self.top.report(queue, count, flush), writes)
                    progress = True
            if not self.hold_completions and self.outstanding:
                request = self.outstanding.pop(0)
                self._route(self.top.complete(request.tag, self._read(request)), writes)
                progress = True
            if not progress:
                return writes

    def _read(self, request, lanes=None):
        if lanes is None:
            lanes = request.count
        return [self.memory.get((request.address + 8 * k) & ADDRESS_MASK, 0) for k in range(lanes)]

    def _route(self, events, writes=None):
        if writes is None:
            writes = [[] for _ in range(SLICES)]
        for event in events:
            if isinstance(event, Request):
                self.outstanding.append(event)
            else:
                writes[event.slice] += self.slices[event.slice].apply(event)
        return writes
