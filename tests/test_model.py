import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VECTORS = ROOT / "tests" / "cases" / "slice_vectors"
sys.path.insert(0, str(ROOT / "model"))

from rxp_model import (  # noqa: E402
    AWAIT,
    CACHED,
    EMPTY,
    FillOp,
    Outcome,
    Request,
    Slice,
    System,
    UNFILLED_LANE,
    Top,
    Write,
    decode_packet,
    doorbell_packet,
    enable_packet,
    make_tag,
    ring_packet,
    split_tag,
)
from slice_vectors import (  # noqa: E402
    VectorError,
    encode_fill_port,
    encode_packet,
    encode_wait,
    encode_write,
    format_hex,
    parse_expected,
    parse_hex,
    replay,
)


def enabled_slice(queue=3, gen=5, size_code=0, d=2):
    model = Slice(d)
    model.apply(FillOp.configure(queue, gen, True, size_code))
    return model


def shape(writes):
    return [(w.line, w.first, w.last, w.sop, w.eop, w.error, w.offset) for w in writes]


# SLICE QUEUE STATE

def test_reset_state_drops_every_packet():
    model = Slice()
    assert model.packet(0, 64) == []
    assert model.last_outcome is Outcome.DROPPED
    assert model.drop_count == 1
    assert model.queues[511].slots == [EMPTY, EMPTY]


def test_configuration_enabled_and_disabled():
    model = enabled_slice(gen=9, size_code=6)
    state = model.queues[3]
    assert (state.enable, state.gen, state.size_code, state.head) == (True, 9, 6, 0)
    assert state.slots == [AWAIT, AWAIT]

    model.apply(FillOp.configure(3, 10, False, 2))
    assert state.slots == [EMPTY, EMPTY]
    assert (state.enable, state.gen, state.size_code) == (False, 10, 2)


def test_configuration_returns_head_and_clears_pending():
    model = enabled_slice(size_code=3)
    model.apply(FillOp.fill(3, 0, 5, 0x1000))
    model.packet(3, 64)
    state = model.queues[3]
    assert (state.head, state.pending) == (1, 1)
    model.apply(FillOp.configure(3, 5, True, 3))
    assert (state.head, state.pending) == (0, 0)
    assert model.reports() == [(3, 0, True)]
    assert model.reports() == []


def test_fill_checks_generation_and_slot():
    model = enabled_slice()
    state = model.queues[3]

    model.apply(FillOp.fill(3, 1, 4, 0xAAAA))
    assert state.slots == [AWAIT, AWAIT]

    model.apply(FillOp.fill(3, 1, 5, 0xBBBB))
    model.apply(FillOp.fill(3, 1, 5, 0xCCCC))
    assert state.slots == [AWAIT, CACHED]
    assert state.descriptors[1] == 0xBBBB


def test_fill_stores_into_empty_slot():
    model = enabled_slice()
    model.apply(FillOp.notice(3, 0, 5, 2))
    model.apply(FillOp.fill(3, 0, 5, 0x4000))
    assert model.queues[3].slots == [CACHED, EMPTY]


def test_notice_names_slots_from_first_slot_modulo_d():
    model = enabled_slice(d=4)
    model.apply(FillOp.fill(3, 3, 5, 0x1000))
    model.apply(FillOp.notice(3, 2, 5, 3))
    assert model.queues[3].slots == [EMPTY, AWAIT, EMPTY, CACHED]


def test_notice_with_count_above_d_wraps():
    model = enabled_slice(d=2)
    model.apply(FillOp.notice(3, 1, 5, 7))
    assert model.queues[3].slots == [EMPTY, EMPTY]


def test_notice_with_stale_generation_is_ignored():
    model = enabled_slice()
    model.apply(FillOp.notice(3, 0, 6, 2))
    assert model.queues[3].slots == [AWAIT, AWAIT]


def test_slot_outside_d_is_refused():
    model = enabled_slice(d=2)
    with pytest.raises(ValueError):
        model.apply(FillOp.fill(3, 2, 5, 0x1000))


# HOST WRITES

def test_aligned_minimum_packet_is_one_line():
    model = enabled_slice()
    model.apply(FillOp.fill(3, 0, 5, 0x1000))
    assert shape(model.packet(3, 64)) == [(0x40, 0, 63, True, True, False, 0)]


def test_unaligned_packet_is_cut_at_lines():
    model = enabled_slice()
    model.apply(FillOp.fill(3, 0, 5, 0x1030))
    assert shape(model.packet(3, 100)) == [
        (0x40, 48, 63, True, False, False, 0),
        (0x41, 0, 63, False, False, False, 16),
        (0x42, 0, 19, False, True, False, 80),
    ]


def test_page_boundary_ends_a_write():
    model = enabled_slice()
    model.apply(FillOp.fill(3, 0, 5, 0x7FF0))
    assert shape(model.packet(3, 64)) == [
        (0x1FF, 48, 63, True, False, False, 0),
        (0x200, 0, 47, False, True, False, 16),
    ]


def test_buffer_end_ends_a_write_and_next_buffer_follows():
    model = enabled_slice(size_code=0)
    model.apply(FillOp.fill(3, 0, 5, 0x2010))
    model.apply(FillOp.fill(3, 1, 5, 0x2110))
    assert shape(model.packet(3, 300)) == [
        (0x80, 16, 63, True, False, False, 0),
        (0x81, 0, 63, False, False, False, 48),
        (0x82, 0, 63, False, False, False, 112),
        (0x83, 0, 63, False, False, False, 176),
        (0x84, 0, 15, False, False, False, 240),
        (0x84, 16, 59, False, True, False, 256),
    ]
    state = model.queues[3]
    assert state.slots == [AWAIT, AWAIT]
    assert (state.head, state.pending) == (0, 2)


def test_write_data_follows_payload():
    model = enabled_slice()
    model.apply(FillOp.fill(3, 0, 5, 0x1030))
    writes = model.packet(3, 100, seed=250)
    assert writes[1].data()[:3] == bytes([10, 11, 12])
    assert b"".join(w.data() for w in writes) == bytes((250 + i) % 256 for i in range(100))


def test_largest_packet_in_largest_buffer():
    model = enabled_slice(size_code=7)
    model.apply(FillOp.fill(3, 0, 5, 0x10000))
    writes = model.packet(3, 16383)
    assert len(writes) == 256
    assert writes[-1].last == 62
    assert model.queues[3].pending == 1


def test_address_above_bit_63_keeps_58_bit_line():
    model = enabled_slice()
    model.apply(FillOp.fill(3, 0, 5, 0xFFFF_FFFF_FFFF_F000))
    writes = model.packet(3, 64)
    assert writes[0].line == (1 << 58) - 64


def test_head_advances_modulo_d():
    model = enabled_slice(d=2, size_code=3)
    model.apply(FillOp.fill(3, 0, 5, 0x1000))
    model.apply(FillOp.fill(3, 1, 5, 0x2000))
    assert model.packet(3, 64)[0].line == 0x40
    assert model.packet(3, 64)[0].line == 0x80
    model.apply(FillOp.fill(3, 0, 5, 0x3000))
    assert model.packet(3, 64)[0].line == 0xC0
    assert model.take_report(3) == (3, True)
    model.apply(FillOp.fill(3, 1, 5, 0x4000))
    model.packet(3, 64)
    assert model.take_report(3) == (1, False)


# DROPS, PAUSES AND CUTS

def test_fill_to_disabled_queue_is_dropped():
    model = Slice()
    model.apply(FillOp.fill(7, 0, 0, 0x1000))
    assert model.queues[7].slots[0] is not CACHED
    assert model.packet(7, 64) == []
    assert model.last_outcome is Outcome.DROPPED
    assert model.queues[7].pending == 0


def test_empty_head_drops_whole_packet():
    model = enabled_slice()
    model.apply(FillOp.notice(3, 0, 5, 1))
    model.apply(FillOp.fill(3, 1, 5, 0x1000))
    assert model.packet(3, 64) == []
    assert model.drop_count == 1
    assert model.queues[3].head == 0
    assert model.queues[3].slots == [EMPTY, CACHED]


def test_empty_later_slot_cuts_packet_short():
    model = enabled_slice(size_code=0)
    model.apply(FillOp.fill(3, 0, 5, 0x1000))
    model.apply(FillOp.notice(3, 1, 5, 1))
    writes = model.packet(3, 300)
    assert model.last_outcome is Outcome.CUT_SHORT
    assert len(writes) == 4
    assert (writes[-1].eop, writes[-1].error, writes[-1].last) == (True, True, 63)
    assert not any(w.eop for w in writes[:-1])
    assert model.drop_count == 1
    assert (model.queues[3].head, model.queues[3].pending) == (1, 1)


def test_await_head_pauses_until_fill():
    model = enabled_slice()
    assert model.packet(3, 64) == []
    assert model.waiting and model.last_outcome is Outcome.WAITING
    with pytest.raises(RuntimeError):
        model.packet(4, 64)

    assert model.apply(FillOp.fill(9, 0, 0, 0x5000)) == []
    assert model.waiting

    writes = model.apply(FillOp.fill(3, 0, 5, 0x1000))
    assert shape(writes) == [(0x40, 0, 63, True, True, False, 0)]
    assert not model.waiting and model.last_outcome is Outcome.WRITTEN


def test_await_later_slot_then_notice_cuts_short():
    model = enabled_slice(size_code=0)
    model.apply(FillOp.fill(3, 0, 5, 0x1000))
    assert model.packet(3, 300) == []
    assert model.queues[3].pending == 1
    writes = model.apply(FillOp.notice(3, 1, 5, 1))
    assert model.last_outcome is Outcome.CUT_SHORT
    assert writes[0].sop and writes[-1].error


def test_await_head_then_disable_drops():
    model = enabled_slice()
    model.packet(3, 64)
    assert model.apply(FillOp.configure(3, 6, False, 0)) == []
    assert model.last_outcome is Outcome.DROPPED


def test_drop_count_saturates():
    model = Slice()
    for _ in range(0x10002):
        model.packet(0, 64)
    assert model.drop_count == 0xFFFF


# CONFIGURATION PACKETS

def test_configuration_packet_layout():
    cp_data = ring_packet(0x5A3, 0x1234_5678_9ABC_DEF0, 15, 7)
    assert cp_data & 0xF == 1
    assert (cp_data >> 4) & 0x7FF == 0x5A3
    assert (cp_data >> 16) & ((1 << 64) - 1) == 0x1234_5678_9ABC_DEF0
    assert (cp_data >> 80) & 0xF == 15
    assert (cp_data >> 84) & 0x7 == 7
    assert decode_packet(enable_packet(12, 1))["enable"] == 1
    assert decode_packet(doorbell_packet(12, 0xBEEF))["producer"] == 0xBEEF


def test_tag_layout():
    assert make_tag(0x7FF, 0xA, 2, 1) == (0x7FF << 6) | (0xA << 2) | (1 << 1) | 1
    assert make_tag(0x7FF, 0xF, 2, 1) == (1 << 17) - 1
    assert make_tag(1030, 3, 1, 0) == (1030 << 6) | (3 << 2)
    assert split_tag(make_tag(1030, 3, 1, 1)) == (1030, 3, 1, 1)
    assert split_tag(make_tag(1030, 3, 2, 0)) == (1030, 3, 2, 0)
    for count, slot in ((0, 0), (3, 0), (1, 2)):
        with pytest.raises(ValueError):
            make_tag(1030, 3, count, slot)


def test_top_takes_d_of_1_or_2():
    assert Top(d=1).d == 1
    with pytest.raises(ValueError):
        Top(d=3)
    assert Slice(d=4).d == 4


def test_ring_operation_clears_and_bumps_generation():
    top = Top()
    top.config(enable_packet(1000, 1))
    top.config(doorbell_packet(1000, 9))
    events = top.config(ring_packet(1000, 0x8000, 4, 2))
    assert events == [FillOp.configure(488, 1, False, 2, slice=1)]
    ring = top.rings[1000]
    assert (ring.producer, ring.fetch, ring.credit, ring.next_slot, ring.enable) == (0, 0, 0, 0, False)
    assert not ring.read_issued
    assert ring.size == 16


def test_ring_operation_after_reset_keeps_generation_0():
    top = Top()
    assert top.config(ring_packet(3, 0x8000, 4, 2)) == [FillOp.configure(3, 0, False, 2)]
    assert top.config(ring_packet(3, 0x9000, 4, 3)) == [FillOp.configure(3, 0, False, 3)]
    assert top.rings[3].gen == 0


def test_generation_stays_without_a_read_and_moves_after_one():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    top.config(enable_packet(3, 1))
    assert top.config(enable_packet(3, 0)) == [FillOp.configure(3, 0, False, 2)]
    top.config(enable_packet(3, 1))
    assert top.config(doorbell_packet(3, 1)) == [Request(3, 0x8000, 1, 0, 0)]
    assert top.config(ring_packet(3, 0x8000, 4, 2)) == [FillOp.configure(3, 1, False, 2)]
    assert top.config(ring_packet(3, 0x8000, 4, 2)) == [FillOp.configure(3, 1, False, 2)]

    top.config(enable_packet(3, 1))
    assert top.config(doorbell_packet(3, 1)) == [Request(3, 0x8000, 1, 1, 0)]
    assert top.config(enable_packet(3, 0)) == [FillOp.configure(3, 2, False, 2)]
    top.config(enable_packet(3, 1))
    assert top.config(enable_packet(3, 0)) == [FillOp.configure(3, 2, False, 2)]


def test_enable_on_empty_ring_sends_notice():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    events = top.config(enable_packet(3, 1))
    assert events == [FillOp.configure(3, 0, True, 2), FillOp.notice(3, 0, 0, 2)]
    assert top.rings[3].credit == 2


def test_enable_and_disable_without_change_do_nothing():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    assert top.config(enable_packet(3, 0)) == []
    top.config(enable_packet(3, 1))
    assert top.config(enable_packet(3, 1)) == []
    assert top.config(enable_packet(3, 0)) == [FillOp.configure(3, 0, False, 2)]
    assert top.config(0x7 | (3 << 4)) == []


def test_doorbell_requests_up_to_d():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    top.config(enable_packet(3, 1))
    events = top.config(doorbell_packet(3, 5))
    assert events == [Request(3, 0x8000, 2, 0, 0)]
    assert events[0].tag == (3 << 6) | (1 << 1)
    assert top.rings[3].fetch == 2


def test_request_bounded_by_producer_leaves_slot_uncovered():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    top.config(enable_packet(3, 1))
    assert top.config(doorbell_packet(3, 1)) == [Request(3, 0x8000, 1, 0, 0)]
    assert top.report(3, 1, flush=True) == [FillOp.notice(3, 1, 0, 2)]


def test_request_is_cut_at_ring_end_and_looked_at_again():
    top = Top()
    top.config(ring_packet(3, 0x8000, 2, 0))
    top.config(enable_packet(3, 1))
    top.config(doorbell_packet(3, 3))
    assert top.report(3, 2, flush=True) == [Request(3, 0x8010, 1, 0, 0)]
    assert top.report(3, 1) == [FillOp.notice(3, 1, 0, 2)]
    assert top.config(doorbell_packet(3, 6)) == [Request(3, 0x8018, 1, 0, 1), Request(3, 0x8000, 1, 0, 0)]
    assert top.rings[3].fetch == 5


def test_ring_end_request_followed_by_notice():
    top = Top()
    top.config(ring_packet(3, 0x8000, 1, 0))
    top.config(enable_packet(3, 1))
    events = top.config(doorbell_packet(3, 2))
    assert events == [Request(3, 0x8000, 2, 0, 0)]
    assert top.report(3, 2, flush=True) == [FillOp.notice(3, 0, 0, 2)]


def test_indices_count_modulo_65536():
    top = Top()
    top.config(ring_packet(3, 0x8000, 15, 0))
    ring = top.rings[3]
    ring.producer = ring.fetch = 0xFFFF
    top.config(enable_packet(3, 1))
    assert ring.credit == 0x0001
    assert top.config(doorbell_packet(3, 0x0001)) == [
        Request(3, 0x8000 + 8 * 0x7FFF, 1, 0, 0),
        Request(3, 0x8000, 1, 0, 1),
    ]
    assert top.look(3) is None


def test_completion_fills_slots_from_tag():
    top = Top(d=2)
    fills = top.complete(make_tag(1537, 4, 2, 1), [0x1111, 0x2222])
    assert fills == [FillOp.fill(1, 1, 4, 0x1111, slice=3), FillOp.fill(1, 0, 4, 0x2222, slice=3)]


def test_short_or_empty_completion_fills_every_slot_of_its_request():
    top = Top(d=2)
    tag = make_tag(1537, 4, 2, 1)
    assert top.complete(tag, [0x1111]) == [
        FillOp.fill(1, 1, 4, 0x1111, slice=3),
        FillOp.fill(1, 0, 4, UNFILLED_LANE, slice=3),
    ]
    assert top.complete(tag, []) == [
        FillOp.fill(1, 1, 4, UNFILLED_LANE, slice=3),
        FillOp.fill(1, 0, 4, UNFILLED_LANE, slice=3),
    ]


def test_long_completion_fills_only_its_request():
    top = Top(d=2)
    assert top.complete(make_tag(5, 0, 1, 0), [0x1111, 0x2222]) == [FillOp.fill(5, 0, 0, 0x1111)]


# TOP WITH SLICES

def ready_queue(system, queue, descriptors, size_code, ring_code=4, base=0x10_0000):
    system.config(ring_packet(queue, base, ring_code, size_code))
    producer = system.post(queue, descriptors)
    system.config(doorbell_packet(queue, producer))
    system.config(enable_packet(queue, 1))


def test_packet_of_more_than_d_buffers_completes():
    system = System()
    ready_queue(system, 700, [0x40_0000 + 0x1000 * i for i in range(8)], size_code=0)
    writes = system.packet(700, 1000)
    assert system.slices[1].last_outcome is Outcome.WRITTEN
    assert [w.line for w in writes if w.first == 0 and w.offset % 256 == 0] == [0x1_0000, 0x1_0040, 0x1_0080, 0x1_00C0]


def test_empty_ring_then_doorbell():
    system = System()
    system.config(ring_packet(20, 0x10_0000, 4, 3))
    system.config(enable_packet(20, 1))
    assert system.packet(20, 64) == []
    assert system.slices[0].drop_count == 1
    producer = system.post(20, [0x9000])
    system.config(doorbell_packet(20, producer))
    assert system.packet(20, 64)[0].line == 0x240


def test_completion_after_reconfiguration_is_dropped():
    system = System()
    system.hold_completions = True
    ready_queue(system, 20, [0x9000, 0xA000], size_code=3)
    stale = list(system.outstanding)
    ready_queue(system, 20, [0xB000, 0xC000], size_code=3, base=0x20_0000)
    for request in stale:
        system.complete(request)
    system.hold_completions = False
    system.settle()
    assert system.packet(20, 64)[0].line == 0xB000 >> 6


def test_sixteen_ring_operations_without_reads_keep_a_held_read_stale():
    system = System()
    system.hold_completions = True
    ready_queue(system, 20, [0x9000, 0xA000, 0xB000], size_code=3)
    held = list(system.outstanding)

    for ring in range(16):
        system.config(ring_packet(20, 0x20_0000 + 0x1000 * ring, 4, 3))
        system.config(enable_packet(20, 1))
    assert system.top.rings[20].gen != held[0].gen

    for request in held:
        system.complete(request)
    assert system.slices[0].queues[20].slots == [EMPTY, EMPTY]


def test_ring_wrap_keeps_ring_order():
    system = System()
    ready_queue(system, 40, [0x1000 * (i + 1) for i in range(3)], size_code=3, ring_code=2)
    lines = [system.packet(40, 64)[0].line for _ in range(3)]
    producer = system.post(40, [0x1000 * (i + 4) for i in range(3)])
    system.config(doorbell_packet(40, producer))
    lines += [system.packet(40, 64)[0].line for _ in range(3)]
    assert lines == [(0x1000 * (i + 1)) >> 6 for i in range(6)]


def test_short_completion_keeps_the_stream_going():
    system = System()
    system.hold_completions = True
    ready_queue(system, 30, [0x1000 * (i + 1) for i in range(6)], size_code=3)
    request = system.outstanding[0]
    assert request.count == 2

    system.hold_completions = False
    system.complete(request, lanes=1)
    assert system.slices[0].queues[30].slots == [CACHED, CACHED]
    assert system.packet(30, 64)[0].line == 0x1000 >> 6
    assert system.packet(30, 64)[0].line == UNFILLED_LANE >> 6
    assert system.packet(30, 64)[0].line == 0x3000 >> 6
    assert not system.slices[0].waiting


def test_reenable_after_odd_fetch_does_not_stall():
    system = System()
    ready_queue(system, 5, [0x1000, 0x2000, 0x3000], size_code=3)
    system.packet(5, 64)
    assert system.top.rings[5].next_slot == 1

    system.config(enable_packet(5, 0))
    producer = system.post(5, [0x8000])
    system.config(doorbell_packet(5, producer))
    system.config(enable_packet(5, 1))
    writes = system.packet(5, 64)
    assert not system.slices[0].waiting
    assert writes[0].line == 0x8000 >> 6


# SLICE VECTORS

def test_slice_vectors_replay_to_their_writes():
    ops = parse_hex((VECTORS / "ops.hex").read_text(), "ops.hex")
    writes = parse_hex((VECTORS / "writes.hex").read_text(), "writes.hex")
    expected = parse_expected((VECTORS / "expected.txt").read_text())
    replayed, drop_count = replay(ops, expected["desc_per_queue"])
    assert [encode_write(w) for w in replayed] == writes
    assert drop_count == expected["st_drop_count"]
    assert 200 <= len(ops) and 800 <= len(writes) <= 1500


def test_replay_refuses_fill_racing_a_packet():
    ops = [encode_fill_port(FillOp.configure(3, 1, True, 3)), encode_fill_port(FillOp.fill(3, 0, 1, 0x1000))]
    replay(ops + [encode_wait(16), encode_packet(3, 64, 0)], 2)
    with pytest.raises(VectorError, match="races"):
        replay(ops + [encode_packet(3, 64, 0)], 2)
    with pytest.raises(VectorError, match="races"):
        replay(ops + [encode_wait(16), encode_packet(3, 64, 0), encode_fill_port(FillOp.fill(3, 0, 1, 0x2000))], 2)


def test_replay_refuses_a_pause_and_a_short_wait():
    ops = [encode_fill_port(FillOp.configure(3, 1, True, 3)), encode_wait(16)]
    with pytest.raises(VectorError, match="pauses"):
        replay(ops + [encode_packet(3, 64, 0)], 2)
    with pytest.raises(VectorError, match="does not separate"):
        replay([encode_wait(4)], 2)


def test_hex_files_refuse_bad_counts_and_lines():
    text = format_hex([1, 2, 3])
    assert parse_hex(text) == [1, 2, 3]
    with pytest.raises(VectorError, match="entry count"):
        parse_hex(text.replace(f"{3:032x}", f"{4:032x}", 1))
    with pytest.raises(VectorError, match="32 hex digits"):
        parse_hex(text + "abc\n")
    with pytest.raises(VectorError, match="no st_drop_count"):
        parse_expected("desc_per_queue 2\n")


def test_write_word_layout():
    word = encode_write(Write(0x1FF, (1 << 58) - 1, 5, 60, True, False, True, 0x3FFF, 0xDEADBEEF))
    assert word >> 119 == 0x1FF
    assert (word >> 61) & ((1 << 58) - 1) == (1 << 58) - 1
    assert ((word >> 55) & 63, (word >> 49) & 63) == (5, 60)
    assert ((word >> 48) & 1, (word >> 47) & 1, (word >> 46) & 1) == (1, 0, 1)
    assert ((word >> 32) & 0x3FFF, word & 0xFFFFFFFF) == (0x3FFF, 0xDEADBEEF)


def test_report_of_old_configuration_is_ignored():
    top = Top()
    top.config(ring_packet(3, 0x8000, 4, 2))
    top.config(enable_packet(3, 1))
    top.config(doorbell_packet(3, 8))
    top.report(3, 0, flush=True)
    top.config(enable_packet(3, 0))
    top.config(enable_packet(3, 1))
    credit = top.rings[3].credit
    assert top.report(3, 2) == []
    assert top.rings[3].credit == credit
    top.report(3, 0, flush=True)
    assert top.rings[3].credit == credit
